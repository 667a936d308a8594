// with equal proportional and integral shifts a first write-back from zero state gives
// rate = base + 2 * integ and offset = offset + (2 * integ >>> 16)
task automatic check_first_writeback(int c, bit program_first, bit clear_loop_enable = 1'b0);
  logic [31:0] carrier_base;
  logic [31:0] code_base;
  logic [31:0] offset_before [3];
  logic [31:0] state [4][2];
  logic [31:0] data;
  logic [31:0] doubled;
  logic [23:0] expected;

  if (program_first) begin
    program_channel(c, 6'(c + 9), 32'h8000_0000, 32'h03E8_0000, 32'h0123_4567 + 32'(c),
                    24'h00_1234, 24'hFF_8000, 24'h12_3456);
    ahb_write(ADDR_LOOP_GAINS, 32'(loop_gains(6, 6, 7, 7, 3, 3)));
    set_control(1'b1, 1'b0);
    set_enable(expected_enable | N'(1 << c));
    wait_channels_ready(N'(1 << c));
  end
  ahb_read(channel_address(c, CH_CARRIER_RATE), carrier_base);
  ahb_read(channel_address(c, CH_CODE_RATE), code_base);
  for (int b = 0; b < 3; b++)
    ahb_read(channel_address(c, CH_OFFSET1 + 3'(b)), offset_before[b]);
  ahb_read(ADDR_STATE_VALID, data);
  if (data[c])
    fail($sformatf("STATE_VALID of channel %0d set before its first write-back", c));

  // LOOP_ENABLE counts as it was when the dump was taken, so clearing it mid-dump keeps the write-back
  if (clear_loop_enable) begin
    feed_random(46);
    core_wait(10);
    set_control(1'b0, 1'b0);
  end else begin
    feed_random(60);
  end
  core_wait(150);
  ahb_read(ADDR_STATE_VALID, data);
  if (!data[c])
    fail($sformatf("STATE_VALID of channel %0d clear after its first dump", c));
  for (int w = 0; w < 4; w++)
    for (int h = 0; h < 2; h++)
      ahb_read(filter_state_address(4 * c + w, h), state[w][h]);

  check_equal($sformatf("channel %0d carrier base", c), state[0][1], carrier_base);
  check_equal($sformatf("channel %0d code base", c), state[1][1], code_base);
  check_equal($sformatf("channel %0d filter word 3 low half", c), state[3][0], 32'h0);
  ahb_expect(channel_address(c, CH_CARRIER_RATE), carrier_base + 2 * state[0][0],
             $sformatf("channel %0d CARRIER_RATE after first write-back", c));
  ahb_expect(channel_address(c, CH_CODE_RATE), code_base + 2 * state[1][0],
             $sformatf("channel %0d CODE_RATE after first write-back", c));
  for (int b = 0; b < 3; b++) begin
    doubled = 2 * ((b == 0) ? state[2][1] : (b == 1) ? state[2][0] : state[3][1]);
    expected = offset_before[b][23:0] + 24'($signed(doubled) >>> 16);
    ahb_expect(channel_address(c, CH_OFFSET1 + 3'(b)), {{8{expected[23]}}, expected},
               $sformatf("channel %0d OFFSET%0d after first write-back", c, b + 1));
    expected_offset[c][b] = expected;
  end
endtask

function automatic longint unsigned code_units(logic [63:0] word);
  return longint'(word[47:38]) * 16384 + longint'(word[37:24]);
endfunction

// phase advance of a channel between two snapshots taken a known number of sets apart
function automatic void check_advance(int c, logic [63:0] earlier, logic [63:0] later, int sets,
                                      logic [31:0] code_rate, logic [31:0] carrier_rate);
  longint unsigned code_modulus = 1023 * 16384;
  longint unsigned expected;
  longint unsigned measured;
  longint difference;
  logic [23:0] carrier_expected;
  logic [23:0] carrier_measured;

  expected = ((longint'(sets) * longint'(code_rate)) >> 18) % code_modulus;
  measured = (code_units(later) + code_modulus - code_units(earlier)) % code_modulus;
  difference = longint'(measured) - longint'(expected);
  if (difference > code_modulus / 2)
    difference -= code_modulus;
  if (difference < -longint'(code_modulus / 2))
    difference += code_modulus;
  if (difference > 2 || difference < -2)
    fail($sformatf("channel %0d code phase moved %0d units in %0d sets, expected %0d", c, measured,
                   sets, expected));

  carrier_expected = 24'((longint'(sets) * longint'(carrier_rate)) >> 8);
  carrier_measured = later[23:0] - earlier[23:0];
  if (24'(carrier_measured - carrier_expected + 24'd2) > 24'd4)
    fail($sformatf("channel %0d carrier phase moved 0x%06h in %0d sets, expected 0x%06h", c,
                   carrier_measured, sets, carrier_expected));
endfunction

task automatic run_stream();
  logic [31:0] code_rate [4];
  logic [31:0] carrier_rate [4];
  logic [31:0] data;
  record_t previous;
  record_t current;
  int previous_tic;
  int held_tic;
  int held_row;

  watchdog_cycles = 100000;
  start_block();
  check_offsets = 1'b1;
  check_state_valid_zero = 1'b1;
  for (int c = 0; c < 4; c++) begin
    code_rate[c] = 32'h7000_0000 + 32'(c) * 32'h0123_4567;
    carrier_rate[c] = 32'h0123_4567 * 32'(c + 1) ^ 32'h8000_0000;
    program_channel(c, 6'(7 * c + 3), code_rate[c], {6'h0, 10'(250 * c), 16'(c * 4099)},
                    carrier_rate[c], 24'($urandom), 24'($urandom), 24'($urandom));
  end
  set_control(1'b0, 1'b0);
  ahb_write(ADDR_IRQ_ENABLE, 32'h8);
  set_enable(4'hF);
  wait_channels_ready(4'hF);
  source_mode = SOURCE_RANDOM;
  random_samples_left = -1;

  // records under random backpressure
  ready_percent = 50;
  for (int i = 0; i < 10; i++) begin
    send_tic();
    core_wait($urandom_range(250, 90));
  end
  wait_records(10, 2000);
  for (int i = 1; i < records.size(); i++)
    for (int c = 0; c < 4; c++)
      check_advance(c, records[i - 1][1 + 2 * c], records[i][1 + 2 * c],
                    tic_core_cycle[record_tics[i]] - tic_core_cycle[record_tics[i - 1]],
                    code_rate[c], carrier_rate[c]);
  ahb_expect(ADDR_MEAS_SKIPPED, 32'h0, "MEAS_SKIPPED under backpressure");
  if (irq)
    fail("irq high before any skipped tic");

  // a tic while the record waits at its first word
  previous = records[records.size() - 1];
  previous_tic = record_tics[record_tics.size() - 1];
  ready_percent = 0;
  send_tic();
  held_tic = tic_total;
  held_row = tic_row[held_tic];
  core_wait(30);
  send_tic();
  core_wait(10);
  ahb_expect(ADDR_MEAS_SKIPPED, 32'h1, "MEAS_SKIPPED after a tic on a stalled record");
  ahb_read(ADDR_IRQ_STATUS, data);
  if (!data[3])
    fail("IRQ_STATUS.MEAS_OVERRUN clear after a skipped tic");
  if (!irq)
    fail("irq low with MEAS_OVERRUN enabled and set");
  ahb_expect(ADDR_EPOCH, {8'h0, 8'(expected_row), 16'(tic_total)}, "EPOCH after a skipped tic");
  ready_percent = 100;
  wait_records(11, 200);
  current = records[records.size() - 1];
  if (record_tics[record_tics.size() - 1] != held_tic)
    fail($sformatf("held record carries tic %0d, expected %0d", record_tics[record_tics.size() - 1],
                   held_tic));
  for (int c = 0; c < 4; c++)
    check_advance(c, previous[1 + 2 * c], current[1 + 2 * c],
                  tic_core_cycle[held_tic] - tic_core_cycle[previous_tic], code_rate[c],
                  carrier_rate[c]);
  send_tic();
  wait_records(12, 200);
  current = records[records.size() - 1];
  if (current[0][47:32] != 16'(held_tic + 2) || current[0][31:24] != 8'(held_row + 2))
    fail($sformatf("record after a skipped tic: count %0d row %0d", current[0][47:32],
                   current[0][31:24]));

  // a tic while the record stalls in its middle
  core_wait(50);
  send_tic();
  wait (word_index == 5);
  ready_percent = 0;
  core_wait(5);
  send_tic();
  core_wait(20);
  ahb_expect(ADDR_MEAS_SKIPPED, 32'h2, "MEAS_SKIPPED after a tic inside a stalled record");
  ready_percent = 100;
  wait_records(13, 200);
  send_tic();
  wait_records(14, 200);
  ahb_write(ADDR_IRQ_STATUS, 32'h8);
  core_wait(10);
  if (irq)
    fail("irq high after MEAS_OVERRUN was cleared");

  // offsets written between tics appear in the next record
  for (int c = 0; c < 4; c++)
    write_channel(c, CH_OFFSET2, 32'($urandom));
  ready_percent = 70;
  send_tic();
  wait_records(15, 400);
  source_mode = SOURCE_OFF;
  core_wait(50);
endtask

task automatic run_scorer();
  scores_t expected [4];
  scores_t late [3];
  logic [31:0] data;
  logic [31:0] ninth_memory [12][2];
  logic [31:0] idle_cycles [2];
  int rises;

  watchdog_cycles = 150000;
  start_block();
  for (int c = 0; c < N; c++)
    program_channel(c, 6'(c + 1), 32'h8000_0000, 32'h0, 32'h0, 24'($urandom), 24'($urandom),
                    24'($urandom));
  set_control(1'b0, 1'b0);
  set_enable(N'((1 << N) - 1) & ~N'(1 << (N - 1)));

  // the last channel joins late and the one before it restarts, so valid epochs differ.
  // Forty tics take every count past 32.
  for (int t = 0; t < 40; t++) begin
    if (t == 2)
      set_enable(expected_enable & ~N'(1 << (N - 2)));
    if (t == 4)
      set_enable(expected_enable | N'(1 << (N - 1)));
    if (t == 5)
      set_enable(expected_enable | N'(1 << (N - 2)));
    for (int k = 0; k < 3; k++)
      write_channel($urandom_range(N - 1), CH_OFFSET1 + 3'($urandom_range(2)), 32'($urandom));
    send_tic();
    core_wait(30);
  end
  ahb_expect(ADDR_EPOCH, {8'h0, 8'(expected_row), 16'(tic_total)}, "EPOCH before the candidates");
  read_history(expected_row, 40);
  for (int a = 0; a < 12; a++)
    for (int half = 0; half < 2; half++)
      ahb_read(history_address(2, 2, a, half), ninth_memory[a][half]);

  // first candidate after reset, with reads of the ninth memory while the scorer also reads it
  write_all_predicted();
  expected[0] = compute_scores(expected_row);
  ahb_write(ADDR_SCORER_CONTROL, 32'h1);
  for (int a = 0; a < 12; a++)
    for (int half = 0; half < 2; half++)
      ahb_expect(history_address(2, 2, a, half), ninth_memory[a][half],
                 "history memory (2, 2) read during a candidate");
  ahb_poll(ADDR_SCORER_STATUS, 32'h4, data, 3000);
  read_scores(expected[0], "first candidate");

  // candidates after long and short idle stretches
  for (int k = 0; k < 2; k++) begin
    core_wait((k == 0) ? 3000 : 300);
    randomize_predicted(10);
    expected[0] = compute_scores(expected_row);
    ahb_write(ADDR_SCORER_CONTROL, 32'h1);
    ahb_poll(ADDR_SCORER_STATUS, 32'h4, data, 3000);
    read_scores(expected[0], "candidate after idle");
    ahb_read(ADDR_CANDIDATE_CYCLES, idle_cycles[k]);
  end

  // the scorer clock is gated while idle, so only the completion, one SCORE[11] read, ten
  // PREDICTED writes, the start and the candidate itself count, whatever the idle time
  if (idle_cycles[0] != idle_cycles[1])
    fail($sformatf("CANDIDATE_CYCLES %0d after 3000 idle cycles and %0d after 300", idle_cycles[0],
                   idle_cycles[1]));
  if (idle_cycles[0] < CANDIDATE_CYCLES + 13 || idle_cycles[0] > CANDIDATE_CYCLES + 13 + 16)
    fail($sformatf("CANDIDATE_CYCLES %0d for a candidate after idle, expected %0d plus its fill",
                   idle_cycles[0], CANDIDATE_CYCLES + 13));

  // back to back, with software reading each candidate while the next one runs
  ahb_write(ADDR_IRQ_STATUS, 32'hF);
  ahb_write(ADDR_IRQ_ENABLE, 32'h2);
  irq_rises.delete();
  randomize_predicted(6);
  expected[0] = compute_scores(expected_row);
  ahb_write(ADDR_SCORER_CONTROL, 32'h1);
  randomize_predicted(6);
  expected[1] = compute_scores(expected_row);
  ahb_write(ADDR_SCORER_CONTROL, 32'h1);
  ahb_read(ADDR_SCORER_STATUS, data);
  if (data[1:0] != 2'b11)
    fail($sformatf("SCORER_STATUS 0x%08h with one candidate running and one pending", data));
  for (int k = 0; k < 4; k++) begin
    wait_irq(2000);
    ahb_write(ADDR_IRQ_STATUS, 32'h2);
    if (k < 2) begin
      randomize_predicted(4);
      expected[k + 2] = compute_scores(expected_row);
      ahb_write(ADDR_SCORER_CONTROL, 32'h1);
    end
    read_scores(expected[k], $sformatf("back-to-back candidate %0d", k));
  end
  rises = irq_rises.size();
  if (rises != 4)
    fail($sformatf("%0d candidate interrupts for 4 candidates", rises));
  for (int k = 1; k < rises; k++)
    if (irq_rises[k] - irq_rises[k - 1] != CANDIDATE_CYCLES)
      fail($sformatf("back-to-back candidates %0d cycles apart", irq_rises[k] - irq_rises[k - 1]));
  ahb_expect(ADDR_CANDIDATE_CYCLES, 32'(CANDIDATE_CYCLES), "CANDIDATE_CYCLES back to back");
  ahb_write(ADDR_IRQ_ENABLE, 32'h0);

  // a late reader: the second candidate holds its scores until SCORE[11] of the first is read
  randomize_predicted(6);
  late[0] = compute_scores(expected_row);
  ahb_write(ADDR_SCORER_CONTROL, 32'h1);
  randomize_predicted(6);
  late[1] = compute_scores(expected_row);
  ahb_write(ADDR_SCORER_CONTROL, 32'h1);
  core_wait(CANDIDATE_CYCLES + 100);
  randomize_predicted(6);
  late[2] = compute_scores(expected_row);
  ahb_write(ADDR_SCORER_CONTROL, 32'h1);
  core_wait(CANDIDATE_CYCLES + 200);
  ahb_read(ADDR_SCORER_STATUS, data);
  if (data[2:1] != 2'b11)
    fail($sformatf("SCORER_STATUS 0x%08h with scores held and a candidate pending", data));
  read_scores(late[0], "late reader, first candidate");
  read_scores(late[1], "late reader, held candidate");
  ahb_poll(ADDR_SCORER_STATUS, 32'h4, data, 3000);
  read_scores(late[2], "late reader, third candidate");
  ahb_expect(ADDR_SCORER_STATUS, 32'h0000_0A00, "SCORER_STATUS after ten candidates");
endtask

task automatic run_history();
  logic [31:0] data;
  int rows;
  int compared = 0;

  watchdog_cycles = 200000;
  start_block();
  for (int c = 0; c < N; c++)
    program_channel(c, 6'(c + 1), 32'h8000_0000, {6'h0, 10'((97 * c) % 1023), 16'h0},
                    32'h0200_0000 + 32'(c) * 32'h0011_0000, 24'($urandom), 24'($urandom),
                    24'($urandom));
  ahb_write(ADDR_LOOP_GAINS, 32'(loop_gains(16, 20, 16, 20, 0, 6)));
  set_control(1'b1, 1'b0);
  set_enable('1);
  wait_channels_ready('1);
  source_mode = SOURCE_RANDOM;
  random_samples_left = -1;

  // tics at random phases to the dumps, a held stretch, and a channel restarted
  for (int i = 0; i < 48; i++) begin
    if (i == 20)
      set_control(1'b1, 1'b1);
    if (i == 24)
      set_control(1'b1, 1'b0);
    if (i == 30)
      set_enable(expected_enable & ~N'(1 << 4));
    if (i == 36)
      set_enable(expected_enable | N'(1 << 4));
    send_tic();
    core_wait($urandom_range(400, 40));
  end

  // offset writes swept across the tic write, on memories that take the second write of their bank
  for (int pass = 0; pass < 2; pass++)
    for (int delay = 0; delay < 24; delay++) begin
      fork
        write_channel((pass == 0) ? 1 : 5, (pass == 0) ? CH_OFFSET2 : CH_OFFSET1, $urandom);
        begin
          core_wait(delay);
          send_tic();
        end
      join
      core_wait(60);
    end
  source_mode = SOURCE_OFF;
  wait_records(tic_total, 1000);
  ahb_expect(ADDR_EPOCH, {8'h0, 8'(expected_row), 16'(tic_total)}, "EPOCH after the tics");
  ahb_expect(ADDR_MEAS_SKIPPED, 32'h0, "MEAS_SKIPPED");

  rows = expected_row;
  for (int a = 0; a < rows; a++)
    for (int b = 0; b < 3; b++)
      for (int memory = 0; memory < 3; memory++)
        for (int half = 0; half < 2; half++) begin
          int slot = 4 * memory + 2 * half;

          if (history_known[b][slot][a] || history_known[b][slot + 1][a]) begin
            ahb_read(history_address(b, memory, a, half), data);
            for (int f = 0; f < 2; f++)
              if (history_known[b][slot + f][a]) begin
                compared++;
                if (data[16 * f +: 16] != history_expected[b][slot + f][a])
                  fail($sformatf("history row %0d baseline %0d channel %0d: 0x%04h, expected 0x%04h",
                                 a, b, slot + f, data[16 * f +: 16],
                                 history_expected[b][slot + f][a]));
              end
          end
        end
  $display("compared %0d history fields in %0d rows", compared, rows);
  if (compared < 1000)
    fail($sformatf("only %0d history fields compared", compared));
endtask

task automatic run_channels();
  logic [31:0] data;
  logic [31:0] new_rate;
  int unsigned disable_cycle;

  watchdog_cycles = 150000;
  start_block();

  // with the loop off a dump leaves the channel as software set it
  program_channel(0, 6'd4, 32'h8000_0000, 32'h03E8_0000, 32'h0222_0000, 24'h1, 24'h2, 24'h3);
  set_control(1'b0, 1'b0);
  set_enable(N'(1));
  wait_channels_ready(N'(1));
  feed_random(60);
  core_wait(200);
  ahb_expect(ADDR_STATE_VALID, 32'h0, "STATE_VALID with the loop off");
  ahb_expect(channel_address(0, CH_CARRIER_RATE), 32'h0222_0000, "CARRIER_RATE with the loop off");
  ahb_expect(channel_address(0, CH_OFFSET3), 32'h3, "OFFSET3 with the loop off");

  // enable after reset: the first write-back starts from zero state
  set_enable('0);
  check_first_writeback(0, 1'b1);

  // disable with a dump pending, then restart on another PRN
  set_enable('0);
  start_tracking('1);
  feed_random(48);
  ahb_read(channel_address(N - 1, CH_STATUS), data);
  $display("channel %0d dump pending at its disable: %0b", N - 1, data[1]);
  set_enable(expected_enable & ~N'(1 << (N - 1)));
  program_channel(N - 1, 6'd30, 32'h8000_0000, 32'h03E8_0000, 32'h0555_0000, 24'h100, 24'h200,
                  24'h300);
  set_enable(expected_enable | N'(1 << (N - 1)));
  core_wait(1200);
  ahb_expect(channel_address(N - 1, CH_CARRIER_RATE), 32'h0555_0000, "restarted CARRIER_RATE");
  ahb_expect(channel_address(N - 1, CH_CODE_RATE), 32'h8000_0000, "restarted CODE_RATE");
  ahb_expect(channel_address(N - 1, CH_OFFSET1), 32'h100, "restarted OFFSET1");
  ahb_expect(channel_address(N - 1, CH_OFFSET2), 32'h200, "restarted OFFSET2");
  ahb_expect(channel_address(N - 1, CH_OFFSET3), 32'h300, "restarted OFFSET3");
  ahb_expect(channel_address(N - 1, CH_STATUS), 32'h1, "restarted STATUS");
  ahb_expect(ADDR_STATE_VALID, 32'((1 << (N - 1)) - 1), "STATE_VALID after the restart");
  check_first_writeback(N - 1, 1'b0);

  // disable while the engine works on the dump and restart within its 64 cycles
  for (int delay = 0; delay <= 40; delay += 8) begin
    set_enable('0);
    program_channel(3, 6'd11, 32'h8000_0000, 32'h03E8_0000, 32'h0333_0000 + 32'(delay), 24'h10,
                    24'h20, 24'h30);
    set_enable(N'(1 << 3));
    wait_channels_ready(N'(1 << 3));
    feed_random(46);
    core_wait(delay);
    new_rate = 32'h0777_0000 + 32'(delay);
    ahb_write(ADDR_CHANNEL_ENABLE, 32'h0);
    disable_cycle = ahb_address_cycle;
    write_channel(3, CH_CARRIER_RATE, new_rate);
    ahb_write(ADDR_CHANNEL_ENABLE, 32'h8);
    valid_count[3] = 0;
    if ((ahb_address_cycle - disable_cycle) * HCLK_PERIOD_NS > 64 * core_period_ns)
      $display("restart came %0d hclk cycles after the disable", ahb_address_cycle - disable_cycle);
    core_wait(150);
    ahb_read(ADDR_STATE_VALID, data);
    if (data[3])
      fail($sformatf("STATE_VALID set after a restart %0d cycles into a dump", delay));
    ahb_expect(channel_address(3, CH_CARRIER_RATE), new_rate, "CARRIER_RATE after a cancelled dump");
    wait_channels_ready(N'(1 << 3));
    check_first_writeback(3, 1'b0);
  end

  // LOOP_ENABLE cleared while the engine works on a dump taken with it set
  set_enable('0);
  check_first_writeback(2, 1'b1, 1'b1);
  ahb_expect(ADDR_CONTROL, 32'h0, "CONTROL after LOOP_ENABLE was cleared");

  ahb_expect(ADDR_DUMP_OVERRUN, 32'h0, "DUMP_OVERRUN");
  ahb_read(ADDR_DUMP_CYCLES, data);
  if (data[7:0] == 0 || data[7:0] > 64)
    fail($sformatf("DUMP_CYCLES 0x%08h", data));
endtask
