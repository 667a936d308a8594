typedef logic [NUM_SLOTS-1:0][31:0] scores_t;

int cosine_base [17];
int cosine_slope [16];
logic [15:0] predicted_shadow [3][NUM_SLOTS];
logic [15:0] history_read [3][NUM_SLOTS][256];

function automatic void build_cosine_table();
  for (int j = 0; j <= 16; j++)
    cosine_base[j] = $rtoi($floor(127.0 * $cos(2.0 * 3.141592653589793 * j / 16.0) + 0.5));
  for (int j = 0; j < 16; j++)
    cosine_slope[j] = cosine_base[j + 1] - cosine_base[j];
endfunction

function automatic int cosine(logic [7:0] residual);
  int j = int'(residual[7:4]);
  int t = int'(residual[3:0]);

  return cosine_base[j] + ((cosine_slope[j] * t) >>> 4);
endfunction

function automatic scores_t compute_scores(int row_pointer);
  scores_t result;

  for (int s = 0; s < NUM_SLOTS; s++) begin
    int sum = 0;
    int count = (s < N) ? valid_count[s] : 0;
    logic [19:0] score;

    for (int a = 0; a < 256; a++)
      if (((row_pointer - 1 - a) & 255) < count)
        for (int b = 0; b < 3; b++)
          sum += cosine(8'(history_read[b][s][a] - predicted_shadow[b][s]));
    score = 20'(sum);
    result[s] = {{12{score[19]}}, score};
  end
  return result;
endfunction

// reads the rows that hold valid epochs of any slot, for the memories of enabled slots
task automatic read_history(int row_pointer, int rows);
  logic [31:0] data;

  for (int k = 1; k <= rows; k++) begin
    int a = (row_pointer - k + 256) % 256;

    for (int b = 0; b < 3; b++)
      for (int memory = 0; memory < 3; memory++)
        for (int half = 0; half < 2; half++) begin
          int slot = 4 * memory + 2 * half;

          if ((slot < N && valid_count[slot] >= k) || (slot + 1 < N && valid_count[slot + 1] >= k)) begin
            ahb_read(history_address(b, memory, a, half), data);
            history_read[b][slot][a] = data[15:0];
            history_read[b][slot + 1][a] = data[31:16];
          end
        end
  end
endtask

task automatic write_predicted(int b, int pair, logic [31:0] value);
  ahb_write(predicted_address(b, pair), value);
  predicted_shadow[b][2 * pair] = value[15:0];
  predicted_shadow[b][2 * pair + 1] = value[31:16];
endtask

task automatic randomize_predicted(int count);
  for (int i = 0; i < count; i++)
    write_predicted($urandom_range(2), $urandom_range(NUM_SLOTS / 2 - 1), $urandom);
endtask

task automatic write_all_predicted();
  for (int b = 0; b < 3; b++)
    for (int pair = 0; pair < NUM_SLOTS / 2; pair++)
      write_predicted(b, pair, $urandom);
endtask

task automatic read_scores(scores_t expected, string what);
  logic [31:0] data;

  for (int s = 0; s < NUM_SLOTS; s++) begin
    ahb_read(score_address(s), data);
    check_equal($sformatf("%s SCORE[%0d]", what, s), data, expected[s]);
  end
endtask
