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
  output logic [4:0][63:0]                  dout,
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
  localparam int NUM_BANKS = 5;

  // memory index is 3b + s, and 9 marks the empty place in bank 4
  function automatic int memory_bank(int k);
    case (k)
      0, 3: return 0;
      6, 1: return 1;
      4, 7: return 2;
      2, 5: return 3;
      default: return 4;
    endcase
  endfunction

  function automatic int bank_memory(int j, int member);
    case (j)
      0: return (member == 0) ? 0 : 3;
      1: return (member == 0) ? 6 : 1;
      2: return (member == 0) ? 4 : 7;
      3: return (member == 0) ? 2 : 5;
      default: return (member == 0) ? 8 : 9;
    endcase
  endfunction

  logic [NUM_INPUTS-1:0] write_enable;
  logic [NUM_INPUTS-1:0] field_enable;
  logic [NUM_INPUTS-1:0][8:0] epoch_count;
  logic [NUM_RAMS-1:0] write_pending;
  logic [NUM_RAMS-1:0] write_request;
  logic [NUM_RAMS-1:0] write_grant;
  logic [NUM_RAMS-1:0] scorer_use;
  logic [NUM_RAMS-1:0] host_use;
  logic [NUM_RAMS-1:0] pin_enable;
  logic [NUM_RAMS-1:0] pin_write;
  logic [NUM_RAMS-1:0][63:0] memory_rdata;
  logic tic_write;
  logic write_last;

  logic [NUM_BANKS-1:0] bank_scorer;
  logic [NUM_BANKS-1:0] bank_writing;
  logic [NUM_BANKS-1:0] bank_host;
  logic [NUM_BANKS-1:0][7:0] bank_addr;
  logic [NUM_BANKS-1:0][63:0] bank_wdata;
  logic [NUM_BANKS-1:0][3:0] bank_field_write;

  logic [3:0] host_ram;
  logic [7:0] host_row;
  logic [NUM_RAMS-1:0] host_select;
  logic host_free;
  logic host_issue;
  logic host_served;
  logic [1:0] host_stage;
  logic [63:0] host_word;

  // tic write request
  // a tic that comes while the previous one is still being written is not written, so the
  // rows already issued stay consistent with write_row
  assign tic_write = tic_event & ~hold & ~(|write_pending);
  assign write_request = write_pending | {NUM_RAMS{tic_write}};
  assign write_last = (|write_request) & ~(|(write_request & ~write_grant));
  assign wb_inhibit = tic_event | (|write_pending);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= '0;
    end else begin
      write_pending <= write_request & ~write_grant;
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

  assign field_enable = tic_write ? chan_enable : write_enable;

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
        end else if (write_last && !field_enable[c]) begin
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

  // scorer reads of baseline b
  for (genvar k = 0; k < NUM_RAMS; k++) begin : g_scorer
    assign scorer_use[k] = scorer_read & (scorer_baseline == 2'(k / HISTORY_RAMS_PER_BASELINE));
  end

  // bank arbitration, scorer first, then tic writes, then host reads
  for (genvar j = 0; j < NUM_BANKS; j++) begin : g_arbiter
    localparam int FIRST = bank_memory(j, 0);
    localparam int SECOND = bank_memory(j, 1);

    if (SECOND < NUM_RAMS) begin : g_pair
      assign bank_scorer[j] = scorer_use[FIRST] | scorer_use[SECOND];
      assign write_grant[FIRST] = write_request[FIRST] & ~bank_scorer[j];
      assign write_grant[SECOND] = write_request[SECOND] & ~write_request[FIRST] & ~bank_scorer[j];
      assign bank_writing[j] = write_request[FIRST] | write_request[SECOND];
      assign bank_host[j] = host_select[FIRST] | host_select[SECOND];
    end else begin : g_single
      assign bank_scorer[j] = scorer_use[FIRST];
      assign write_grant[FIRST] = write_request[FIRST] & ~bank_scorer[j];
      assign bank_writing[j] = write_request[FIRST];
      assign bank_host[j] = host_select[FIRST];
    end
  end

  // host read arbitration
  assign host_ram = host_read_addr[12:9];
  assign host_row = host_read_addr[8:1];

  for (genvar k = 0; k < NUM_RAMS; k++) begin : g_host
    assign host_select[k] = (host_ram == k);
    assign host_use[k] = host_issue & host_select[k];
  end

  assign host_free = ~(|(bank_host & (bank_scorer | bank_writing)));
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
      host_word = host_word | ({64{host_select[k]}} & dout[memory_bank(k)]);
    end
  end

  assign host_read_data = host_read_addr[0] ? host_word[63:32] : host_word[31:0];

  // the clock must run while an access waits in the pin registers
  assign busy = (|write_pending) | (|pin_enable) | host_served;

  // shared bank pins, placed between the two memories of the bank
  for (genvar j = 0; j < NUM_BANKS; j++) begin : bank
    localparam int FIRST = bank_memory(j, 0);
    localparam int SECOND = bank_memory(j, 1);
    localparam int FIRST_GROUP = FIRST % HISTORY_RAMS_PER_BASELINE;
    localparam int FIRST_BASELINE = FIRST / HISTORY_RAMS_PER_BASELINE;
    localparam int SECOND_GROUP = SECOND % HISTORY_RAMS_PER_BASELINE;
    localparam int SECOND_BASELINE = SECOND / HISTORY_RAMS_PER_BASELINE;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_addr[j] <= '0;
      end else if (bank_scorer[j]) begin
        bank_addr[j] <= scorer_row;
      end else if (bank_writing[j]) begin
        bank_addr[j] <= write_row;
      end else begin
        bank_addr[j] <= host_row;
      end
    end

    // write data and mask of whichever member is written, fields of absent channels tied off
    for (genvar f = 0; f < 4; f++) begin : g_field
      localparam int FIRST_CHANNEL = 4 * FIRST_GROUP + f;
      localparam int SECOND_CHANNEL = 4 * SECOND_GROUP + f;
      localparam bit FIRST_PRESENT = FIRST_CHANNEL < NUM_INPUTS;
      localparam bit SECOND_PRESENT = SECOND < NUM_RAMS && SECOND_CHANNEL < NUM_INPUTS;

      if (FIRST_PRESENT || SECOND_PRESENT) begin : g_used
        logic [15:0] next_field;
        logic next_enable;

        if (FIRST_PRESENT && SECOND_PRESENT) begin : g_both
          assign next_field = write_grant[SECOND] ? single_difference[SECOND_CHANNEL][SECOND_BASELINE]
                                                  : single_difference[FIRST_CHANNEL][FIRST_BASELINE];
          assign next_enable = write_grant[SECOND] ? field_enable[SECOND_CHANNEL] : field_enable[FIRST_CHANNEL];
        end else if (FIRST_PRESENT && SECOND < NUM_RAMS) begin : g_first
          assign next_field = single_difference[FIRST_CHANNEL][FIRST_BASELINE];
          assign next_enable = field_enable[FIRST_CHANNEL] & ~write_grant[SECOND];
        end else if (FIRST_PRESENT) begin : g_alone
          assign next_field = single_difference[FIRST_CHANNEL][FIRST_BASELINE];
          assign next_enable = field_enable[FIRST_CHANNEL];
        end else if (SECOND_PRESENT) begin : g_second
          assign next_field = single_difference[SECOND_CHANNEL][SECOND_BASELINE];
          assign next_enable = field_enable[SECOND_CHANNEL] & write_grant[SECOND];
        end

        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            bank_field_write[j][f] <= 1'b0;
          end else begin
            bank_field_write[j][f] <= next_enable;
          end
        end

        // channel registers hold still while a tic write is pending
        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            bank_wdata[j][16*f +: 16] <= '0;
          end else if (bank_writing[j]) begin
            bank_wdata[j][16*f +: 16] <= next_field;
          end
        end
      end else begin : g_unused
        assign bank_field_write[j][f] = 1'b0;
        assign bank_wdata[j][16*f +: 16] = '0;
      end
    end

    // read-data register, fed by the member that was read last
    if (SECOND < NUM_RAMS) begin : g_pair_read
      logic read_member;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          read_member <= 1'b0;
        end else if (pin_enable[FIRST] && !pin_write[FIRST]) begin
          read_member <= 1'b0;
        end else if (pin_enable[SECOND] && !pin_write[SECOND]) begin
          read_member <= 1'b1;
        end
      end

      always_ff @(posedge clk) begin
        dout[j] <= read_member ? memory_rdata[SECOND] : memory_rdata[FIRST];
      end
    end else begin : g_single_read
      always_ff @(posedge clk) begin
        dout[j] <= memory_rdata[FIRST];
      end
    end
  end

  // history memories, baseline b and slots 4i to 4i+3
  for (genvar b = 0; b < NUM_BASELINES; b++) begin : h
    for (genvar i = 0; i < HISTORY_RAMS_PER_BASELINE; i++) begin : s
      localparam int K = HISTORY_RAMS_PER_BASELINE * b + i;
      localparam int J = memory_bank(K);

      logic [63:0] pin_wmask;

      // enable and write of this memory alone, placed at the macro
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          pin_enable[K] <= 1'b0;
          pin_write[K] <= 1'b0;
        end else begin
          pin_enable[K] <= scorer_use[K] | write_grant[K] | host_use[K];
          pin_write[K] <= write_grant[K];
        end
      end

      for (genvar f = 0; f < 4; f++) begin : g_mask
        assign pin_wmask[16*f +: 16] = {16{bank_field_write[J][f]}};
      end

      sram_256x64 u_sram (
        .clk    (clk),
        .enable (pin_enable[K]),
        .write  (pin_write[K]),
        .addr   (bank_addr[J]),
        .wdata  (bank_wdata[J]),
        .wmask  (pin_wmask),
        .rdata  (memory_rdata[K])
      );
    end
  end

endmodule
