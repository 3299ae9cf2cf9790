module rqc_reg_front
  import rqc_pkg::*;
(
  input  logic                        reg_clk,
  input  logic                        rst_n,

  input  logic                        reg_req,
  input  logic                        reg_write,
  input  logic [REG_ADDR_BITS-1:0]    reg_addr,
  input  logic [REG_DATA_BITS-1:0]    reg_wdata,
  output logic                        reg_ack,
  output logic [REG_DATA_BITS-1:0]    reg_rdata,

  output logic                        request,
  output logic                        held_write,
  output logic [REG_ADDR_BITS-1:0]    held_addr,
  output logic [REG_DATA_BITS-1:0]    held_wdata,
  input  logic                        done,
  input  logic [REG_DATA_BITS-1:0]    core_rdata,
  output logic                        probe,
  input  logic                        probe_echo
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT_DONE,
    WAIT_RELEASE,
    WAIT_CLEAR,
    PROBE_LOW,
    PROBE_HIGH
  } state_t;

  state_t                         state;
  logic                           request_in;
  logic                           write_in;
  logic [REG_ADDR_BITS-1:0]       addr_in;
  logic [REG_DATA_BITS-1:0]       wdata_in;
  logic                           done_sync;
  logic                           echo_sync;
  logic                           accept;

  // port capture
  always_ff @(posedge reg_clk) begin
    request_in <= reg_req;
    write_in <= reg_write;
    addr_in <= reg_addr;
    wdata_in <= reg_wdata;
  end

  rqc_synchronizer u_done_sync (
    .clk (reg_clk),
    .d   (done),
    .q   (done_sync)
  );

  rqc_synchronizer u_echo_sync (
    .clk (reg_clk),
    .d   (probe_echo),
    .q   (echo_sync)
  );

  // a new request waits until the core has dropped done from the last one
  assign accept = (state == IDLE) & request_in & ~done_sync;

  // A request cut short by a reset may still reach the core at any later core edge, and until then neither
  // done nor any other core output shows it. The front therefore sends the probe low and then high through
  // the core after each reset, and takes no request before the high has come back.
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      state <= PROBE_LOW;
      request <= 1'b0;
      reg_ack <= 1'b0;
      probe <= 1'b0;
    end else begin
      case (state)
        PROBE_LOW: begin
          if (!echo_sync) begin
            state <= PROBE_HIGH;
            probe <= 1'b1;
          end
        end

        // done is judged from the next cycle on, because its synchronizer may lag the echo's by one cycle
        PROBE_HIGH: begin
          if (echo_sync) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          if (accept) begin
            state <= WAIT_DONE;
            request <= 1'b1;
          end
        end

        WAIT_DONE: begin
          if (done_sync) begin
            state <= WAIT_RELEASE;
            reg_ack <= 1'b1;
          end
        end

        WAIT_RELEASE: begin
          if (!request_in) begin
            state <= WAIT_CLEAR;
            request <= 1'b0;
          end
        end

        WAIT_CLEAR: begin
          if (!done_sync) begin
            state <= IDLE;
            reg_ack <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // held fields and read data have no reset, so a reset here never changes an access the core is taking
  always_ff @(posedge reg_clk) begin
    if (accept) begin
      held_write <= write_in;
      held_addr <= addr_in;
      held_wdata <= wdata_in;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (state == WAIT_DONE && done_sync) begin
      reg_rdata <= core_rdata;
    end
  end

endmodule
