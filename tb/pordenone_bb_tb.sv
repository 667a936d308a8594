module pordenone_bb_tb;
  import pordenone_pkg::*;

  localparam int N = NUM_CHANNELS;
  localparam int LAST_WORD = 2 * N;
  localparam real HCLK_PERIOD_NS = 15.15;

  // hclk starts at an odd phase so that its edges walk across clk_core
  localparam real HCLK_PHASE_NS = 4.37;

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
  logic hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  assign hready = hreadyout;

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
    .hready       (hready),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // clocks
  real core_period_ns = 7.5;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns * 0.5ns);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #(HCLK_PHASE_NS * 1ns);
    forever begin
      hclk = ~hclk;
      #(HCLK_PERIOD_NS * 0.5ns);
    end
  end

  int unsigned core_cycle = 0;
  int unsigned hclk_cycle = 0;

  always @(posedge clk_core) core_cycle <= core_cycle + 1;
  always @(posedge hclk) hclk_cycle <= hclk_cycle + 1;

  // failure reporting
  int failures = 0;
  string test_name = "workload";

  function automatic void fail(string message);
    failures++;
    $display("%t FAIL [%s]: %s", $realtime, test_name, message);
    if (failures >= 25) begin
      $display("too many failures, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void check_equal(string what, logic [31:0] actual, logic [31:0] expected);
    if (actual !== expected)
      fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, actual, expected));
  endfunction

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge clk_core);
    #1ns;
  endtask

  `include "ahb_master.svh"
  `include "core_driver.svh"
  `include "record_monitor.svh"
  `include "score_model.svh"
  `include "block_setup.svh"
  `include "run_traffic.svh"
  `include "run_interface.svh"
  `include "run_core.svh"

  // ahb protocol
  property error_takes_two_cycles;
    @(posedge hclk) disable iff (!hresetn)
      (hresp && !hreadyout) |=> (hresp && hreadyout);
  endproperty

  property error_has_first_cycle;
    @(posedge hclk) disable iff (!hresetn)
      (hresp && hreadyout) |-> $past(hresp && !hreadyout);
  endproperty

  property ready_outside_transfers;
    @(posedge hclk) disable iff (!hresetn)
      !data_phase |-> (hreadyout && !hresp);
  endproperty

  property read_data_stable;
    @(posedge hclk) disable iff (!hresetn)
      !data_phase |-> $stable(hrdata);
  endproperty

  assert_error_two_cycles: assert property (error_takes_two_cycles)
    else fail("ERROR response without its second cycle");
  assert_error_first_cycle: assert property (error_has_first_cycle)
    else fail("ERROR response without its first cycle");
  assert_idle_ready: assert property (ready_outside_transfers)
    else fail("hreadyout low or hresp high outside a transfer");
  assert_hrdata_stable: assert property (read_data_stable)
    else fail("hrdata changed outside a data phase");

  always @(posedge hclk) begin
    if (started && !hresetn && !hreadyout)
      fail("hreadyout low during hresetn");
  end

  // measurement stream protocol
  property stream_holds_while_stalled;
    @(posedge clk_core) disable iff (!rst_core_n)
      (meas_valid && !meas_ready) |=> (meas_valid && $stable(meas_data) && $stable(meas_last));
  endproperty

  property last_only_on_final_word;
    @(posedge clk_core) disable iff (!rst_core_n)
      meas_valid |-> (meas_last == (bus_word == LAST_WORD));
  endproperty

  assert_stream_hold: assert property (stream_holds_while_stalled)
    else fail("meas_data, meas_valid or meas_last changed while stalled");
  assert_stream_last: assert property (last_only_on_final_word)
    else fail($sformatf("meas_last wrong on word %0d", $sampled(bus_word)));

  // outputs in core reset
  always @(negedge clk_core) begin
    if (!rst_core_n && started && (meas_valid || irq))
      fail("meas_valid or irq high during rst_core_n");
  end

  // run selection
  int unsigned watchdog_cycles = 200000;

  initial begin
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    build_cosine_table();
    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "case_track": run_case("track");
      "case_history": run_case("history");
      "resets": run_resets();
      "errors": run_errors();
      "stream": run_stream();
      "scorer": run_scorer();
      "history": run_history();
      "channels": run_channels();
      "registers": run_registers();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    check_stream_idle();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    forever begin
      repeat (1000)
        @(posedge clk_core);
      if (core_cycle >= watchdog_cycles) begin
        fail($sformatf("watchdog expired after %0d cycles", watchdog_cycles));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

endmodule
