module channel
  import pordenone_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         enable,
  input  logic                         start,
  input  logic [15:0]                  sample_data,
  input  logic                         sample_valid,
  input  logic                         cfg_write,
  input  logic [2:0]                   cfg_index,
  input  logic [31:0]                  cfg_wdata,
  output logic [31:0]                  cfg_rdata,
  input  logic                         wb_valid,
  input  logic [31:0]                  wb_carrier_rate,
  input  logic [31:0]                  wb_code_rate,
  input  logic [2:0][OFFSET_WIDTH-1:0] wb_offset,
  output logic                         dump_pending,
  input  logic                         dump_ack,
  output logic                         dump_overrun,
  output logic [11:0][ACC_WIDTH-1:0]   dump_values,
  output logic [31:0]                  carrier_rate,
  output logic [31:0]                  code_rate,
  output logic [2:0][OFFSET_WIDTH-1:0] offset,
  output logic [5:0]                   prn,
  output logic                         ready,
  output logic [9:0]                   code_chip,
  output logic [31:0]                  code_frac,
  output logic [31:0]                  carrier_phase,
  output logic [2:0][15:0]             single_difference
);

  localparam logic [9:0] LAST_CHIP = 10'd1022;
  localparam logic [9:0] SEEK_FIRST_CHIP = 10'd1021;

  logic [25:0] code_phase;
  logic write_prn;
  logic write_code_rate;
  logic write_code_phase;
  logic write_carrier_rate;
  logic [2:0] write_offset;
  logic [2:0][OFFSET_WIDTH-1:0] offset_next;

  logic take;
  logic [32:0] code_sum;
  logic code_carry;
  logic epoch;
  logic [9:0] chip_next;
  logic [31:0] frac_next;

  logic seeking;
  logic [9:0] seek_target;
  logic [1:0] window_fill;
  logic seek_hit;
  logic seek_step;
  logic seek_done;
  logic advance;

  logic generator_chip;
  logic early;
  logic prompt;
  logic late;
  logic early_next;
  logic prompt_next;
  logic late_next;
  logic early_chip;
  logic late_chip;

  logic [31:0] carrier_sum;
  logic [31:0] phase_next;
  logic [2:0][15:0] antenna_phase;
  logic [2:0][2:0] antenna_index;
  logic [3:0][2:0] mixer_index;

  logic [3:0][3:0] mixed_i;
  logic [3:0][3:0] mixed_q;
  logic early_flip;
  logic late_flip;
  logic mixed_valid;
  logic mixed_last;

  logic accumulate;
  logic dump_done;
  logic pending;
  logic [11:0][3:0] term_value;
  logic [11:0][ACC_WIDTH-1:0] accumulator;
  logic [11:0][ACC_WIDTH-1:0] correlation_sum;

  // channel registers
  assign write_prn = cfg_write & (cfg_index == CH_PRN);
  assign write_code_rate = cfg_write & (cfg_index == CH_CODE_RATE);
  assign write_code_phase = cfg_write & (cfg_index == CH_CODE_PHASE);
  assign write_carrier_rate = cfg_write & (cfg_index == CH_CARRIER_RATE);
  assign write_offset[0] = cfg_write & (cfg_index == CH_OFFSET1);
  assign write_offset[1] = cfg_write & (cfg_index == CH_OFFSET2);
  assign write_offset[2] = cfg_write & (cfg_index == CH_OFFSET3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prn <= '0;
    end else if (write_prn) begin
      prn <= cfg_wdata[5:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_phase <= '0;
    end else if (write_code_phase) begin
      code_phase <= cfg_wdata[25:0];
    end
  end

  // a register access wins over a loop write-back in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_rate <= '0;
    end else if (write_code_rate) begin
      code_rate <= cfg_wdata;
    end else if (wb_valid) begin
      code_rate <= wb_code_rate;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_rate <= '0;
    end else if (write_carrier_rate) begin
      carrier_rate <= cfg_wdata;
    end else if (wb_valid) begin
      carrier_rate <= wb_carrier_rate;
    end
  end

  for (genvar b = 0; b < NUM_BASELINES; b++) begin : g_offset
    always_comb begin
      if (write_offset[b]) begin
        offset_next[b] = cfg_wdata[OFFSET_WIDTH-1:0];
      end else if (wb_valid) begin
        offset_next[b] = wb_offset[b];
      end else begin
        offset_next[b] = offset[b];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        offset[b] <= '0;
      end else if (write_offset[b] | wb_valid) begin
        offset[b] <= offset_next[b];
      end
    end

    assign single_difference[b] = offset[b][OFFSET_WIDTH-1:8];
  end

  always_comb begin
    case (cfg_index)
      CH_PRN:          cfg_rdata = {26'b0, prn};
      CH_CODE_RATE:    cfg_rdata = code_rate;
      CH_CODE_PHASE:   cfg_rdata = {6'b0, code_phase};
      CH_CARRIER_RATE: cfg_rdata = carrier_rate;
      CH_OFFSET1:      cfg_rdata = {{8{offset[0][OFFSET_WIDTH-1]}}, offset[0]};
      CH_OFFSET2:      cfg_rdata = {{8{offset[1][OFFSET_WIDTH-1]}}, offset[1]};
      CH_OFFSET3:      cfg_rdata = {{8{offset[2][OFFSET_WIDTH-1]}}, offset[2]};
      default:         cfg_rdata = {30'b0, dump_pending, ready};
    endcase
  end

  // code nco
  assign take = enable & ~start & ready & sample_valid;
  assign code_sum = {1'b0, code_frac} + {1'b0, code_rate};
  assign code_carry = take & code_sum[32];
  assign epoch = code_carry & (code_chip == LAST_CHIP);
  assign chip_next = (code_chip == LAST_CHIP) ? '0 : code_chip + 10'd1;

  always_comb begin
    if (start) begin
      frac_next = {code_phase[15:0], 16'b0};
    end else if (take) begin
      frac_next = code_sum[31:0];
    end else begin
      frac_next = code_frac;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_frac <= '0;
    end else if (start | take) begin
      code_frac <= frac_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_chip <= '0;
    end else if (start) begin
      code_chip <= SEEK_FIRST_CHIP;
    end else if (advance) begin
      code_chip <= chip_next;
    end
  end

  // seek
  // The chip index starts two chips before chip 0 and three steps fill the
  // window of late, prompt and early chips, so a seek to chip 0 goes round once.
  assign seek_hit = (code_chip == seek_target) & (&window_fill);
  assign seek_step = enable & ~start & seeking & ~seek_hit;
  assign seek_done = enable & ~start & seeking & seek_hit;
  assign advance = seek_step | code_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seek_target <= '0;
    end else if (start) begin
      seek_target <= (&code_phase[25:16]) ? '0 : code_phase[25:16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_fill <= '0;
    end else if (start) begin
      window_fill <= '0;
    end else if (seek_step & ~(&window_fill)) begin
      window_fill <= window_fill + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seeking <= 1'b0;
      ready <= 1'b0;
    end else if (start) begin
      seeking <= 1'b1;
      ready <= 1'b0;
    end else if (seek_done) begin
      seeking <= 1'b0;
      ready <= 1'b1;
    end
  end

  // chips n-1, n and n+1
  ca_generator u_generator (
    .clk   (clk),
    .rst_n (rst_n),
    .load  (start),
    .prn   (prn),
    .step  (advance),
    .chip  (generator_chip)
  );

  assign early_next = advance ? generator_chip : early;
  assign prompt_next = advance ? early : prompt;
  assign late_next = advance ? prompt : late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early <= 1'b0;
      prompt <= 1'b0;
      late <= 1'b0;
    end else if (advance) begin
      early <= early_next;
      prompt <= prompt_next;
      late <= late_next;
    end
  end

  // carrier nco
  assign carrier_sum = carrier_phase + carrier_rate;

  always_comb begin
    if (start) begin
      phase_next = '0;
    end else if (take) begin
      phase_next = carrier_sum;
    end else begin
      phase_next = carrier_phase;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_phase <= '0;
    end else if (start | take) begin
      carrier_phase <= phase_next;
    end
  end

  // nco outputs
  // These registers load from the next nco state on every edge, so they always
  // match the current state and the sample in the copy register.
  for (genvar b = 0; b < NUM_BASELINES; b++) begin : g_antenna_phase
    assign antenna_phase[b] = phase_next[31:16] + offset_next[b][15:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_chip <= 1'b0;
      late_chip <= 1'b0;
      for (int b = 0; b < NUM_BASELINES; b++) begin
        antenna_index[b] <= '0;
      end
    end else begin
      early_chip <= frac_next[31] ? early_next : prompt_next;
      late_chip <= frac_next[31] ? prompt_next : late_next;
      for (int b = 0; b < NUM_BASELINES; b++) begin
        antenna_index[b] <= antenna_phase[b][15:13];
      end
    end
  end

  // mixer
  // Samples and mixed values are odd, so each value 2w+1 is kept as its code w
  // and negated as ~w. With the codes {a, b, ~a, ~b} of I, Q, -I and -Q, every
  // replica product is 2u + v + 1 for two neighbours u and v in that ring.
  function automatic logic [3:0] odd_sum(input logic [1:0] twice, input logic [1:0] once);
    odd_sum = {twice[1], twice, 1'b0} + {{2{once[1]}}, once} + 4'd1;
  endfunction

  function automatic logic [7:0] mix(input logic [3:0] sample, input logic [2:0] index);
    logic [3:0][1:0] codes;
    logic [1:0] first;
    logic [1:0] second;
    logic [1:0] third;
    codes[0] = {sample[3], sample[3] ^ sample[2]};
    codes[1] = {sample[1], sample[1] ^ sample[0]};
    codes[2] = ~codes[0];
    codes[3] = ~codes[1];
    first = codes[index[2:1]];
    second = codes[index[2:1] + 2'd1];
    third = codes[index[2:1] + 2'd2];
    if (index[0]) begin
      mix = {odd_sum(second, first), odd_sum(third, second)};
    end else begin
      mix = {odd_sum(first, second), odd_sum(second, third)};
    end
  endfunction

  assign mixer_index[0] = carrier_phase[31:29];
  assign mixer_index[3:1] = antenna_index;

  // the prompt chip negates the sample through its sign bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mixed_i <= '0;
      mixed_q <= '0;
    end else begin
      for (int a = 0; a < NUM_ANTENNAS; a++) begin
        {mixed_i[a], mixed_q[a]} <= mix(sample_data[4*a+:4] ^ {prompt, 1'b0, prompt, 1'b0}, mixer_index[a]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_flip <= 1'b0;
      late_flip <= 1'b0;
      mixed_valid <= 1'b0;
      mixed_last <= 1'b0;
    end else begin
      early_flip <= early_chip ^ prompt;
      late_flip <= late_chip ^ prompt;
      mixed_valid <= take;
      mixed_last <= epoch;
    end
  end

  // accumulators
  assign accumulate = enable & ~start & mixed_valid;
  assign dump_done = accumulate & mixed_last;

  always_comb begin
    for (int a = 0; a < NUM_ANTENNAS; a++) begin
      term_value[2*a] = mixed_i[a];
      term_value[2*a+1] = mixed_q[a];
    end
    term_value[8] = mixed_i[0] ^ {4{early_flip}};
    term_value[9] = mixed_q[0] ^ {4{early_flip}};
    term_value[10] = mixed_i[0] ^ {4{late_flip}};
    term_value[11] = mixed_q[0] ^ {4{late_flip}};
  end

  // adding 2w+1 inverts bit 0 and carries the old bit 0 into the upper sum
  for (genvar j = 0; j < 12; j++) begin : g_sum
    assign correlation_sum[j][0] = ~accumulator[j][0];
    assign correlation_sum[j][ACC_WIDTH-1:1] = accumulator[j][ACC_WIDTH-1:1]
                                             + {{(ACC_WIDTH-5){term_value[j][3]}}, term_value[j]}
                                             + (ACC_WIDTH-1)'(accumulator[j][0]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else if (start | dump_done) begin
      accumulator <= '0;
    end else if (accumulate) begin
      accumulator <= correlation_sum;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_values <= '0;
    end else if (dump_done) begin
      dump_values <= correlation_sum;
    end
  end

  // dump handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (start) begin
      pending <= 1'b0;
    end else if (dump_done) begin
      pending <= 1'b1;
    end else if (dump_ack) begin
      pending <= 1'b0;
    end
  end

  // a dump left from before a disable must not show in the start cycle, while pending still holds it
  assign dump_pending = pending & enable & ~start;
  assign dump_overrun = dump_done & pending & ~dump_ack;

endmodule
