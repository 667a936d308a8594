typedef enum int {SOURCE_OFF, SOURCE_RANDOM, SOURCE_WORKLOAD, SOURCE_CASE} source_t;

localparam int STREAM_CAPACITY = 65536;

source_t source_mode = SOURCE_OFF;
int random_samples_left = -1;
bit workload_tics = 1'b1;
int workload_position = 0;
int workload_length = 0;
int case_position = 0;
int case_remaining = 0;
int samples_sent = 0;
bit tic_request = 1'b0;
int ready_percent = 100;

// stream files keep a flag above the 18 data bits, so an entry never loaded is recognised
logic [19:0] workload_entries [STREAM_CAPACITY];
logic [19:0] case_entries [STREAM_CAPACITY];

initial begin
  forever begin
    bit next_tic;
    logic [19:0] entry;

    @(posedge clk_core);
    #1ns;
    sample_valid = 1'b0;
    next_tic = 1'b0;
    case (source_mode)
      SOURCE_RANDOM: begin
        if (random_samples_left != 0) begin
          sample_valid = 1'b1;
          sample_data = 16'($urandom);
          if (random_samples_left > 0)
            random_samples_left--;
        end
      end
      SOURCE_WORKLOAD: begin
        entry = workload_entries[workload_position];
        sample_valid = entry[16];
        sample_data = entry[15:0];
        next_tic = entry[17] && workload_tics;
        workload_position = (workload_position + 1) % workload_length;
      end
      SOURCE_CASE: begin
        if (case_remaining > 0) begin
          entry = case_entries[case_position];
          sample_valid = entry[16];
          sample_data = entry[15:0];
          next_tic = entry[17];
          case_position++;
          case_remaining--;
        end
      end
      default: ;
    endcase
    if (sample_valid)
      samples_sent++;
    if (tic_request && !tic) begin
      next_tic = 1'b1;
      tic_request = 1'b0;
    end
    tic = next_tic;
    meas_ready = ($urandom_range(99) < ready_percent);
  end
end

task automatic send_tic();
  tic_request = 1'b1;
  wait (!tic_request);
  core_wait(2);
endtask

task automatic feed_random(int count);
  random_samples_left = count;
  source_mode = SOURCE_RANDOM;
  wait (random_samples_left == 0);
  core_wait(1);
  source_mode = SOURCE_OFF;
endtask

function automatic int load_stream(string path, output logic [19:0] entries [STREAM_CAPACITY]);
  int length = 0;

  foreach (entries[i])
    entries[i] = 20'hF_FFFF;
  $readmemh(path, entries);
  while (length < STREAM_CAPACITY && entries[length][19:18] == 2'b00)
    length++;
  return length;
endfunction

// tic and interrupt monitors
bit started = 1'b0;
int tic_total = 0;
bit tic_previous = 1'b0;
bit expected_hold = 1'b0;
logic [N-1:0] expected_enable = '0;
int expected_row = 0;
int valid_count [NUM_SLOTS];
int tic_core_cycle [int];
int tic_row [int];
bit tic_hold [int];
logic [N-1:0] tic_enable [int];
int unsigned irq_rises [$];

// history fields expected from the records, per baseline, slot and row
logic [15:0] history_expected [3][NUM_SLOTS][256];
bit history_known [3][NUM_SLOTS][256];
bit irq_previous = 1'b0;
bit irq_ever_high = 1'b0;

always @(negedge clk_core) begin
  if (!rst_core_n) begin
    tic_total = 0;
    tic_previous = 1'b0;
    expected_row = 0;
    expected_hold = 1'b0;
    expected_enable = '0;
    foreach (valid_count[s])
      valid_count[s] = 0;
  end else begin
    if (tic && !tic_previous) begin
      tic_total++;
      tic_core_cycle[tic_total] = core_cycle;
      tic_row[tic_total] = expected_row;
      tic_hold[tic_total] = expected_hold;
      tic_enable[tic_total] = expected_enable;
      if (!expected_hold) begin
        for (int c = 0; c < N; c++) begin
          if (!expected_enable[c])
            valid_count[c] = 0;
          else if (valid_count[c] < 256)
            valid_count[c]++;
          if (expected_enable[c])
            for (int b = 0; b < 3; b++)
              history_known[b][c][expected_row] = 1'b0;
        end
        expected_row = (expected_row + 1) % 256;
      end
    end
    tic_previous = tic;
  end
  if (started) begin
    if (irq && !irq_previous)
      irq_rises.push_back(core_cycle);
    if (irq)
      irq_ever_high = 1'b1;
    irq_previous = irq;
  end
end

task automatic wait_irq(int limit_cycles);
  int unsigned deadline = core_cycle + limit_cycles;

  while (!irq && core_cycle < deadline)
    @(negedge clk_core);
  if (!irq)
    fail($sformatf("irq did not rise within %0d cycles", limit_cycles));
  #1ns;
endtask
