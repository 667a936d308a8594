localparam int TIC_SPACING = 4092;
localparam int WORKLOAD_CYCLES = 6 * TIC_SPACING;
localparam int CANDIDATE_CYCLES = 768;

// channel settings that match the signal of the workload stream file (its header lists them)
localparam logic [5:0] WORKLOAD_PRN [10] = '{3, 7, 12, 15, 19, 22, 25, 28, 31, 2};
localparam logic [31:0] WORKLOAD_CODE_RATE [10] = '{
  32'h7cb56b37, 32'h7cb55812, 32'h7cb5752d, 32'h7cb5619e, 32'h7cb570a9,
  32'h7cb551a4, 32'h7cb5676d, 32'h7cb55cb0, 32'h7cb577df, 32'h7cb5645e};
localparam logic [31:0] WORKLOAD_CODE_PHASE [10] = '{
  32'h00654ccc, 32'h0205c000, 32'h03363333, 32'h000e9999, 32'h01540ccc,
  32'h02b0e666, 32'h03a27333, 32'h00ff5999, 32'h025bcccc, 32'h03f32666};
localparam logic [31:0] WORKLOAD_CARRIER_RATE [10] = '{
  32'h0025c2df, 32'hffb29ae8, 32'h0061ae0a, 32'hffec06f2, 32'h0046877b,
  32'hff8be85c, 32'h000efacb, 32'hffce6140, 32'h0071e866, 32'hfffc9132};
localparam logic [23:0] WORKLOAD_OFFSET [10][3] = '{
  '{24'h001eb8, 24'hffb0a4, 24'h00747b}, '{24'hffcb85, 24'h000ccd, 24'h0050a4},
  '{24'h0068f6, 24'h00399a, 24'hffe7ae}, '{24'hff8f5c, 24'hffe148, 24'h00451f},
  '{24'h0008f6, 24'h006148, 24'hffab85}, '{24'h004a3d, 24'hff8666, 24'h0023d7},
  '{24'hffd70a, 24'h00347b, 24'h007d71}, '{24'h007852, 24'hfff0a4, 24'hffc8f6},
  '{24'hffa51f, 24'h0070a4, 24'h00051f}, '{24'h002f5c, 24'hffc000, 24'hff9852}};

