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
  input  logic [REG_DATA_BITS-1:0]    core_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_DONE,
    WAIT_RELEASE,
    WAIT_CLEAR
  } state_t;

  state_t                         state;
  logic                           request_in;
  logic                           write_in;
  logic [REG_ADDR_BITS-1:0]       addr_in;
  logic [REG_DATA_BITS-1:0]       wdata_in;
  logic                           done_sync;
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

  // a new request waits until the core has dropped done from the last one
  assign accept = (state == IDLE) & request_in & ~done_sync;

  // A reset leaves the front waiting for done to fall, because the core can still be finishing an access
  // that the reset abandoned.
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      state <= WAIT_CLEAR;
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (state)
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
