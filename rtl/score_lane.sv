module score_lane
  import pordenone_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [2:0][7:0]        field,
  input  logic [1:0]             baseline,
  input  logic [7:0]             predicted,
  input  logic                   epoch_valid,
  input  logic                   accumulate,
  input  logic                   restart,
  input  logic                   transfer,
  output logic [SCORE_WIDTH-1:0] score
);

  `include "cosine_table.svh"

  logic [7:0] selected_field;
  logic [7:0] residual;
  logic residual_valid;
  logic signed [7:0] base;
  logic signed [7:0] slope;
  logic signed [4:0] fraction;
  logic signed [11:0] base_scaled;
  logic signed [11:0] product;
  logic signed [11:0] interpolated;
  logic signed [7:0] term;
  logic [SCORE_WIDTH-1:0] sum;
  logic [SCORE_WIDTH-1:0] sum_start;

  // residual
  always_comb begin
    case (baseline)
      2'd0: selected_field = field[0];
      2'd1: selected_field = field[1];
      default: selected_field = field[2];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual <= '0;
      residual_valid <= 1'b0;
    end else begin
      residual <= selected_field - predicted;
      residual_valid <= epoch_valid;
    end
  end

  // cosine by aligned segments
  assign base = cosine_base(residual[7:4]);
  assign slope = cosine_slope(residual[7:4]);
  assign fraction = {1'b0, residual[3:0]};
  assign base_scaled = {base, 4'b0000};
  assign product = slope * fraction;
  assign interpolated = base_scaled + product;

  // base is scaled by 16, so the floor of the sum over 16 is base plus the floor of the slope part
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term <= '0;
    end else if (residual_valid) begin
      term <= interpolated[11:4];
    end else begin
      term <= '0;
    end
  end

  // accumulation
  assign sum_start = restart ? '0 : sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
    end else if (accumulate) begin
      sum <= sum_start + {{(SCORE_WIDTH - 8){term[7]}}, term};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score <= '0;
    end else if (transfer) begin
      score <= sum;
    end
  end

endmodule
