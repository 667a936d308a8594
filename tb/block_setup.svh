task automatic wait_core_ready();
  logic [31:0] data;
  int unsigned deadline = hclk_cycle + 40;

  do
    ahb_read(ADDR_BLOCK_STATUS, data);
  while (data[0] && hclk_cycle < deadline);
  if (data[0])
    fail("BLOCK_STATUS.CORE_RESET stays set after rst_core_n rose");
endtask

task automatic start_block();
  rst_core_n = 1'b0;
  hresetn = 1'b0;
  #1ns;
  started = 1'b1;
  repeat (4)
    hclk_step();
  hresetn = 1'b1;
  core_wait(4);
  rst_core_n = 1'b1;
  wait_core_ready();
endtask

task automatic write_channel(int c, logic [2:0] index, logic [31:0] value);
  ahb_write(channel_address(c, index), value);
  if (index == CH_PRN)
    expected_prn[c] = value[5:0];
  if (index >= CH_OFFSET1 && index <= CH_OFFSET3)
    expected_offset[c][index - CH_OFFSET1] = value[23:0];
endtask

task automatic program_channel(int c, logic [5:0] prn, logic [31:0] code_rate,
                               logic [31:0] code_phase, logic [31:0] carrier_rate,
                               logic [23:0] offset1, logic [23:0] offset2, logic [23:0] offset3);
  write_channel(c, CH_PRN, {26'h0, prn});
  write_channel(c, CH_CODE_RATE, code_rate);
  write_channel(c, CH_CODE_PHASE, code_phase);
  write_channel(c, CH_CARRIER_RATE, carrier_rate);
  write_channel(c, CH_OFFSET1, {8'h0, offset1});
  write_channel(c, CH_OFFSET2, {8'h0, offset2});
  write_channel(c, CH_OFFSET3, {8'h0, offset3});
endtask

task automatic set_enable(logic [N-1:0] mask);
  ahb_write(ADDR_CHANNEL_ENABLE, 32'(mask));
  for (int c = 0; c < N; c++)
    if (mask[c] && !expected_enable[c])
      valid_count[c] = 0;
  expected_enable = mask;
endtask

task automatic set_control(bit loop_enable, bit history_hold);
  ahb_write(ADDR_CONTROL, {30'h0, history_hold, loop_enable});
  expected_hold = history_hold;
endtask

task automatic wait_channels_ready(logic [N-1:0] mask);
  logic [31:0] data;

  for (int c = 0; c < N; c++)
    if (mask[c])
      ahb_poll(channel_address(c, CH_STATUS), 32'h1, data, 3000);
endtask

// a write from a case file, with the bench's copy of the registers that records report
task automatic software_write(logic [15:0] address, logic [31:0] value);
  if (address == ADDR_CHANNEL_ENABLE) begin
    set_enable(N'(value));
  end else if (address == ADDR_CONTROL) begin
    ahb_write(address, value);
    expected_hold = value[1];
  end else if (address >= BASE_CHANNEL && address < BASE_CHANNEL + 16'(32 * N)) begin
    write_channel(int'(address - BASE_CHANNEL) / 32, 3'(address[4:2]), value);
  end else begin
    ahb_write(address, value);
  end
endtask

function automatic logic [29:0] loop_gains(int carrier_kp, int carrier_ki, int code_kp, int code_ki,
                                           int difference_kp, int difference_ki);
  return {5'(difference_ki), 5'(difference_kp), 5'(code_ki), 5'(code_kp), 5'(carrier_ki),
          5'(carrier_kp)};
endfunction

// reset values of every register that rst_core_n clears
task automatic check_reset_values(string when);
  ahb_expect(ADDR_BLOCK_ID, 32'h5042_0100 | 32'(N), {when, " BLOCK_ID"});
  ahb_expect(ADDR_BLOCK_STATUS, 32'h0, {when, " BLOCK_STATUS"});
  for (logic [15:0] address = ADDR_CONTROL; address <= ADDR_MEAS_SKIPPED; address += 4)
    ahb_expect(address, 32'h0, {when, " global register"});
  for (int c = 0; c < N; c++)
    for (int index = 0; index < 8; index++)
      ahb_expect(channel_address(c, 3'(index)), 32'h0, $sformatf("%s channel %0d register %0d",
                                                                 when, c, index));
  for (int b = 0; b < 3; b++)
    for (int pair = 0; pair < NUM_SLOTS / 2; pair++)
      ahb_expect(predicted_address(b, pair), 32'h0, {when, " PREDICTED"});
  for (int s = 0; s < NUM_SLOTS; s++)
    ahb_expect(score_address(s), 32'h0, {when, " SCORE"});
endtask
