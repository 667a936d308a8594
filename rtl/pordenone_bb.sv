module pordenone_bb
  import pordenone_pkg::*;
(
  // core clock and reset
  input  logic        clk_core,
  input  logic        rst_core_n,

  // sample intake
  input  logic [15:0] sample_data,
  input  logic        sample_valid,

  // measurement stream
  output logic [63:0] meas_data,
  output logic        meas_valid,
  output logic        meas_last,
  input  logic        meas_ready,

  // epoch and interrupt
  input  logic        tic,
  output logic        irq,

  // ahb-lite slave
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int N = NUM_CHANNELS;

  // resets and gated clocks
  logic core_rst_n;
  logic gate_test_enable;
  logic [N-1:0] clk_channel;
  logic clk_intake;
  logic clk_loop;
  logic clk_scorer;
  logic clk_history;
  logic clk_stream;
  logic [N-1:0] cg_enable_channel;
  logic cg_enable_intake;
  logic cg_enable_loop;
  logic cg_enable_scorer;
  logic cg_enable_history;
  logic cg_enable_stream;

  // sample distribution
  logic [N-1:0][15:0] copy_data;
  logic [N-1:0] copy_valid;

  // channel control and status
  logic [N-1:0] chan_enable;
  logic [N-1:0] chan_start;
  logic [N-1:0] chan_cfg_write;
  logic [2:0] chan_cfg_index;
  logic [31:0] chan_cfg_wdata;
  logic [N-1:0][31:0] chan_cfg_rdata;
  logic [N-1:0] dump_pending;
  logic [N-1:0] dump_ack;
  logic [N-1:0] dump_overrun;
  logic [N-1:0] dump_overrun_flags;
  logic [N-1:0][11:0][ACC_WIDTH-1:0] dump_values;
  logic [N-1:0][31:0] carrier_rate;
  logic [N-1:0][31:0] code_rate;
  logic [N-1:0][2:0][OFFSET_WIDTH-1:0] offset;
  logic [N-1:0][5:0] prn;
  logic [N-1:0] chan_ready;
  logic [N-1:0][9:0] code_chip;
  logic [N-1:0][31:0] code_frac;
  logic [N-1:0][31:0] carrier_phase;
  logic [N-1:0][2:0][15:0] single_difference;

  // loop engine
  logic [3:0] gather_channel;
  logic [3:0] gather_pair;
  logic [63:0] gather_data;
  logic [N-1:0] wb_valid;
  logic [31:0] wb_carrier_rate;
  logic [31:0] wb_code_rate;
  logic [2:0][OFFSET_WIDTH-1:0] wb_offset;
  logic [N-1:0] state_valid;
  logic [N-1:0] state_valid_set;
  logic loop_enable;
  logic [29:0] loop_gains;
  logic loop_busy;
  logic [7:0] dump_cycles_max;
  logic [7:0] dump_cycles_last;
  logic fs_read_req;
  logic [5:0] fs_read_addr;
  logic fs_read_done;
  logic [63:0] fs_read_data;

  // epoch and history
  logic tic_event;
  logic [15:0] tic_count;
  logic history_hold;
  logic history_busy;
  logic wb_inhibit;
  logic [7:0] write_row;
  logic [NUM_SLOTS-1:0][8:0] valid_epochs;
  logic host_read_req;
  logic [12:0] host_read_addr;
  logic host_read_done;
  logic [31:0] host_read_data;
  logic scorer_read;
  logic [1:0] scorer_baseline;
  logic [7:0] scorer_row;
  logic [4:0][63:0] history_dout;

  // scorer
  logic pred_write;
  logic [4:0] pred_index;
  logic [31:0] pred_wdata;
  logic [31:0] pred_rdata;
  logic scorer_start;
  logic [3:0] score_index;
  logic [31:0] score_rdata;
  logic score_read_last;
  logic scorer_busy;
  logic scorer_active;
  logic scorer_pending;
  logic scorer_unread;
  logic scorer_done;
  logic [7:0] candidate_count;
  logic [15:0] candidate_cycles;

  // stream
  logic stream_busy;
  logic stream_skipped;

  // ahb bridge
  logic bridge_req;
  logic [15:0] bridge_addr;
  logic [31:0] bridge_wdata;
  logic bridge_write;
  logic bridge_ack;
  logic [31:0] bridge_rdata;
  logic bridge_error;

  // core reset
  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // clock gates near the root
  assign gate_test_enable = scan_en | test_mode;

  for (genvar c = 0; c < N; c++) begin : g_channel_gate
    clock_gate u_cg_channel (
      .clk         (clk_core),
      .enable      (cg_enable_channel[c]),
      .test_enable (gate_test_enable),
      .gated_clk   (clk_channel[c])
    );
  end

  clock_gate u_cg_intake (
    .clk         (clk_core),
    .enable      (cg_enable_intake),
    .test_enable (gate_test_enable),
    .gated_clk   (clk_intake)
  );

  clock_gate u_cg_loop (
    .clk         (clk_core),
    .enable      (cg_enable_loop),
    .test_enable (gate_test_enable),
    .gated_clk   (clk_loop)
  );

  clock_gate u_cg_scorer (
    .clk         (clk_core),
    .enable      (cg_enable_scorer),
    .test_enable (gate_test_enable),
    .gated_clk   (clk_scorer)
  );

  clock_gate u_cg_history (
    .clk         (clk_core),
    .enable      (cg_enable_history),
    .test_enable (gate_test_enable),
    .gated_clk   (clk_history)
  );

  clock_gate u_cg_stream (
    .clk         (clk_core),
    .enable      (cg_enable_stream),
    .test_enable (gate_test_enable),
    .gated_clk   (clk_stream)
  );

  // sample intake
  sample_intake #(.NUM_COPIES(N)) u_intake (
    .clk          (clk_intake),
    .rst_n        (core_rst_n),
    .sample_data  (sample_data),
    .sample_valid (sample_valid),
    .copy_data    (copy_data),
    .copy_valid   (copy_valid)
  );

  // tracking channels
  for (genvar c = 0; c < N; c++) begin : g_channel
    channel u_channel (
      .clk               (clk_channel[c]),
      .rst_n             (core_rst_n),
      .enable            (chan_enable[c]),
      .start             (chan_start[c]),
      .sample_data       (copy_data[c]),
      .sample_valid      (copy_valid[c]),
      .cfg_write         (chan_cfg_write[c]),
      .cfg_index         (chan_cfg_index),
      .cfg_wdata         (chan_cfg_wdata),
      .cfg_rdata         (chan_cfg_rdata[c]),
      .wb_valid          (wb_valid[c]),
      .wb_carrier_rate   (wb_carrier_rate),
      .wb_code_rate      (wb_code_rate),
      .wb_offset         (wb_offset),
      .dump_pending      (dump_pending[c]),
      .dump_ack          (dump_ack[c]),
      .dump_overrun      (dump_overrun[c]),
      .dump_values       (dump_values[c]),
      .carrier_rate      (carrier_rate[c]),
      .code_rate         (code_rate[c]),
      .offset            (offset[c]),
      .prn               (prn[c]),
      .ready             (chan_ready[c]),
      .code_chip         (code_chip[c]),
      .code_frac         (code_frac[c]),
      .carrier_phase     (carrier_phase[c]),
      .single_difference (single_difference[c])
    );
  end

  // dump gather
  dump_gather #(.NUM_INPUTS(N)) u_gather (
    .clk            (clk_loop),
    .rst_n          (core_rst_n),
    .gather_channel (gather_channel),
    .gather_pair    (gather_pair),
    .dump_values    (dump_values),
    .carrier_rate   (carrier_rate),
    .code_rate      (code_rate),
    .offset         (offset),
    .gather_data    (gather_data)
  );

  // loop engine
  loop_engine #(.NUM_INPUTS(N)) u_loop (
    .clk              (clk_loop),
    .rst_n            (core_rst_n),
    .dump_pending     (dump_pending),
    .chan_enable      (chan_enable),
    .state_valid      (state_valid),
    .loop_enable      (loop_enable),
    .loop_gains       (loop_gains),
    .wb_inhibit       (wb_inhibit),
    .gather_channel   (gather_channel),
    .gather_pair      (gather_pair),
    .gather_data      (gather_data),
    .dump_ack         (dump_ack),
    .wb_valid         (wb_valid),
    .wb_carrier_rate  (wb_carrier_rate),
    .wb_code_rate     (wb_code_rate),
    .wb_offset        (wb_offset),
    .state_valid_set  (state_valid_set),
    .fs_read_req      (fs_read_req),
    .fs_read_addr     (fs_read_addr),
    .fs_read_done     (fs_read_done),
    .fs_read_data     (fs_read_data),
    .busy             (loop_busy),
    .dump_cycles_max  (dump_cycles_max),
    .dump_cycles_last (dump_cycles_last)
  );

  // phase history
  phase_history #(.NUM_INPUTS(N)) u_history (
    .clk               (clk_history),
    .rst_n             (core_rst_n),
    .tic_event         (tic_event),
    .hold              (history_hold),
    .chan_enable       (chan_enable),
    .chan_start        (chan_start),
    .single_difference (single_difference),
    .scorer_read       (scorer_read),
    .scorer_baseline   (scorer_baseline),
    .scorer_row        (scorer_row),
    .dout              (history_dout),
    .write_row         (write_row),
    .valid_epochs      (valid_epochs),
    .host_read_req     (host_read_req),
    .host_read_addr    (host_read_addr),
    .host_read_done    (host_read_done),
    .host_read_data    (host_read_data),
    .wb_inhibit        (wb_inhibit),
    .busy              (history_busy)
  );

  // candidate scorer
  scorer u_scorer (
    .clk              (clk_scorer),
    .rst_n            (core_rst_n),
    .pred_write       (pred_write),
    .pred_index       (pred_index),
    .pred_wdata       (pred_wdata),
    .pred_rdata       (pred_rdata),
    .start            (scorer_start),
    .score_index      (score_index),
    .score_rdata      (score_rdata),
    .score_read_last  (score_read_last),
    .history_read     (scorer_read),
    .history_baseline (scorer_baseline),
    .history_row      (scorer_row),
    .history_dout     (history_dout),
    .write_row        (write_row),
    .valid_epochs     (valid_epochs),
    .busy             (scorer_busy),
    .active           (scorer_active),
    .pending          (scorer_pending),
    .unread           (scorer_unread),
    .done             (scorer_done),
    .candidate_count  (candidate_count),
    .candidate_cycles (candidate_cycles)
  );

  // measurement stream
  meas_stream #(.NUM_INPUTS(N)) u_stream (
    .clk                (clk_stream),
    .rst_n              (core_rst_n),
    .tic_event          (tic_event),
    .tic_count          (tic_count),
    .write_row          (write_row),
    .history_hold       (history_hold),
    .chan_enable        (chan_enable),
    .state_valid        (state_valid),
    .dump_overrun_flags (dump_overrun_flags),
    .prn                (prn),
    .chan_ready         (chan_ready),
    .code_chip          (code_chip),
    .code_frac          (code_frac),
    .carrier_phase      (carrier_phase),
    .single_difference  (single_difference),
    .meas_data          (meas_data),
    .meas_valid         (meas_valid),
    .meas_last          (meas_last),
    .meas_ready         (meas_ready),
    .busy               (stream_busy),
    .skipped            (stream_skipped)
  );

  // register file, clk_core side of the bridge
  core_regs #(.NUM_INPUTS(N)) u_regs (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .bridge_req         (bridge_req),
    .bridge_addr        (bridge_addr),
    .bridge_wdata       (bridge_wdata),
    .bridge_write       (bridge_write),
    .bridge_ack         (bridge_ack),
    .bridge_rdata       (bridge_rdata),
    .bridge_error       (bridge_error),
    .tic                (tic),
    .irq                (irq),
    .tic_event          (tic_event),
    .tic_count          (tic_count),
    .chan_enable        (chan_enable),
    .chan_start         (chan_start),
    .chan_cfg_write     (chan_cfg_write),
    .chan_cfg_index     (chan_cfg_index),
    .chan_cfg_wdata     (chan_cfg_wdata),
    .chan_cfg_rdata     (chan_cfg_rdata),
    .dump_pending       (dump_pending),
    .dump_overrun       (dump_overrun),
    .dump_overrun_flags (dump_overrun_flags),
    .loop_enable        (loop_enable),
    .loop_gains         (loop_gains),
    .state_valid        (state_valid),
    .state_valid_set    (state_valid_set),
    .loop_busy          (loop_busy),
    .dump_cycles_max    (dump_cycles_max),
    .dump_cycles_last   (dump_cycles_last),
    .fs_read_req        (fs_read_req),
    .fs_read_addr       (fs_read_addr),
    .fs_read_done       (fs_read_done),
    .fs_read_data       (fs_read_data),
    .history_hold       (history_hold),
    .history_busy       (history_busy),
    .wb_inhibit         (wb_inhibit),
    .write_row          (write_row),
    .host_read_req      (host_read_req),
    .host_read_addr     (host_read_addr),
    .host_read_done     (host_read_done),
    .host_read_data     (host_read_data),
    .pred_write         (pred_write),
    .pred_index         (pred_index),
    .pred_wdata         (pred_wdata),
    .pred_rdata         (pred_rdata),
    .scorer_start       (scorer_start),
    .score_index        (score_index),
    .score_rdata        (score_rdata),
    .score_read_last    (score_read_last),
    .scorer_busy        (scorer_busy),
    .scorer_active      (scorer_active),
    .scorer_pending     (scorer_pending),
    .scorer_unread      (scorer_unread),
    .scorer_done        (scorer_done),
    .candidate_count    (candidate_count),
    .candidate_cycles   (candidate_cycles),
    .stream_busy        (stream_busy),
    .stream_skipped     (stream_skipped),
    .cg_enable_channel  (cg_enable_channel),
    .cg_enable_intake   (cg_enable_intake),
    .cg_enable_loop     (cg_enable_loop),
    .cg_enable_scorer   (cg_enable_scorer),
    .cg_enable_history  (cg_enable_history),
    .cg_enable_stream   (cg_enable_stream)
  );

  // ahb-lite slave, hclk side of the bridge
  ahb_slave u_ahb (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .rst_core_n   (rst_core_n),
    .test_mode    (test_mode),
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
    .bridge_req   (bridge_req),
    .bridge_addr  (bridge_addr),
    .bridge_wdata (bridge_wdata),
    .bridge_write (bridge_write),
    .bridge_ack   (bridge_ack),
    .bridge_rdata (bridge_rdata),
    .bridge_error (bridge_error)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
