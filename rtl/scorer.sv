module scorer
  import pordenone_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       pred_write,
  input  logic [5:0]                 pred_index,
  input  logic [15:0]                pred_wdata,
  output logic [15:0]                pred_rdata,
  input  logic                       start,
  input  logic [3:0]                 score_index,
  output logic [31:0]                score_rdata,
  input  logic                       score_read_last,
  output logic                       history_read,
  output logic [1:0]                 history_baseline,
  output logic [7:0]                 history_row,
  input  logic [8:0][63:0]           history_dout,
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

  localparam int NUM_PREDICTED = NUM_BASELINES * NUM_SLOTS;
  localparam int NUM_RAMS = NUM_BASELINES * HISTORY_RAMS_PER_BASELINE;
  localparam int READ_STAGES = 3;

  logic [NUM_PREDICTED-1:0][15:0] shadow;
  logic [NUM_BASELINES-1:0][NUM_SLOTS-1:0][7:0] active_phase;
  logic [7:0] window_row;
  logic [NUM_SLOTS-1:0][8:0] window_count;
  logic [NUM_SLOTS-1:0][7:0] baseline_phase;
  logic [7:0] epoch_age;

  logic request;
  logic last_read;
  logic candidate_owed;
  logic begin_candidate;
  logic holding;
  logic transfer;
  logic [15:0] elapsed;

  logic [READ_STAGES-1:0] read_inflight;
  logic [READ_STAGES-1:0] read_first;
  logic [READ_STAGES-1:0] read_last;
  logic [READ_STAGES-1:0][1:0] read_baseline;
  logic [READ_STAGES-1:0][NUM_SLOTS-1:0][7:0] read_predicted;
  logic [READ_STAGES-1:0][NUM_SLOTS-1:0] read_valid;
  logic [NUM_RAMS-1:0][3:0][7:0] read_data;
  logic residual_inflight;
  logic residual_first;
  logic residual_last;
  logic term_inflight;
  logic term_first;
  logic term_last;
  logic sum_last;
  logic pipeline_busy;
  logic [NUM_SLOTS-1:0][SCORE_WIDTH-1:0] score;

  // shadow predicted phases
  for (genvar i = 0; i < NUM_PREDICTED; i++) begin : g_shadow
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        shadow[i] <= '0;
      end else if (pred_write && pred_index == i) begin
        shadow[i] <= pred_wdata;
      end
    end
  end

  always_comb begin
    pred_rdata = '0;
    for (int i = 0; i < NUM_PREDICTED; i++) begin
      if (pred_index == 6'(i)) begin
        pred_rdata = shadow[i];
      end
    end
  end

  // candidate start and hand-over
  assign request = pending | start;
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
      active_phase <= '0;
      window_row <= '0;
      window_count <= '0;
    end else if (begin_candidate) begin
      for (int b = 0; b < NUM_BASELINES; b++) begin
        for (int s = 0; s < NUM_SLOTS; s++) begin
          active_phase[b][s] <= shadow[NUM_SLOTS * b + s][7:0];
        end
      end
      window_row <= write_row;
      window_count <= valid_epochs;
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

  // phase and epoch window of each read
  always_comb begin
    case (history_baseline)
      2'd0: baseline_phase = active_phase[0];
      2'd1: baseline_phase = active_phase[1];
      default: baseline_phase = active_phase[2];
    endcase
  end

  assign epoch_age = window_row - 8'd1 - history_row;

  // the phase is picked at the read and carried with it, because the next candidate reloads the active set while the last three reads of this one are in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_inflight <= '0;
      read_first <= '0;
      read_last <= '0;
      read_baseline <= '0;
      read_predicted <= '0;
      read_valid <= '0;
    end else begin
      read_inflight <= {read_inflight[READ_STAGES-2:0], history_read};
      read_first <= {read_first[READ_STAGES-2:0], history_read & (history_row == 8'd0) & (history_baseline == 2'd0)};
      read_last <= {read_last[READ_STAGES-2:0], last_read};
      read_baseline <= {read_baseline[READ_STAGES-2:0], history_baseline};
      read_predicted[READ_STAGES-1:1] <= read_predicted[READ_STAGES-2:0];
      read_valid[READ_STAGES-1:1] <= read_valid[READ_STAGES-2:0];
      read_predicted[0] <= baseline_phase;
      for (int s = 0; s < NUM_SLOTS; s++) begin
        read_valid[0][s] <= ({1'b0, epoch_age} < window_count[s]);
      end
    end
  end

  // second read-data stage, kept free of logic because the memories are far from the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      for (int k = 0; k < NUM_RAMS; k++) begin
        for (int f = 0; f < 4; f++) begin
          read_data[k][f] <= history_dout[k][16*f +: 8];
        end
      end
    end
  end

  // lane control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_inflight <= 1'b0;
      residual_first <= 1'b0;
      residual_last <= 1'b0;
      term_inflight <= 1'b0;
      term_first <= 1'b0;
      term_last <= 1'b0;
      sum_last <= 1'b0;
    end else begin
      residual_inflight <= read_inflight[READ_STAGES-1];
      residual_first <= read_first[READ_STAGES-1];
      residual_last <= read_last[READ_STAGES-1];
      term_inflight <= residual_inflight;
      term_first <= residual_first;
      term_last <= residual_last;
      sum_last <= term_last;
    end
  end

  assign pipeline_busy = (|read_inflight) | residual_inflight | term_inflight | sum_last;

  // lanes
  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_lane
    localparam int COLUMN = s / 4;
    localparam int FIELD = s % 4;

    logic [2:0][7:0] lane_field;

    for (genvar b = 0; b < NUM_BASELINES; b++) begin : g_baseline
      assign lane_field[b] = read_data[HISTORY_RAMS_PER_BASELINE * b + COLUMN][FIELD];
    end

    score_lane u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .field       (lane_field),
      .baseline    (read_baseline[READ_STAGES-1]),
      .predicted   (read_predicted[READ_STAGES-1][s]),
      .epoch_valid (read_valid[READ_STAGES-1][s]),
      .accumulate  (term_inflight),
      .restart     (term_first),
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
        score_rdata = {{(32 - SCORE_WIDTH){score[s][SCORE_WIDTH-1]}}, score[s]};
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
