typedef logic [RECORD_WORDS-1:0][63:0] record_t;

int word_index = 0;
int bus_word = 0;

always @(posedge clk_core or negedge rst_core_n) begin
  if (!rst_core_n)
    bus_word <= 0;
  else if (meas_valid && meas_ready)
    bus_word <= (bus_word == LAST_WORD) ? 0 : bus_word + 1;
end
int words_received = 0;
record_t current_record;
record_t records [$];
int record_tics [$];
int last_record_tic = 0;
logic [5:0] expected_prn [N];
logic [23:0] expected_offset [N][3];
bit check_offsets = 1'b0;
bit check_state_valid_zero = 1'b0;

always @(negedge clk_core) begin
  if (!rst_core_n) begin
    word_index = 0;
    last_record_tic = 0;
  end else if (meas_valid && meas_ready) begin
    current_record[word_index] = meas_data;
    words_received++;
    if (word_index == LAST_WORD) begin
      check_record(current_record);
      records.push_back(current_record);
      word_index = 0;
    end else begin
      word_index++;
    end
  end
end

function automatic void check_record(record_t record);
  logic [63:0] header = record[0];
  int count;
  int tic_number;
  logic [N-1:0] enable;

  if (header[63:56] != RECORD_SYNC || header[55:52] != 4'(N) || header[51:48] != 0 ||
      header[22:16] != 0 || header[3:0] != 0) begin
    fail($sformatf("record header 0x%016h malformed", header));
    return;
  end
  count = int'(header[47:32]);

  // the header carries the tic count since reset, so it names the tic that took the snapshot
  tic_number = count;
  if (!tic_row.exists(tic_number)) begin
    fail($sformatf("record for tic %0d, which the bench never sent", tic_number));
    return;
  end
  if (tic_number <= last_record_tic)
    fail($sformatf("record for tic %0d after one for tic %0d", tic_number, last_record_tic));
  last_record_tic = tic_number;
  record_tics.push_back(tic_number);
  enable = tic_enable[tic_number];

  if (header[23] != !tic_hold[tic_number])
    fail($sformatf("record of tic %0d: written flag %0b with hold %0b", tic_number, header[23],
                   tic_hold[tic_number]));
  if (header[23] && header[31:24] != 8'(tic_row[tic_number]))
    fail($sformatf("record of tic %0d: row %0d, expected %0d", tic_number, header[31:24],
                   tic_row[tic_number]));
  if (header[15:4] != 12'(enable))
    fail($sformatf("record of tic %0d: enable 0x%03h, expected 0x%03h", tic_number,
                   header[15:4], enable));

  for (int c = 0; c < N; c++) begin
    logic [63:0] first = record[1 + 2 * c];
    logic [63:0] second = record[2 + 2 * c];

    if (first[63:60] != 4'(c) || first[51:48] != 0 || second[13:0] != 0)
      fail($sformatf("record of tic %0d: channel word of %0d malformed", tic_number, c));
    if (first[53] != enable[c])
      fail($sformatf("record of tic %0d: channel %0d enabled bit %0b", tic_number, c, first[53]));
    if (second[14])
      fail($sformatf("record of tic %0d: channel %0d shows a dump overrun", tic_number, c));
    if (enable[c]) begin
      if (first[59:54] != expected_prn[c])
        fail($sformatf("record of tic %0d: channel %0d PRN %0d, expected %0d", tic_number, c,
                       first[59:54], expected_prn[c]));
      if (check_state_valid_zero && second[15])
        fail($sformatf("record of tic %0d: channel %0d STATE_VALID set with the loop off",
                       tic_number, c));
      for (int b = 0; b < 3; b++) begin
        logic [15:0] field = second[63 - 16 * b -: 16];

        if (check_offsets && field != expected_offset[c][b][23:8])
          fail($sformatf("record of tic %0d: channel %0d baseline %0d 0x%04h, expected 0x%04h",
                         tic_number, c, b, field, expected_offset[c][b][23:8]));
        if (header[23]) begin
          history_expected[b][c][tic_row[tic_number]] = field;
          history_known[b][c][tic_row[tic_number]] = 1'b1;
        end
      end
    end
  end
endfunction

// a record in flight when a run ends is a framing fault
task automatic check_stream_idle();
  if (word_index != 0 && rst_core_n)
    fail($sformatf("run ended inside a record, at word %0d", word_index));
endtask

task automatic wait_records(int count, int limit_cycles);
  int unsigned deadline = core_cycle + limit_cycles;

  while (records.size() < count && core_cycle < deadline)
    @(negedge clk_core);
  if (records.size() < count)
    fail($sformatf("%0d records arrived, expected %0d", records.size(), count));
  #1ns;
endtask

function automatic void forget_history();
  foreach (history_known[b, s, a])
    history_known[b][s][a] = 1'b0;
endfunction
