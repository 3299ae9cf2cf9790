`timescale 1ns/1ps

module rqc_reg_port_tb;

  import rqc_pkg::*;

  localparam int PHASES = 52;

  localparam logic [9:0] ADDRESS_DESC_BASE_LO = 10'h200;
  localparam logic [9:0] ADDRESS_DESC_SIZE = 10'h202;
  localparam logic [9:0] ADDRESS_COMMAND = 10'h203;
  localparam logic [9:0] ADDRESS_UNEXPECTED_B = 10'h205;
  localparam logic [9:0] ADDRESS_INFO = 10'h207;
  localparam logic [31:0] UNEXPECTED_VALUE = 32'h5EED_0B05;
  localparam logic [31:0] ERROR_VALUE = 32'h0E44_0206;
  localparam logic [31:0] COUNT_BASE = 32'hC0DE_0000;

  // clocks and resets
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  real core_period = 0.943;
  real reg_period = 5.0;
  real core_rise_ns = 0.0;
  real reg_stretch = 0.0;

  // each period may change between sweeps and takes effect at the next rising edge
  initial begin
    real period;
    real high;
    #0.5;
    forever begin
      core_clk = 1'b1;
      core_rise_ns = $realtime;
      period = core_period;
      high = $floor(period * 500.0) / 1000.0;
      #(high) core_clk = 1'b0;
      #(period - high);
    end
  end

  initial begin
    real period;
    #3.0;
    forever begin
      reg_clk = 1'b1;
      period = reg_period;
      #(period / 2.0) reg_clk = 1'b0;
      #(period / 2.0 + reg_stretch);
      reg_stretch = 0.0;
    end
  end

  // Called at a rising edge of reg_clk. Stretches the low phase so that the next rising edge
  // falls phase/PHASES of a core period after a rising edge of core_clk. The half step keeps
  // the two edges from ever coinciding.
  task automatic align_reg_clk(int phase);
    real next_rise;
    real offset;
    real position;
    next_rise = $realtime + reg_period;
    offset = (real'(phase) + 0.5) * core_period / real'(PHASES);
    position = (next_rise - core_rise_ns - offset) / core_period;
    position = position - $floor(position);
    reg_stretch = position == 0.0 ? 0.0 : (1.0 - position) * core_period;
  endtask

  // The bench drives and samples the register port a quarter period after the rising edge of
  // reg_clk, and core inputs at the falling edge of core_clk, so that no input of the pair or
  // of a monitor changes in the time step of an edge that samples it.
  task automatic reg_step();
    @(posedge reg_clk);
    #(reg_period / 4.0);
  endtask

  // The pair takes its resets as the top's reset unit gives them, synchronous to each clock,
  // so that a core reset can start in any cycle of an access.
  logic core_reset_n = 1'b0;
  logic reg_reset_n = 1'b0;

  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [REG_ADDR_BITS-1:0] reg_addr = '0;
  logic [REG_DATA_BITS-1:0] reg_wdata = '0;
  logic reg_ack;
  logic [REG_DATA_BITS-1:0] reg_rdata;
  logic request;
  logic held_write;
  logic [REG_ADDR_BITS-1:0] held_addr;
  logic [REG_DATA_BITS-1:0] held_wdata;
  logic done;
  logic [REG_DATA_BITS-1:0] core_rdata;
  logic probe;
  logic probe_echo;

  logic [QUEUE_BITS-1:0] register_queue;
  logic control_write;
  logic control_enable;
  logic status_clear;
  logic [1:0] status_clear_bits;
  logic [QUEUES-1:0] queue_enable;
  logic [REG_DATA_BITS-1:0] register_count;
  logic index_read;
  logic [RING_LOG2_MAX-1:0] queue_index;
  logic [LINE_ADDR_BITS-1:0] staging_base;
  logic [RING_LOG2_BITS-1:0] staging_size;
  logic command_start;
  logic command_commit;
  logic [QUEUE_BITS-1:0] command_target;
  logic command_ready = 1'b1;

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
    .queue_ready       (1'b1),
    .queue_count       (register_count),
    .index_read        (index_read),
    .index_ready       (1'b1),
    .queue_index       (queue_index),
    .queue_status      (register_queue[1:0]),
    .staging_base      (staging_base),
    .staging_size      (staging_size),
    .command_start     (command_start),
    .command_commit    (command_commit),
    .command_target    (command_target),
    .command_ready     (command_ready),
    .command_busy      (~command_ready),
    .idle              (1'b1),
    .unexpected_count  (UNEXPECTED_VALUE),
    .error_count       (ERROR_VALUE)
  );

  // queue side
  assign register_count = COUNT_BASE + REG_DATA_BITS'(register_queue);
  assign queue_index = RING_LOG2_MAX'(register_queue) * 3 + 1;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n)
      queue_enable <= '0;
    else if (control_write)
      queue_enable[register_queue] <= control_enable;
  end

  // writes performed, counted apart before and after each core reset
  int control_writes [QUEUES][2];
  int command_starts [2];
  bit core_was_reset = 1'b0;

  always @(posedge core_clk) begin
    if (core_reset_n !== 1'b1)
      core_was_reset = 1'b1;
    if (core_reset_n === 1'b1 && control_write === 1'b1 && control_enable === 1'b1)
      control_writes[register_queue][core_was_reset]++;
    if (core_reset_n === 1'b1 && command_start === 1'b1)
      command_starts[core_was_reset]++;
  end

  // stability of the core read data at each load of reg_rdata
  real rdata_changed_ns = 0.0;
  logic [REG_DATA_BITS-1:0] last_core_rdata = '0;
  int loads = 0;
  int unsettled_loads = 0;
  int unsettled_total = 0;
  int ack_rises = 0;
  int answers = 0;
  bit reading = 1'b0;
  bit monitoring = 1'b0;
  logic last_ack = 1'b0;
  logic [REG_DATA_BITS-1:0] last_rdata = '0;

  always @(posedge core_clk) begin
    #0.001;
    if (core_rdata !== last_core_rdata)
      rdata_changed_ns = $realtime - 0.001;
    last_core_rdata = core_rdata;
  end

  always @(posedge reg_clk) begin
    #0.001;
    if (monitoring && reg_reset_n === 1'b1 && (reg_rdata !== last_rdata || (reading && reg_ack === 1'b1 && last_ack !== 1'b1))) begin
      loads++;
      if ($realtime - 0.001 - rdata_changed_ns < 2.0 * reg_period) begin
        unsettled_loads++;
        unsettled_total++;
        if (unsettled_total <= 5)
          $display("reg_rdata loaded at %0.3f ns from core read data that changed %0.3f ns before", $realtime - 0.001,
                   $realtime - 0.001 - rdata_changed_ns);
      end
    end
    if (monitoring && reg_ack === 1'b1 && last_ack !== 1'b1)
      ack_rises++;
    last_ack = reg_ack;
    last_rdata = reg_rdata;
  end

  // requester
  bit abandoning = 1'b0;
  int hung = 0;

  // reg_clk rising edges from the rise of reg_req to the one that raised reg_ack
  int latency = 0;
  int plain_latency_max = 0;

  task automatic access(input bit write, input logic [9:0] address, input logic [31:0] data,
                        output logic [31:0] value, output bit answered);
    int waited;
    answered = 1'b0;
    value = 'x;
    latency = 0;
    reg_step();
    if (abandoning)
      return;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reading = !write;
    waited = 0;
    do begin
      reg_step();
      waited++;
    end while (reg_ack !== 1'b1 && !abandoning && waited < 2000);
    if (reg_ack === 1'b1)
      answers++;
    if (abandoning || waited >= 2000) begin
      reading = 1'b0;
      if (!abandoning) begin
        hung++;
        reg_req = 1'b0;
      end
      return;
    end
    answered = 1'b1;
    latency = waited;
    value = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    do begin
      reg_step();
      waited++;
    end while (reg_ack !== 1'b0 && !abandoning && waited < 2000);
    if (waited >= 2000)
      hung++;
    reading = 1'b0;
  endtask

  int errors = 0;

  function automatic void fault(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic check_read(logic [9:0] address, logic [31:0] expect_value);
    logic [31:0] value;
    bit answered;
    access(1'b0, address, 32'd0, value, answered);
    plain_latency_max = latency > plain_latency_max ? latency : plain_latency_max;
    if (!answered || value !== expect_value)
      fault($sformatf("read of %03h returned %08h, expected %08h", address, value, expect_value));
  endtask

  task automatic write_register(logic [9:0] address, logic [31:0] data);
    logic [31:0] value;
    bit answered;
    access(1'b1, address, data, value, answered);
    plain_latency_max = latency > plain_latency_max ? latency : plain_latency_max;
    if (!answered)
      fault($sformatf("write of %08h to %03h was not answered", data, address));
  endtask

  function automatic logic [9:0] control_address(int queue);
    return 10'(queue * 8 + 3);
  endfunction

  task automatic settle();
    repeat (3) @(posedge reg_clk);
    wait (reg_ack === 1'b0 && done === 1'b0);
    repeat (3) @(posedge reg_clk);
  endtask

  // Core reset while a read or write is in flight. The core first samples its reset start
  // cycles after done rises, for length cycles. Kinds 0 to 2 read registers that the reset
  // clears, kind 3 a constant, and kinds 4 to 6 write.
  int core_cases = 0;
  int core_case_faults = 0;
  int core_unsettled_cases = 0;

  task automatic core_reset_case(int start, int length, int phase, int kind, int unsigned serial);
    logic [9:0] address;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit write;
    bit answered;
    bit reset_seen;
    int queue;
    int faults_before;
    int unsettled_before;
    int strays_before;
    faults_before = errors;
    unsettled_before = unsettled_loads;
    strays_before = ack_rises - answers;
    queue = int'(serial % QUEUES);

    // registers that the reset clears are set first, so that reads before and after it differ
    write_register(ADDRESS_DESC_BASE_LO, {serial[25:0] ^ 26'h2A5_5A5A, 6'd0});
    write_register(ADDRESS_DESC_SIZE, 32'(1 + serial % 20));
    write_register(control_address(queue), kind == 1 ? 32'd1 : 32'd0);
    for (int p = 0; p < 2; p++) begin
      control_writes[queue][p] = 0;
      command_starts[p] = 0;
    end

    write = kind >= 4;
    data = 32'd0;
    case (kind)
      0: begin address = ADDRESS_DESC_BASE_LO; old_value = {serial[25:0] ^ 26'h2A5_5A5A, 6'd0}; new_value = 32'd0; end
      1: begin address = control_address(queue); old_value = 32'd1; new_value = 32'd0; end
      2: begin address = ADDRESS_DESC_SIZE; old_value = 32'(1 + serial % 20); new_value = 32'd0; end
      3: begin address = ADDRESS_INFO; old_value = 32'(QUEUES); new_value = old_value; end
      4: begin address = control_address(queue); data = 32'd1; end
      5: begin address = ADDRESS_DESC_BASE_LO; data = {~serial[25:0], 6'd0}; end
      default: begin address = ADDRESS_COMMAND; data = 32'h100; end
    endcase

    @(posedge reg_clk);
    align_reg_clk(phase);
    core_was_reset = 1'b0;
    reset_seen = 1'b0;
    fork
      access(write, address, data, value, answered);
      begin
        int waited;
        waited = 0;
        do begin
          @(negedge core_clk);
          waited++;
        end while (done !== 1'b1 && waited < 4000);
        if (done === 1'b1) begin
          repeat (start - 1) @(negedge core_clk);
          core_reset_n = 1'b0;
          repeat (length) @(negedge core_clk);
          core_reset_n = 1'b1;
          reset_seen = 1'b1;
        end
      end
    join
    if (!reset_seen)
      fault($sformatf("core reset case %0d: done never rose", serial));
    repeat (8) @(posedge core_clk);
    settle();

    if (!answered)
      fault($sformatf("core reset case %0d: access to %03h was not answered", serial, address));
    else if (!write && value !== old_value && value !== new_value)
      fault($sformatf("core reset case %0d: read of %03h returned %08h, expected %08h or %08h",
                      serial, address, value, old_value, new_value));
    if (write) begin
      case (kind)
        4: begin
          check_any(control_address(queue), 32'd0, 32'd1, serial);
          if (control_writes[queue][0] + control_writes[queue][1] > 1)
            fault($sformatf("core reset case %0d: CONTROL of queue %0d written %0d times before the reset and %0d after",
                            serial, queue, control_writes[queue][0], control_writes[queue][1]));
        end
        5: check_any(ADDRESS_DESC_BASE_LO, 32'd0, data, serial);
        default: begin
          if (command_starts[0] + command_starts[1] > 1)
            fault($sformatf("core reset case %0d: COMMAND write started %0d commands before the reset and %0d after",
                            serial, command_starts[0], command_starts[1]));
        end
      endcase
    end
    check_read(ADDRESS_INFO, 32'(QUEUES));
    if (ack_rises - answers != strays_before)
      fault($sformatf("core reset case %0d: %0d acknowledges with no request waiting", serial,
                      ack_rises - answers - strays_before));

    core_cases++;
    if (errors != faults_before)
      core_case_faults++;
    if (unsettled_loads != unsettled_before)
      core_unsettled_cases++;
  endtask

  task automatic check_any(logic [9:0] address, logic [31:0] first, logic [31:0] second, int unsigned serial);
    logic [31:0] value;
    bit answered;
    access(1'b0, address, 32'd0, value, answered);
    plain_latency_max = latency > plain_latency_max ? latency : plain_latency_max;
    if (!answered || (value !== first && value !== second))
      fault($sformatf("case %0d: %03h reads %08h after the reset, expected %08h or %08h",
                      serial, address, value, first, second));
  endtask

  // reg_clk reset offset reg_clk cycles after an access is raised. Kind 0 abandons a read, 1 a
  // CONTROL write and 2 a COMMAND write that waits for the command unit. The access raised
  // in the first cycle after the reset must be answered once, with its own data.
  int reg_cases = 0;
  int reg_case_faults = 0;
  int first_latency_max [2];

  task automatic reg_reset_case(int offset, int phase, int kind, int unsigned serial);
    logic [9:0] address;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] expect_value;
    bit write;
    bit answered;
    bit next_write;
    logic [9:0] next_address;
    logic [31:0] next_data;
    int abandoned_queue;
    int next_queue;
    int faults_before;
    int strays_before;
    faults_before = errors;
    strays_before = ack_rises - answers;
    abandoned_queue = int'(serial % 16);
    next_queue = 16 + int'(serial % 16);

    write_register(control_address(abandoned_queue), 32'd0);
    write_register(control_address(next_queue), 32'd0);
    write_register(ADDRESS_DESC_BASE_LO, 32'h0BAD_0000);
    for (int p = 0; p < 2; p++) begin
      control_writes[abandoned_queue][p] = 0;
      control_writes[next_queue][p] = 0;
    end
    command_starts[0] = 0;
    core_was_reset = 1'b0;

    write = kind != 0;
    case (kind)
      0: begin address = ADDRESS_DESC_BASE_LO; data = 32'd0; end
      1: begin address = control_address(abandoned_queue); data = 32'd1; end
      default: begin address = ADDRESS_COMMAND; data = 32'h100; end
    endcase
    case (serial % 4)
      0: begin next_write = 1'b0; next_address = ADDRESS_INFO; next_data = 32'd0; expect_value = 32'(QUEUES); end
      1: begin next_write = 1'b0; next_address = 10'(next_queue * 8); next_data = 32'd0; expect_value = COUNT_BASE + 32'(next_queue); end
      2: begin next_write = 1'b1; next_address = control_address(next_queue); next_data = 32'd1; expect_value = 32'd1; end
      default: begin next_write = 1'b1; next_address = ADDRESS_DESC_BASE_LO; next_data = {serial[25:0], 6'd0}; expect_value = next_data; end
    endcase

    if (kind == 2)
      @(negedge core_clk) command_ready = 1'b0;
    @(posedge reg_clk);
    align_reg_clk(phase);
    fork
      access(write, address, data, value, answered);
      begin
        repeat (offset + 1) @(posedge reg_clk);
        @(negedge reg_clk);
        abandoning = 1'b1;
        reg_reset_n <= 1'b0;
        reg_req <= 1'b0;
        repeat (4) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_reset_n <= 1'b1;
        abandoning = 1'b0;
      end
    join
    fork
      access(next_write, next_address, next_data, value, answered);
      begin
        if (kind == 2) begin
          repeat (300) @(negedge core_clk);
          command_ready = 1'b1;
        end
      end
    join
    repeat (20) @(posedge core_clk);
    if (answered && latency > first_latency_max[kind == 2])
      first_latency_max[kind == 2] = latency;

    if (!answered) begin
      fault($sformatf("reg reset case %0d: the access to %03h raised after the reset was not answered",
                      serial, next_address));
    end else if (!next_write && value !== expect_value) begin
      fault($sformatf("reg reset case %0d: read of %03h raised after the reset returned %08h, expected %08h",
                      serial, next_address, value, expect_value));
    end
    if (next_write) begin
      check_any(next_address, expect_value, expect_value, serial);
      if (next_address != ADDRESS_DESC_BASE_LO && control_writes[next_queue][0] != 1)
        fault($sformatf("reg reset case %0d: CONTROL write raised after the reset was performed %0d times",
                        serial, control_writes[next_queue][0]));
    end
    if (control_writes[abandoned_queue][0] > 1)
      fault($sformatf("reg reset case %0d: the abandoned CONTROL write was performed %0d times",
                      serial, control_writes[abandoned_queue][0]));
    if (command_starts[0] > 1)
      fault($sformatf("reg reset case %0d: the abandoned COMMAND write started %0d commands",
                      serial, command_starts[0]));
    if (ack_rises - answers != strays_before)
      fault($sformatf("reg reset case %0d: %0d acknowledges with no request waiting", serial,
                      ack_rises - answers - strays_before));
    settle();

    reg_cases++;
    if (errors != faults_before)
      reg_case_faults++;
  endtask

  // one run of every sweep at the current clock periods
  int total_faults = 0;

  task automatic sweep();
    int unsigned serial;
    int read_unsettled;
    int read_cases;
    int errors_before;
    int loads_before;
    int unsettled_before;
    int hung_before;
    errors_before = errors;
    loads_before = loads;
    unsettled_before = unsettled_total;
    hung_before = hung;
    core_cases = 0;
    core_case_faults = 0;
    core_unsettled_cases = 0;
    reg_cases = 0;
    reg_case_faults = 0;
    plain_latency_max = 0;
    first_latency_max = '{0, 0};
    $display("core_clk %0.3f ns, reg_clk %0.3f ns", core_period, reg_period);

    // plain accesses
    check_read(ADDRESS_INFO, 32'(QUEUES));
    check_read(ADDRESS_UNEXPECTED_B, UNEXPECTED_VALUE);
    check_read(10'h206, ERROR_VALUE);
    check_read(10'h204, 32'd1);
    for (int queue = 0; queue < QUEUES; queue += 7) begin
      check_read(10'(queue * 8), COUNT_BASE + 32'(queue));
      check_read(10'(queue * 8 + 1), 32'(queue * 3 + 1));
      write_register(control_address(queue), 32'd1);
      check_read(control_address(queue), 32'd1);
    end
    write_register(ADDRESS_DESC_BASE_LO, 32'h1234_5678);
    check_read(ADDRESS_DESC_BASE_LO, 32'h1234_5640);
    write_register(ADDRESS_DESC_SIZE, 32'd25);
    check_read(ADDRESS_DESC_SIZE, 32'd20);
    check_read(10'h3F8, 32'd0);
    $display("  plain accesses: %0d errors", errors - errors_before);

    // core reset across a read, then across a write
    serial = 0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int start = 1; start <= 5; start++)
        for (int length = 8; length <= 16; length += 2)
          for (int phase = 0; phase < PHASES; phase++) begin
            core_reset_case(start, length, phase, pass == 0 ? int'(serial % 4) : 4 + int'(serial % 3), serial);
            serial++;
          end
      if (pass == 0) begin
        read_cases = core_cases;
        read_unsettled = core_unsettled_cases;
      end
    end
    $display("  core reset cases: %0d, reads %0d, writes %0d", core_cases, read_cases, core_cases - read_cases);
    $display("  core reset cases with reg_rdata loaded from unsettled core read data: %0d (%0d of the reads)",
             core_unsettled_cases, read_unsettled);
    $display("  core reset cases with a wrong, lost or repeated access: %0d", core_case_faults);

    // reg_clk reset over each step of the handshake
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 14; offset++)
        for (int phase = 0; phase < PHASES; phase += 4) begin
          reg_reset_case(offset, phase, kind, serial);
          serial++;
        end
    $display("  reg_clk reset cases: %0d, with a wrong, lost, repeated or stray answer: %0d", reg_cases, reg_case_faults);
    $display("  reg_rdata loads: %0d, from unsettled core read data: %0d", loads - loads_before,
             unsettled_total - unsettled_before);
    $display("  reg_req to reg_ack, most reg_clk cycles: %0d plain, %0d first after a reg_clk reset, %0d behind a held command",
             plain_latency_max, first_latency_max[0], first_latency_max[1]);
    $display("  hung accesses: %0d, errors: %0d", hung - hung_before, errors - errors_before);
    total_faults += errors - errors_before + unsettled_total - unsettled_before + hung - hung_before;
  endtask

  initial begin
    #40000000;
    $display("watchdog expired");
    $display("FAIL");
    $fatal(1);
  end

  // the rated pair first, then either clock slower than rated and in other ratios
  real core_periods [] = '{0.943, 5.0, 20.0, 0.943};
  real reg_periods [] = '{5.0, 5.0, 5.0, 20.0};

  initial begin
    // power-up order: the register domain is in reset before the core leaves it
    repeat (6) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_reset_n <= 1'b1;
    repeat (2) @(posedge reg_clk);
    @(negedge core_clk);
    core_reset_n = 1'b1;
    repeat (20) @(posedge core_clk);
    settle();
    monitoring = 1'b1;

    foreach (core_periods[pair]) begin
      core_period = core_periods[pair];
      reg_period = reg_periods[pair];
      repeat (2) @(posedge core_clk);
      settle();
      sweep();
    end

    if (total_faults == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL");
      $fatal(1);
    end
  end

endmodule
