module sample_intake #(
  parameter int NUM_COPIES = pordenone_pkg::NUM_CHANNELS
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [15:0]                 sample_data,
  input  logic                        sample_valid,
  output logic [NUM_COPIES-1:0][15:0] copy_data,
  output logic [NUM_COPIES-1:0]       copy_valid
);

  logic [15:0] capture_data;
  logic capture_valid;

  // capture at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_data <= '0;
      capture_valid <= 1'b0;
    end else begin
      capture_data <= sample_data;
      capture_valid <= sample_valid;
    end
  end

  // one copy per channel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_data <= '0;
      copy_valid <= '0;
    end else begin
      copy_data <= {NUM_COPIES{capture_data}};
      copy_valid <= {NUM_COPIES{capture_valid}};
    end
  end

endmodule
