module loop_engine
  import pordenone_pkg::*;
#(
  parameter int NUM_INPUTS = NUM_CHANNELS
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [NUM_INPUTS-1:0]             dump_pending,
  input  logic [NUM_INPUTS-1:0]             chan_enable,
  input  logic [NUM_INPUTS-1:0]             state_valid,
  input  logic                              loop_enable,
  input  logic [29:0]                       loop_gains,
  input  logic                              wb_inhibit,
  output logic [3:0]                        gather_channel,
  output logic [3:0]                        gather_pair,
  input  logic [63:0]                       gather_data,
  output logic [NUM_INPUTS-1:0]             dump_ack,
  output logic [NUM_INPUTS-1:0]             wb_valid,
  output logic [31:0]                       wb_carrier_rate,
  output logic [31:0]                       wb_code_rate,
  output logic [2:0][OFFSET_WIDTH-1:0]      wb_offset,
  output logic [NUM_INPUTS-1:0]             state_valid_set,
  input  logic                              fs_read_req,
  input  logic [5:0]                        fs_read_addr,
  output logic                              fs_read_done,
  output logic [63:0]                       fs_read_data,
  output logic                              busy,
  output logic [7:0]                        dump_cycles_max,
  output logic [7:0]                        dump_cycles_last
);

  // steps from the first gather cycle
  localparam logic [7:0] STEP_SHIFT = 8'd8;
  localparam logic [7:0] STEP_P0_READY = 8'd10;
  localparam logic [7:0] STEP_P1_READY = 8'd11;
  localparam logic [7:0] STEP_EARLY_READY = 8'd12;
  localparam logic [7:0] STEP_LATE_READY = 8'd13;
  localparam logic [7:0] STEP_RATES_ARRIVE = 8'd13;
  localparam logic [7:0] STEP_P2_READY = 8'd15;
  localparam logic [7:0] STEP_OFFSET12_ARRIVE = 8'd15;
  localparam logic [7:0] STEP_OFFSET3_ARRIVE = 8'd16;
  localparam logic [7:0] STEP_ACK = 8'd16;
  localparam logic [7:0] STEP_P3_READY = 8'd19;
  localparam logic [7:0] STEP_COMPLEX_FIRST = 8'd12;
  localparam logic [7:0] STEP_COMPLEX_LAST = 8'd23;
  localparam logic [7:0] STEP_WRITE_BACK = 8'd42;

  // job entry steps
  localparam logic [7:0] JOB_DIFF0 = 8'd19;
  localparam logic [7:0] JOB_CARRIER = 8'd20;
  localparam logic [7:0] JOB_CODE = 8'd22;
  localparam logic [7:0] JOB_DIFF1 = 8'd23;
  localparam logic [7:0] JOB_DIFF2 = 8'd27;

  // stage offsets within a job
  localparam logic [7:0] AT_RECIPROCAL = 8'd3;
  localparam logic [7:0] AT_ARCTANGENT = 8'd9;
  localparam logic [7:0] AT_FILTER = 8'd12;

  localparam logic [3:0] LAST_CHANNEL = 4'(NUM_INPUTS - 1);

  // control
  logic                  active_q;
  logic                  store_q;
  logic [1:0]            store_word_q;
  logic [7:0]            step_q;
  logic [NUM_INPUTS-1:0] channel_onehot_q;
  logic [3:0]            last_served_q;
  logic                  state_valid_q;
  logic                  loop_enable_q;
  logic                  busy_q;
  logic [NUM_INPUTS-1:0] dump_ack_q;

  logic                  choice_found;
  logic [3:0]            choice;
  logic [NUM_INPUTS-1:0] choice_onehot;
  logic                  select;
  logic                  cancel;
  logic                  discard;
  logic                  write_back;
  logic                  retire;
  logic                  active_next;
  logic                  store_next;
  logic [7:0]            cycles;
  logic [7:0]            step_next;

  // filter-state memory port
  logic                  sram_enable;
  logic                  sram_write;
  logic [5:0]            sram_addr;
  logic [63:0]           sram_wdata;
  logic [63:0]           sram_rdata;
  logic [63:0]           sram_q;
  logic                  engine_read;
  logic                  fs_issue;
  logic                  fs_issued_q;
  logic                  fs_done_q;
  logic                  fs_served_q;

  // normalization
  logic [23:0]           gather_i;
  logic [23:0]           gather_q;
  logic [23:0]           magnitude_q;
  logic [3:0]            shift_q;
  logic [11:0]           pair_i_q;
  logic [11:0]           pair_q_q;
  logic [11:0]           p0_i_q;
  logic [11:0]           p0_q_q;
  logic [11:0]           pa_i_q;
  logic [11:0]           pa_q_q;
  logic [11:0]           early_q;
  logic [11:0]           late_q;

  // multiplier
  logic                  complex_op;
  logic [1:0]            complex_phase;
  logic signed [24:0]    multiplier_a;
  logic signed [16:0]    multiplier_b;
  logic signed [24:0]    multiplier_a_q;
  logic signed [16:0]    multiplier_b_q;
  logic signed [34:0]    partial_low_q;
  logic signed [32:0]    partial_high_q;
  logic signed [38:0]    product_q;
  logic [24:0]           previous_q;
  logic signed [24:0]    real_q;
  logic signed [24:0]    imaginary_q;

  // discriminator jobs
  logic                  job_start_q;
  logic                  job_carrier_q;
  logic                  job_code_q;
  logic signed [24:0]    job_x;
  logic signed [24:0]    job_y;
  logic [23:0]           abs_x_q;
  logic [23:0]           abs_y_q;
  logic [23:0]           numerator_q [2:5];
  logic [23:0]           denominator_q;
  logic [4:0]            length_q [3:8];
  logic [15:0]           normalized_q;
  logic [1:0]            sign_q [1:11];
  logic                  swap_q [2:11];
  logic [4:0]            length;
  logic [15:0]           normalized;
  logic [16:0]           ratio_shifted;
  logic [15:0]           ratio_q;

  // function unit
  logic                  function_reciprocal_q;
  logic                  function_arctangent_q;
  logic [15:0]           function_argument;
  logic [15:0]           function_result;

  // result fold
  logic                  fold_code;
  logic                  fold_negate;
  logic [16:0]           fold_offset;
  logic [16:0]           fold_operand;
  logic signed [16:0]    error_q;

  // loop filters
  logic                  filter_carrier;
  logic                  filter_code;
  logic [4:0]            gain_proportional;
  logic [4:0]            gain_integral;
  logic signed [32:0]    error_scaled;
  logic [31:0]           proportional_full;
  logic [31:0]           integral_full;
  logic [31:0]           proportional_q;
  logic [31:0]           integral_q;
  logic [31:0]           integrator;
  logic [31:0]           integrator_next;
  logic [31:0]           filter_sum_q;
  logic [31:0]           carrier_base_q;
  logic [31:0]           carrier_integ_q;
  logic [31:0]           code_base_q;
  logic [31:0]           code_integ_q;
  logic [2:0][31:0]      diff_integ_q;

  function automatic logic [3:0] issue_pair(input logic [7:0] step);
    case (step)
      8'd0: issue_pair = 4'(PAIR_P0);
      8'd1: issue_pair = 4'(PAIR_P1);
      8'd2: issue_pair = 4'(PAIR_P2);
      8'd3: issue_pair = 4'(PAIR_P3);
      8'd4: issue_pair = 4'(PAIR_EARLY);
      8'd5: issue_pair = 4'(PAIR_LATE);
      8'd7: issue_pair = 4'(PAIR_P0);
      8'd8: issue_pair = 4'(PAIR_P1);
      8'd9: issue_pair = 4'(PAIR_EARLY);
      8'd10: issue_pair = 4'(PAIR_LATE);
      8'd11: issue_pair = 4'(PAIR_RATES);
      8'd12: issue_pair = 4'(PAIR_P2);
      8'd13: issue_pair = 4'(PAIR_OFFSET12);
      8'd14: issue_pair = 4'(PAIR_OFFSET3);
      8'd16: issue_pair = 4'(PAIR_P3);
      default: issue_pair = 4'(PAIR_P0);
    endcase
  endfunction

  function automatic logic [23:0] magnitude(input logic [23:0] value);
    magnitude = value[23] ? -value : value;
  endfunction

  function automatic logic [11:0] normalize(input logic [23:0] value, input logic [3:0] shift);
    normalize = 12'($signed(value) >>> shift);
  endfunction

  function automatic logic [11:0] envelope(input logic [11:0] value_i, input logic [11:0] value_q);
    logic [11:0] abs_i;
    logic [11:0] abs_q;
    abs_i = value_i[11] ? -value_i : value_i;
    abs_q = value_q[11] ? -value_q : value_q;
    if (abs_i > abs_q) begin
      envelope = abs_i + {1'b0, abs_q[11:1]};
    end else begin
      envelope = abs_q + {1'b0, abs_i[11:1]};
    end
  endfunction

  function automatic logic is_job(input logic [7:0] step, input logic [7:0] depth);
    is_job = step == JOB_DIFF0 + depth || step == JOB_CARRIER + depth || step == JOB_CODE + depth
      || step == JOB_DIFF1 + depth || step == JOB_DIFF2 + depth;
  endfunction

  // round-robin choice after the last channel served
  always_comb begin
    logic [4:0] index;
    choice_found = 1'b0;
    choice = '0;
    for (int i = 1; i <= NUM_INPUTS; i++) begin
      index = {1'b0, last_served_q} + 5'(i);
      if (index >= 5'(NUM_INPUTS)) begin
        index = index - 5'(NUM_INPUTS);
      end
      for (int c = 0; c < NUM_INPUTS; c++) begin
        if (!choice_found && index == 5'(c) && dump_pending[c]) begin
          choice_found = 1'b1;
          choice = 4'(c);
        end
      end
    end
  end

  assign choice_onehot = NUM_INPUTS'(1) << choice;

  // dump sequence
  assign select = !active_q && !store_q && choice_found;
  assign cancel = active_q && (chan_enable & channel_onehot_q) == '0;
  assign discard = active_q && !cancel && !loop_enable_q && step_q == STEP_ACK;
  assign write_back = active_q && !cancel && loop_enable_q && step_q >= STEP_WRITE_BACK && !wb_inhibit;
  assign retire = cancel || discard || write_back;
  assign active_next = select || (active_q && !retire);
  assign store_next = write_back || (store_q && store_word_q != 2'd3);
  assign cycles = step_q == 8'hff ? step_q : step_q + 8'd1;

  always_comb begin
    if (select) begin
      step_next = '0;
    end else if (retire) begin
      step_next = 8'hff;
    end else if (active_q && step_q != 8'hff) begin
      step_next = step_q + 8'd1;
    end else begin
      step_next = step_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      store_q <= 1'b0;
      store_word_q <= '0;
      step_q <= 8'hff;
      channel_onehot_q <= '0;
      last_served_q <= LAST_CHANNEL;
      gather_channel <= '0;
      gather_pair <= '0;
      state_valid_q <= 1'b0;
      loop_enable_q <= 1'b0;
      dump_ack_q <= '0;
      dump_cycles_max <= '0;
      dump_cycles_last <= '0;
    end else begin
      active_q <= active_next;
      store_q <= store_next;

      if (store_q) begin
        store_word_q <= store_word_q + 2'd1;
      end

      step_q <= step_next;

      if (select) begin
        channel_onehot_q <= choice_onehot;
        last_served_q <= choice;
        gather_channel <= choice;
        gather_pair <= issue_pair(8'd0);
        state_valid_q <= (state_valid & choice_onehot) != '0;
        loop_enable_q <= loop_enable;
      end else if (active_q && !retire) begin
        gather_pair <= issue_pair(step_next);
      end

      if (active_q && !cancel && step_q == STEP_ACK - 8'd1) begin
        dump_ack_q <= channel_onehot_q;
      end else begin
        dump_ack_q <= '0;
      end

      if (retire) begin
        dump_cycles_last <= cycles;
        if (cycles > dump_cycles_max) begin
          dump_cycles_max <= cycles;
        end
      end
    end
  end

  assign dump_ack = dump_ack_q;
  assign wb_valid = write_back ? channel_onehot_q : '0;
  assign state_valid_set = write_back ? channel_onehot_q : '0;

  // the engine reads in steps 1 to 4 and writes after the write-back, and host
  // reads take the cycles it leaves free
  assign engine_read = active_q && state_valid_q && loop_enable_q && step_q >= 8'd1 && step_q <= 8'd4;
  assign fs_issue = fs_read_req && !fs_issued_q && !fs_done_q && !fs_served_q && !engine_read && !store_q;

  always_comb begin
    sram_enable = engine_read || store_q || fs_issue;
    sram_write = store_q;
    if (store_q) begin
      sram_addr = {gather_channel, store_word_q};
    end else if (engine_read) begin
      sram_addr = {gather_channel, 2'(step_q - 8'd1)};
    end else begin
      sram_addr = fs_read_addr;
    end
    case (store_word_q)
      2'd0: sram_wdata = {carrier_base_q, carrier_integ_q};
      2'd1: sram_wdata = {code_base_q, code_integ_q};
      2'd2: sram_wdata = {diff_integ_q[0], diff_integ_q[1]};
      default: sram_wdata = {diff_integ_q[2], 32'b0};
    endcase
  end

  sram_64x64 filter_state (
    .clk   (clk),
    .enable(sram_enable),
    .write (sram_write),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .wmask ('1),
    .rdata (sram_rdata)
  );

  // A_DOUT arrives late in the cycle, so it is registered with no logic in front
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_q <= '0;
    end else begin
      sram_q <= sram_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fs_issued_q <= 1'b0;
      fs_done_q <= 1'b0;
      fs_served_q <= 1'b0;
      busy_q <= 1'b0;
    end else begin
      fs_issued_q <= fs_issue;
      fs_done_q <= fs_issued_q;
      fs_served_q <= (fs_done_q || fs_served_q) && fs_read_req;
      busy_q <= active_next || store_next || fs_issue || fs_issued_q
        || ((fs_done_q || fs_served_q) && fs_read_req);
    end
  end

  assign fs_read_done = fs_done_q;
  assign fs_read_data = sram_q;
  assign busy = busy_q;

  // first pass, normalization shift
  assign gather_i = gather_data[47:24];
  assign gather_q = gather_data[23:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_q <= '0;
      shift_q <= '0;
    end else begin
      if (select) begin
        magnitude_q <= '0;
      end else if (step_q >= 8'd2 && step_q <= 8'd7) begin
        magnitude_q <= magnitude_q | magnitude(gather_i) | magnitude(gather_q);
      end

      if (step_q == STEP_SHIFT) begin
        shift_q <= '0;
        for (int i = 11; i < 24; i++) begin
          if (magnitude_q[i]) begin
            shift_q <= 4'(i - 10);
          end
        end
      end
    end
  end

  // second pass, shifted pairs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_i_q <= '0;
      pair_q_q <= '0;
      p0_i_q <= '0;
      p0_q_q <= '0;
      pa_i_q <= '0;
      pa_q_q <= '0;
      early_q <= '0;
      late_q <= '0;
    end else begin
      pair_i_q <= normalize(gather_i, shift_q);
      pair_q_q <= normalize(gather_q, shift_q);

      if (step_q == STEP_P0_READY) begin
        p0_i_q <= pair_i_q;
        p0_q_q <= pair_q_q;
      end

      if (step_q == STEP_P1_READY || step_q == STEP_P2_READY || step_q == STEP_P3_READY) begin
        pa_i_q <= pair_i_q;
        pa_q_q <= pair_q_q;
      end

      if (step_q == STEP_EARLY_READY) begin
        early_q <= envelope(pair_i_q, pair_q_q);
      end

      if (step_q == STEP_LATE_READY) begin
        late_q <= envelope(pair_i_q, pair_q_q);
      end
    end
  end

  // multiplier operands
  assign complex_op = step_q >= STEP_COMPLEX_FIRST && step_q <= STEP_COMPLEX_LAST;
  assign complex_phase = step_q[1:0];

  always_comb begin
    multiplier_a = 25'(signed'({1'b0, numerator_q[5]}));
    multiplier_b = 17'(signed'({1'b0, function_result}));
    if (complex_op) begin
      case (complex_phase)
        2'd0: begin
          multiplier_a = 25'(signed'(pa_i_q));
          multiplier_b = 17'(signed'(p0_i_q));
        end
        2'd1: begin
          multiplier_a = 25'(signed'(pa_q_q));
          multiplier_b = 17'(signed'(p0_q_q));
        end
        2'd2: begin
          multiplier_a = 25'(signed'(pa_q_q));
          multiplier_b = 17'(signed'(p0_i_q));
        end
        default: begin
          multiplier_a = -25'(signed'(pa_i_q));
          multiplier_b = 17'(signed'(p0_q_q));
        end
      endcase
    end
  end

  // multiplier split on the b operand
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplier_a_q <= '0;
      multiplier_b_q <= '0;
      partial_low_q <= '0;
      partial_high_q <= '0;
      product_q <= '0;
    end else begin
      multiplier_a_q <= multiplier_a;
      multiplier_b_q <= multiplier_b;

      partial_low_q <= multiplier_a_q * $signed({1'b0, multiplier_b_q[8:0]});
      partial_high_q <= multiplier_a_q * $signed(multiplier_b_q[16:9]);

      product_q <= 39'(partial_low_q) + (39'(partial_high_q) <<< 9);
    end
  end

  // the two products of each part are summed here, which keeps accumulation out of the multiplier
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_q <= '0;
      real_q <= '0;
      imaginary_q <= '0;
    end else begin
      previous_q <= product_q[24:0];
      if (step_q == STEP_COMPLEX_FIRST + 8'd4 || step_q == STEP_COMPLEX_FIRST + 8'd8
          || step_q == STEP_COMPLEX_FIRST + 8'd12) begin
        real_q <= product_q[24:0] + previous_q;
      end
      if (step_q == STEP_COMPLEX_FIRST + 8'd6 || step_q == STEP_COMPLEX_FIRST + 8'd10
          || step_q == STEP_COMPLEX_FIRST + 8'd14) begin
        imaginary_q <= product_q[24:0] + previous_q;
      end
    end
  end

  // selects are decoded from the next step to keep the counter off the datapath
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_start_q <= 1'b0;
      job_carrier_q <= 1'b0;
      job_code_q <= 1'b0;
      function_reciprocal_q <= 1'b0;
      function_arctangent_q <= 1'b0;
    end else begin
      job_start_q <= is_job(step_next, 8'd0);
      job_carrier_q <= step_next == JOB_CARRIER;
      job_code_q <= step_next == JOB_CODE;
      function_reciprocal_q <= is_job(step_next, AT_RECIPROCAL);
      function_arctangent_q <= is_job(step_next, AT_ARCTANGENT) && step_next != JOB_CODE + AT_ARCTANGENT;
    end
  end

  // job operands
  always_comb begin
    if (job_carrier_q) begin
      job_x = 25'(signed'(p0_i_q));
      job_y = 25'(signed'(p0_q_q));
    end else if (job_code_q) begin
      job_x = 25'({1'b0, early_q} + {1'b0, late_q});
      job_y = 25'(signed'({1'b0, early_q} - {1'b0, late_q}));
    end else begin
      job_x = real_q;
      job_y = imaginary_q;
    end
  end

  // leading one of the denominator
  always_comb begin
    length = '0;
    for (int i = 0; i < 24; i++) begin
      if (denominator_q[i]) begin
        length = 5'(i);
      end
    end
    normalized = 16'((denominator_q << (5'd23 - length)) >> 8);
  end

  // ratio shift by k - 1
  assign ratio_shifted = 17'({product_q[38:0], 1'b0} >> length_q[8]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abs_x_q <= '0;
      abs_y_q <= '0;
      denominator_q <= '0;
      normalized_q <= '0;
      ratio_q <= '0;
      for (int i = 2; i <= 5; i++) begin
        numerator_q[i] <= '0;
      end
      for (int i = 3; i <= 8; i++) begin
        length_q[i] <= '0;
      end
      for (int i = 1; i <= 11; i++) begin
        sign_q[i] <= '0;
      end
      for (int i = 2; i <= 11; i++) begin
        swap_q[i] <= 1'b0;
      end
    end else begin
      // magnitudes and signs
      if (job_start_q) begin
        abs_x_q <= job_x[24] ? 24'(-job_x) : job_x[23:0];
        abs_y_q <= job_y[24] ? 24'(-job_y) : job_y[23:0];
        if (job_carrier_q) begin
          sign_q[1] <= {1'b0, p0_i_q[11] ^ p0_q_q[11]};
        end else begin
          sign_q[1] <= {job_x[24], job_y[24]};
        end
      end

      // numerator and denominator
      swap_q[2] <= abs_y_q > abs_x_q;
      if (abs_y_q > abs_x_q) begin
        numerator_q[2] <= abs_x_q;
        denominator_q <= abs_y_q;
      end else begin
        numerator_q[2] <= abs_y_q;
        denominator_q <= abs_x_q;
      end

      // denominator aligned to [2^15, 2^16)
      normalized_q <= normalized;
      length_q[3] <= length;

      // ratio clamp
      ratio_q <= ratio_shifted[16] ? 16'hffff : ratio_shifted[15:0];

      for (int i = 3; i <= 5; i++) begin
        numerator_q[i] <= numerator_q[i-1];
      end
      for (int i = 4; i <= 8; i++) begin
        length_q[i] <= length_q[i-1];
      end
      for (int i = 2; i <= 11; i++) begin
        sign_q[i] <= sign_q[i-1];
      end
      for (int i = 3; i <= 11; i++) begin
        swap_q[i] <= swap_q[i-1];
      end
    end
  end

  // the code ratio passes through the function unit unchanged
  assign function_argument = function_reciprocal_q ? normalized_q : ratio_q;

  function_unit u_function (
    .clk        (clk),
    .rst_n      (rst_n),
    .reciprocal (function_reciprocal_q),
    .arctangent (function_arctangent_q),
    .argument   (function_argument),
    .result     (function_result)
  );

  // quadrant fold and code sign
  assign fold_code = step_q == JOB_CODE + 8'd11;

  always_comb begin
    logic swap;
    logic negative_x;
    logic negative_y;
    swap = swap_q[11];
    negative_x = sign_q[11][1];
    negative_y = sign_q[11][0];
    fold_operand = {1'b0, function_result};
    if (fold_code) begin
      fold_negate = negative_y;
      fold_offset = '0;
    end else begin
      fold_negate = swap ^ negative_x ^ negative_y;
      case ({negative_x, swap})
        2'b00: fold_offset = 17'd0;
        2'b10: fold_offset = 17'd32768;
        default: fold_offset = 17'd16384;
      endcase
      if (negative_y) begin
        fold_offset = -fold_offset;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_q <= '0;
    end else if (fold_code) begin
      error_q <= fold_offset + (fold_operand ^ {17{fold_negate}}) + 17'(fold_negate);
    end else begin
      error_q <= 17'(signed'(16'(fold_offset + (fold_operand ^ {17{fold_negate}}) + 17'(fold_negate))));
    end
  end

  // proportional and integral terms
  assign filter_carrier = step_q == JOB_CARRIER + AT_FILTER;
  assign filter_code = step_q == JOB_CODE + AT_FILTER;

  always_comb begin
    if (filter_carrier) begin
      gain_proportional = loop_gains[4:0];
      gain_integral = loop_gains[9:5];
    end else if (filter_code) begin
      gain_proportional = loop_gains[14:10];
      gain_integral = loop_gains[19:15];
    end else begin
      gain_proportional = loop_gains[24:20];
      gain_integral = loop_gains[29:25];
    end
  end

  assign error_scaled = {error_q, 16'b0};
  assign proportional_full = 32'(error_scaled >>> gain_proportional);
  assign integral_full = 32'(error_scaled >>> gain_integral);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      proportional_q <= '0;
      integral_q <= '0;
    end else begin
      proportional_q <= proportional_full;
      integral_q <= integral_full;
    end
  end

  // integrator and sum
  always_comb begin
    case (step_q)
      JOB_CARRIER + AT_FILTER + 8'd1: integrator = carrier_integ_q;
      JOB_CODE + AT_FILTER + 8'd1: integrator = code_integ_q;
      JOB_DIFF0 + AT_FILTER + 8'd1: integrator = diff_integ_q[0];
      JOB_DIFF1 + AT_FILTER + 8'd1: integrator = diff_integ_q[1];
      default: integrator = diff_integ_q[2];
    endcase
    integrator_next = integrator + integral_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_sum_q <= '0;
      carrier_base_q <= '0;
      carrier_integ_q <= '0;
      code_base_q <= '0;
      code_integ_q <= '0;
      diff_integ_q <= '0;
    end else begin
      filter_sum_q <= integrator + integral_q + proportional_q;

      // filter state, zero while not valid
      if (select) begin
        carrier_integ_q <= '0;
        code_integ_q <= '0;
        diff_integ_q <= '0;
      end else if (state_valid_q) begin
        case (step_q)
          8'd3: begin
            carrier_base_q <= sram_q[63:32];
            carrier_integ_q <= sram_q[31:0];
          end
          8'd4: begin
            code_base_q <= sram_q[63:32];
            code_integ_q <= sram_q[31:0];
          end
          8'd5: begin
            diff_integ_q[0] <= sram_q[63:32];
            diff_integ_q[1] <= sram_q[31:0];
          end
          8'd6: begin
            diff_integ_q[2] <= sram_q[63:32];
          end
          default: begin
          end
        endcase
      end else if (step_q == STEP_RATES_ARRIVE) begin
        carrier_base_q <= gather_data[63:32];
        code_base_q <= gather_data[31:0];
      end

      case (step_q)
        JOB_CARRIER + AT_FILTER + 8'd1: carrier_integ_q <= integrator_next;
        JOB_CODE + AT_FILTER + 8'd1: code_integ_q <= integrator_next;
        JOB_DIFF0 + AT_FILTER + 8'd1: diff_integ_q[0] <= integrator_next;
        JOB_DIFF1 + AT_FILTER + 8'd1: diff_integ_q[1] <= integrator_next;
        JOB_DIFF2 + AT_FILTER + 8'd1: diff_integ_q[2] <= integrator_next;
        default: begin
        end
      endcase
    end
  end

  // rates and offsets
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_carrier_rate <= '0;
      wb_code_rate <= '0;
      wb_offset <= '0;
    end else begin
      case (step_q)
        STEP_OFFSET12_ARRIVE: begin
          wb_offset[0] <= gather_data[47:24];
          wb_offset[1] <= gather_data[23:0];
        end
        STEP_OFFSET3_ARRIVE: begin
          wb_offset[2] <= gather_data[23:0];
        end
        JOB_CARRIER + AT_FILTER + 8'd2: begin
          wb_carrier_rate <= carrier_base_q + filter_sum_q;
        end
        JOB_CODE + AT_FILTER + 8'd2: begin
          wb_code_rate <= code_base_q + filter_sum_q;
        end
        JOB_DIFF0 + AT_FILTER + 8'd2: begin
          wb_offset[0] <= wb_offset[0] + 24'(signed'(filter_sum_q[31:16]));
        end
        JOB_DIFF1 + AT_FILTER + 8'd2: begin
          wb_offset[1] <= wb_offset[1] + 24'(signed'(filter_sum_q[31:16]));
        end
        JOB_DIFF2 + AT_FILTER + 8'd2: begin
          wb_offset[2] <= wb_offset[2] + 24'(signed'(filter_sum_q[31:16]));
        end
        default: begin
        end
      endcase
    end
  end

endmodule
