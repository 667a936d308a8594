module core_regs
  import pordenone_pkg::*;
#(
  parameter int NUM_INPUTS = NUM_CHANNELS
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // bridge, clk_core side
  input  logic                         bridge_req,
  input  logic [15:0]                  bridge_addr,
  input  logic [31:0]                  bridge_wdata,
  input  logic                         bridge_write,
  output logic                         bridge_ack,
  output logic [31:0]                  bridge_rdata,
  output logic                         bridge_error,

  // epoch and interrupt
  input  logic                         tic,
  output logic                         irq,
  output logic                         tic_event,
  output logic [15:0]                  tic_count,

  // channels
  output logic [NUM_INPUTS-1:0]        chan_enable,
  output logic [NUM_INPUTS-1:0]        chan_start,
  output logic [NUM_INPUTS-1:0]        chan_cfg_write,
  output logic [2:0]                   chan_cfg_index,
  output logic [31:0]                  chan_cfg_wdata,
  input  logic [NUM_INPUTS-1:0][31:0]  chan_cfg_rdata,
  input  logic [NUM_INPUTS-1:0]        dump_pending,
  input  logic [NUM_INPUTS-1:0]        dump_overrun,
  output logic [NUM_INPUTS-1:0]        dump_overrun_flags,

  // loop engine
  output logic                         loop_enable,
  output logic [29:0]                  loop_gains,
  output logic [NUM_INPUTS-1:0]        state_valid,
  input  logic [NUM_INPUTS-1:0]        state_valid_set,
  input  logic                         loop_busy,
  input  logic [7:0]                   dump_cycles_max,
  input  logic [7:0]                   dump_cycles_last,
  output logic                         fs_read_req,
  output logic [5:0]                   fs_read_addr,
  input  logic                         fs_read_done,
  input  logic [63:0]                  fs_read_data,

  // phase history
  output logic                         history_hold,
  input  logic                         history_busy,
  input  logic                         wb_inhibit,
  input  logic [7:0]                   write_row,
  output logic                         host_read_req,
  output logic [12:0]                  host_read_addr,
  input  logic                         host_read_done,
  input  logic [31:0]                  host_read_data,

  // scorer
  output logic                         pred_write,
  output logic [4:0]                   pred_index,
  output logic [31:0]                  pred_wdata,
  input  logic [31:0]                  pred_rdata,
  output logic                         scorer_start,
  output logic [3:0]                   score_index,
  input  logic [31:0]                  score_rdata,
  output logic                         score_read_last,
  input  logic                         scorer_busy,
  input  logic                         scorer_active,
  input  logic                         scorer_pending,
  input  logic                         scorer_unread,
  input  logic                         scorer_done,
  input  logic [7:0]                   candidate_count,
  input  logic [15:0]                  candidate_cycles,

  // measurement stream
  input  logic                         stream_busy,
  input  logic                         stream_skipped,

  // clock gate enables
  output logic [NUM_INPUTS-1:0]        cg_enable_channel,
  output logic                         cg_enable_intake,
  output logic                         cg_enable_loop,
  output logic                         cg_enable_scorer,
  output logic                         cg_enable_history,
  output logic                         cg_enable_stream
);

  localparam logic [31:0] BLOCK_ID = {8'h50, 8'h42, BLOCK_VERSION, 8'(NUM_INPUTS)};
  localparam logic [4:0] CHANNEL_FIRST = BASE_CHANNEL[9:5];
  localparam logic [4:0] CHANNEL_LAST = 5'(int'(BASE_CHANNEL[9:5]) + NUM_INPUTS - 1);
  localparam logic [4:0] HISTORY_FIRST = BASE_HISTORY[15:11];
  localparam logic [4:0] HISTORY_LAST =
    5'(int'(BASE_HISTORY[15:11]) + NUM_BASELINES * HISTORY_RAMS_PER_BASELINE - 1);
  localparam logic [5:0] PREDICTED_COUNT = 6'(NUM_BASELINES * NUM_SLOTS / 2);
  localparam logic [5:0] SCORE_COUNT = 6'(NUM_SLOTS);
  localparam logic [3:0] SCORE_LAST = 4'(NUM_SLOTS - 1);

  typedef enum logic [1:0] {
    RELEASE,
    IDLE,
    ACCESS,
    MEMORY_WAIT
  } state_t;

  state_t state;
  logic request_sync;
  logic request_dropped;
  logic [15:0] access_address;
  logic access_write;
  logic [31:0] write_data;

  logic [3:0] register_index;
  logic [3:0] channel_number;
  logic global_hit;
  logic channel_hit;
  logic predicted_hit;
  logic score_hit;
  logic filter_hit;
  logic history_hit;
  logic global_mapped;
  logic global_writable;
  logic access_mapped;
  logic access_writable;
  logic access_error;
  logic memory_access;
  logic enable_access;
  logic blocked;
  logic access_finish;
  logic memory_finish;
  logic finish;
  logic register_write;
  logic [31:0] global_rdata;
  logic [31:0] channel_rdata;
  logic [31:0] read_data;
  logic [31:0] memory_data;

  logic tic_pin;
  logic tic_pin_last;
  logic tic_rise;
  logic irq_tic;
  logic irq_candidate_done;
  logic irq_dump_overrun;
  logic irq_meas_overrun;
  logic [3:0] irq_status;
  logic [3:0] irq_enable;
  logic status_write;
  logic [NUM_INPUTS-1:0] overrun_clear;
  logic [15:0] meas_skipped;

  // request synchronizer
  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bridge_req),
    .q     (request_sync)
  );

  // address decode of the held access
  assign register_index = access_address[5:2];
  assign channel_number = {access_address[9], access_address[7], access_address[6:5]};

  assign global_hit = (access_address[15:6] == '0);
  assign channel_hit = (access_address[15:10] == '0)
                    && (access_address[9:5] >= CHANNEL_FIRST)
                    && (access_address[9:5] <= CHANNEL_LAST);
  assign predicted_hit = (access_address[15:8] == BASE_PREDICTED[15:8])
                      && (access_address[7:2] < PREDICTED_COUNT);
  assign score_hit = (access_address[15:8] == BASE_SCORE[15:8])
                  && (access_address[7:2] < SCORE_COUNT);
  assign filter_hit = (access_address[15:9] == BASE_FILTER_STATE[15:9]);
  assign history_hit = (access_address[15:11] >= HISTORY_FIRST)
                    && (access_address[15:11] <= HISTORY_LAST);

  assign chan_cfg_index = access_address[4:2];
  assign pred_index = access_address[6:2];
  assign score_index = access_address[5:2];
  assign fs_read_addr = access_address[8:3];
  assign host_read_addr = {access_address[15], access_address[13:11], access_address[10:2]};
  assign chan_cfg_wdata = write_data;
  assign pred_wdata = write_data;

  // global registers
  assign irq_status = {irq_meas_overrun, irq_dump_overrun, irq_candidate_done, irq_tic};

  always_comb begin
    global_rdata = '0;
    global_mapped = 1'b1;
    global_writable = 1'b0;
    case (register_index)
      ADDR_BLOCK_ID[5:2]: begin
        global_rdata = BLOCK_ID;
      end
      ADDR_CONTROL[5:2]: begin
        global_rdata = {30'b0, history_hold, loop_enable};
        global_writable = 1'b1;
      end
      ADDR_CHANNEL_ENABLE[5:2]: begin
        global_rdata = 32'(chan_enable);
        global_writable = 1'b1;
      end
      ADDR_IRQ_STATUS[5:2]: begin
        global_rdata = {28'b0, irq_status};
        global_writable = 1'b1;
      end
      ADDR_IRQ_ENABLE[5:2]: begin
        global_rdata = {28'b0, irq_enable};
        global_writable = 1'b1;
      end
      ADDR_LOOP_GAINS[5:2]: begin
        global_rdata = {2'b0, loop_gains};
        global_writable = 1'b1;
      end
      ADDR_EPOCH[5:2]: begin
        global_rdata = {8'b0, write_row, tic_count};
      end
      ADDR_DUMP_OVERRUN[5:2]: begin
        global_rdata = 32'(dump_overrun_flags);
        global_writable = 1'b1;
      end
      ADDR_STATE_VALID[5:2]: begin
        global_rdata = 32'(state_valid);
      end
      ADDR_SCORER_CONTROL[5:2]: begin
        global_writable = 1'b1;
      end
      ADDR_SCORER_STATUS[5:2]: begin
        global_rdata = {16'b0, candidate_count, 5'b0, scorer_unread, scorer_pending, scorer_active};
      end
      ADDR_CANDIDATE_CYCLES[5:2]: begin
        global_rdata = {16'b0, candidate_cycles};
      end
      ADDR_DUMP_CYCLES[5:2]: begin
        global_rdata = {16'b0, dump_cycles_last, dump_cycles_max};
      end
      ADDR_MEAS_SKIPPED[5:2]: begin
        global_rdata = {16'b0, meas_skipped};
      end
      default: begin
        global_mapped = 1'b0;
      end
    endcase
  end

  // channel read mux
  always_comb begin
    channel_rdata = '0;
    for (int c = 0; c < NUM_INPUTS; c++) begin
      if (channel_number == 4'(c)) begin
        channel_rdata = chan_cfg_rdata[c];
      end
    end
  end

  always_comb begin
    read_data = '0;
    if (global_hit) begin
      read_data = global_rdata;
    end
    if (channel_hit) begin
      read_data = channel_rdata;
    end
    if (predicted_hit) begin
      read_data = pred_rdata;
    end
    if (score_hit) begin
      read_data = score_rdata;
    end
  end

  assign memory_data = filter_hit ? (access_address[2] ? fs_read_data[63:32] : fs_read_data[31:0])
                                  : host_read_data;

  // response and access control
  assign access_mapped = (global_hit && global_mapped) || channel_hit || predicted_hit
                      || score_hit || filter_hit || history_hit;
  assign access_writable = (global_hit && global_writable)
                        || (channel_hit && (chan_cfg_index != CH_STATUS))
                        || predicted_hit;
  assign access_error = (access_address[1:0] != 2'b00) || !access_mapped
                     || (access_write && !access_writable);
  assign memory_access = (filter_hit || history_hit) && !access_error;

  // channel registers and CHANNEL_ENABLE change only outside the tic write
  // window, and not when tic_event rises next cycle, so that the history row
  // and the stream snapshot see one set of values
  assign enable_access = channel_hit || (global_hit && (register_index == ADDR_CHANNEL_ENABLE[5:2]));
  assign blocked = access_write && !access_error && enable_access && (wb_inhibit || tic_rise);

  assign access_finish = (state == ACCESS) && !memory_access && !blocked;
  assign memory_finish = (state == MEMORY_WAIT) && (fs_read_done || host_read_done);
  assign finish = access_finish || memory_finish;
  assign register_write = access_finish && access_write && !access_error;

  // bridge state machine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RELEASE;
      bridge_ack <= 1'b0;
      request_dropped <= 1'b0;
      access_address <= '0;
      access_write <= 1'b0;
      write_data <= '0;
      fs_read_req <= 1'b0;
      host_read_req <= 1'b0;
    end else begin
      case (state)
        RELEASE: begin
          if (!request_sync) begin
            bridge_ack <= 1'b0;
            state <= IDLE;
          end
        end

        IDLE: begin
          if (request_sync) begin
            access_address <= bridge_addr;
            access_write <= bridge_write;
            write_data <= bridge_wdata;
            request_dropped <= 1'b0;
            state <= ACCESS;
          end
        end

        ACCESS, MEMORY_WAIT: begin
          if (!request_sync) begin
            request_dropped <= 1'b1;
          end
          if (state == ACCESS && memory_access) begin
            fs_read_req <= filter_hit;
            host_read_req <= history_hit;
            state <= MEMORY_WAIT;
          end
          if (memory_finish) begin
            fs_read_req <= 1'b0;
            host_read_req <= 1'b0;
          end
          // an access whose request fell before the acknowledge (hresetn on the
          // hclk side) is completed but not acknowledged, so a stale acknowledge
          // can never answer the next request
          if (finish) begin
            if (request_dropped || !request_sync) begin
              state <= IDLE;
            end else begin
              bridge_ack <= 1'b1;
              state <= RELEASE;
            end
          end
        end
      endcase
    end
  end

  // The bridge buses that the core takes are those of the clk_core edge at which
  // the first request stage took the request: from the edge after it (the stage
  // holds the request) until the core takes it, they do not change. A request
  // is on its way while the first stage or request_sync holds it and the core
  // is idle or still finishing an access whose request fell.
  logic [48:0] bridge_bus;
  assign bridge_bus = {bridge_addr, bridge_write, bridge_wdata};

  property bridge_bus_held;
    @(posedge clk) disable iff (!rst_n)
      (($past(bridge_req) || request_sync)
       && (state == IDLE || ((state == ACCESS || state == MEMORY_WAIT) && request_dropped)))
      |-> (bridge_bus === $past(bridge_bus));
  endproperty

  assert_bridge_bus_held: assert property (bridge_bus_held);

  // read data and response, no reset
  always_ff @(posedge clk) begin
    if (finish) begin
      bridge_rdata <= (state == MEMORY_WAIT) ? memory_data : read_data;
      bridge_error <= access_error;
    end
  end

  // writes and unit pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_enable <= 1'b0;
      history_hold <= 1'b0;
      chan_enable <= '0;
      chan_start <= '0;
      irq_enable <= '0;
      loop_gains <= '0;
      chan_cfg_write <= '0;
      pred_write <= 1'b0;
      scorer_start <= 1'b0;
      score_read_last <= 1'b0;
    end else begin
      chan_start <= '0;
      chan_cfg_write <= '0;
      pred_write <= 1'b0;
      scorer_start <= 1'b0;
      score_read_last <= 1'b0;

      if (register_write && global_hit) begin
        case (register_index)
          ADDR_CONTROL[5:2]: begin
            loop_enable <= write_data[0];
            history_hold <= write_data[1];
          end
          ADDR_CHANNEL_ENABLE[5:2]: begin
            chan_enable <= write_data[NUM_INPUTS-1:0];
            chan_start <= write_data[NUM_INPUTS-1:0] & ~chan_enable;
          end
          ADDR_IRQ_ENABLE[5:2]: begin
            irq_enable <= write_data[3:0];
          end
          ADDR_LOOP_GAINS[5:2]: begin
            loop_gains <= write_data[29:0];
          end
          ADDR_SCORER_CONTROL[5:2]: begin
            scorer_start <= write_data[0];
          end
          default: begin
          end
        endcase
      end

      if (register_write && channel_hit) begin
        for (int c = 0; c < NUM_INPUTS; c++) begin
          chan_cfg_write[c] <= (channel_number == 4'(c));
        end
      end

      if (register_write && predicted_hit) begin
        pred_write <= 1'b1;
      end

      if (access_finish && !access_write && !access_error && score_hit && (register_index == SCORE_LAST)) begin
        score_read_last <= 1'b1;
      end
    end
  end

  // tic pin and epoch count
  assign tic_rise = tic_pin && !tic_pin_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tic_pin <= 1'b0;
      tic_pin_last <= 1'b0;
      tic_event <= 1'b0;
      tic_count <= '0;
    end else begin
      tic_pin <= tic;
      tic_pin_last <= tic_pin;
      tic_event <= tic_rise;
      if (tic_rise) begin
        tic_count <= tic_count + 16'd1;
      end
    end
  end

  // sticky flags, an event beats a clear in the same cycle
  assign status_write = register_write && global_hit && (register_index == ADDR_IRQ_STATUS[5:2]);
  assign overrun_clear = (register_write && global_hit && (register_index == ADDR_DUMP_OVERRUN[5:2]))
                       ? write_data[NUM_INPUTS-1:0] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_tic <= 1'b0;
      irq_candidate_done <= 1'b0;
      irq_dump_overrun <= 1'b0;
      irq_meas_overrun <= 1'b0;
      dump_overrun_flags <= '0;
      irq <= 1'b0;
    end else begin
      irq_tic <= tic_event || (irq_tic && !(status_write && write_data[0]));
      irq_candidate_done <= scorer_done || (irq_candidate_done && !(status_write && write_data[1]));
      irq_dump_overrun <= (|dump_overrun) || (irq_dump_overrun && !(status_write && write_data[2]));
      irq_meas_overrun <= stream_skipped || (irq_meas_overrun && !(status_write && write_data[3]));
      dump_overrun_flags <= dump_overrun | (dump_overrun_flags & ~overrun_clear);
      irq <= |(irq_status & irq_enable);
    end
  end

  // filter state valid, a start beats a write-back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_valid <= '0;
    end else begin
      state_valid <= (state_valid | state_valid_set) & ~chan_start;
    end
  end

  // skipped records
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meas_skipped <= '0;
    end else if (stream_skipped) begin
      meas_skipped <= meas_skipped + 16'd1;
    end
  end

  // unit clock gate enables
  assign cg_enable_channel = chan_enable | chan_start | chan_cfg_write;
  assign cg_enable_intake = |chan_enable;
  assign cg_enable_loop = |dump_pending || loop_busy || fs_read_req;
  assign cg_enable_scorer = scorer_busy || pred_write || scorer_start || score_read_last;
  assign cg_enable_history = history_busy || tic_event || host_read_req || scorer_busy || |chan_start;
  assign cg_enable_stream = stream_busy || tic_event;

endmodule
