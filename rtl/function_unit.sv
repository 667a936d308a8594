module function_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reciprocal,
  input  logic        arctangent,
  input  logic [15:0] argument,
  output logic [15:0] result
);

  `include "function_tables.svh"

  logic [3:0]  segment;
  logic [11:0] fraction;
  logic [15:0] table_base;
  logic [15:0] table_slope;
  logic [15:0] base;
  logic [10:0] slope;
  logic [15:0] base_q;
  logic [11:0] product_q;
  logic        reciprocal_q;

  // segment select
  always_comb begin
    if (reciprocal) begin
      segment = argument[14:11];
      fraction = {1'b0, argument[10:0]};
      table_base = reciprocal_base(segment);
      table_slope = reciprocal_slope(segment);
    end else begin
      segment = argument[15:12];
      fraction = argument[11:0];
      table_base = arctangent_base(segment);
      table_slope = arctangent_slope(segment);
    end
  end

  // with neither function selected the argument passes through unchanged
  always_comb begin
    if (reciprocal || arctangent) begin
      base = table_base;
      slope = table_slope[10:0];
    end else begin
      base = argument;
      slope = '0;
    end
  end

  // table lookup and slope product
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_q <= '0;
      product_q <= '0;
      reciprocal_q <= 1'b0;
    end else begin
      base_q <= base;
      product_q <= 12'((23'(slope) * 23'(fraction)) >> 11);
      reciprocal_q <= reciprocal;
    end
  end

  // first-order correction
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else if (reciprocal_q) begin
      result <= base_q - {5'b0, product_q[10:0]};
    end else begin
      result <= base_q + {5'b0, product_q[11:1]};
    end
  end

  // the tables keep every slope below 2^11
  always_comb begin
    assert (table_slope[15:11] == '0);
  end

endmodule
