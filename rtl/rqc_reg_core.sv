module rqc_reg_core
  import rqc_pkg::*;
#(
  localparam int INDEX_BITS = RING_LOG2_MAX
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          request,
  input  logic                          held_write,
  input  logic [REG_ADDR_BITS-1:0]      held_addr,
  input  logic [REG_DATA_BITS-1:0]      held_wdata,
  output logic                          done,
  output logic [REG_DATA_BITS-1:0]      rdata,
  input  logic                          probe,
  output logic                          probe_echo,

  output logic [QUEUE_BITS-1:0]         queue,
  output logic                          control_write,
  output logic                          control_enable,
  output logic                          status_clear,
  output logic [1:0]                    status_clear_bits,
  input  logic [QUEUES-1:0]             queue_enable,
  input  logic                          queue_ready,
  input  logic [REG_DATA_BITS-1:0]      queue_count,
  output logic                          index_read,
  input  logic                          index_ready,
  input  logic [INDEX_BITS-1:0]         queue_index,
  input  logic [1:0]                    queue_status,

  output logic [LINE_ADDR_BITS-1:0]     staging_base,
  output logic [RING_LOG2_BITS-1:0]     staging_size,
  output logic                          command_start,
  output logic                          command_commit,
  output logic [QUEUE_BITS-1:0]         command_target,
  input  logic                          command_ready,
  input  logic                          command_busy,

  input  logic                          idle,
  input  logic [REG_DATA_BITS-1:0]      unexpected_count,
  input  logic [REG_DATA_BITS-1:0]      error_count
);

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    DONE
  } state_t;

  localparam logic [2:0] QUEUE_COUNT = 3'd0;
  localparam logic [2:0] QUEUE_INDEX = 3'd1;
  localparam logic [2:0] QUEUE_STATUS = 3'd2;
  localparam logic [2:0] QUEUE_CONTROL = 3'd3;
  localparam logic [2:0] DESC_BASE_LO = 3'd0;
  localparam logic [2:0] DESC_BASE_HI = 3'd1;
  localparam logic [2:0] DESC_SIZE = 3'd2;
  localparam logic [2:0] COMMAND = 3'd3;
  localparam logic [2:0] BLOCK_STATUS = 3'd4;
  localparam logic [2:0] UNEXPECTED_B = 3'd5;
  localparam logic [2:0] WRITE_ERRORS = 3'd6;
  localparam logic [2:0] INFO = 3'd7;

  state_t                         state;
  logic                           request_sync;
  logic                           probe_sync;
  logic                           served;
  logic                           performed;
  logic                           access_write;
  logic [REG_ADDR_BITS-1:0]       access_addr;
  logic [REG_DATA_BITS-1:0]       access_wdata;
  logic                           queue_select;
  logic                           block_select;
  logic [2:0]                     register_index;
  logic                           write_strobe;
  logic                           command_valid;
  logic                           command_wait;
  logic                           read_wait;
  logic [REG_DATA_BITS-1:0]       read_value;

  rqc_synchronizer u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  rqc_synchronizer u_probe_sync (
    .clk (clk),
    .d   (probe),
    .q   (probe_sync)
  );

  // The echo leaves one edge after the synchronized probe, at the edge where the state machine acts on a
  // request sampled beside that probe. It has no reset, so that a core reset never answers for the core.
  always_ff @(posedge clk) begin
    probe_echo <= probe_sync;
  end

  // the held fields are stable once the synchronized request is seen
  always_ff @(posedge clk) begin
    if (state == IDLE && request_sync) begin
      access_write <= held_write;
      access_addr <= held_addr;
      access_wdata <= held_wdata;
    end
  end

  // decode
  assign queue_select = ~access_addr[9] & (access_addr[8:3] < 6'(QUEUES));
  assign block_select = access_addr[9] & (access_addr[8:3] == '0);
  assign register_index = access_addr[2:0];
  assign queue = access_addr[3 +: QUEUE_BITS];
  assign write_strobe = (state == ACCESS) & access_write;
  assign performed = rst_n & (state == ACCESS) & ~command_wait & ~read_wait;
  assign command_valid = block_select & (register_index == COMMAND) & (access_wdata[9:8] == 2'b01 || (access_wdata[9:8] == 2'b10 && access_wdata[5:0] < 6'(QUEUES)));
  assign command_wait = write_strobe & command_valid & ~command_ready;
  assign index_read = (state == ACCESS) & ~access_write & queue_select & (register_index == QUEUE_INDEX);
  assign read_wait = ~access_write & queue_select & ~((register_index == QUEUE_INDEX) ? index_ready : queue_ready);

  assign control_write = write_strobe & queue_select & (register_index == QUEUE_CONTROL);
  assign control_enable = access_wdata[0];
  assign status_clear = write_strobe & queue_select & (register_index == QUEUE_STATUS);
  assign status_clear_bits = access_wdata[1:0];
  assign command_start = write_strobe & command_valid & command_ready;
  assign command_commit = access_wdata[9];
  assign command_target = access_wdata[QUEUE_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_sync && served) begin
            state <= DONE;
            done <= 1'b1;
          end else if (request_sync) begin
            state <= ACCESS;
          end
        end

        // A command waits here until the previous one has finished, a queue read until its port is free.
        // A request that falls meanwhile was dropped by a reg_clk reset. Done then rises at once and stays
        // high until the access is over, so that the front takes no new request before then.
        ACCESS: begin
          if (performed) begin
            state <= DONE;
            done <= 1'b1;
          end else if (!request_sync) begin
            done <= 1'b1;
          end
        end

        DONE: begin
          if (!request_sync) begin
            state <= IDLE;
            done <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // staging descriptor
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_base <= '0;
      staging_size <= '0;
    end else if (write_strobe && block_select) begin
      if (register_index == DESC_BASE_LO) begin
        staging_base[25:0] <= access_wdata[31:6];
      end
      if (register_index == DESC_BASE_HI) begin
        staging_base[33:26] <= access_wdata[7:0];
      end
      if (register_index == DESC_SIZE) begin
        staging_size <= (access_wdata[4:0] > 5'(RING_LOG2_MAX)) ? 5'(RING_LOG2_MAX) : access_wdata[4:0];
      end
    end
  end

  // read data
  always_comb begin
    read_value = '0;
    if (queue_select) begin
      case (register_index)
        QUEUE_COUNT: read_value = queue_count;
        QUEUE_INDEX: read_value = REG_DATA_BITS'(queue_index);
        QUEUE_STATUS: read_value = REG_DATA_BITS'(queue_status);
        QUEUE_CONTROL: read_value = REG_DATA_BITS'(queue_enable[queue]);
        default: read_value = '0;
      endcase
    end else if (block_select) begin
      case (register_index)
        DESC_BASE_LO: read_value = {staging_base[25:0], 6'd0};
        DESC_BASE_HI: read_value = REG_DATA_BITS'(staging_base[33:26]);
        DESC_SIZE: read_value = REG_DATA_BITS'(staging_size);
        BLOCK_STATUS: read_value = REG_DATA_BITS'({command_busy, idle});
        UNEXPECTED_B: read_value = unexpected_count;
        WRITE_ERRORS: read_value = error_count;
        INFO: read_value = REG_DATA_BITS'(QUEUES);
        default: read_value = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (performed && !access_write) begin
      rdata <= read_value;
    end
  end

  // The served flag has no reset, so that a request still high after a core reset is answered from the
  // held read data and not performed a second time. It clears while the request is low.
  always_ff @(posedge clk) begin
    served <= request_sync & (served | performed);
  end

endmodule
