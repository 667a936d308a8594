typedef enum int {AHB_OKAY, AHB_ERROR, AHB_ABORTED} ahb_result_t;

localparam logic [1:0] HTRANS_IDLE = 2'b00;
localparam logic [1:0] HTRANS_BUSY = 2'b01;
localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

bit data_phase = 1'b0;
bit check_latency = 1'b1;
bit reset_core_in_data_phase = 1'b0;
int ahb_wait_cycles;
int unsigned ahb_address_cycle;

// access times by direction and distance from the previous bridge transfer (3 or more as 3)
localparam int ACCESS_LEAST [2][4] = '{'{8, 7, 6, 6}, '{8, 7, 7, 7}};
localparam int ACCESS_MOST [2][4] = '{'{10, 9, 8, 7}, '{10, 9, 8, 8}};

bit bridge_known = 1'b0;
int unsigned bridge_last_cycle;
int access_count [2][4] = '{'{0, 0, 0, 0}, '{0, 0, 0, 0}};
int access_least_seen [2][4] = '{'{0, 0, 0, 0}, '{0, 0, 0, 0}};
int access_most_seen [2][4] = '{'{0, 0, 0, 0}, '{0, 0, 0, 0}};

always @(posedge hclk)
  if (!hresetn || !rst_core_n)
    bridge_known = 1'b0;

// master changes its outputs 1 ns after an hclk edge and reads the slave at the same time
task automatic hclk_step();
  @(posedge hclk);
  #1ns;
endtask

task automatic serve_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata,
                            output ahb_result_t result, input bit aligned = 1'b1);
  bit error_first_cycle;

  if (aligned)
    hclk_step();
  while (!hreadyout)
    hclk_step();
  hsel = 1'b1;
  haddr = address;
  htrans = HTRANS_NONSEQ;
  hwrite = write;
  hsize = size;
  ahb_address_cycle = hclk_cycle;
  hclk_step();

  hsel = 1'b0;
  htrans = HTRANS_IDLE;
  hwrite = 1'b0;
  hsize = 3'd2;
  hwdata = write ? wdata : 32'h0;
  data_phase = 1'b1;
  if (reset_core_in_data_phase) begin
    rst_core_n = 1'b0;
    reset_core_in_data_phase = 1'b0;
  end

  ahb_wait_cycles = 0;
  error_first_cycle = 1'b0;
  rdata = 'x;
  forever begin
    if (!hresetn) begin
      result = AHB_ABORTED;
      data_phase = 1'b0;
      return;
    end
    if (hreadyout)
      break;
    error_first_cycle = hresp;
    hclk_step();
    ahb_wait_cycles++;
    if (ahb_wait_cycles > 400) begin
      fail($sformatf("transfer to 0x%04h hangs", address));
      result = AHB_ABORTED;
      data_phase = 1'b0;
      return;
    end
  end

  rdata = hrdata;
  result = hresp ? AHB_ERROR : AHB_OKAY;
  time_access(write, address, size, result, ahb_address_cycle, hclk_cycle);

  // a channel register or CHANNEL_ENABLE write may also wait out a tic write
  if (check_latency && rst_core_n && address < BASE_FILTER_STATE && ahb_wait_cycles + 2 > 15)
    fail($sformatf("transfer to 0x%04h took %0d hclk cycles", address, ahb_wait_cycles + 2));
  if (hresp && !error_first_cycle)
    fail($sformatf("ERROR on 0x%04h came without a first cycle with hreadyout low", address));
  hclk_step();
  data_phase = 1'b0;
endtask

