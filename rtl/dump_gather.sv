module dump_gather
  import pordenone_pkg::*;
#(
  parameter int NUM_INPUTS = NUM_CHANNELS
) (
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic [3:0]                                   gather_channel,
  input  logic [3:0]                                   gather_pair,
  input  logic [NUM_INPUTS-1:0][11:0][ACC_WIDTH-1:0]    dump_values,
  input  logic [NUM_INPUTS-1:0][31:0]                  carrier_rate,
  input  logic [NUM_INPUTS-1:0][31:0]                  code_rate,
  input  logic [NUM_INPUTS-1:0][2:0][OFFSET_WIDTH-1:0] offset,
  output logic [63:0]                                  gather_data
);

  localparam int NUM_GROUPS = (NUM_INPUTS + 3) / 4;

  logic [NUM_GROUPS-1:0][3:0][63:0] member_word;
  logic [NUM_GROUPS-1:0][63:0] group_q;
  logic [1:0] group_select_q;
  logic [63:0] selected;

  function automatic logic [63:0] pair_word(
    input logic [3:0]                         pair,
    input logic [11:0][ACC_WIDTH-1:0]         values,
    input logic [31:0]                        carrier,
    input logic [31:0]                        code,
    input logic [2:0][OFFSET_WIDTH-1:0]       offsets
  );
    case (pair)
      4'(PAIR_P0): pair_word = {16'b0, values[0], values[1]};
      4'(PAIR_P1): pair_word = {16'b0, values[2], values[3]};
      4'(PAIR_P2): pair_word = {16'b0, values[4], values[5]};
      4'(PAIR_P3): pair_word = {16'b0, values[6], values[7]};
      4'(PAIR_EARLY): pair_word = {16'b0, values[8], values[9]};
      4'(PAIR_LATE): pair_word = {16'b0, values[10], values[11]};
      4'(PAIR_RATES): pair_word = {carrier, code};
      4'(PAIR_OFFSET12): pair_word = {16'b0, offsets[0], offsets[1]};
      4'(PAIR_OFFSET3): pair_word = {40'b0, offsets[2]};
      default: pair_word = '0;
    endcase
  endfunction

  // pair words, zero for absent channels
  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_group
    for (genvar m = 0; m < 4; m++) begin : g_member
      if (4 * g + m < NUM_INPUTS) begin : g_present
        assign member_word[g][m] = pair_word(gather_pair, dump_values[4*g+m], carrier_rate[4*g+m],
                                             code_rate[4*g+m], offset[4*g+m]);
      end else begin : g_absent
        assign member_word[g][m] = '0;
      end
    end
  end

  // channel within each group
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_q <= '0;
      group_select_q <= '0;
    end else begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        group_q[g] <= member_word[g][gather_channel[1:0]];
      end
      group_select_q <= gather_channel[3:2];
    end
  end

  // group select
  always_comb begin
    selected = '0;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      if (group_select_q == 2'(g)) begin
        selected = group_q[g];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_data <= '0;
    end else begin
      gather_data <= selected;
    end
  end

endmodule
