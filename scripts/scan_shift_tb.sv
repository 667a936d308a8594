`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int COMPARED_BITS = 96;
  localparam int MAX_LENGTH = 4096;

  logic shift_clock = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [63:0] meas_data;
  logic meas_valid;
  logic meas_last;
  logic irq;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;

  // both clocks come in phase from the tester
  pordenone_bb dut (
    .clk_core     (shift_clock),
    .rst_core_n   (1'b1),
    .sample_data  (16'h0),
    .sample_valid (1'b0),
    .meas_data    (meas_data),
    .meas_valid   (meas_valid),
    .meas_last    (meas_last),
    .meas_ready   (1'b1),
    .tic          (1'b0),
    .irq          (irq),
    .hclk         (shift_clock),
    .hresetn      (1'b1),
    .hsel         (1'b0),
    .haddr        (16'h0),
    .htrans       (2'b00),
    .hwrite       (1'b0),
    .hsize        (3'd2),
    .hwdata       (32'h0),
    .hready       (1'b1),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  int length [CHAINS];
  logic [CHAINS-1:0] inverted = '0;
  bit pattern [CHAINS][MAX_LENGTH + COMPARED_BITS];
  int mismatches [CHAINS];
  int longest = 0;
  int failed_chains = 0;

  initial begin
    string lengths_text;

    if (!$value$plusargs("lengths=%s", lengths_text)) begin
      $display("scan shift: no +lengths given");
      $error("scan shift cannot run");
      $finish;
    end
    void'($value$plusargs("inverted=%b", inverted));
    void'($sscanf(lengths_text, "%d,%d,%d,%d,%d,%d,%d,%d", length[0], length[1], length[2],
                  length[3], length[4], length[5], length[6], length[7]));
    foreach (length[i]) begin
      if (length[i] < 1 || length[i] > MAX_LENGTH) begin
        $display("scan shift: chain %0d has no usable length (%0d)", i, length[i]);
        $error("scan shift cannot run");
        $finish;
      end
      if (length[i] > longest)
        longest = length[i];
      foreach (pattern[i][t])
        pattern[i][t] = 1'($urandom);
    end

    // scan_in changes at the falling edge, scan_out is read before the next one
    for (int t = 0; t < longest + COMPARED_BITS; t++) begin
      for (int i = 0; i < CHAINS; i++)
        scan_in[i] = t < length[i] + COMPARED_BITS ? pattern[i][t] : 1'b0;
      #20ns;
      shift_clock = 1'b1;
      #19ns;
      for (int i = 0; i < CHAINS; i++) begin
        int first;
        first = t - length[i] + 1;
        if (first >= 0 && first < COMPARED_BITS)
          mismatches[i] += int'(scan_out[i] !== (pattern[i][first] ^ inverted[i]));
      end
      #1ns;
      shift_clock = 1'b0;
    end

    foreach (length[i]) begin
      $display("scan shift: chain %0d, %0d registers, %0d of %0d bits wrong", i, length[i],
               mismatches[i], COMPARED_BITS);
      if (mismatches[i] != 0)
        failed_chains++;
    end
    $display("scan shift: %0d of %0d chains failed", failed_chains, CHAINS);
    if (failed_chains != 0)
      $error("scan shift failed");
    $finish;
  end

endmodule