// Memory reads and writes that a tic can hold are not timed. Neither is a transfer after an
// ERROR or a reset, whose wait depends on how far the previous handshake had come.
task automatic time_access(input bit write, input logic [15:0] address, input logic [2:0] size,
                           input ahb_result_t result, input int unsigned address_cycle,
                           input int unsigned last_cycle);
  bit held;
  int distance;
  int access;
  int most;
  string direction;

  // answered by the slave alone
  if (size != 3'd2 || address == ADDR_BLOCK_STATUS)
    return;
  if (result != AHB_OKAY) begin
    bridge_known = 1'b0;
    return;
  end

  held = address >= BASE_FILTER_STATE
         || (write && (address == ADDR_CHANNEL_ENABLE
                       || (address >= BASE_CHANNEL && address < BASE_PREDICTED)));
  if (bridge_known && !held) begin
    distance = (address_cycle - bridge_last_cycle > 3) ? 3 : int'(address_cycle - bridge_last_cycle);
    access = int'(last_cycle - address_cycle) + 1;

    // the simulator's flops never take the acknowledge one edge late, which the most allows for
    most = ACCESS_MOST[write][distance] - 1;
    direction = "read";
    if (write)
      direction = "write";
    if (access < ACCESS_LEAST[write][distance] || access > most)
      fail($sformatf("%s of 0x%04h at distance %0d took %0d hclk cycles, expected %0d to %0d",
                     direction, address, distance, access, ACCESS_LEAST[write][distance], most));
    if (access_count[write][distance] == 0 || access < access_least_seen[write][distance])
      access_least_seen[write][distance] = access;
    if (access_count[write][distance] == 0 || access > access_most_seen[write][distance])
      access_most_seen[write][distance] = access;
    access_count[write][distance]++;
  end
  bridge_known = 1'b1;
  bridge_last_cycle = last_cycle;
endtask

function automatic void report_access_times();
  string direction;
  string more;

  for (int write = 0; write < 2; write++)
    for (int distance = 0; distance < 4; distance++)
      if (access_count[write][distance] > 0) begin
        direction = "read";
        if (write)
          direction = "write";
        more = "";
        if (distance == 3)
          more = " or more";
        $display("%s at distance %0d%s: %0d to %0d hclk cycles over %0d transfers (documented %0d to %0d)",
                 direction, distance, more, access_least_seen[write][distance],
                 access_most_seen[write][distance], access_count[write][distance],
                 ACCESS_LEAST[write][distance], ACCESS_MOST[write][distance]);
      end
endfunction

// Each address phase comes the given number of hclk cycles after the last data cycle of the
// transfer before, so distance 0 is a pipelined master. Write, read, read, write covers every
// order of two directions.
task automatic ahb_sequence(input int distance, input int count);
  logic [31:0] gains;
  logic [31:0] expected;
  bit write;
  logic [15:0] address;
  int waits;

  ahb_read(ADDR_LOOP_GAINS, gains);
  hclk_step();
  for (int i = 0; i < count; i++) begin
    write = (i % 4 == 0) || (i % 4 == 3);
    address = (i % 4 == 2) ? ADDR_BLOCK_ID : ADDR_LOOP_GAINS;
    if (write)
      gains = {2'b0, 30'($urandom)};
    expected = (address == ADDR_BLOCK_ID) ? (32'h5042_0100 | 32'(N)) : gains;

    // idle cycles after the previous transfer
    if (i > 0 && distance > 0) begin
      hclk_step();
      hsel = 1'b0;
      htrans = HTRANS_IDLE;
      hwrite = 1'b0;
      hwdata = 32'h0;
      data_phase = 1'b0;
      repeat (distance - 1)
        hclk_step();
    end

    hsel = 1'b1;
    haddr = address;
    htrans = HTRANS_NONSEQ;
    hwrite = write;
    hsize = 3'd2;
    ahb_address_cycle = hclk_cycle;
    hclk_step();

    hsel = 1'b0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
    hwdata = write ? gains : 32'h0;
    data_phase = 1'b1;
    waits = 0;
    while (!hreadyout && waits < 400) begin
      hclk_step();
      waits++;
    end
    if (!hreadyout || hresp) begin
      fail($sformatf("transfer %0d of a sequence at distance %0d did not end with OKAY", i, distance));
      break;
    end
    if (!write && hrdata !== expected)
      fail($sformatf("read of 0x%04h in a sequence gave 0x%08h, expected 0x%08h", address, hrdata,
                     expected));
    time_access(write, address, 3'd2, AHB_OKAY, ahb_address_cycle, hclk_cycle);
  end
  hclk_step();
  hwdata = 32'h0;
  data_phase = 1'b0;
endtask

// transfers run in one server process, which keeps the inlined code of every caller small
bit request_valid = 1'b0;
bit request_done = 1'b0;
bit request_write;
logic [15:0] request_address;
logic [31:0] request_wdata;
logic [2:0] request_size;
bit request_aligned;
logic [31:0] response_data;
ahb_result_t response_result;

task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata,
                            output ahb_result_t result, input bit aligned = 1'b1);
  request_write = write;
  request_address = address;
  request_wdata = wdata;
  request_size = size;
  request_aligned = aligned;
  request_done = 1'b0;
  request_valid = 1'b1;
  wait (request_done);
  rdata = response_data;
  result = response_result;
endtask

initial begin
  forever begin
    wait (request_valid);
    serve_transfer(request_write, request_address, request_wdata, request_size, response_data,
                   response_result, request_aligned);
    request_valid = 1'b0;
    request_done = 1'b1;
  end
end

task automatic ahb_read(input logic [15:0] address, output logic [31:0] data);
  ahb_result_t result;

  ahb_transfer(1'b0, address, 32'h0, 3'd2, data, result);
  if (result != AHB_OKAY)
    fail($sformatf("read of 0x%04h ended %s", address, result.name()));
endtask

task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
  ahb_result_t result;
  logic [31:0] unused;

  ahb_transfer(1'b1, address, data, 3'd2, unused, result);
  if (result != AHB_OKAY)
    fail($sformatf("write of 0x%08h to 0x%04h ended %s", data, address, result.name()));
endtask

task automatic ahb_expect(input logic [15:0] address, input logic [31:0] expected,
                          input string what);
  logic [31:0] data;

  ahb_read(address, data);
  check_equal($sformatf("%s (0x%04h)", what, address), data, expected);
endtask

task automatic ahb_expect_error(input bit write, input logic [15:0] address,
                                input logic [2:0] size, input string what);
  ahb_result_t result;
  logic [31:0] data;

  ahb_transfer(write, address, 32'hFFFF_FFFF, size, data, result);
  if (result != AHB_ERROR)
    fail($sformatf("%s %s 0x%04h size %0d ended %s, expected ERROR", what,
                   write ? "write to" : "read of", address, size, result.name()));
endtask

task automatic ahb_poll(input logic [15:0] address, input logic [31:0] mask,
                        output logic [31:0] data, input int limit_cycles = 20000);
  int unsigned deadline = core_cycle + limit_cycles;

  forever begin
    ahb_read(address, data);
    if ((data & mask) == mask)
      return;
    if (core_cycle > deadline) begin
      fail($sformatf("poll of 0x%04h for 0x%08h gave up, last 0x%08h", address, mask, data));
      return;
    end
  end
endtask

// addresses
function automatic logic [15:0] channel_address(int c, logic [2:0] index);
  return BASE_CHANNEL + 16'(32 * c) + 16'(4 * index);
endfunction

function automatic logic [15:0] predicted_address(int b, int pair);
  return BASE_PREDICTED + 16'(4 * (6 * b + pair));
endfunction

function automatic logic [15:0] score_address(int s);
  return BASE_SCORE + 16'(4 * s);
endfunction

function automatic logic [15:0] filter_state_address(int word, int half);
  return BASE_FILTER_STATE + 16'(8 * word + 4 * half);
endfunction

function automatic logic [15:0] history_address(int b, int memory, int row, int half);
  return BASE_HISTORY + 16'(2048 * (3 * b + memory) + 8 * row + 4 * half);
endfunction
