module meas_stream
  import pordenone_pkg::*;
#(
  parameter int NUM_INPUTS = NUM_CHANNELS
) (
  input  logic                              clk,
  input  logic                              rst_n,

  // snapshot sources
  input  logic                              tic_event,
  input  logic [15:0]                       tic_count,
  input  logic [7:0]                        write_row,
  input  logic                              history_hold,
  input  logic [NUM_INPUTS-1:0]             chan_enable,
  input  logic [NUM_INPUTS-1:0]             state_valid,
  input  logic [NUM_INPUTS-1:0]             dump_overrun_flags,
  input  logic [NUM_INPUTS-1:0][5:0]        prn,
  input  logic [NUM_INPUTS-1:0]             chan_ready,
  input  logic [NUM_INPUTS-1:0][9:0]        code_chip,
  input  logic [NUM_INPUTS-1:0][31:0]       code_frac,
  input  logic [NUM_INPUTS-1:0][31:0]       carrier_phase,
  input  logic [NUM_INPUTS-1:0][2:0][15:0]  single_difference,

  // stream pins
  output logic [63:0]                       meas_data,
  output logic                              meas_valid,
  output logic                              meas_last,
  input  logic                              meas_ready,

  output logic                              busy,
  output logic                              skipped
);

  localparam logic [3:0] CHANNEL_LAST = 4'(NUM_INPUTS - 1);

  typedef struct packed {
    logic [5:0]       prn;
    logic             enabled;
    logic             ready;
    logic [9:0]       chip;
    logic [13:0]      fraction;
    logic [23:0]      phase;
    logic [2:0][15:0] difference;
    logic             state_valid;
    logic             overrun;
  } snapshot_t;

  snapshot_t [NUM_INPUTS-1:0] slots;
  snapshot_t [NUM_INPUTS-1:0] fresh;
  snapshot_t head;
  logic [NUM_INPUTS-1:0] slot_enables;
  logic [15:0] record_tic_count;
  logic [7:0] record_row;
  logic record_written;

  logic source_active;
  logic at_header;
  logic second_word;
  logic [3:0] channel_number;
  logic source_take;
  logic source_last;
  logic start;
  logic [63:0] source_word;

  logic skid_valid;
  logic skid_last;
  logic [63:0] skid_data;
  logic output_load;

  assign busy = source_active || skid_valid || meas_valid || skipped;
  assign start = tic_event && !busy;

  // snapshot of every channel at the tic
  for (genvar c = 0; c < NUM_INPUTS; c++) begin : g_fresh
    assign fresh[c].prn = prn[c];
    assign fresh[c].enabled = chan_enable[c];
    assign fresh[c].ready = chan_ready[c];
    assign fresh[c].chip = code_chip[c];
    assign fresh[c].fraction = code_frac[c][31:18];
    assign fresh[c].phase = carrier_phase[c][31:8];
    assign fresh[c].difference = single_difference[c];
    assign fresh[c].state_valid = state_valid[c];
    assign fresh[c].overrun = dump_overrun_flags[c];
    assign slot_enables[c] = slots[c].enabled;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slots <= '0;
      record_tic_count <= '0;
      record_row <= '0;
      record_written <= 1'b0;
    end else if (start) begin
      slots <= fresh;
      record_tic_count <= tic_count;
      record_row <= write_row;
      record_written <= !history_hold;
    end
  end

  // record framing
  always_comb begin
    head = '0;
    for (int c = 0; c < NUM_INPUTS; c++) begin
      if (channel_number == 4'(c)) begin
        head = slots[c];
      end
    end
  end

  always_comb begin
    if (at_header) begin
      source_word = {RECORD_SYNC, 4'(NUM_INPUTS), 4'b0, record_tic_count, record_row,
                     record_written, 7'b0, 12'(slot_enables), 4'b0};
    end else if (!second_word) begin
      source_word = {channel_number, head.prn, head.enabled, head.ready, 4'b0,
                     head.chip, head.fraction, head.phase};
    end else begin
      source_word = {head.difference[0], head.difference[1], head.difference[2],
                     head.state_valid, head.overrun, 14'b0};
    end
  end

  assign source_take = source_active && !skid_valid;
  assign source_last = second_word && (channel_number == CHANNEL_LAST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      source_active <= 1'b0;
      at_header <= 1'b0;
      second_word <= 1'b0;
      channel_number <= '0;
      skipped <= 1'b0;
    end else begin
      skipped <= tic_event && busy;
      if (start) begin
        source_active <= 1'b1;
        at_header <= 1'b1;
        second_word <= 1'b0;
        channel_number <= '0;
      end else if (source_take) begin
        if (at_header) begin
          at_header <= 1'b0;
        end else if (!second_word) begin
          second_word <= 1'b1;
        end else begin
          second_word <= 1'b0;
          channel_number <= channel_number + 4'd1;
          if (source_last) begin
            source_active <= 1'b0;
          end
        end
      end
    end
  end

  // output and skid registers
  assign output_load = !meas_valid || meas_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meas_valid <= 1'b0;
      meas_last <= 1'b0;
      meas_data <= '0;
      skid_valid <= 1'b0;
      skid_last <= 1'b0;
      skid_data <= '0;
    end else if (output_load) begin
      meas_valid <= skid_valid || source_take;
      meas_last <= skid_valid ? skid_last : source_last;
      meas_data <= skid_valid ? skid_data : source_word;
      skid_valid <= 1'b0;
    end else if (source_take) begin
      skid_valid <= 1'b1;
      skid_last <= source_last;
      skid_data <= source_word;
    end
  end

endmodule
