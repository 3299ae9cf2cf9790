module rqc
  import rqc_pkg::*;
(
  input  logic                             core_clk,
  input  logic                             core_rst_n,
  input  logic                             reg_clk,
  input  logic                             reg_rst_n,

  input  logic [LANES-1:0]                 ingress0_valid,
  input  logic [LANES*TAG_BITS-1:0]        ingress0_tag,
  input  logic [LANES*FIELD_BITS-1:0]      ingress0_ray_index,
  input  logic [LANES*FIELD_BITS-1:0]      ingress0_hit_distance,
  input  logic [LANES*FIELD_BITS-1:0]      ingress0_primitive_index,
  input  logic [LANES*FIELD_BITS-1:0]      ingress0_barycentrics,
  output logic [2:0]                       ingress0_credit,
  output logic                             ingress0_ready,

  input  logic [LANES-1:0]                 ingress1_valid,
  input  logic [LANES*TAG_BITS-1:0]        ingress1_tag,
  input  logic [LANES*FIELD_BITS-1:0]      ingress1_ray_index,
  input  logic [LANES*FIELD_BITS-1:0]      ingress1_hit_distance,
  input  logic [LANES*FIELD_BITS-1:0]      ingress1_primitive_index,
  input  logic [LANES*FIELD_BITS-1:0]      ingress1_barycentrics,
  output logic [2:0]                       ingress1_credit,
  output logic                             ingress1_ready,

  output logic                             axi_awvalid,
  input  logic                             axi_awready,
  output logic [ADDR_BITS-1:0]             axi_awaddr,
  output logic [7:0]                       axi_awlen,
  output logic [2:0]                       axi_awsize,
  output logic [1:0]                       axi_awburst,
  output logic [3:0]                       axi_awid,
  output logic [3:0]                       axi_awcache,
  output logic [2:0]                       axi_awprot,
  output logic                             axi_wvalid,
  input  logic                             axi_wready,
  output logic [LINE_BITS-1:0]             axi_wdata,
  output logic [LINE_BYTES-1:0]            axi_wstrb,
  output logic                             axi_wlast,
  input  logic                             axi_bvalid,
  output logic                             axi_bready,
  input  logic [3:0]                       axi_bid,
  input  logic [1:0]                       axi_bresp,

  input  logic                             reg_req,
  input  logic                             reg_write,
  input  logic [REG_ADDR_BITS-1:0]         reg_addr,
  input  logic [REG_DATA_BITS-1:0]         reg_wdata,
  output logic                             reg_ack,
  output logic [REG_DATA_BITS-1:0]         reg_rdata,

  input  logic                             scan_en,
  input  logic [SCAN_CHAINS-1:0]           scan_in,
  output logic [SCAN_CHAINS-1:0]           scan_out
);

  localparam int RECORD_BITS = TAG_BITS + RECORD_DATA_BITS;
  localparam int INDEX_BITS = RING_LOG2_MAX;
  localparam int BUFFER_BITS = $clog2(WRITE_BUFFER_LINES);
  localparam int POINTER_BITS = BUFFER_BITS + 1;

  // resets
  logic                                               unit_reset_n;
  logic                                               core_reset_n;
  logic [SLICES-1:0]                                  slice_reset_n;
  logic                                               reg_reset_n;

  // ingress and distributor
  logic [PORTS-1:0]                                   ingress_empty;
  logic [PORTS-1:0][LANES-1:0]                        candidate_valid;
  logic [PORTS-1:0][LANES-1:0]                        candidate_first;
  logic [PORTS-1:0][LANES-1:0][SLICES-1:0]            candidate_slice;
  logic [PORTS-1:0][LANES-1:0][RECORD_BITS-1:0]       candidate_record;
  logic [PORTS-1:0][LANES:0]                          take_count;
  logic                                               distributor_empty;
  logic                                               rows_home;

  // slice boundary
  logic [SLICES-1:0][LANES-1:0]                       rec_valid;
  logic [SLICES-1:0][LANES-1:0]                       rec_port;
  logic [SLICES-1:0][LANES-1:0][LOCAL_QUEUE_BITS-1:0] rec_queue;
  logic [SLICES-1:0][LANES-1:0][RECORD_DATA_BITS-1:0] rec_data;
  logic [SLICES-1:0]                                  rec_credit;
  logic [SLICES-1:0][2:0]                             written_port0;
  logic [SLICES-1:0][2:0]                             written_port1;
  logic [SLICES-1:0]                                  line_available;
  logic [SLICES-1:0]                                  line_grant;
  logic [SLICES-1:0]                                  line_valid;
  logic [SLICES-1:0][LINE_BITS-1:0]                   line_data;
  logic [SLICES-1:0][LOCAL_QUEUE_BITS-1:0]            line_queue;
  logic [SLICES-1:0][1:0]                             line_field;
  logic [SLICES-1:0][COUNT_BITS-1:0]                  line_count;
  logic                                               flush_req;
  logic [SLICES-1:0]                                  flush_done;
  logic [SLICES-1:0]                                  restart_valid;
  logic [LOCAL_QUEUE_BITS-1:0]                        restart_queue;
  logic [SLICES-1:0]                                  slice_busy;
  logic [SLICES-1:0]                                  slice_busy_report;

  // egress
  logic [LINE_BITS-1:0]                               buffer_write_data;
  logic                                               buffer_write;
  logic [BUFFER_BITS-1:0]                             buffer_write_entry;
  logic                                               buffer_read;
  logic [BUFFER_BITS-1:0]                             buffer_read_entry;
  logic [LINE_BITS-1:0]                               buffer_read_data;
  logic                                               descriptor_read;
  logic [QUEUE_BITS-1:0]                              descriptor_queue;
  logic [LINE_ADDR_BITS-1:0]                          descriptor_base;
  logic [RING_LOG2_BITS-1:0]                          descriptor_size;
  logic [INDEX_BITS-1:0]                              descriptor_index;
  logic [COUNT_BITS-1:0]                              descriptor_counted;
  logic                                               update;
  logic [LINE_ADDR_BITS-1:0]                          update_base;
  logic [RING_LOG2_BITS-1:0]                          update_size;
  logic [INDEX_BITS-1:0]                              update_index;
  logic [COUNT_BITS-1:0]                              update_counted;
  logic                                               arbiter_idle;
  logic                                               axi_idle;

  logic                                               issue_valid;
  logic [BUFFER_BITS-1:0]                             issue_entry;
  logic [LINE_ADDR_BITS-1:0]                          issue_address;
  logic [COUNT_BITS-1:0]                              issue_count;
  logic [QUEUE_BITS-1:0]                              issue_queue;
  logic [COUNT_BITS-1:0]                              issue_new;
  logic                                               issue_last;
  logic                                               address_taken;
  logic [BUFFER_BITS-1:0]                             b_entry;
  logic [QUEUE_BITS-1:0]                              b_queue;
  logic [COUNT_BITS-1:0]                              b_new;
  logic                                               b_last;
  logic                                               b_done;
  logic [POINTER_BITS-1:0]                            aw_done;
  logic [POINTER_BITS-1:0]                            w_done;

  // queue state
  logic [QUEUES-1:0]                                  queue_enable;
  logic [QUEUE_BITS-1:0]                              state_queue;
  logic                                               overflow_set;
  logic                                               dropped_set;
  logic                                               count_add;
  logic [QUEUE_BITS-1:0]                              count_queue;
  logic [COUNT_BITS-1:0]                              count_amount;

  // registers and commands
  logic                                               request;
  logic                                               held_write;
  logic [REG_ADDR_BITS-1:0]                           held_addr;
  logic [REG_DATA_BITS-1:0]                           held_wdata;
  logic                                               done;
  logic                                               probe;
  logic                                               probe_echo;
  logic [REG_DATA_BITS-1:0]                           core_rdata;
  logic [QUEUE_BITS-1:0]                              register_queue;
  logic                                               control_write;
  logic                                               control_enable;
  logic                                               status_clear;
  logic [1:0]                                         status_clear_bits;
  logic                                               register_ready;
  logic [REG_DATA_BITS-1:0]                           register_count;
  logic                                               index_read;
  logic                                               index_ready;
  logic [1:0]                                         register_status;
  logic [LINE_ADDR_BITS-1:0]                          staging_base;
  logic [RING_LOG2_BITS-1:0]                          staging_size;
  logic                                               command_start;
  logic                                               command_commit;
  logic [QUEUE_BITS-1:0]                              command_target;
  logic                                               command_ready;
  logic                                               command_busy;
  logic                                               hold_rows;
  logic                                               commit;
  logic [QUEUE_BITS-1:0]                              command_queue;
  logic [REG_DATA_BITS-1:0]                           unexpected_count;
  logic [REG_DATA_BITS-1:0]                           error_count;
  logic                                               inputs_empty;
  logic                                               inputs_empty_report;
  logic                                               egress_idle;
  logic                                               count_busy;
  logic                                               block_idle;

  rqc_reset u_reset (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .unit_reset_n  (unit_reset_n),
    .core_reset_n  (core_reset_n),
    .slice_reset_n (slice_reset_n),
    .reg_reset_n   (reg_reset_n)
  );

  // ingress ports
  rqc_ingress u_ingress0 (
    .clk                (core_clk),
    .rst_n              (unit_reset_n),
    .scan_en            (scan_en),
    .in_valid           (ingress0_valid),
    .in_tag             (ingress0_tag),
    .in_ray_index       (ingress0_ray_index),
    .in_hit_distance    (ingress0_hit_distance),
    .in_primitive_index (ingress0_primitive_index),
    .in_barycentrics    (ingress0_barycentrics),
    .ready              (ingress0_ready),
    .candidate_valid    (candidate_valid[0]),
    .candidate_first    (candidate_first[0]),
    .candidate_slice    (candidate_slice[0]),
    .candidate_record   (candidate_record[0]),
    .take_count         (take_count[0]),
    .empty              (ingress_empty[0])
  );

  rqc_ingress u_ingress1 (
    .clk                (core_clk),
    .rst_n              (unit_reset_n),
    .scan_en            (scan_en),
    .in_valid           (ingress1_valid),
    .in_tag             (ingress1_tag),
    .in_ray_index       (ingress1_ray_index),
    .in_hit_distance    (ingress1_hit_distance),
    .in_primitive_index (ingress1_primitive_index),
    .in_barycentrics    (ingress1_barycentrics),
    .ready              (ingress1_ready),
    .candidate_valid    (candidate_valid[1]),
    .candidate_first    (candidate_first[1]),
    .candidate_slice    (candidate_slice[1]),
    .candidate_record   (candidate_record[1]),
    .take_count         (take_count[1]),
    .empty              (ingress_empty[1])
  );

  rqc_distributor u_distributor (
    .clk              (core_clk),
    .rst_n            (unit_reset_n),
    .hold             (hold_rows),
    .candidate_valid  (candidate_valid),
    .candidate_first  (candidate_first),
    .candidate_slice  (candidate_slice),
    .candidate_record (candidate_record),
    .take_count       (take_count),
    .rec_credit       (rec_credit),
    .rec_valid        (rec_valid),
    .rec_port         (rec_port),
    .rec_queue        (rec_queue),
    .rec_data         (rec_data),
    .empty            (distributor_empty),
    .rows_home        (rows_home)
  );

  rqc_credit_return u_credit0 (
    .clk     (core_clk),
    .rst_n   (core_reset_n),
    .hold    (command_busy),
    .written (written_port0),
    .credit  (ingress0_credit)
  );

  rqc_credit_return u_credit1 (
    .clk     (core_clk),
    .rst_n   (core_reset_n),
    .hold    (command_busy),
    .written (written_port1),
    .credit  (ingress1_credit)
  );

  // slices
  rqc_slice u_slice0 (
    .core_clk       (core_clk),
    .rst_n          (slice_reset_n[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_SCAN_CHAINS + SLICE_SCAN_CHAINS*0 +: SLICE_SCAN_CHAINS]),
    .scan_out       (scan_out[TOP_SCAN_CHAINS + SLICE_SCAN_CHAINS*0 +: SLICE_SCAN_CHAINS]),
    .rec_valid      (rec_valid[0]),
    .rec_port       (rec_port[0]),
    .rec_queue      (rec_queue[0]),
    .rec_data       (rec_data[0]),
    .rec_credit     (rec_credit[0]),
    .written_port0  (written_port0[0]),
    .written_port1  (written_port1[0]),
    .line_available (line_available[0]),
    .line_grant     (line_grant[0]),
    .line_valid     (line_valid[0]),
    .line_data      (line_data[0]),
    .line_queue     (line_queue[0]),
    .line_field     (line_field[0]),
    .line_count     (line_count[0]),
    .flush_req      (flush_req),
    .flush_done     (flush_done[0]),
    .restart_valid  (restart_valid[0]),
    .restart_queue  (restart_queue),
    .busy           (slice_busy[0])
  );

  rqc_slice u_slice1 (
    .core_clk       (core_clk),
    .rst_n          (slice_reset_n[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_SCAN_CHAINS + SLICE_SCAN_CHAINS*1 +: SLICE_SCAN_CHAINS]),
    .scan_out       (scan_out[TOP_SCAN_CHAINS + SLICE_SCAN_CHAINS*1 +: SLICE_SCAN_CHAINS]),
    .rec_valid      (rec_valid[1]),
    .rec_port       (rec_port[1]),
    .rec_queue      (rec_queue[1]),
    .rec_data       (rec_data[1]),
    .rec_credit     (rec_credit[1]),
    .written_port0  (written_port0[1]),
    .written_port1  (written_port1[1]),
    .line_available (line_available[1]),
    .line_grant     (line_grant[1]),
    .line_valid     (line_valid[1]),
    .line_data      (line_data[1]),
    .line_queue     (line_queue[1]),
    .line_field     (line_field[1]),
    .line_count     (line_count[1]),
    .flush_req      (flush_req),
    .flush_done     (flush_done[1]),
    .restart_valid  (restart_valid[1]),
    .restart_queue  (restart_queue),
    .busy           (slice_busy[1])
  );

  rqc_slice u_slice2 (
    .core_clk       (core_clk),
    .rst_n          (slice_reset_n[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_SCAN_CHAINS + SLICE_SCAN_CHAINS*2 +: SLICE_SCAN_CHAINS]),
    .scan_out       (scan_out[TOP_SCAN_CHAINS + SLICE_SCAN_CHAINS*2 +: SLICE_SCAN_CHAINS]),
    .rec_valid      (rec_valid[2]),
    .rec_port       (rec_port[2]),
    .rec_queue      (rec_queue[2]),
    .rec_data       (rec_data[2]),
    .rec_credit     (rec_credit[2]),
    .written_port0  (written_port0[2]),
    .written_port1  (written_port1[2]),
    .line_available (line_available[2]),
    .line_grant     (line_grant[2]),
    .line_valid     (line_valid[2]),
    .line_data      (line_data[2]),
    .line_queue     (line_queue[2]),
    .line_field     (line_field[2]),
    .line_count     (line_count[2]),
    .flush_req      (flush_req),
    .flush_done     (flush_done[2]),
    .restart_valid  (restart_valid[2]),
    .restart_queue  (restart_queue),
    .busy           (slice_busy[2])
  );

  rqc_slice u_slice3 (
    .core_clk       (core_clk),
    .rst_n          (slice_reset_n[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[TOP_SCAN_CHAINS + SLICE_SCAN_CHAINS*3 +: SLICE_SCAN_CHAINS]),
    .scan_out       (scan_out[TOP_SCAN_CHAINS + SLICE_SCAN_CHAINS*3 +: SLICE_SCAN_CHAINS]),
    .rec_valid      (rec_valid[3]),
    .rec_port       (rec_port[3]),
    .rec_queue      (rec_queue[3]),
    .rec_data       (rec_data[3]),
    .rec_credit     (rec_credit[3]),
    .written_port0  (written_port0[3]),
    .written_port1  (written_port1[3]),
    .line_available (line_available[3]),
    .line_grant     (line_grant[3]),
    .line_valid     (line_valid[3]),
    .line_data      (line_data[3]),
    .line_queue     (line_queue[3]),
    .line_field     (line_field[3]),
    .line_count     (line_count[3]),
    .flush_req      (flush_req),
    .flush_done     (flush_done[3]),
    .restart_valid  (restart_valid[3]),
    .restart_queue  (restart_queue),
    .busy           (slice_busy[3])
  );

  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  // egress
  rqc_egress_arbiter u_arbiter (
    .clk                (core_clk),
    .rst_n              (unit_reset_n),
    .scan_en            (scan_en),
    .line_available     (line_available),
    .line_grant         (line_grant),
    .line_valid         (line_valid),
    .line_data          (line_data),
    .line_queue         (line_queue),
    .line_field         (line_field),
    .line_count         (line_count),
    .queue_enable       (queue_enable),
    .state_queue        (state_queue),
    .overflow_set       (overflow_set),
    .dropped_set        (dropped_set),
    .descriptor_read    (descriptor_read),
    .descriptor_queue   (descriptor_queue),
    .descriptor_base    (descriptor_base),
    .descriptor_size    (descriptor_size),
    .descriptor_index   (descriptor_index),
    .descriptor_counted (descriptor_counted),
    .update             (update),
    .update_base        (update_base),
    .update_size        (update_size),
    .update_index       (update_index),
    .update_counted     (update_counted),
    .buffer_write       (buffer_write),
    .buffer_entry       (buffer_write_entry),
    .buffer_data        (buffer_write_data),
    .issue_valid        (issue_valid),
    .issue_entry        (issue_entry),
    .issue_address      (issue_address),
    .issue_count        (issue_count),
    .issue_queue        (issue_queue),
    .issue_new          (issue_new),
    .issue_last         (issue_last),
    .address_taken      (address_taken),
    .b_done             (b_done),
    .idle               (arbiter_idle)
  );

  rqc_descriptor_table u_descriptor_table (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .set_read       (descriptor_read),
    .set_queue      (descriptor_queue),
    .register_read  (index_read),
    .register_queue (register_queue),
    .register_ready (index_ready),
    .read_base      (descriptor_base),
    .read_size      (descriptor_size),
    .read_index     (descriptor_index),
    .read_counted   (descriptor_counted),
    .update         (update),
    .update_queue   (state_queue),
    .update_base    (update_base),
    .update_size    (update_size),
    .update_index   (update_index),
    .update_counted (update_counted),
    .commit         (commit),
    .commit_queue   (command_queue),
    .commit_base    (staging_base),
    .commit_size    (staging_size)
  );

  rqc_write_buffer u_write_buffer (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .write_enable (buffer_write),
    .write_entry  (buffer_write_entry),
    .write_data   (buffer_write_data),
    .read_enable  (buffer_read),
    .read_entry   (buffer_read_entry),
    .read_data    (buffer_read_data)
  );

  rqc_axi_write u_axi_write (
    .clk           (core_clk),
    .rst_n         (unit_reset_n),
    .scan_en       (scan_en),
    .issue_valid   (issue_valid),
    .issue_entry   (issue_entry),
    .issue_address (issue_address),
    .issue_count   (issue_count),
    .issue_queue   (issue_queue),
    .issue_new     (issue_new),
    .issue_last    (issue_last),
    .address_taken (address_taken),
    .buffer_read   (buffer_read),
    .buffer_entry  (buffer_read_entry),
    .buffer_data   (buffer_read_data),
    .b_entry       (b_entry),
    .b_done        (b_done),
    .b_queue       (b_queue),
    .b_new         (b_new),
    .b_last        (b_last),
    .aw_done       (aw_done),
    .w_done        (w_done),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .idle          (axi_idle)
  );

  assign axi_awlen = 8'd0;
  assign axi_awsize = 3'b110;
  assign axi_awburst = 2'b01;
  assign axi_awid = 4'd0;
  assign axi_awcache = 4'b0011;
  assign axi_awprot = 3'd0;

  rqc_b_tracking u_b_tracking (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .axi_bvalid       (axi_bvalid),
    .axi_bresp        (axi_bresp),
    .axi_bready       (axi_bready),
    .aw_done          (aw_done),
    .w_done           (w_done),
    .b_entry          (b_entry),
    .b_queue          (b_queue),
    .b_new            (b_new),
    .b_last           (b_last),
    .b_done           (b_done),
    .count_add        (count_add),
    .count_queue      (count_queue),
    .count_amount     (count_amount),
    .unexpected_count (unexpected_count),
    .error_count      (error_count)
  );

  rqc_queue_state u_queue_state (
    .clk               (core_clk),
    .rst_n             (unit_reset_n),
    .scan_en           (scan_en),
    .enable            (queue_enable),
    .set_queue         (state_queue),
    .overflow_set      (overflow_set),
    .dropped_set       (dropped_set),
    .count_add         (count_add),
    .count_queue       (count_queue),
    .count_amount      (count_amount),
    .register_queue    (register_queue),
    .control_write     (control_write),
    .control_enable    (control_enable),
    .status_clear      (status_clear),
    .status_clear_bits (status_clear_bits),
    .commit            (commit),
    .commit_queue      (command_queue),
    .register_ready    (register_ready),
    .register_count    (register_count),
    .register_status   (register_status),
    .count_busy        (count_busy)
  );

  // register port
  rqc_reg_front u_reg_front (
    .reg_clk    (reg_clk),
    .rst_n      (reg_reset_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .request    (request),
    .held_write (held_write),
    .held_addr  (held_addr),
    .held_wdata (held_wdata),
    .done       (done),
    .core_rdata (core_rdata),
    .probe      (probe),
    .probe_echo (probe_echo)
  );

  rqc_reg_core u_reg_core (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .request           (request),
    .held_write        (held_write),
    .held_addr         (held_addr),
    .held_wdata        (held_wdata),
    .done              (done),
    .rdata             (core_rdata),
    .probe             (probe),
    .probe_echo        (probe_echo),
    .queue             (register_queue),
    .control_write     (control_write),
    .control_enable    (control_enable),
    .status_clear      (status_clear),
    .status_clear_bits (status_clear_bits),
    .queue_enable      (queue_enable),
    .queue_ready       (register_ready),
    .queue_count       (register_count),
    .index_read        (index_read),
    .index_ready       (index_ready),
    .queue_index       (descriptor_index),
    .queue_status      (register_status),
    .staging_base      (staging_base),
    .staging_size      (staging_size),
    .command_start     (command_start),
    .command_commit    (command_commit),
    .command_target    (command_target),
    .command_ready     (command_ready),
    .command_busy      (command_busy),
    .idle              (block_idle),
    .unexpected_count  (unexpected_count),
    .error_count       (error_count)
  );

  // flush and commit
  assign inputs_empty = &ingress_empty & distributor_empty & rows_home;
  assign egress_idle = arbiter_idle & axi_idle & ~count_busy;

  // The west strip's emptiness is registered before it crosses the die to the command unit, whose next state
  // missed setup by 86.8 ps on it (run R26). A row that leaves E1 in the cycle this costs reaches its slice a
  // cycle after flush_req, while the slice still waits for its pipeline to empty, so it is written before the
  // slice scans its open line sets.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      inputs_empty_report <= 1'b0;
    end else begin
      inputs_empty_report <= inputs_empty;
    end
  end

  rqc_command u_command (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .start          (command_start),
    .start_commit   (command_commit),
    .start_queue    (command_target),
    .ready          (command_ready),
    .busy           (command_busy),
    .inputs_empty   (inputs_empty_report),
    .egress_idle    (egress_idle),
    .flush_done     (flush_done),
    .hold_rows      (hold_rows),
    .flush_req      (flush_req),
    .restart_valid  (restart_valid),
    .restart_queue  (restart_queue),
    .commit         (commit),
    .command_queue  (command_queue)
  );

  // status idle
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      slice_busy_report <= '0;
      block_idle <= 1'b0;
    end else begin
      slice_busy_report <= slice_busy;
      block_idle <= inputs_empty & egress_idle & ~|slice_busy_report;
    end
  end

endmodule
