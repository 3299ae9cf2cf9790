module rqc_egress_arbiter
  import rqc_pkg::*;
#(
  localparam int INDEX_BITS = RING_LOG2_MAX,
  localparam int BUFFER_BITS = $clog2(WRITE_BUFFER_LINES),
  localparam int OFFSET_BITS = RING_LOG2_MAX + 2
) (
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,

  input  logic [SLICES-1:0]                           line_available,
  output logic [SLICES-1:0]                           line_grant,
  input  logic [SLICES-1:0]                           line_valid,
  input  logic [SLICES-1:0][LINE_BITS-1:0]            line_data,
  input  logic [SLICES-1:0][LOCAL_QUEUE_BITS-1:0]     line_queue,
  input  logic [SLICES-1:0][1:0]                      line_field,
  input  logic [SLICES-1:0][COUNT_BITS-1:0]           line_count,

  input  logic [QUEUES-1:0]                           queue_enable,
  output logic [QUEUE_BITS-1:0]                       state_queue,
  output logic                                        overflow_set,
  output logic                                        dropped_set,

  output logic                                        descriptor_read,
  output logic [QUEUE_BITS-1:0]                       descriptor_queue,
  input  logic [LINE_ADDR_BITS-1:0]                   descriptor_base,
  input  logic [RING_LOG2_BITS-1:0]                   descriptor_size,
  input  logic [INDEX_BITS-1:0]                       descriptor_index,
  input  logic [COUNT_BITS-1:0]                       descriptor_counted,
  output logic                                        update,
  output logic [LINE_ADDR_BITS-1:0]                   update_base,
  output logic [RING_LOG2_BITS-1:0]                   update_size,
  output logic [INDEX_BITS-1:0]                       update_index,
  output logic [COUNT_BITS-1:0]                       update_counted,

  output logic                                        buffer_write,
  output logic [BUFFER_BITS-1:0]                      buffer_entry,
  output logic [LINE_BITS-1:0]                        buffer_data,

  output logic                                        issue_valid,
  output logic [BUFFER_BITS-1:0]                      issue_entry,
  output logic [LINE_ADDR_BITS-1:0]                   issue_address,
  output logic [COUNT_BITS-1:0]                       issue_count,
  output logic [QUEUE_BITS-1:0]                       issue_queue,
  output logic [COUNT_BITS-1:0]                       issue_new,
  output logic                                        issue_last,
  input  logic                                        address_taken,
  input  logic                                        b_done,

  output logic                                        idle
);

  logic reset_n;

  // reset copy beside the unit's flops
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  localparam int ANNOUNCED_BITS = $clog2(LINE_QUEUE_DEPTH + 1);
  localparam int OUTSTANDING_BITS = $clog2(OUTSTANDING_WRITES + 1);
  localparam int ADDRESS_BITS = $clog2(ADDRESS_QUEUE_DEPTH + 1);

  // grants
  logic [SLICES-1:0]                     available;
  logic [SLICES-1:0][ANNOUNCED_BITS-1:0] announced;
  logic [SLICES-1:0]                     waiting;
  logic [SLICES-1:0]                     grant;
  logic [1:0]                            next_first;
  logic [1:0]                            grant_slice;
  logic [1:0]                            candidate;
  logic                                  granting;
  logic                                  can_grant;
  logic [OUTSTANDING_BITS-1:0]           outstanding;
  logic [OUTSTANDING_BITS-1:0]           outstanding_next;
  logic [ADDRESS_BITS-1:0]               addresses;
  logic [ADDRESS_BITS-1:0]               addresses_next;

  // a0: boundary registers
  logic [SLICES-1:0]                     arrived;
  logic [LINE_BITS-1:0]                  boundary_data [SLICES];
  logic [LOCAL_QUEUE_BITS-1:0]           boundary_queue [SLICES];
  logic [1:0]                            boundary_field [SLICES];
  logic [COUNT_BITS-1:0]                 boundary_count [SLICES];

  logic [SLICES-1:0]                     set_discard;
  logic [1:0]                            arrive_slice;
  logic                                  arrive;
  logic [LOCAL_QUEUE_BITS-1:0]           arrive_queue;
  logic [1:0]                            arrive_field;
  logic [COUNT_BITS-1:0]                 arrive_count;
  logic                                  arrive_enable;
  logic                                  discard;
  logic                                  drop;
  logic                                  allocate;
  logic [BUFFER_BITS-1:0]                allocate_entry;

  // a1
  logic                                  a1_valid;
  logic [1:0]                            a1_slice;
  logic [QUEUE_BITS-1:0]                 a1_queue;
  logic [1:0]                            a1_field;
  logic [COUNT_BITS-1:0]                 a1_count;
  logic                                  a1_discard;
  logic [BUFFER_BITS-1:0]                a1_entry;
  logic [LINE_ADDR_BITS-1:0]             a1_base;
  logic [RING_LOG2_BITS-1:0]             a1_size;
  logic [INDEX_BITS-1:0]                 a1_index;
  logic [COUNT_BITS-1:0]                 a1_counted;
  logic [INDEX_BITS-1:0]                 a1_mask;
  logic                                  a1_full;
  logic                                  a1_wrap;
  logic                                  a1_write;
  logic                                  a1_advance;

  // line set context per slice
  logic [LINE_ADDR_BITS-1:0]             set_base [SLICES];
  logic [RING_LOG2_BITS-1:0]             set_size [SLICES];
  logic [INDEX_BITS-1:0]                 set_index [SLICES];
  logic [COUNT_BITS-1:0]                 set_counted [SLICES];

  // last table update, for a field 0 read at the edge of that write
  logic                                  written_valid;
  logic [QUEUE_BITS-1:0]                 written_queue;
  logic [INDEX_BITS-1:0]                 written_index;
  logic [COUNT_BITS-1:0]                 written_counted;
  logic                                  written_hit;
  logic [INDEX_BITS-1:0]                 table_index;
  logic [COUNT_BITS-1:0]                 table_counted;

  // a2
  logic                                  a2_valid;
  logic [BUFFER_BITS-1:0]                a2_entry;
  logic [LINE_ADDR_BITS-1:0]             a2_base;
  logic [RING_LOG2_BITS-1:0]             a2_size;
  logic [INDEX_BITS-1:0]                 a2_index;
  logic [1:0]                            a2_field;
  logic [COUNT_BITS-1:0]                 a2_count;
  logic [QUEUE_BITS-1:0]                 a2_queue;
  logic [COUNT_BITS-1:0]                 a2_new;
  logic                                  a2_last;
  logic [OFFSET_BITS-1:0]                a2_offset;

  // announced lines not yet granted, the incoming pulse included
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      waiting[slice] = available[slice] | (announced[slice] != '0);
    end
  end

  // round robin, one grant per cycle
  always_comb begin
    grant = '0;
    granting = 1'b0;
    grant_slice = next_first;
    for (int step = 0; step < SLICES; step++) begin
      candidate = next_first + 2'(step);
      if (waiting[candidate] && can_grant && !granting) begin
        grant[candidate] = 1'b1;
        grant_slice = candidate;
        granting = 1'b1;
      end
    end
  end

  // A grant reserves a write-data buffer entry, an outstanding write and an
  // address queue entry. A discarded line returns its reservation on arrival.
  assign outstanding_next = outstanding + OUTSTANDING_BITS'(granting) - OUTSTANDING_BITS'(drop) - OUTSTANDING_BITS'(b_done);
  assign addresses_next = addresses + ADDRESS_BITS'(granting) - ADDRESS_BITS'(drop) - ADDRESS_BITS'(address_taken);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      available <= '0;
      announced <= '0;
      next_first <= '0;
      line_grant <= '0;
      outstanding <= '0;
      addresses <= '0;
      can_grant <= 1'b1;
    end else begin
      available <= line_available;
      for (int slice = 0; slice < SLICES; slice++) begin
        announced[slice] <= announced[slice] + ANNOUNCED_BITS'(available[slice]) - ANNOUNCED_BITS'(grant[slice]);
      end
      if (granting) begin
        next_first <= grant_slice + 2'd1;
      end
      line_grant <= grant;
      outstanding <= outstanding_next;
      addresses <= addresses_next;
      can_grant <= outstanding_next < OUTSTANDING_BITS'(OUTSTANDING_WRITES) && addresses_next < ADDRESS_BITS'(ADDRESS_QUEUE_DEPTH);
    end
  end

  // boundary registers, loaded at the grant's fixed latency
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_boundary
    logic                        boundary_clk;
    logic [LINE_BITS-1:0]        stored_data;
    logic [LOCAL_QUEUE_BITS-1:0] stored_queue;
    logic [1:0]                  stored_field;
    logic [COUNT_BITS-1:0]       stored_count;

    rqc_clock_gate u_gate (
      .clk       (clk),
      .enable    (line_valid[slice]),
      .scan_en   (scan_en),
      .gated_clk (boundary_clk)
    );

    always_ff @(posedge boundary_clk) begin
      stored_data <= line_data[slice];
      stored_queue <= line_queue[slice];
      stored_field <= line_field[slice];
      stored_count <= line_count[slice];
    end

    assign boundary_data[slice] = stored_data;
    assign boundary_queue[slice] = stored_queue;
    assign boundary_field[slice] = stored_field;
    assign boundary_count[slice] = stored_count;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arrived <= '0;
    end else begin
      arrived <= line_valid;
    end
  end

  // a0: at most one line arrives per cycle
  always_comb begin
    arrive_slice = '0;
    arrive_queue = '0;
    arrive_field = '0;
    arrive_count = '0;
    buffer_data = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      arrive_slice = arrive_slice | ({2{arrived[slice]}} & 2'(slice));
      arrive_queue = arrive_queue | ({LOCAL_QUEUE_BITS{arrived[slice]}} & boundary_queue[slice]);
      arrive_field = arrive_field | ({2{arrived[slice]}} & boundary_field[slice]);
      arrive_count = arrive_count | ({COUNT_BITS{arrived[slice]}} & boundary_count[slice]);
      buffer_data = buffer_data | ({LINE_BITS{arrived[slice]}} & boundary_data[slice]);
    end
  end

  // a disabled queue's set is discarded whole, decided on its field 0 line
  assign arrive = |arrived;
  assign arrive_enable = queue_enable[{arrive_queue, arrive_slice}];
  assign discard = (arrive_field == 2'd0) ? ~arrive_enable : set_discard[arrive_slice];
  assign drop = arrive & discard;
  assign allocate = arrive & ~discard;
  assign descriptor_read = arrive & (arrive_field == 2'd0);
  assign descriptor_queue = {arrive_queue, arrive_slice};

  // the reserved entry is written at once
  assign buffer_write = allocate;
  assign buffer_entry = allocate_entry;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      set_discard <= '0;
      allocate_entry <= '0;
      a1_valid <= 1'b0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        if (arrived[slice] && arrive_field == 2'd0) begin
          set_discard[slice] <= discard;
        end
      end
      if (allocate) begin
        allocate_entry <= allocate_entry + 1'b1;
      end
      a1_valid <= arrive;
    end
  end

  always_ff @(posedge clk) begin
    a1_slice <= arrive_slice;
    a1_queue <= {arrive_queue, arrive_slice};
    a1_field <= arrive_field;
    a1_count <= arrive_count;
    a1_discard <= discard;
    a1_entry <= allocate_entry;
  end

  // A field 0 line read at the edge that wrote the previous set's field 3
  // gets the old word, so it takes the update just written instead.
  assign written_hit = written_valid & (written_queue == a1_queue);
  assign table_index = written_hit ? written_index : descriptor_index;
  assign table_counted = written_hit ? written_counted : descriptor_counted;

  // a1: descriptor on field 0, set context on the others
  always_comb begin
    if (a1_field == 2'd0) begin
      a1_base = descriptor_base;
      a1_size = descriptor_size;
      a1_index = table_index;
      a1_counted = table_counted;
    end else begin
      a1_base = set_base[a1_slice];
      a1_size = set_size[a1_slice];
      a1_index = set_index[a1_slice];
      a1_counted = set_counted[a1_slice];
    end
    for (int bit_index = 0; bit_index < INDEX_BITS; bit_index++) begin
      a1_mask[bit_index] = 5'(bit_index) < a1_size;
    end
  end

  assign a1_write = a1_valid & ~a1_discard;
  assign a1_full = a1_count == 5'(SLOTS);
  assign a1_wrap = a1_index == a1_mask;
  assign a1_advance = a1_full & ~a1_discard;

  always_ff @(posedge clk) begin
    if (a1_write && a1_field == 2'd0) begin
      set_base[a1_slice] <= descriptor_base;
      set_size[a1_slice] <= descriptor_size;
      set_index[a1_slice] <= table_index;
      set_counted[a1_slice] <= table_counted;
    end
  end

  // A written set updates the entry on its field 3 line. A discarded full set
  // writes it back on its field 0 line with the same index and no counted
  // records, because the queue's next set starts again at slot 0.
  assign state_queue = a1_queue;
  assign update = (a1_write & (a1_field == 2'd3)) | (dropped_set & a1_full);
  assign update_base = a1_base;
  assign update_size = a1_size;
  assign update_index = (a1_advance && a1_wrap) ? '0 : a1_index + INDEX_BITS'(a1_advance);
  assign update_counted = a1_full ? '0 : a1_count;
  assign overflow_set = update & a1_advance & a1_wrap;
  assign dropped_set = a1_valid & a1_discard & (a1_field == 2'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= update;
    end
  end

  always_ff @(posedge clk) begin
    written_queue <= a1_queue;
    written_index <= update_index;
    written_counted <= update_counted;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      a2_valid <= 1'b0;
    end else begin
      a2_valid <= a1_write;
    end
  end

  always_ff @(posedge clk) begin
    a2_entry <= a1_entry;
    a2_base <= a1_base;
    a2_size <= a1_size;
    a2_index <= a1_index;
    a2_field <= a1_field;
    a2_count <= a1_count;
    a2_queue <= a1_queue;
    a2_new <= a1_count - a1_counted;
    a2_last <= a1_field == 2'd3;
  end

  // a2: line address
  assign a2_offset = (OFFSET_BITS'(a2_field) << a2_size) | OFFSET_BITS'(a2_index);

  assign issue_valid = a2_valid;
  assign issue_entry = a2_entry;
  assign issue_address = a2_base + LINE_ADDR_BITS'(a2_offset);
  assign issue_count = a2_count;
  assign issue_queue = a2_queue;
  assign issue_new = a2_new;
  assign issue_last = a2_last;

  assign idle = ~arrive & ~a1_valid & ~a2_valid & (outstanding == '0);

endmodule
