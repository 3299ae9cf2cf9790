module rqc_slice_drain
  import rqc_pkg::*;
#(
  localparam int BANK_ADDRESS_BITS = 7
) (
  input  logic                               core_clk,
  input  logic                               rst_n,

  input  logic [LANES-1:0]                   push_candidate,
  input  logic                               push_commit,
  input  logic [LANES*LOCAL_QUEUE_BITS-1:0]  push_queue,
  input  logic [LANES-1:0]                   push_set,
  input  logic [LANES*COUNT_BITS-1:0]        push_count,

  input  logic                               read_go,
  output logic                               row_available,
  output logic [BANK_ADDRESS_BITS-1:0]       read_address_next,

  output logic                               sample_valid,
  output logic [LOCAL_QUEUE_BITS-1:0]        sample_queue,
  output logic [COUNT_BITS-1:0]              sample_count,

  output logic                               release_valid,
  output logic [LOCAL_QUEUE_BITS-1:0]        release_queue,
  output logic                               empty
);

  // A material queue has at most two line sets waiting here, so the drain
  // queue cannot overflow.
  localparam int DEPTH = 2 * QUEUES_PER_SLICE;
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int ROW_SLOTS = 4;
  localparam int ROWS = SLOTS / ROW_SLOTS;
  localparam int ROW_BITS = $clog2(ROWS);
  localparam int OFFSET_BITS = $clog2(LANES);

  logic [LOCAL_QUEUE_BITS-1:0] entry_queue [DEPTH];
  logic                        entry_set [DEPTH];
  logic [COUNT_BITS-1:0]       entry_count [DEPTH];
  logic [INDEX_BITS:0]         write_pointer;
  logic [INDEX_BITS:0]         read_pointer;

  logic [OFFSET_BITS-1:0]      offset [LANES];
  logic [INDEX_BITS-1:0]       target [LANES];
  logic [OFFSET_BITS:0]        push_total;
  logic                        fifo_empty;
  logic                        take;
  logic                        last_row;

  logic                        current_valid;
  logic [LOCAL_QUEUE_BITS-1:0] current_queue;
  logic                        current_set;
  logic [COUNT_BITS-1:0]       current_count;
  logic [ROW_BITS-1:0]         current_row;

  // Entry indices come from the candidates alone, so the late commit only
  // gates the final write enables and the pointer.
  always_comb begin
    push_total = '0;
    for (int i = 0; i < LANES; i++) begin
      offset[i] = push_total[OFFSET_BITS-1:0];
      target[i] = write_pointer[INDEX_BITS-1:0] + INDEX_BITS'(offset[i]);
      push_total = push_total + (OFFSET_BITS+1)'(push_candidate[i]);
    end
  end

  always_ff @(posedge core_clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      for (int i = 0; i < LANES; i++) begin
        if (push_commit && push_candidate[i] && target[i] == INDEX_BITS'(e)) begin
          entry_queue[e] <= push_queue[LOCAL_QUEUE_BITS*i +: LOCAL_QUEUE_BITS];
          entry_set[e] <= push_set[i];
          entry_count[e] <= push_count[COUNT_BITS*i +: COUNT_BITS];
        end
      end
    end
  end

  // current set and its row
  assign fifo_empty = write_pointer == read_pointer;
  assign last_row = current_row == ROW_BITS'(ROWS - 1);
  assign take = !fifo_empty && (!current_valid || (read_go && last_row));

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      current_valid <= 1'b0;
      current_row <= '0;
      sample_valid <= 1'b0;
    end else begin
      if (push_commit) begin
        write_pointer <= write_pointer + (INDEX_BITS+1)'(push_total);
      end
      read_pointer <= read_pointer + (INDEX_BITS+1)'(take);
      current_valid <= take || (current_valid && !(read_go && last_row));
      current_row <= current_row + ROW_BITS'(read_go);
      sample_valid <= read_go;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take) begin
      current_queue <= entry_queue[read_pointer[INDEX_BITS-1:0]];
      current_set <= entry_set[read_pointer[INDEX_BITS-1:0]];
      current_count <= entry_count[read_pointer[INDEX_BITS-1:0]];
    end
  end

  // sample info travels beside the bank read request
  always_ff @(posedge core_clk) begin
    sample_queue <= current_queue;
    sample_count <= current_count;
  end

  // The row is released in the cycle that its read is issued. The macro
  // reads it at the second edge from here, two edges before the earliest
  // record that the release admits can be written.
  assign release_valid = read_go && current_count == COUNT_BITS'(SLOTS);
  assign release_queue = current_queue;

  assign row_available = current_valid;
  assign read_address_next = BANK_ADDRESS_BITS'({current_queue, current_set, current_row});
  assign empty = fifo_empty && !current_valid;

endmodule
