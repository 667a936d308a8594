module score_lane
  import pordenone_pkg::*;
#(
  parameter int SUM_WIDTH = SCORE_WIDTH
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [7:0]           field,
  input  logic [7:0]           predicted,
  input  logic                 epoch_valid,
  input  logic                 accumulate,
  input  logic                 restart,
  input  logic                 transfer,
  output logic [SUM_WIDTH-1:0] score
);

  `include "cosine_table.svh"

  logic [7:0] residual;
  logic signed [7:0] base;
  logic signed [7:0] slope;
  logic signed [4:0] fraction;
  logic signed [11:0] product;
  logic signed [7:0] interpolated;
  logic signed [7:0] term;
  logic [SUM_WIDTH-1:0] sum;
  logic [SUM_WIDTH-1:0] sum_start;

  // residual, in the second read-data stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual <= '0;
    end else begin
      residual <= field - predicted;
    end
  end

  // cosine by aligned segments
  assign base = cosine_base(residual[7:4]);
  assign slope = cosine_slope(residual[7:4]);
  assign fraction = {1'b0, residual[3:0]};
  assign product = slope * fraction;

  // base is a whole number, so the floor of (16 base + product) / 16 is base plus the floor of product / 16
  assign interpolated = base + 8'(product >>> 4);
  assign term = epoch_valid ? interpolated : '0;

  // accumulation
  assign sum_start = restart ? '0 : sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
    end else if (accumulate) begin
      sum <= sum_start + {{(SUM_WIDTH - 8){term[7]}}, term};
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
