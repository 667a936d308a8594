typedef enum int {AHB_OKAY, AHB_ERROR, AHB_ABORTED} ahb_result_t;

localparam logic [1:0] HTRANS_IDLE = 2'b00;
localparam logic [1:0] HTRANS_BUSY = 2'b01;
localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

bit data_phase = 1'b0;
bit check_latency = 1'b1;
bit reset_core_in_data_phase = 1'b0;
int ahb_wait_cycles;
int unsigned ahb_address_cycle;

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

  // a channel register or CHANNEL_ENABLE write may also wait out a tic write
  if (check_latency && rst_core_n && address < BASE_FILTER_STATE && ahb_wait_cycles + 2 > 15)
    fail($sformatf("transfer to 0x%04h took %0d hclk cycles", address, ahb_wait_cycles + 2));
  if (hresp && !error_first_cycle)
    fail($sformatf("ERROR on 0x%04h came without a first cycle with hreadyout low", address));
  hclk_step();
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
