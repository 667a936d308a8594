module ahb_slave
  import pordenone_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        rst_core_n,
  input  logic        test_mode,

  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  output logic        bridge_req,
  output logic [15:0] bridge_addr,
  output logic [31:0] bridge_wdata,
  output logic        bridge_write,
  input  logic        bridge_ack,
  input  logic [31:0] bridge_rdata,
  input  logic        bridge_error
);

  typedef enum logic [1:0] {
    IDLE,
    WRITE_DATA,
    REQUEST,
    ERROR_FIRST
  } state_t;

  state_t state;
  logic core_reset_hclk_n;
  logic core_running;
  logic core_reset;
  logic ack_sync;
  logic address_phase;
  logic status_access;
  logic local_error;
  logic request_allowed;
  logic [15:0] held_addr;
  logic held_write;

  // core reset as seen from hclk
  reset_sync u_core_reset_sync (
    .clk       (hclk),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_hclk_n)
  );

  // the flag is synchronized again and reset by hresetn, so it reaches the
  // state machine as clean data and becomes valid together with ack_sync
  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_core_reset_view (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_reset_hclk_n),
    .q     (core_running)
  );

  assign core_reset = test_mode ? !core_reset_hclk_n : !core_running;

  // acknowledge reads busy until the core has been heard
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (bridge_ack),
    .q     (ack_sync)
  );

  // address phase decode
  assign address_phase = hsel && hready && htrans[1];
  assign status_access = (haddr == ADDR_BLOCK_STATUS);

  // core reset is judged at the address phase only once ack_sync has left its
  // reset value, because both synchronizers restart together after hresetn
  assign local_error = (hsize != 3'd2) || (status_access ? hwrite : (core_reset && !ack_sync));
  assign request_allowed = !ack_sync && !core_reset;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
      bridge_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          hresp <= 1'b0;
          if (address_phase) begin
            if (local_error) begin
              hreadyout <= 1'b0;
              hresp <= 1'b1;
              state <= ERROR_FIRST;
            end else if (status_access) begin
              hrdata <= {31'b0, core_reset};
            end else begin
              hreadyout <= 1'b0;
              if (hwrite) begin
                state <= WRITE_DATA;
              end else begin
                bridge_req <= request_allowed;
                state <= REQUEST;
              end
            end
          end
        end

        WRITE_DATA: begin
          bridge_req <= request_allowed;
          state <= REQUEST;
        end

        REQUEST: begin
          if (bridge_req) begin
            if (core_reset) begin
              bridge_req <= 1'b0;
              hresp <= 1'b1;
              state <= ERROR_FIRST;
            end else if (ack_sync) begin
              bridge_req <= 1'b0;
              hrdata <= bridge_rdata;
              if (bridge_error) begin
                hresp <= 1'b1;
                state <= ERROR_FIRST;
              end else begin
                hreadyout <= 1'b1;
                state <= IDLE;
              end
            end
          end else if (!ack_sync) begin
            if (core_reset) begin
              hresp <= 1'b1;
              state <= ERROR_FIRST;
            end else begin
              bridge_req <= 1'b1;
            end
          end
        end

        ERROR_FIRST: begin
          hreadyout <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

  // The bridge buses have no reset and change only at the edge that raises the
  // request. A request is raised only while the synchronized acknowledge reads
  // low, which after hresetn takes two hclk edges and after a request dropped
  // for a core reset follows the two-cycle ERROR, so the core can no longer
  // take an earlier request (two clk_core edges after it fell) when they
  // change. The master holds hwdata through the wait states of a write.
  always_ff @(posedge hclk) begin
    if (state == IDLE && address_phase && !local_error && !status_access) begin
      held_addr <= haddr;
      held_write <= hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (state == IDLE && address_phase && !local_error && !status_access && !hwrite
        && request_allowed) begin
      bridge_addr <= haddr;
      bridge_write <= 1'b0;
    end else if ((state == WRITE_DATA || (state == REQUEST && !bridge_req && !core_reset))
                 && request_allowed) begin
      bridge_addr <= held_addr;
      bridge_write <= held_write;
      bridge_wdata <= hwdata;
    end
  end

endmodule
