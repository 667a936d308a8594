`timescale 1ns/1ps

module xprop_tb;
  import pordenone_pkg::*;

  localparam int CORE_CYCLES = 3000;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b1;
  logic [15:0] sample_data = '0;
  logic sample_valid = 1'b0;
  logic [63:0] meas_data;
  logic meas_valid;
  logic meas_last;
  logic meas_ready = 1'b1;
  logic tic = 1'b0;
  logic irq;
  logic hclk = 1'b0;
  logic hresetn = 1'b1;
  logic hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  pordenone_bb dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .sample_data  (sample_data),
    .sample_valid (sample_valid),
    .meas_data    (meas_data),
    .meas_valid   (meas_valid),
    .meas_last    (meas_last),
    .meas_ready   (meas_ready),
    .tic          (tic),
    .irq          (irq),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hreadyout),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // clocks
  always #3.75ns clk_core = ~clk_core;

  initial begin
    #4.37ns;
    forever #7.575ns hclk = ~hclk;
  end

  // control outputs known once both resets have acted, scan_out aside while scan_en is low
  bit checking = 1'b0;
  int unknown_cycles = 0;
  int checked_cycles = 0;
  int stream_words = 0;
  int irq_cycles = 0;

  // an unknown bus output can hang the master, so the run stops after a few misses
  function automatic void stop_when_lost();
    if (unknown_cycles >= 10) begin
      $display("xprop: %0d cycles with an unknown control output", unknown_cycles);
      $error("control outputs unknown after reset");
      $finish;
    end
  endfunction

  always @(negedge clk_core) begin
    if (checking) begin
      checked_cycles++;
      stream_words += int'(meas_valid === 1'b1 && meas_ready);
      irq_cycles += int'(irq === 1'b1);
      if ($isunknown({meas_valid, meas_last, irq})) begin
        unknown_cycles++;
        $display("%t unknown core output: meas_valid %b meas_last %b irq %b", $realtime,
                 meas_valid, meas_last, irq);
        stop_when_lost();
      end
    end
  end

  always @(negedge hclk) begin
    if (checking && $isunknown({hreadyout, hresp})) begin
      unknown_cycles++;
      $display("%t unknown bus output: hreadyout %b hresp %b", $realtime, hreadyout, hresp);
      stop_when_lost();
    end
  end

  // sample source and stream sink
  always @(posedge clk_core) begin
    sample_valid <= $urandom_range(3) != 0;
    sample_data <= 16'($urandom);
    meas_ready <= $urandom_range(9) != 0;
  end

  // bus master
  task automatic bus_transfer(bit write, logic [15:0] address, logic [31:0] wdata);
    @(posedge hclk);
    #1ns;
    while (!hreadyout) begin
      @(posedge hclk);
      #1ns;
    end
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    @(posedge hclk);
    #1ns;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = wdata;
    for (int waits = 0; !hreadyout && waits < 400; waits++) begin
      @(posedge hclk);
      #1ns;
    end
    if (!hreadyout)
      $error("transfer to 0x%04h hangs", address);
    else if (!write)
      $display("%t read 0x%04h: 0x%08h%s", $realtime, address, hrdata, hresp ? " error" : "");
  endtask

  task automatic bus_write(logic [15:0] address, logic [31:0] data);
    bus_transfer(1'b1, address, data);
  endtask

  task automatic bus_read(logic [15:0] address);
    bus_transfer(1'b0, address, 32'h0);
  endtask

  function automatic logic [15:0] channel_register(int c, logic [2:0] index);
    return BASE_CHANNEL + 16'(32 * c) + 16'(4 * index);
  endfunction

  initial begin
    // both resets together, then the core alone once traffic runs
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    checking = 1'b1;
    #1ns;
    hresetn = 1'b1;
    repeat (4) @(posedge clk_core);
    #1ns;
    rst_core_n = 1'b1;
    repeat (8) @(posedge hclk);

    bus_read(ADDR_BLOCK_ID);
    bus_read(ADDR_BLOCK_STATUS);
    bus_write(channel_register(0, CH_PRN), 32'd7);
    bus_write(channel_register(0, CH_CODE_RATE), 32'h7cb55812);
    bus_write(channel_register(0, CH_CODE_PHASE), 32'h0005c000);
    bus_write(channel_register(0, CH_CARRIER_RATE), 32'hffb29ae8);
    bus_write(channel_register(1, CH_PRN), 32'd12);
    bus_write(channel_register(1, CH_CODE_RATE), 32'h7cb5752d);
    bus_write(ADDR_LOOP_GAINS, 32'h0c4d3a8c);
    bus_write(ADDR_CONTROL, 32'h1);
    bus_write(ADDR_IRQ_ENABLE, 32'hf);
    bus_write(ADDR_CHANNEL_ENABLE, 32'h3);
    for (int p = 0; p < 18; p++)
      bus_write(BASE_PREDICTED + 16'(4 * p), $urandom);
    bus_write(ADDR_SCORER_CONTROL, 32'h1);

    @(posedge clk_core);
    tic <= 1'b1;
    @(posedge clk_core);
    tic <= 1'b0;

    bus_read(ADDR_EPOCH);
    bus_read(channel_register(0, CH_STATUS));
    bus_read(BASE_HISTORY + 16'h0008);
    bus_read(BASE_FILTER_STATE);
    bus_write(16'h0002, 32'h0);
    bus_read(ADDR_SCORER_STATUS);

    repeat (CORE_CYCLES) @(posedge clk_core);
    bus_read(BASE_SCORE + 16'd44);
    bus_write(ADDR_IRQ_STATUS, 32'hf);

    // core reset alone in mid-traffic
    bus_write(ADDR_CHANNEL_ENABLE, 32'h1);
    rst_core_n = 1'b0;
    repeat (3) @(posedge clk_core);
    #1ns;
    rst_core_n = 1'b1;
    bus_read(ADDR_BLOCK_STATUS);
    repeat (200) @(posedge clk_core);

    $display("xprop: %0d core cycles checked, %0d stream words, %0d cycles of irq",
             checked_cycles, stream_words, irq_cycles);
    $display("xprop: %0d cycles with an unknown control output", unknown_cycles);
    if (unknown_cycles != 0)
      $error("control outputs unknown after reset");
    $finish;
  end

endmodule