task automatic run_workload();
  logic [31:0] data;
  int unsigned end_cycle;
  int candidates = 0;
  int first_rise;
  int last_rise;
  int measured;
  int unsigned loop_start;
  int slowest_loop = 0;
  int bus_budget;

  watchdog_cycles = WORKLOAD_CYCLES + 20000;
  workload_length = load_stream("tests/cases/workload_stream.hex", workload_entries);
  if (workload_length < 20000) begin
    fail($sformatf("tests/cases/workload_stream.hex holds %0d entries", workload_length));
    return;
  end

  start_block();
  for (int c = 0; c < N; c++)
    program_channel(c, WORKLOAD_PRN[c % 10], WORKLOAD_CODE_RATE[c % 10],
                    WORKLOAD_CODE_PHASE[c % 10], WORKLOAD_CARRIER_RATE[c % 10],
                    WORKLOAD_OFFSET[c % 10][0], WORKLOAD_OFFSET[c % 10][1],
                    WORKLOAD_OFFSET[c % 10][2]);
  ahb_write(ADDR_LOOP_GAINS, 32'(loop_gains(12, 14, 13, 19, 1, 6)));
  set_control(1'b1, 1'b0);
  ahb_write(ADDR_IRQ_ENABLE, 32'h2);
  set_enable('1);
  wait_channels_ready('1);
  write_all_predicted();

  // the stream starts at the first entry, so every channel takes it as its sample 0
  ready_percent = 90;
  workload_position = 0;
  source_mode = SOURCE_WORKLOAD;
  end_cycle = core_cycle + WORKLOAD_CYCLES;

  // two starts keep one candidate pending behind the running one
  ahb_write(ADDR_SCORER_CONTROL, 32'h1);
  ahb_write(ADDR_SCORER_CONTROL, 32'h1);
  while (core_cycle + 2 * CANDIDATE_CYCLES < end_cycle) begin
    wait_irq(2 * CANDIDATE_CYCLES);
    loop_start = hclk_cycle;
    candidates++;
    ahb_write(ADDR_SCORER_CONTROL, 32'h1);
    ahb_write(ADDR_IRQ_STATUS, 32'h2);
    for (int s = 0; s < NUM_SLOTS; s++)
      ahb_read(score_address(s), data);
    write_all_predicted();
    if (int'(hclk_cycle - loop_start) > slowest_loop)
      slowest_loop = int'(hclk_cycle - loop_start);
  end
  while (core_cycle < end_cycle)
    core_wait(16);
  source_mode = SOURCE_OFF;
  ready_percent = 100;
  core_wait(2 * CANDIDATE_CYCLES + 100);

  // throughput seen at the irq pin, over the back-to-back candidates
  if (irq_rises.size() < 10) begin
    fail($sformatf("only %0d candidates completed", irq_rises.size()));
  end else begin
    first_rise = irq_rises[0];
    last_rise = irq_rises[irq_rises.size() - 3];
    measured = (last_rise - first_rise) / (irq_rises.size() - 3);
    $display("measured candidate period %0d cycles over %0d candidates", measured,
             irq_rises.size() - 3);
    if (last_rise - first_rise > CANDIDATE_CYCLES * (irq_rises.size() - 3))
      fail($sformatf("candidates took %0d cycles for %0d", last_rise - first_rise,
                     irq_rises.size() - 3));
  end

  if (records.size() != tic_total || tic_total < 5)
    fail($sformatf("%0d records for %0d tics", records.size(), tic_total));
  ahb_expect(ADDR_MEAS_SKIPPED, 32'h0, "MEAS_SKIPPED");
  ahb_read(ADDR_IRQ_STATUS, data);
  if (data[3:2] != 0)
    fail($sformatf("IRQ_STATUS 0x%08h shows an overrun", data));
  ahb_expect(ADDR_DUMP_OVERRUN, 32'h0, "DUMP_OVERRUN");
  ahb_expect(ADDR_STATE_VALID, 32'((1 << N) - 1), "STATE_VALID after tracking");

  ahb_read(ADDR_CANDIDATE_CYCLES, data);
  $display("FIGURE candidate_cycles %0d", data[15:0]);
  if (data[15:0] == 0 || data[15:0] > CANDIDATE_CYCLES)
    fail($sformatf("CANDIDATE_CYCLES %0d", data[15:0]));
  ahb_read(ADDR_DUMP_CYCLES, data);
  $display("FIGURE dump_cycles %0d", data[7:0]);
  if (data[7:0] == 0 || data[7:0] > 64)
    fail($sformatf("DUMP_CYCLES longest %0d", data[7:0]));

  // software's bus time for one candidate, from the interrupt to its last PREDICTED write
  bus_budget = int'($floor(CANDIDATE_CYCLES * core_period_ns / HCLK_PERIOD_NS));
  $display("FIGURE bus_hclk_per_candidate %0d", slowest_loop);
  $display("bus budget per candidate %0d hclk cycles, slowest of %0d candidates %0d", bus_budget,
           candidates, slowest_loop);
  if (slowest_loop == 0 || slowest_loop > bus_budget)
    fail($sformatf("software took %0d hclk cycles for a candidate, budget %0d", slowest_loop,
                   bus_budget));
  report_access_times();
endtask

task automatic run_idle();
  watchdog_cycles = WORKLOAD_CYCLES + 20000;
  start_block();
  source_mode = SOURCE_RANDOM;
  random_samples_left = -1;
  ready_percent = 90;
  core_wait(WORKLOAD_CYCLES);
  source_mode = SOURCE_OFF;
  if (words_received != 0)
    fail($sformatf("%0d stream words sent while idle", words_received));
  if (irq_ever_high)
    fail("irq raised while idle");
endtask

// directed cases of the reference model
localparam int COMMAND_CAPACITY = 32768;
logic [55:0] commands [COMMAND_CAPACITY];

task automatic run_case(string name);
  int stream_length;
  logic [31:0] data;

  watchdog_cycles = 1000000;
  foreach (commands[i])
    commands[i] = '1;
  $readmemh({"tests/cases/", name, ".hex"}, commands);
  stream_length = load_stream({"tests/cases/", name, "_stream.hex"}, case_entries);
  if (commands[0][55:52] != 0) begin
    fail($sformatf("tests/cases/%s.hex is missing or empty", name));
    return;
  end

  start_block();
  case_position = 0;
  source_mode = SOURCE_CASE;
  for (int i = 0; i < COMMAND_CAPACITY; i++) begin
    logic [3:0] op = commands[i][51:48];
    logic [15:0] address = commands[i][47:32];
    logic [31:0] value = commands[i][31:0];

    if (commands[i][55:52] != 0) begin
      fail($sformatf("case %s has no END", name));
      return;
    end
    case (op)
      4'd0: begin
        $display("case %s: %0d commands, %0d stream entries", name, i, case_position);
        return;
      end
      4'd1: software_write(address, value);
      4'd2: begin
        ahb_read(address, data);
        if (data !== value)
          fail($sformatf("case %s command %0d: read of 0x%04h gave 0x%08h, expected 0x%08h",
                         name, i, address, data, value));
      end
      4'd3: core_wait(int'(value));
      4'd4: begin
        if (case_position + int'(value) > stream_length) begin
          fail($sformatf("case %s command %0d: stream file ends at %0d", name, i, stream_length));
          return;
        end
        case_remaining = int'(value);
        wait (case_remaining == 0);
        core_wait(1);
      end
      4'd5: ahb_poll(address, value, data, 20000);
      default: begin
        fail($sformatf("case %s command %0d: unknown op %0d", name, i, op));
        return;
      end
    endcase
  end
endtask
