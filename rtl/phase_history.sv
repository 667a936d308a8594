module phase_history
  import pordenone_pkg::*;
#(
  parameter int NUM_INPUTS = NUM_CHANNELS
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              tic_event,
  input  logic                              hold,
  input  logic [NUM_INPUTS-1:0]             chan_enable,
  input  logic [NUM_INPUTS-1:0]             chan_start,
  input  logic [NUM_INPUTS-1:0][2:0][15:0]  single_difference,
  input  logic                              scorer_read,
  input  logic [1:0]                        scorer_baseline,
  input  logic [7:0]                        scorer_row,
  output logic [8:0][63:0]                  dout,
  output logic [7:0]                        write_row,
  output logic [NUM_SLOTS-1:0][8:0]         valid_epochs,
  input  logic                              host_read_req,
  input  logic [12:0]                       host_read_addr,
  output logic                              host_read_done,
  output logic [31:0]                       host_read_data,
  output logic                              wb_inhibit,
  output logic                              busy
);

  localparam int NUM_RAMS = NUM_BASELINES * HISTORY_RAMS_PER_BASELINE;

  logic [NUM_INPUTS-1:0] write_enable;
  logic [NUM_INPUTS-1:0][8:0] epoch_count;
  logic [NUM_RAMS-1:0] write_pending;
  logic [NUM_RAMS-1:0] write_remaining;
  logic [NUM_RAMS-1:0] scorer_use;
  logic [NUM_RAMS-1:0] write_use;
  logic [NUM_RAMS-1:0] host_use;
  logic [NUM_RAMS-1:0] pin_enable;
  logic tic_write;
  logic write_last;
  logic [3:0] host_ram;
  logic [7:0] host_row;
  logic [NUM_RAMS-1:0] host_select;
  logic host_free;
  logic host_issue;
  logic host_served;
  logic [1:0] host_stage;
  logic [63:0] host_word;

  // tic write request
  assign tic_write = tic_event & ~hold;
  assign write_remaining = write_pending & ~write_use;
  assign write_last = (|write_pending) & ~(|write_remaining);
  assign wb_inhibit = tic_event | (|write_pending);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= '0;
    end else if (tic_write) begin
      write_pending <= '1;
    end else begin
      write_pending <= write_remaining;
    end
  end

  // the enables are taken at the tic so that the mask matches the stream's snapshot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= '0;
    end else if (tic_write) begin
      write_enable <= chan_enable;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_row <= '0;
    end else if (write_last) begin
      write_row <= write_row + 8'd1;
    end
  end

  // valid-epoch counts
  for (genvar c = 0; c < NUM_SLOTS; c++) begin : g_count
    if (c < NUM_INPUTS) begin : g_channel
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          epoch_count[c] <= '0;
        end else if (chan_start[c]) begin
          epoch_count[c] <= '0;
        end else if (write_last && !write_enable[c]) begin
          epoch_count[c] <= '0;
        end else if (write_last && !epoch_count[c][8]) begin
          epoch_count[c] <= epoch_count[c] + 9'd1;
        end
      end

      assign valid_epochs[c] = epoch_count[c];
    end else begin : g_empty
      assign valid_epochs[c] = '0;
    end
  end

  // host read arbitration
  assign host_ram = host_read_addr[12:9];
  assign host_row = host_read_addr[8:1];

  for (genvar k = 0; k < NUM_RAMS; k++) begin : g_host
    assign host_select[k] = (host_ram == k);
    assign host_use[k] = host_issue & host_select[k];
  end

  assign host_free = ~(|(host_select & (scorer_use | write_pending)));
  assign host_issue = host_read_req & ~host_served & host_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_served <= 1'b0;
      host_stage <= '0;
      host_read_done <= 1'b0;
    end else begin
      host_served <= host_issue | (host_served & host_read_req);
      host_stage <= {host_stage[0], host_issue};
      host_read_done <= host_stage[1];
    end
  end

  always_comb begin
    host_word = '0;
    for (int k = 0; k < NUM_RAMS; k++) begin
      host_word = host_word | ({64{host_select[k]}} & dout[k]);
    end
  end

  assign host_read_data = host_read_addr[0] ? host_word[63:32] : host_word[31:0];

  // the clock must run while an access waits in the pin registers
  assign busy = (|write_pending) | (|pin_enable) | host_served;

  // history memories, baseline b and slots 4i to 4i+3
  for (genvar b = 0; b < NUM_BASELINES; b++) begin : h
    for (genvar i = 0; i < HISTORY_RAMS_PER_BASELINE; i++) begin : s
      localparam int K = HISTORY_RAMS_PER_BASELINE * b + i;

      logic pin_write;
      logic [7:0] pin_addr;
      logic [63:0] pin_wdata;
      logic [3:0] pin_field_write;
      logic [63:0] pin_wmask;
      logic [63:0] ram_rdata;

      assign scorer_use[K] = scorer_read & (scorer_baseline == b);
      assign write_use[K] = write_pending[K] & ~scorer_use[K];

      // pin registers, placed at the macro
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          pin_enable[K] <= 1'b0;
          pin_write <= 1'b0;
          pin_addr <= '0;
        end else begin
          pin_enable[K] <= scorer_use[K] | write_use[K] | host_use[K];
          pin_write <= write_use[K];
          if (scorer_use[K]) begin
            pin_addr <= scorer_row;
          end else if (write_pending[K]) begin
            pin_addr <= write_row;
          end else begin
            pin_addr <= host_row;
          end
        end
      end

      // fields of absent channels are tied off
      for (genvar f = 0; f < 4; f++) begin : g_field
        if (4 * i + f < NUM_INPUTS) begin : g_channel
          always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
              pin_field_write[f] <= 1'b0;
            end else begin
              pin_field_write[f] <= write_enable[4*i + f];
            end
          end

          // channel registers hold still while a tic write is pending
          always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
              pin_wdata[16*f +: 16] <= '0;
            end else if (write_pending[K]) begin
              pin_wdata[16*f +: 16] <= single_difference[4*i + f][b];
            end
          end
        end else begin : g_empty
          assign pin_field_write[f] = 1'b0;
          assign pin_wdata[16*f +: 16] = '0;
        end

        assign pin_wmask[16*f +: 16] = {16{pin_field_write[f]}};
      end

      sram_256x64 u_sram (
        .clk    (clk),
        .enable (pin_enable[K]),
        .write  (pin_write),
        .addr   (pin_addr),
        .wdata  (pin_wdata),
        .wmask  (pin_wmask),
        .rdata  (ram_rdata)
      );

      // the macro holds its output between reads, so this register loads every cycle
      always_ff @(posedge clk) begin
        dout[K] <= ram_rdata;
      end
    end
  end

endmodule
