module scorer
  import pordenone_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       pred_write,
  input  logic [4:0]                 pred_index,
  input  logic [31:0]                pred_wdata,
  output logic [31:0]                pred_rdata,
  input  logic                       start,
  input  logic [3:0]                 score_index,
  output logic [31:0]                score_rdata,
  input  logic                       score_read_last,
  output logic                       history_read,
  output logic [1:0]                 history_baseline,
  output logic [7:0]                 history_row,
  input  logic [4:0][63:0]           history_dout,
  input  logic [7:0]                 write_row,
  input  logic [NUM_SLOTS-1:0][8:0]  valid_epochs,
  output logic                       busy,
  output logic                       active,
  output logic                       pending,
  output logic                       unread,
  output logic                       done,
  output logic [7:0]                 candidate_count,
  output logic [15:0]                candidate_cycles
);

  localparam int WORDS_PER_BASELINE = NUM_SLOTS / 2;
  localparam int NUM_WORDS = NUM_BASELINES * WORDS_PER_BASELINE;
  localparam int COLUMNS = HISTORY_RAMS_PER_BASELINE;
  localparam int READ_STAGES = 4;

  // bank that holds memory 3b + s
  function automatic int memory_bank(int k);
    case (k)
      0, 3: return 0;
      6, 1: return 1;
      4, 7: return 2;
      2, 5: return 3;
      default: return 4;
    endcase
  endfunction

  // 768 terms of at most 127 in magnitude stay within 18 bits, so the upper
  // bits of the 20-bit score are copies of the sign
  localparam int SUM_WIDTH = 18;

  logic [NUM_WORDS-1:0][31:0] shadow;
  logic [NUM_BASELINES-1:0][NUM_SLOTS-1:0][7:0] active_phase;
  logic [7:0] window_row;
  logic [NUM_SLOTS-1:0][8:0] window_count;
  logic [7:0] epoch_age;
  logic [NUM_SLOTS-1:0] row_valid;
  logic [NUM_SLOTS-1:0] request_valid;
  logic [NUM_SLOTS-1:0] lane_valid;

  logic shadow_write;
  logic [4:0] shadow_index;
  logic [31:0] shadow_data;
  logic parked;
  logic [4:0] parked_index;
  logic [31:0] parked_data;
  logic load_waiting;
  logic load_active;

  logic request;
  logic first_read;
  logic last_read;
  logic candidate_owed;
  logic begin_candidate;
  logic holding;
  logic transfer;
  logic [15:0] elapsed;

  logic [READ_STAGES-1:0] read_inflight;
  logic [READ_STAGES-1:0] read_first;
  logic [READ_STAGES-1:0] read_last;
  logic [READ_STAGES-2:0][1:0] read_baseline;
  logic [COLUMNS-1:0][3:0][7:0] baseline_data;
  logic [NUM_SLOTS-1:0][7:0] lane_phase;
  logic sum_last;
  logic pipeline_busy;
  logic [NUM_SLOTS-1:0][SUM_WIDTH-1:0] score;

  // a write that lands after a candidate begins but before its active set
  // loads is parked until the load, so the candidate keeps the phases it began
  // with. Bridge writes are far more than three cycles apart, so one entry is
  // enough.
  assign load_waiting = begin_candidate | first_read | read_first[0];
  assign load_active = read_first[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parked <= 1'b0;
      parked_index <= '0;
      parked_data <= '0;
    end else if (pred_write && load_waiting) begin
      parked <= 1'b1;
      parked_index <= pred_index;
      parked_data <= pred_wdata;
    end else if (load_active) begin
      parked <= 1'b0;
    end
  end

  assign shadow_write = (pred_write & ~load_waiting) | (parked & load_active);
  assign shadow_index = parked ? parked_index : pred_index;
  assign shadow_data = parked ? parked_data : pred_wdata;

  // shadow predicted phases, two slots a word
  for (genvar i = 0; i < NUM_WORDS; i++) begin : g_shadow
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        shadow[i] <= '0;
      end else if (shadow_write && shadow_index == i) begin
        shadow[i] <= shadow_data;
      end
    end
  end

  always_comb begin
    pred_rdata = '0;
    for (int i = 0; i < NUM_WORDS; i++) begin
      if (pred_index == 5'(i)) begin
        pred_rdata = shadow[i];
      end
    end
  end

  // candidate start and hand-over
  assign request = pending | start;
  assign first_read = history_read & (history_row == 8'd0) & (history_baseline == 2'd0);
  assign last_read = history_read & (history_row == 8'd255) & (history_baseline == 2'd2);
  assign candidate_owed = history_read | pipeline_busy | holding;

  // a new candidate may overlap the drain of the previous one only if those sums leave the lanes before its first term arrives
  assign begin_candidate = request & (~history_read | last_read) & (~candidate_owed | ~unread | score_read_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= request & ~begin_candidate;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_row <= '0;
      window_count <= '0;
    end else if (begin_candidate) begin
      window_row <= write_row;
      window_count <= valid_epochs;
    end
  end

  // the active set loads as the first read data of the candidate reaches the
  // lanes, after the last read of the previous candidate has used it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_phase <= '0;
    end else if (load_active) begin
      for (int b = 0; b < NUM_BASELINES; b++) begin
        for (int s = 0; s < NUM_SLOTS; s++) begin
          active_phase[b][s] <= shadow[WORDS_PER_BASELINE * b + s / 2][16 * (s % 2) +: 8];
        end
      end
    end
  end

  // read schedule, row t/3 of baseline t mod 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_read <= 1'b0;
    end else begin
      history_read <= begin_candidate | (history_read & ~last_read);
    end
  end

  // row and baseline wrap to zero at the last read, so a new candidate finds them there
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_baseline <= '0;
      history_row <= '0;
    end else if (history_read) begin
      if (history_baseline == 2'd2) begin
        history_baseline <= '0;
        history_row <= history_row + 8'd1;
      end else begin
        history_baseline <= history_baseline + 2'd1;
      end
    end
  end

  // read pipeline, from the request to the accumulators
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_inflight <= '0;
      read_first <= '0;
      read_last <= '0;
      read_baseline <= '0;
    end else begin
      read_inflight <= {read_inflight[READ_STAGES-2:0], history_read};
      read_first <= {read_first[READ_STAGES-2:0], first_read};
      read_last <= {read_last[READ_STAGES-2:0], last_read};
      read_baseline <= {read_baseline[READ_STAGES-3:0], history_baseline};
    end
  end

  // epoch window, one decision a row
  assign epoch_age = window_row - 8'd1 - history_row;

  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_window
    assign row_valid[s] = ({1'b0, epoch_age} < window_count[s]);
  end

  // the three reads of a row share the decision, which is taken at the
  // baseline 0 read and handed on when that read's data reaches the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= '0;
      lane_valid <= '0;
    end else begin
      if (history_read && history_baseline == 2'd0) begin
        request_valid <= row_valid;
      end
      if (read_inflight[READ_STAGES-2] && read_baseline[READ_STAGES-2] == 2'd0) begin
        lane_valid <= request_valid;
      end
    end
  end

  // fractional bytes of the baseline being read, from the bank that holds each slot group
  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      for (int f = 0; f < 4; f++) begin
        case (read_baseline[READ_STAGES-2])
          2'd0: baseline_data[c][f] = history_dout[memory_bank(c)][16*f +: 8];
          2'd1: baseline_data[c][f] = history_dout[memory_bank(COLUMNS + c)][16*f +: 8];
          default: baseline_data[c][f] = history_dout[memory_bank(2 * COLUMNS + c)][16*f +: 8];
        endcase
      end
    end
  end

  always_comb begin
    case (read_baseline[READ_STAGES-2])
      2'd0: lane_phase = active_phase[0];
      2'd1: lane_phase = active_phase[1];
      default: lane_phase = active_phase[2];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_last <= 1'b0;
    end else begin
      sum_last <= read_last[READ_STAGES-1];
    end
  end

  assign pipeline_busy = (|read_inflight) | sum_last;

  // lanes
  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_lane
    score_lane #(
      .SUM_WIDTH (SUM_WIDTH)
    ) u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .field       (baseline_data[s / 4][s % 4]),
      .predicted   (lane_phase[s]),
      .epoch_valid (lane_valid[s]),
      .accumulate  (read_inflight[READ_STAGES-1]),
      .restart     (read_first[READ_STAGES-1]),
      .transfer    (transfer),
      .score       (score[s])
    );
  end

  // score hand-over and unread hold
  assign transfer = (sum_last & (~unread | score_read_last)) | (holding & score_read_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holding <= 1'b0;
      done <= 1'b0;
      unread <= 1'b0;
    end else begin
      holding <= (holding | (sum_last & unread)) & ~score_read_last;
      done <= transfer;
      unread <= transfer | (unread & ~score_read_last);
    end
  end

  always_comb begin
    score_rdata = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (score_index == 4'(s)) begin
        score_rdata = 32'($signed(score[s]));
      end
    end
  end

  // candidate figures
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_count <= '0;
      candidate_cycles <= '0;
      elapsed <= '0;
    end else if (transfer) begin
      candidate_count <= candidate_count + 8'd1;
      candidate_cycles <= elapsed;
      elapsed <= 16'd1;
    end else if (elapsed != 16'hffff) begin
      elapsed <= elapsed + 16'd1;
    end
  end

  assign active = history_read | pipeline_busy;
  assign busy = active | pending | done;

endmodule
