module rqc_slice_fill
  import rqc_pkg::*;
(
  input  logic                                 core_clk,
  input  logic                                 rst_n,

  input  logic [LANES-1:0]                     head_valid,
  input  logic [LANES*LOCAL_QUEUE_BITS-1:0]    head_queue,
  input  logic [LANES-1:0]                     head_port,
  input  logic [LANES*RECORD_DATA_BITS-1:0]    head_data,
  input  logic                                 hold,
  output logic                                 accept,

  input  logic [LANES-1:0]                     lane_go,
  output logic                                 row_leaves,
  output logic [LANES-1:0]                     lane_valid,
  output logic [LANES*LOCAL_QUEUE_BITS-1:0]    lane_queue,
  output logic [LANES-1:0]                     lane_set,
  output logic [LANES*SLOT_BITS-1:0]           lane_slot,
  output logic [LANES-1:0]                     lane_port,
  output logic [LANES*RECORD_DATA_BITS-1:0]    lane_data,
  output logic [LANES-1:0]                     lane_complete,

  input  logic                                 release_valid,
  input  logic [LOCAL_QUEUE_BITS-1:0]          release_queue,
  input  logic                                 restart_valid,
  input  logic [LOCAL_QUEUE_BITS-1:0]          restart_queue,
  input  logic [LOCAL_QUEUE_BITS-1:0]          scan_queue,
  output logic [SLOT_BITS:0]                   scan_position
);

  localparam int ROW_SLOTS = 4;
  localparam int POSITION_BITS = SLOT_BITS + 1;
  localparam int FREE_BITS = $clog2(2 * SLOTS) + 1;
  localparam int PREFIX_BITS = $clog2(LANES);
  localparam int ARRIVAL_BITS = $clog2(LANES) + 1;

  // Per queue a write position over two line sets (bit 4 selects the set)
  // and the number of free slots. Keeping the free count rather than a
  // release pointer leaves only a mux and a small compare in the accept path.
  logic [POSITION_BITS-1:0] write_position [QUEUES_PER_SLICE];
  logic [FREE_BITS-1:0]     free_slots [QUEUES_PER_SLICE];

  logic [LOCAL_QUEUE_BITS-1:0] queue_of [LANES];
  logic [PREFIX_BITS-1:0]      prefix [LANES];
  logic [FREE_BITS-1:0]        lane_free [LANES];
  logic [POSITION_BITS-1:0]    position [LANES];
  logic [LANES-1:0]            fits;

  logic [ARRIVAL_BITS-1:0] arrivals [QUEUES_PER_SLICE];
  logic [QUEUES_PER_SLICE-1:0] released;
  logic [FREE_BITS-1:0]    remaining_slots [QUEUES_PER_SLICE];
  logic [FREE_BITS-1:0]    kept_slots [QUEUES_PER_SLICE];
  logic [FREE_BITS-1:0]    taken_slots [QUEUES_PER_SLICE];
  logic [POSITION_BITS-1:0] advanced_position [QUEUES_PER_SLICE];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      queue_of[i] = head_queue[LOCAL_QUEUE_BITS*i +: LOCAL_QUEUE_BITS];
    end
  end

  // earlier lanes of the same queue, lanes are compacted from lane 0
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      prefix[i] = '0;
      for (int j = 0; j < LANES; j++) begin
        if (j < i) begin
          prefix[i] = prefix[i] + PREFIX_BITS'(queue_of[j] == queue_of[i]);
        end
      end
    end
  end

  // slot check and position
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_free[i] = free_slots[queue_of[i]];
      fits[i] = !head_valid[i] || lane_free[i] > FREE_BITS'(prefix[i]);
      position[i] = write_position[queue_of[i]] + POSITION_BITS'(prefix[i]);
    end
  end

  // E3 takes a new row once every lane it holds leaves this cycle
  assign row_leaves = (lane_valid & ~lane_go) == '0;
  assign accept = (|head_valid) && row_leaves && !hold && (&fits);

  // counter updates, both outcomes ahead of accept
  always_comb begin
    for (int q = 0; q < QUEUES_PER_SLICE; q++) begin
      arrivals[q] = '0;
      for (int i = 0; i < LANES; i++) begin
        arrivals[q] = arrivals[q] + ARRIVAL_BITS'(head_valid[i] && queue_of[i] == LOCAL_QUEUE_BITS'(q));
      end
      remaining_slots[q] = free_slots[q] - FREE_BITS'(arrivals[q]);
      released[q] = release_valid && release_queue == LOCAL_QUEUE_BITS'(q);

      // The release comes late from the drain's read decision, so it only
      // selects between sums that are formed from flops.
      kept_slots[q] = released[q] ? free_slots[q] + FREE_BITS'(ROW_SLOTS) : free_slots[q];
      taken_slots[q] = released[q] ? remaining_slots[q] + FREE_BITS'(ROW_SLOTS) : remaining_slots[q];
      advanced_position[q] = write_position[q] + POSITION_BITS'(arrivals[q]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int q = 0; q < QUEUES_PER_SLICE; q++) begin
        write_position[q] <= '0;
        free_slots[q] <= FREE_BITS'(2 * SLOTS);
      end
    end else begin
      for (int q = 0; q < QUEUES_PER_SLICE; q++) begin
        if (restart_valid && restart_queue == LOCAL_QUEUE_BITS'(q)) begin
          write_position[q] <= '0;
          free_slots[q] <= FREE_BITS'(2 * SLOTS);
        end else if (accept) begin
          write_position[q] <= advanced_position[q];
          free_slots[q] <= taken_slots[q];
        end else begin
          free_slots[q] <= kept_slots[q];
        end
      end
    end
  end

  // E3 lanes
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else if (accept) begin
      lane_valid <= head_valid;
    end else begin
      lane_valid <= lane_valid & ~lane_go;
    end
  end

  // Data loads whenever the stage frees, so only the valids wait for accept.
  always_ff @(posedge core_clk) begin
    if (row_leaves) begin
      lane_queue <= head_queue;
      lane_port <= head_port;
      lane_data <= head_data;
      for (int i = 0; i < LANES; i++) begin
        lane_set[i] <= position[i][SLOT_BITS];
        lane_slot[SLOT_BITS*i +: SLOT_BITS] <= position[i][SLOT_BITS-1:0];
        lane_complete[i] <= head_valid[i] && position[i][SLOT_BITS-1:0] == SLOT_BITS'(SLOTS - 1);
      end
    end
  end

  assign scan_position = write_position[scan_queue];

endmodule
