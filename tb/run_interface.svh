// channels for the reset runs: chip 1000 puts the first code epoch 46 sets after READY
task automatic start_tracking(logic [N-1:0] mask);
  for (int c = 0; c < N; c++)
    if (mask[c])
      program_channel(c, 6'(c + 1), 32'h8000_0000, 32'h03E8_0000 + 32'(c), 32'h0100_0000 * (c + 1),
                      24'(c * 'h1111), 24'h80_0000 - 24'(c * 'h1010), 24'(c * 'h303));
  ahb_write(ADDR_LOOP_GAINS, 32'(loop_gains(8, 8, 8, 8, 4, 4)));
  set_control(1'b1, 1'b0);
  set_enable(mask);
  wait_channels_ready(mask);
endtask

task automatic run_resets();
  logic [31:0] data;
  ahb_result_t result;
  int unsigned release_cycle;
  int words_before;
  bit seen_set;

  watchdog_cycles = 80000;
  start_block();
  start_tracking(4'hF);
  ahb_write(ADDR_IRQ_ENABLE, 32'hF);
  feed_random(120);
  core_wait(400);
  ahb_expect(ADDR_STATE_VALID, 32'hF, "STATE_VALID before core reset");
  source_mode = SOURCE_RANDOM;
  random_samples_left = -1;
  send_tic();
  send_tic();
  randomize_predicted(6);
  ahb_write(ADDR_SCORER_CONTROL, 32'h1);
  ready_percent = 0;
  send_tic();
  core_wait(10);
  if (!meas_valid)
    fail("no record waiting before the core reset");

  // core reset during a read
  reset_core_in_data_phase = 1'b1;
  ahb_transfer(1'b0, ADDR_LOOP_GAINS, 32'h0, 3'd2, data, result);
  if (result != AHB_ERROR)
    fail($sformatf("read cut by rst_core_n ended %s", result.name()));
  if (ahb_wait_cycles > 6)
    fail($sformatf("read cut by rst_core_n took %0d wait cycles", ahb_wait_cycles));
  ahb_expect(ADDR_BLOCK_STATUS, 32'h1, "BLOCK_STATUS in core reset");
  ahb_expect_error(1'b0, ADDR_CONTROL, 3'd2, "in core reset");
  ahb_expect_error(1'b1, ADDR_CONTROL, 3'd2, "in core reset");
  ahb_expect_error(1'b0, ADDR_BLOCK_ID, 3'd2, "in core reset");
  ahb_expect_error(1'b1, ADDR_BLOCK_STATUS, 3'd2, "in core reset");
  ready_percent = 100;
  send_tic();
  source_mode = SOURCE_OFF;
  core_wait(20);

  // access in the first cycle after rst_core_n rises
  hclk_step();
  rst_core_n = 1'b1;
  release_cycle = hclk_cycle;
  words_before = words_received;
  ahb_transfer(1'b0, ADDR_CONTROL, 32'h0, 3'd2, data, result, 1'b0);
  if (result != AHB_ERROR)
    fail($sformatf("transfer in the first cycle after rst_core_n ended %s", result.name()));
  seen_set = 1'b1;
  do begin
    ahb_transfer(1'b0, ADDR_BLOCK_STATUS, 32'h0, 3'd2, data, result, 1'b0);
    if (result != AHB_OKAY)
      fail("BLOCK_STATUS read after core reset failed");
    if (ahb_address_cycle - release_cycle <= 2 && !data[0])
      fail("CORE_RESET cleared too early");
    if (ahb_address_cycle - release_cycle >= 7 && data[0])
      fail($sformatf("CORE_RESET still set %0d hclk cycles after rst_core_n rose",
                     ahb_address_cycle - release_cycle));
  end while (data[0] && hclk_cycle - release_cycle < 40);
  ahb_transfer(1'b0, ADDR_CONTROL, 32'h0, 3'd2, data, result, 1'b0);
  if (result != AHB_OKAY || data != 0)
    fail($sformatf("first transfer after CORE_RESET cleared: %s 0x%08h", result.name(), data));
  check_reset_values("after core reset");
  if (words_received != words_before)
    fail("stream words after the core reset dropped the record");
  if (irq)
    fail("irq high after core reset");

  // old history and filter state must not be used
  randomize_predicted(6);
  ahb_write(ADDR_SCORER_CONTROL, 32'h1);
  ahb_poll(ADDR_SCORER_STATUS, 32'h4, data, 3000);
  read_scores('0, "candidate after core reset");
  check_first_writeback(0, 1'b1);

  // core reset during a write
  reset_core_in_data_phase = 1'b1;
  ahb_transfer(1'b1, ADDR_LOOP_GAINS, 32'h1234_5678, 3'd2, data, result);
  if (result != AHB_ERROR)
    fail($sformatf("write cut by rst_core_n ended %s", result.name()));
  if (ahb_wait_cycles > 6)
    fail($sformatf("write cut by rst_core_n took %0d wait cycles", ahb_wait_cycles));
  core_wait(30);
  hclk_step();
  rst_core_n = 1'b1;
  ahb_expect_error(1'b1, ADDR_LOOP_GAINS, 3'd2, "first cycle after rst_core_n");
  wait_core_ready();
  ahb_expect(ADDR_LOOP_GAINS, 32'h0, "LOOP_GAINS after a write cut by core reset");
  ahb_expect(ADDR_STATE_VALID, 32'h0, "STATE_VALID after core reset");

  // hresetn alone while the core tracks and streams
  start_tracking(4'h3);
  check_latency = 1'b0;
  source_mode = SOURCE_RANDOM;
  random_samples_left = -1;
  fork
    begin
      ahb_transfer(1'b1, ADDR_IRQ_ENABLE, 32'h5, 3'd2, data, result);
    end
    begin
      wait (data_phase);
      repeat (2)
        @(posedge hclk);
      #0.5ns;
      hresetn = 1'b0;
    end
  join
  send_tic();
  repeat (3)
    hclk_step();
  hresetn = 1'b1;
  ahb_transfer(1'b0, ADDR_EPOCH, 32'h0, 3'd2, data, result, 1'b0);
  if (result != AHB_OKAY)
    fail($sformatf("transfer in the first cycle after hresetn ended %s", result.name()));
  else if (data[15:0] != 16'(tic_total))
    fail($sformatf("EPOCH after hresetn 0x%08h with %0d tics", data, tic_total));
  if (ahb_wait_cycles + 2 > 16)
    fail($sformatf("first transfer after hresetn took %0d hclk cycles", ahb_wait_cycles + 2));
  ahb_read(ADDR_IRQ_ENABLE, data);
  if (data != 0 && data != 5)
    fail($sformatf("IRQ_ENABLE 0x%08h after a write cut by hresetn", data));
  send_tic();
  wait_records(tic_total, 400);
  ahb_expect(ADDR_MEAS_SKIPPED, 32'h0, "MEAS_SKIPPED across hresetn");

  // short hresetn pulses around the acknowledge of a read
  for (int delay = 0; delay < 12; delay++) begin
    logic [31:0] old_value = 32'h0100_0000 + 32'(delay);
    logic [31:0] new_value = 32'h1357_0000 + 32'(delay);

    ahb_write(ADDR_LOOP_GAINS, old_value);
    write_channel(5, CH_CODE_RATE, new_value);
    fork
      begin
        ahb_transfer(1'b0, ADDR_LOOP_GAINS, 32'h0, 3'd2, data, result);
        if (result == AHB_OKAY && data != old_value)
          fail($sformatf("read before hresetn gave 0x%08h", data));
      end
      begin
        wait (data_phase);
        repeat (delay)
          @(posedge hclk);
        #0.5ns;
        hresetn = 1'b0;
      end
    join
    hclk_step();
    hresetn = 1'b1;
    ahb_transfer(1'b0, channel_address(5, CH_CODE_RATE), 32'h0, 3'd2, data, result, 1'b0);
    if (result != AHB_OKAY || data != new_value)
      fail($sformatf("read after a short hresetn %0d cycles into a read: %s 0x%08h, expected 0x%08h",
                     delay, result.name(), data, new_value));
    if (ahb_wait_cycles + 2 > 16)
      fail($sformatf("read after a short hresetn took %0d hclk cycles", ahb_wait_cycles + 2));
    ahb_expect(ADDR_LOOP_GAINS, old_value, "LOOP_GAINS after short hresetn");
  end
  check_latency = 1'b1;
  source_mode = SOURCE_OFF;
  core_wait(100);

  // core reset just after a clk_core edge, with a record waiting and irq high
  ahb_write(ADDR_IRQ_ENABLE, 32'h1);
  ready_percent = 0;
  send_tic();
  core_wait(10);
  if (!meas_valid || !irq)
    fail("no record waiting or irq low before the core reset");
  rst_core_n = 1'b0;
  #1ns;
  if (meas_valid || irq)
    fail("meas_valid or irq still high in the cycle in which rst_core_n asserted");
  ready_percent = 100;
  core_wait(10);
  rst_core_n = 1'b1;
  wait_core_ready();
endtask

task automatic run_errors();
  logic [15:0] unmapped [$];
  logic [15:0] read_only [$];
  logic [31:0] data;

  watchdog_cycles = 60000;
  start_block();
  ahb_write(ADDR_CONTROL, 32'h1);

  for (int size = 0; size < 8; size++)
    if (size != 2) begin
      ahb_expect_error(1'b0, ADDR_CONTROL, 3'(size), "hsize");
      ahb_expect_error(1'b1, ADDR_CONTROL, 3'(size), "hsize");
      ahb_expect_error(1'b0, ADDR_BLOCK_STATUS, 3'(size), "hsize");
    end
  ahb_expect(ADDR_CONTROL, 32'h1, "CONTROL after writes of other sizes");

  unmapped = '{16'h003C, 16'h0040, 16'h0080, 16'h00FC, channel_address(N, CH_PRN),
               channel_address(N, CH_STATUS), channel_address(11, CH_CARRIER_RATE),
               channel_address(15, CH_OFFSET2), 16'h07FC, predicted_address(3, 0), 16'h08FC,
               predicted_address(2, NUM_SLOTS / 2), score_address(NUM_SLOTS), 16'h09FC, 16'h0A00, 16'h0FFC, 16'h1200, 16'h2000,
               16'h3FFC, history_address(3, 0, 0, 0), 16'hC000, 16'hFFFC};
  foreach (unmapped[i]) begin
    ahb_expect_error(1'b0, unmapped[i], 3'd2, "unmapped");
    ahb_expect_error(1'b1, unmapped[i], 3'd2, "unmapped");
  end
  for (int offset = 1; offset < 4; offset++) begin
    ahb_expect_error(1'b0, ADDR_BLOCK_ID + 16'(offset), 3'd2, "unaligned");
    ahb_expect_error(1'b1, ADDR_CONTROL + 16'(offset), 3'd2, "unaligned");
    ahb_expect_error(1'b1, channel_address(1, CH_CODE_RATE) + 16'(offset), 3'd2, "unaligned");
    ahb_expect_error(1'b1, predicted_address(0, 0) + 16'(offset), 3'd2, "unaligned");
    ahb_expect_error(1'b0, history_address(0, 0, 1, 0) + 16'(offset), 3'd2, "unaligned");
  end
  ahb_expect(ADDR_CONTROL, 32'h1, "CONTROL after unaligned writes");
  ahb_expect(channel_address(1, CH_CODE_RATE), 32'h0, "CODE_RATE after unaligned writes");
  ahb_expect(predicted_address(0, 0), 32'h0, "PREDICTED after unaligned writes");

  read_only = '{ADDR_BLOCK_ID, ADDR_BLOCK_STATUS, ADDR_EPOCH, ADDR_STATE_VALID, ADDR_SCORER_STATUS,
                ADDR_CANDIDATE_CYCLES, ADDR_DUMP_CYCLES, ADDR_MEAS_SKIPPED,
                filter_state_address(0, 0), filter_state_address(63, 1),
                history_address(0, 0, 0, 0), history_address(2, 2, 255, 1)};
  for (int c = 0; c < N; c++)
    read_only.push_back(channel_address(c, CH_STATUS));
  for (int s = 0; s < NUM_SLOTS; s++)
    read_only.push_back(score_address(s));
  foreach (read_only[i])
    ahb_expect_error(1'b1, read_only[i], 3'd2, "read-only");
  ahb_expect(ADDR_BLOCK_ID, 32'h5042_0100 | 32'(N), "BLOCK_ID after writes");
  ahb_expect(ADDR_EPOCH, 32'h0, "EPOCH after writes");
  ahb_expect(ADDR_STATE_VALID, 32'h0, "STATE_VALID after writes");
  ahb_expect(ADDR_SCORER_STATUS, 32'h0, "SCORER_STATUS after writes");
  ahb_expect(ADDR_MEAS_SKIPPED, 32'h0, "MEAS_SKIPPED after writes");
  ahb_expect(score_address(0), 32'h0, "SCORE after writes");
  ahb_expect(channel_address(0, CH_STATUS), 32'h0, "STATUS after writes");

  // every transfer but a BLOCK_STATUS read fails while the core is in reset
  rst_core_n = 1'b0;
  repeat (4)
    hclk_step();
  ahb_expect(ADDR_BLOCK_STATUS, 32'h1, "BLOCK_STATUS in core reset");
  ahb_expect_error(1'b0, ADDR_CONTROL, 3'd2, "in core reset");
  ahb_expect_error(1'b1, ADDR_CONTROL, 3'd2, "in core reset");
  ahb_expect_error(1'b0, ADDR_BLOCK_ID, 3'd2, "in core reset");
  ahb_expect_error(1'b1, ADDR_BLOCK_STATUS, 3'd2, "in core reset");
  ahb_expect_error(1'b0, channel_address(0, CH_PRN), 3'd2, "in core reset");
  ahb_expect_error(1'b0, score_address(0), 3'd2, "in core reset");
  ahb_expect_error(1'b0, filter_state_address(0, 0), 3'd2, "in core reset");
  ahb_expect_error(1'b0, history_address(0, 0, 0, 0), 3'd2, "in core reset");
  ahb_expect_error(1'b0, ADDR_BLOCK_STATUS, 3'd0, "in core reset");
  core_wait(5);
  rst_core_n = 1'b1;
  wait_core_ready();
  ahb_expect(ADDR_CONTROL, 32'h0, "CONTROL after core reset");

  // idle, busy and unselected transfers
  hclk_step();
  hsel = 1'b1;
  haddr = ADDR_CONTROL;
  hwrite = 1'b1;
  htrans = HTRANS_IDLE;
  hclk_step();
  htrans = HTRANS_BUSY;
  hwdata = 32'h3;
  if (!hreadyout || hresp)
    fail("IDLE transfer not answered with a zero-wait OKAY");
  hclk_step();
  if (!hreadyout || hresp)
    fail("BUSY transfer not answered with a zero-wait OKAY");
  hsel = 1'b0;
  htrans = HTRANS_NONSEQ;
  hclk_step();
  htrans = HTRANS_IDLE;
  hwrite = 1'b0;
  hclk_step();
  if (!hreadyout || hresp)
    fail("unselected transfer answered");
  hwdata = 32'h0;
  ahb_expect(ADDR_CONTROL, 32'h0, "CONTROL after idle, busy and unselected writes");
endtask

task automatic run_registers();
  logic [15:0] address;
  logic [31:0] mask;
  logic [31:0] value;
  logic [31:0] data;
  logic [31:0] written [N][7];
  logic [31:0] first_read [4];

  watchdog_cycles = 80000;
  start_block();
  check_reset_values("after reset");

  // global read/write registers
  for (int pass = 0; pass < 4; pass++) begin
    value = (pass == 0) ? 32'hFFFF_FFFF : (pass == 1) ? 32'hA5A5_A5A5 :
            (pass == 2) ? 32'h5A5A_5A5A : 32'h0;
    ahb_write(ADDR_CONTROL, value);
    ahb_write(ADDR_IRQ_ENABLE, value);
    ahb_write(ADDR_LOOP_GAINS, value);
    set_enable(N'(value));
    ahb_expect(ADDR_CONTROL, value & 32'h3, "CONTROL");
    ahb_expect(ADDR_IRQ_ENABLE, value & 32'hF, "IRQ_ENABLE");
    ahb_expect(ADDR_LOOP_GAINS, value & 32'h3FFF_FFFF, "LOOP_GAINS");
    ahb_expect(ADDR_CHANNEL_ENABLE, value & 32'((1 << N) - 1), "CHANNEL_ENABLE");
  end
  expected_hold = 1'b0;

  // access times at each distance from the previous transfer; the clocks' phase moves by
  // 0.15 ns an hclk cycle, and the offsets shift the phases that a sequence meets
  for (int distance = 0; distance < 4; distance++)
    for (int offset = 0; offset < 8; offset++) begin
      repeat (offset)
        hclk_step();
      ahb_sequence(distance, 24);
    end
  report_access_times();

  // channel registers of every channel, all written before any is read
  for (int pass = 0; pass < 3; pass++) begin
    for (int c = 0; c < N; c++)
      for (int index = 0; index < 7; index++) begin
        value = (pass == 0) ? 32'hFFFF_FFFF : (pass == 1) ? $urandom : 32'h0080_0000 ^ 32'(c);
        written[c][index] = value;
        write_channel(c, 3'(index), value);
      end
    for (int c = 0; c < N; c++)
      for (int index = 0; index < 7; index++) begin
        value = written[c][index];
        case (index)
          0: value &= 32'h3F;
          2: value &= 32'h03FF_FFFF;
          4, 5, 6: value = {{8{value[23]}}, value[23:0]};
          default: ;
        endcase
        ahb_expect(channel_address(c, 3'(index)), value, $sformatf("channel %0d register %0d", c,
                                                                   index));
      end
  end
  for (int c = 0; c < N; c++)
    ahb_expect(channel_address(c, CH_STATUS), 32'h0, "STATUS of a disabled channel");

  // predicted phases, two slots a word
  for (int b = 0; b < 3; b++)
    for (int pair = 0; pair < NUM_SLOTS / 2; pair++)
      ahb_write(predicted_address(b, pair), 32'h0001_0003 * 32'(6 * b + pair + 1) ^ 32'hA5C3_0F96);
  for (int b = 0; b < 3; b++)
    for (int pair = 0; pair < NUM_SLOTS / 2; pair++)
      ahb_expect(predicted_address(b, pair), 32'h0001_0003 * 32'(6 * b + pair + 1) ^ 32'hA5C3_0F96,
                 "PREDICTED");

  // write-only start, and a candidate with no valid epoch
  ahb_write(ADDR_SCORER_CONTROL, 32'h0);
  ahb_expect(ADDR_SCORER_CONTROL, 32'h0, "SCORER_CONTROL");
  ahb_expect(ADDR_SCORER_STATUS, 32'h0, "SCORER_STATUS after a zero write");
  ahb_write(ADDR_SCORER_CONTROL, 32'h1);
  ahb_expect(ADDR_SCORER_CONTROL, 32'h0, "SCORER_CONTROL after a start");
  ahb_read(ADDR_SCORER_STATUS, data);
  if (data[0] != 1'b1)
    fail($sformatf("SCORER_STATUS 0x%08h right after a start", data));
  ahb_poll(ADDR_SCORER_STATUS, 32'h4, data, 3000);
  ahb_expect(ADDR_SCORER_STATUS, 32'h0000_0104, "SCORER_STATUS after a candidate");
  for (int offset = 1; offset < 4; offset++)
    ahb_expect_error(1'b0, score_address(NUM_SLOTS - 1) + 16'(offset), 3'd2, "unaligned SCORE[11]");
  ahb_expect(ADDR_SCORER_STATUS, 32'h0000_0104, "SCORER_STATUS after refused reads of SCORE[11]");
  read_scores('0, "candidate without history");
  ahb_expect(ADDR_SCORER_STATUS, 32'h0000_0100, "SCORER_STATUS after SCORE[11]");

  // interrupt status is write-one-to-clear
  ahb_expect(ADDR_IRQ_STATUS, 32'h2, "IRQ_STATUS after a candidate");
  if (irq)
    fail("irq high with IRQ_ENABLE clear");
  send_tic();
  core_wait(5);
  ahb_expect(ADDR_IRQ_STATUS, 32'h3, "IRQ_STATUS after a tic");
  ahb_expect(ADDR_EPOCH, 32'h0001_0001, "EPOCH after a tic");
  ahb_write(ADDR_IRQ_ENABLE, 32'h1);
  core_wait(10);
  if (!irq)
    fail("irq low with IRQ_STATUS.TIC enabled");
  ahb_write(ADDR_IRQ_STATUS, 32'h0);
  ahb_expect(ADDR_IRQ_STATUS, 32'h3, "IRQ_STATUS after writing zeros");
  ahb_write(ADDR_IRQ_STATUS, 32'h1);
  ahb_expect(ADDR_IRQ_STATUS, 32'h2, "IRQ_STATUS after clearing TIC");
  core_wait(10);
  if (irq)
    fail("irq high after IRQ_STATUS.TIC was cleared");
  ahb_write(ADDR_IRQ_STATUS, 32'hF);
  ahb_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing all");
  ahb_write(ADDR_IRQ_ENABLE, 32'h0);
  ahb_write(ADDR_DUMP_OVERRUN, 32'hFFFF_FFFF);
  ahb_expect(ADDR_DUMP_OVERRUN, 32'h0, "DUMP_OVERRUN");
  set_control(1'b0, 1'b1);
  send_tic();
  core_wait(5);
  ahb_expect(ADDR_EPOCH, 32'h0001_0002, "EPOCH after a tic with HISTORY_HOLD");
  set_control(1'b0, 1'b0);
  wait_records(2, 200);

  // filter-state reads while the loop engine serves a dump of every channel
  start_tracking('1);
  feed_random(48);
  for (int i = 0; i < 4; i++) begin
    address = filter_state_address((i < 2) ? 63 : 48 + i, i % 2);
    ahb_read(address, first_read[i]);
    if (ahb_wait_cycles > 60)
      fail($sformatf("filter-state read took %0d wait cycles", ahb_wait_cycles));
  end
  core_wait(1000);
  for (int i = 0; i < 4; i++)
    ahb_expect(filter_state_address((i < 2) ? 63 : 48 + i, i % 2), first_read[i],
               "unused filter-state word read again");
  ahb_expect(ADDR_STATE_VALID, 32'((1 << N) - 1), "STATE_VALID after a dump of every channel");
  ahb_read(ADDR_DUMP_CYCLES, data);
  if (data[7:0] == 0 || data[7:0] > 64 || data[15:8] > data[7:0])
    fail($sformatf("DUMP_CYCLES 0x%08h", data));
endtask
