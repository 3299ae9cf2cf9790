`timescale 1ns/1ps

module rqc_tb;

  import rqc_pkg::*;

  localparam logic [31:0] BACKGROUND = 32'hDEAD_BEEF;
  localparam logic [39:0] ADDRESS_MASK = 40'hFF_FFFF_FFFF;

  // the bank write is not visible at the ports, so the six-cycle bound is checked on
  // the credit, which is returned from the E4 load through the top's report and credit
  // registers. a record captured by E0 at edge e and written at e+5 is counted by the
  // unit at e+7, and the second half of an eight-record burst, written at e+6, at e+8.
  localparam int CREDIT_AFTER_E0 = 7;
  localparam int BURST_CREDIT_BOUND = CREDIT_AFTER_E0 + 1;

  // a reset reaches the port flops through its synchronizer and the reset logic. the
  // outputs are at their reset values from the fifth core_clk or third reg_clk edge that
  // samples the reset pin low, and are undefined from the first such edge until then.
  localparam int CORE_RESET_EDGES = 5;
  localparam int REG_RESET_EDGES = 3;

  localparam logic [9:0] REG_COMMAND = 10'h203;
  localparam logic [9:0] REG_STATUS = 10'h204;

  // a plain access is acknowledged in five reg_clk cycles (two synchronizer crossings and
  // the access). a command held behind a stalled flush is not acknowledged at all, so twice
  // that separates the two.
  localparam int QUICK_ACK_REG_CYCLES = 10;

  // clocks and resets
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  // ingress
  logic [3:0] ingress0_valid;
  logic [23:0] ingress0_tag;
  logic [127:0] ingress0_ray_index;
  logic [127:0] ingress0_hit_distance;
  logic [127:0] ingress0_primitive_index;
  logic [127:0] ingress0_barycentrics;
  logic [2:0] ingress0_credit;
  logic ingress0_ready;
  logic [3:0] ingress1_valid;
  logic [23:0] ingress1_tag;
  logic [127:0] ingress1_ray_index;
  logic [127:0] ingress1_hit_distance;
  logic [127:0] ingress1_primitive_index;
  logic [127:0] ingress1_barycentrics;
  logic [2:0] ingress1_credit;
  logic ingress1_ready;

  // axi
  logic axi_awvalid;
  logic axi_awready = 1'b0;
  logic [39:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic [3:0] axi_awid;
  logic [3:0] axi_awcache;
  logic [2:0] axi_awprot;
  logic axi_wvalid;
  logic axi_wready = 1'b0;
  logic [511:0] axi_wdata;
  logic [63:0] axi_wstrb;
  logic axi_wlast;
  logic axi_bvalid = 1'b0;
  logic axi_bready;
  logic [3:0] axi_bid = 4'd0;
  logic [1:0] axi_bresp = 2'd0;

  // register port
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [9:0] reg_addr = 10'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  // scan
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  rqc dut (.*);

  // clock generation
  real core_high_ns = 0.471;
  real core_low_ns = 0.472;
  initial begin
    real period_ns;
    int period_ps;
    period_ns = 0.943;
    if ($value$plusargs("period_ns=%f", period_ns)) begin end
    period_ps = int'(period_ns * 1000.0);
    core_high_ns = (period_ps / 2) / 1000.0;
    core_low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(core_low_ns) core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
  end

  initial begin
    #1.3;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // errors and watchdog
  int errors = 0;
  int max_errors = 20;
  bit trace = 1'b0;
  longint cycle = 0;
  string test_name = "workload";
  int unsigned seed = 1;

  function automatic void fail(string message);
    if (errors >= max_errors)
      return;
    $display("BENCH ERROR at cycle %0d: %s", cycle, message);
    errors++;
    if (errors >= max_errors) begin
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  endfunction

  initial begin
    longint limit_ns;
    limit_ns = 600000;
    if ($value$plusargs("watchdog_ns=%d", limit_ns)) begin end
    #(limit_ns * 1.0);
    $display("BENCH ERROR: watchdog expired after %0d ns", limit_ns);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // reset edges
  // these are assigned nonblocking, so a check at an edge reads the count up to the
  // previous edge, which set the outputs that it samples
  int core_reset_edges = 0;
  bit core_outputs_known = 1'b0;
  int reg_reset_edges = 0;
  bit reg_outputs_known = 1'b0;

  always @(posedge core_clk) begin
    core_reset_edges <= core_rst_n === 1'b1 ? 0 : core_reset_edges + 1;
    if (core_rst_n !== 1'b1)
      core_outputs_known <= core_reset_edges + 1 >= CORE_RESET_EDGES;
  end

  always @(posedge reg_clk) begin
    reg_reset_edges <= reg_rst_n === 1'b1 ? 0 : reg_reset_edges + 1;
    if (reg_rst_n !== 1'b1)
      reg_outputs_known <= reg_reset_edges + 1 >= REG_RESET_EDGES;
  end

  function automatic int unsigned random_below(int unsigned limit);
    return limit == 0 ? 0 : $urandom % limit;
  endfunction

  function automatic int queue_of_tag(logic [5:0] tag);
    return int'(tag) % QUEUES;
  endfunction

  function automatic int unsigned xorshift(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // record bookkeeping

  typedef struct packed {
    logic [31:0] ray_index;
    logic [31:0] hit_distance;
    logic [31:0] primitive_index;
    logic [31:0] barycentrics;
    logic [5:0] tag;
  } record_t;

  typedef struct {
    int count;
    int mode;
    int unsigned argument;
    int unsigned seed;
    int unsigned serial;
  } stream_t;

  record_t sent [int unsigned];
  int unsigned accepted_list [QUEUES][2][$];
  int snapshot [QUEUES][2];
  bit snapshot_taken = 1'b0;

  // traversal unit models
  stream_t streams [2][$];
  int unsigned stream_state [2];
  int stream_left [2];
  int stream_number [2];
  stream_t stream_now [2];
  int credits [2];
  bit granted [2];
  int release_delay [2];
  int release_count [2];
  bit ready_before [2];
  int lane_mode [2];
  int pace_period [2];
  int pace_width [2];
  int pace_wait [2];
  int pace_missed [2];
  bit paused [2];
  bit offer_in_reset = 1'b0;
  int unsigned reset_serial = 0;
  bit burst_arm = 1'b0;
  bit burst_seen = 1'b0;
  longint burst_edge = 0;
  int burst_credits = 0;
  int burst_early_credits = 0;
  int burst_spacing = 20;
  longint burst_last_credit = 0;
  longint accepted_total [2];
  longint returned_total [2];
  longint quiet_cycles = 0;

  logic [3:0] drive_valid [2];
  record_t drive_record [2][4];

  initial begin
    for (int p = 0; p < 2; p++) begin
      stream_state[p] = 1;
      stream_left[p] = 0;
      stream_number[p] = 0;
      stream_now[p] = '{0, 0, 0, 1, 0};
      credits[p] = 0;
      granted[p] = 1'b0;
      release_delay[p] = 0;
      release_count[p] = -1;
      ready_before[p] = 1'b0;
      lane_mode[p] = 0;
      pace_period[p] = 1;
      pace_width[p] = 4;
      pace_wait[p] = 0;
      pace_missed[p] = 0;
      paused[p] = 1'b0;
      accepted_total[p] = 0;
      returned_total[p] = 0;
      drive_valid[p] = 4'd0;
      for (int i = 0; i < 4; i++)
        drive_record[p][i] = '0;
    end
    for (int q = 0; q < QUEUES; q++)
      for (int p = 0; p < 2; p++)
        snapshot[q][p] = 0;
  end

  always_comb begin
    ingress0_valid = drive_valid[0];
    ingress1_valid = drive_valid[1];
    for (int i = 0; i < 4; i++) begin
      ingress0_tag[6*i +: 6] = drive_record[0][i].tag;
      ingress0_ray_index[32*i +: 32] = drive_record[0][i].ray_index;
      ingress0_hit_distance[32*i +: 32] = drive_record[0][i].hit_distance;
      ingress0_primitive_index[32*i +: 32] = drive_record[0][i].primitive_index;
      ingress0_barycentrics[32*i +: 32] = drive_record[0][i].barycentrics;
      ingress1_tag[6*i +: 6] = drive_record[1][i].tag;
      ingress1_ray_index[32*i +: 32] = drive_record[1][i].ray_index;
      ingress1_hit_distance[32*i +: 32] = drive_record[1][i].hit_distance;
      ingress1_primitive_index[32*i +: 32] = drive_record[1][i].primitive_index;
      ingress1_barycentrics[32*i +: 32] = drive_record[1][i].barycentrics;
    end
  end

  function automatic bit records_waiting(int p);
    return stream_left[p] > 0 || streams[p].size() > 0;
  endfunction

  function automatic int records_available(int p);
    int total = stream_left[p];
    foreach (streams[p][s])
      total += streams[p][s].count;
    return total;
  endfunction

  // the same generator as the reference model's stream_records
  function automatic record_t next_record(int p);
    record_t record;
    int unsigned draw;
    while (stream_left[p] == 0) begin
      stream_now[p] = streams[p].pop_front();
      stream_left[p] = stream_now[p].count;
      stream_number[p] = 0;
      stream_state[p] = stream_now[p].seed == 0 ? 1 : stream_now[p].seed;
    end
    stream_state[p] = xorshift(stream_state[p]);
    draw = stream_state[p];
    case (stream_now[p].mode)
      0: record.tag = draw[5:0];
      1: record.tag = stream_now[p].argument[5:0];
      2: record.tag = {draw[9:6], stream_now[p].argument[1:0]};
      3: record.tag = stream_number[p] % 2 == 0 ? stream_now[p].argument[5:0] : stream_now[p].argument[11:6];
      5: record.tag = 6'(stream_now[p].argument >> (6 * (stream_number[p] % 4)));
      default: record.tag = draw[0] ? stream_now[p].argument[5:0] : draw[6:1];
    endcase
    stream_state[p] = xorshift(stream_state[p]);
    record.hit_distance = stream_state[p];
    stream_state[p] = xorshift(stream_state[p]);
    record.primitive_index = stream_state[p];
    stream_state[p] = xorshift(stream_state[p]);
    record.barycentrics = stream_state[p];
    record.ray_index = {p[0], 31'(stream_now[p].serial + stream_number[p])};
    stream_number[p]++;
    stream_left[p]--;
    return record;
  endfunction

  function automatic record_t reset_record(int p);
    record_t record;
    record.ray_index = {p[0], 3'b111, 28'(reset_serial)};
    reset_serial++;
    record.tag = 6'(reset_serial);
    record.hit_distance = $urandom;
    record.primitive_index = $urandom;
    record.barycentrics = $urandom;
    return record;
  endfunction

  always @(posedge core_clk) begin
    logic [3:0] valid_seen;
    logic ready_seen;
    logic [2:0] credit_seen;
    bit active;
    bit burst_go;
    bit pace_slot;
    int offered;
    active = 1'b0;
    burst_go = burst_arm && !burst_seen && credits[0] == INGRESS_CREDITS && credits[1] == INGRESS_CREDITS &&
               quiet_cycles > burst_spacing && records_available(0) >= 4 && records_available(1) >= 4;
    for (int p = 0; p < 2; p++) begin
      valid_seen = drive_valid[p];
      ready_seen = p == 0 ? ingress0_ready : ingress1_ready;
      credit_seen = p == 0 ? ingress0_credit : ingress1_credit;

      // ready and credit are undefined until the reset has acted, so the unit takes the
      // port as in reset and counts nothing
      if (!core_outputs_known) begin
        ready_seen = 1'b0;
        credit_seen = 3'd0;
      end

      // acceptance of the lanes driven in the last cycle
      if (ready_seen === 1'b1) begin
        for (int i = 0; i < 4; i++) begin
          if (valid_seen[i]) begin
            record_t record;
            record = drive_record[p][i];
            if (record.ray_index[30:28] == 3'b111 && offer_in_reset) begin
              fail($sformatf("port %0d accepted a record while its logic was in reset", p));
            end else begin
              sent[record.ray_index] = record;
              if (trace)
                $display("accept %08h tag %0d %08h %08h %08h", record.ray_index, record.tag, record.hit_distance,
                         record.primitive_index, record.barycentrics);
              accepted_list[queue_of_tag(record.tag)][p].push_back(record.ray_index);
              accepted_total[p]++;
              active = 1'b1;
            end
          end
        end
        if (burst_arm && !burst_seen && valid_seen != 4'd0) begin
          burst_seen = 1'b1;
          burst_edge = cycle;
          burst_credits = 0;
          burst_early_credits = 0;
          burst_last_credit = 0;
        end
      end

      // credits
      if (credit_seen !== 3'd0 && core_reset_edges >= CORE_RESET_EDGES)
        fail($sformatf("ingress%0d_credit is %0d in core reset", p, credit_seen));
      if ($isunknown(credit_seen) && core_rst_n === 1'b1 && granted[p])
        fail($sformatf("ingress%0d_credit is unknown", p));
      else if (credit_seen > 3'd4)
        fail($sformatf("ingress%0d_credit is %0d", p, credit_seen));
      else if (granted[p] && credit_seen != 3'd0) begin
        credits[p] += int'(credit_seen);
        returned_total[p] += longint'(credit_seen);
        if (burst_seen) begin
          burst_credits += int'(credit_seen);
          burst_last_credit = cycle - burst_edge;
          if (burst_last_credit <= CREDIT_AFTER_E0)
            burst_early_credits += int'(credit_seen);
        end
        active = 1'b1;
        if (credits[p] > INGRESS_CREDITS)
          fail($sformatf("port %0d holds %0d credits, more than its pool", p, credits[p]));
      end

      // pool granted by level, seen by the unit release_delay cycles late
      if (ready_seen !== 1'b1) begin
        granted[p] = 1'b0;
        credits[p] = 0;
        release_count[p] = -1;
      end else if (!ready_before[p]) begin
        release_count[p] = release_delay[p];
      end
      if (release_count[p] == 0 && !granted[p]) begin
        granted[p] = 1'b1;
        credits[p] = INGRESS_CREDITS;
        accepted_total[p] = 0;
        returned_total[p] = 0;
      end
      if (release_count[p] > 0)
        release_count[p]--;
      ready_before[p] = ready_seen === 1'b1;

      // a paced port offers a row of pace_width lanes every pace_period cycles
      pace_slot = lane_mode[p] == 2 && pace_wait[p] == 0;
      if (lane_mode[p] == 2)
        pace_wait[p] = pace_slot ? pace_period[p] - 1 : pace_wait[p] - 1;
      offered = 0;

      // lanes for the next cycle
      drive_valid[p] <= 4'd0;
      if (offer_in_reset) begin
        drive_valid[p] <= 4'hF;
        for (int i = 0; i < 4; i++)
          drive_record[p][i] <= reset_record(p);
      end else if (granted[p] && !paused[p] && records_waiting(p) && credits[p] > 0) begin
        int take;
        logic [3:0] mask;
        take = 0;
        mask = 4'd0;
        if (burst_arm) begin
          if (burst_go)
            mask = 4'hF;
        end else if (lane_mode[p] == 2) begin
          if (pace_slot)
            mask = 4'((1 << pace_width[p]) - 1);
        end else if (lane_mode[p] == 0) begin
          mask = 4'hF;
        end else if (lane_mode[p] == 3) begin
          // each lane valid three times in four, never an empty row
          mask = 4'($urandom) | 4'($urandom);
          if (mask == 4'd0)
            mask = 4'd1 << random_below(4);
        end else if (random_below(4) != 0) begin
          mask = 4'($urandom);
        end
        for (int i = 0; i < 4; i++) begin
          if (mask[i] && take < credits[p] && records_waiting(p)) begin
            drive_valid[p][i] <= 1'b1;
            drive_record[p][i] <= next_record(p);
            take++;
          end
        end
        credits[p] -= take;
        offered = take;
      end
      if (pace_slot && offered < pace_width[p])
        pace_missed[p]++;
    end
    quiet_cycles = active ? 0 : quiet_cycles + 1;
  end

  // AXI slave with a sparse line memory

  logic [511:0] memory [longint unsigned];
  logic [39:0] aw_fifo [$];
  logic [511:0] w_data_fifo [$];
  logic [63:0] w_strobe_fifo [$];
  longint b_due [$];
  int aw_percent = 100;
  int w_percent = 100;
  int b_min = 2;
  int b_max = 6;
  bit b_hold = 1'b0;
  int b_errors_left = 0;
  int inject_pending = 0;
  logic [1:0] inject_response = 2'd0;
  bit inject_active = 1'b0;
  int outstanding = 0;

  // write address checks
  logic [39:0] ring_base [QUEUES];
  int ring_size [QUEUES];
  bit ring_valid [QUEUES];
  bit strict [QUEUES];
  logic [39:0] expected_address [QUEUES][$];
  logic [63:0] expected_strobe [QUEUES][$];

  // throughput window
  longint beat_cycle [$];
  int beat_words [$];
  bit measuring = 1'b0;

  initial begin
    for (int q = 0; q < QUEUES; q++) begin
      ring_base[q] = '0;
      ring_size[q] = 0;
      ring_valid[q] = 1'b0;
      strict[q] = 1'b0;
    end
  end

  function automatic int queue_of(logic [39:0] address);
    for (int q = 0; q < QUEUES; q++) begin
      logic [39:0] offset;
      offset = (address - ring_base[q]) & ADDRESS_MASK;
      if (ring_valid[q] && offset < (40'd256 << ring_size[q]))
        return q;
    end
    return -1;
  endfunction

  function automatic logic [31:0] memory_word(logic [39:0] address, int slot);
    longint unsigned line;
    line = longint'(address >> 6);
    if (!memory.exists(line))
      return BACKGROUND;
    return memory[line][32*slot +: 32];
  endfunction

  function automatic bit prefix_strobe(logic [63:0] strobe);
    for (int count = 1; count <= SLOTS; count++)
      if (strobe == (count == SLOTS ? {64{1'b1}} : (64'd1 << (4 * count)) - 64'd1))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void write_line(logic [39:0] address, logic [511:0] data, logic [63:0] strobe);
    longint unsigned line;
    logic [511:0] old;
    int q;
    line = longint'(address >> 6);
    if (memory.exists(line))
      old = memory[line];
    else
      old = {16{BACKGROUND}};
    for (int b = 0; b < 64; b++)
      if (strobe[b])
        old[8*b +: 8] = data[8*b +: 8];
    memory[line] = old;
    if (trace)
      $display("write %010h strobe %016h data %0128h", address, strobe, data);

    q = queue_of(address);
    if (q < 0) begin
      fail($sformatf("write to %010h lies outside the ring of every committed queue", address));
      return;
    end
    if (!prefix_strobe(strobe))
      fail($sformatf("write to %010h has strobe %016h, not the slots below a count", address, strobe));
    if (strict[q]) begin
      if (expected_address[q].size() == 0) begin
        fail($sformatf("queue %0d: write to %010h that the model does not make", q, address));
      end else begin
        logic [39:0] want_address;
        logic [63:0] want_strobe;
        want_address = expected_address[q].pop_front();
        want_strobe = expected_strobe[q].pop_front();
        if (address != want_address || strobe != want_strobe)
          fail($sformatf("queue %0d: write to %010h strobe %016h, model expects %010h strobe %016h",
                         q, address, strobe, want_address, want_strobe));
      end
    end
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      aw_fifo.delete();
      w_data_fifo.delete();
      w_strobe_fifo.delete();
      b_due.delete();
      outstanding = 0;
      axi_bvalid <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      inject_active = 1'b0;
    end else begin
      if (axi_awvalid === 1'b1 && axi_awready) begin
        aw_fifo.push_back(axi_awaddr);
        outstanding++;
        if (outstanding > OUTSTANDING_WRITES)
          fail($sformatf("%0d writes outstanding, more than %0d", outstanding, OUTSTANDING_WRITES));
      end
      if (axi_wvalid === 1'b1 && axi_wready) begin
        int words;
        w_data_fifo.push_back(axi_wdata);
        w_strobe_fifo.push_back(axi_wstrb);
        words = 0;
        for (int b = 0; b < 64; b += 4)
          words += int'(axi_wstrb[b]);
        if (measuring) begin
          beat_cycle.push_back(cycle);
          beat_words.push_back(words);
        end
      end
      while (aw_fifo.size() > 0 && w_data_fifo.size() > 0) begin
        write_line(aw_fifo.pop_front(), w_data_fifo.pop_front(), w_strobe_fifo.pop_front());
        b_due.push_back(cycle + b_min + random_below(b_max - b_min + 1));
      end

      // B channel
      if (axi_bvalid && axi_bready === 1'b1) begin
        if (inject_active) begin
          inject_active = 1'b0;
          inject_pending--;
        end else begin
          outstanding--;
        end
      end
      if (!axi_bvalid || axi_bready === 1'b1) begin
        axi_bvalid <= 1'b0;
        if (inject_pending > 0 && outstanding == 0 && aw_fifo.size() == 0 && !inject_active && !(axi_bvalid && inject_active)) begin
          axi_bvalid <= 1'b1;
          axi_bresp <= inject_response;
          inject_active = 1'b1;
        end else if (!b_hold && b_due.size() > 0 && b_due[0] <= cycle) begin
          void'(b_due.pop_front());
          axi_bvalid <= 1'b1;
          if (b_errors_left > 0) begin
            axi_bresp <= 2'b10;
            b_errors_left--;
          end else begin
            axi_bresp <= 2'b00;
          end
        end
      end
      axi_awready <= random_below(100) < aw_percent;
      axi_wready <= random_below(100) < w_percent;
    end
  end

  // AXI protocol and reset assertions

  logic last_awvalid = 1'b0;
  logic last_awready = 1'b0;
  logic [39:0] last_awaddr = '0;
  logic last_wvalid = 1'b0;
  logic last_wready = 1'b0;
  logic [511:0] last_wdata = '0;
  logic [63:0] last_wstrb = '0;
  logic last_ready [2] = '{1'b0, 1'b0};
  int ready_wait = 0;

  always @(posedge core_clk) begin
    if (core_reset_edges >= CORE_RESET_EDGES) begin
      if (axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0 || axi_bready !== 1'b0)
        fail("an AXI valid or bready is not low in core reset");
      if (ingress0_ready !== 1'b0 || ingress1_ready !== 1'b0)
        fail("ingress ready is not low in core reset");
    end
    if (core_rst_n === 1'b1 && ingress0_ready === 1'b1) begin
      if ($isunknown({axi_awvalid, axi_wvalid, axi_bready}))
        fail("an AXI control output is unknown");
      if (axi_bready !== 1'b1)
        fail("axi_bready is low out of reset");
      if (last_awvalid && !last_awready && (axi_awvalid !== 1'b1 || axi_awaddr !== last_awaddr))
        fail("AW payload changed or valid fell before awready");
      if (last_wvalid && !last_wready && (axi_wvalid !== 1'b1 || axi_wdata !== last_wdata || axi_wstrb !== last_wstrb))
        fail("W payload changed or valid fell before wready");
      if (axi_awvalid === 1'b1 && (axi_awlen !== 8'd0 || axi_awsize !== 3'b110 || axi_awburst !== 2'b01 ||
          axi_awid !== 4'd0 || axi_awcache !== 4'b0011 || axi_awprot !== 3'd0 || axi_awaddr[5:0] !== 6'd0))
        fail($sformatf("AW attributes wrong: addr %010h len %0d size %0d burst %0d id %0d cache %0d prot %0d",
                       axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awid, axi_awcache, axi_awprot));
      if (axi_wvalid === 1'b1 && axi_wlast !== 1'b1)
        fail("wlast is low on a single-beat write");
    end
    for (int p = 0; p < 2; p++) begin
      logic ready_now;
      ready_now = p == 0 ? ingress0_ready : ingress1_ready;
      if (last_ready[p] === 1'b1 && ready_now !== 1'b1 && core_outputs_known && core_reset_edges == 0)
        fail($sformatf("ingress%0d_ready fell outside a core reset", p));
      last_ready[p] = ready_now;
    end
    if (core_rst_n === 1'b1 && ingress0_ready !== 1'b1) begin
      ready_wait++;
      if (ready_wait == 12)
        fail("ingress ready did not rise within 12 cycles of the core reset's end");
    end else begin
      ready_wait = 0;
    end
    last_awvalid = axi_awvalid === 1'b1 && core_rst_n === 1'b1;
    last_awready = axi_awready;
    last_awaddr = axi_awaddr;
    last_wvalid = axi_wvalid === 1'b1 && core_rst_n === 1'b1;
    last_wready = axi_wready;
    last_wdata = axi_wdata;
    last_wstrb = axi_wstrb;
  end

  // register port assertions
  logic last_reg_req = 1'b0;
  logic last_reg_ack = 1'b0;
  always @(posedge reg_clk) begin
    if (reg_reset_edges >= REG_RESET_EDGES && reg_ack !== 1'b0)
      fail("reg_ack is not low in reg_clk reset");
    if (reg_outputs_known && reg_reset_edges == 0 && reg_ack === 1'b1 && !last_reg_ack && !last_reg_req)
      fail("reg_ack rose without a request");
    last_reg_req = reg_req;
    last_reg_ack = reg_ack === 1'b1;
  end

  // register port driver

  task automatic wait_reg_cycles(int count);
    repeat (count) @(posedge reg_clk);
  endtask

  task automatic wait_core_cycles(longint count);
    repeat (count) @(posedge core_clk);
  endtask

  int reg_ack_cycles = 0;

  task automatic reg_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                            output logic [31:0] value);
    int waited;
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 100000);
    if (waited >= 100000)
      fail($sformatf("no reg_ack for %s of %03h", write ? "write" : "read", address));
    reg_ack_cycles = waited;
    value = reg_rdata;
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 1000);
    if (waited >= 1000)
      fail("reg_ack did not fall after reg_req");
  endtask

  task automatic reg_write_task(logic [9:0] address, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read_task(logic [9:0] address, output logic [31:0] value);
    reg_access(1'b0, address, 32'd0, value);
  endtask

  task automatic reg_check(logic [9:0] address, logic [31:0] expect_value, logic [31:0] mask, string what);
    logic [31:0] value;
    reg_read_task(address, value);
    if ((value & mask) !== (expect_value & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, value, expect_value, mask));
  endtask

  task automatic poll_status(logic [31:0] mask, logic [31:0] want, string what);
    logic [31:0] value;
    int tries;
    tries = 0;
    do begin
      reg_read_task(REG_STATUS, value);
      tries++;
    end while ((value & mask) !== want && tries < 4000 && errors < max_errors);
    if (tries >= 4000)
      fail($sformatf("%s: STATUS stayed %08h", what, value));
  endtask

  // memory image of one queue against the model's per-port order

  int unsigned image_order [2][$];

  task automatic check_image(int q, logic [39:0] base, int size, int first, int last);
    int unsigned seen [2][$];
    bit found [int unsigned];
    int sets;
    sets = 1 << size;
    for (int n = first; n < last; n++) begin
      logic [31:0] word [4];
      int line_set;
      int slot;
      int unsigned ray;
      line_set = (n / SLOTS) % sets;
      slot = n % SLOTS;
      for (int f = 0; f < 4; f++)
        word[f] = memory_word((base + 40'((((f << size) | line_set)) * 64)) & ADDRESS_MASK, slot);
      ray = word[0];
      if (!sent.exists(ray)) begin
        fail($sformatf("queue %0d record %0d: ray index %08h was never accepted", q, n, ray));
        continue;
      end
      if (found.exists(ray)) begin
        fail($sformatf("queue %0d record %0d: ray index %08h appears twice", q, n, ray));
        continue;
      end
      found[ray] = 1'b1;
      if (queue_of_tag(sent[ray].tag) != q || sent[ray].hit_distance != word[1] || sent[ray].primitive_index != word[2] ||
          sent[ray].barycentrics != word[3])
        fail($sformatf("queue %0d record %0d: fields %08h %08h %08h %08h differ from the record sent with tag %0d",
                       q, n, word[0], word[1], word[2], word[3], sent[ray].tag));
      seen[ray[31]].push_back(ray);
    end
    for (int p = 0; p < 2; p++) begin
      int kept;
      int total;
      kept = seen[p].size();
      total = image_order[p].size();
      if (kept > total || (first == 0 && kept != total)) begin
        fail($sformatf("queue %0d: memory holds %0d records of port %0d, the model %0d", q, kept, p, total));
        continue;
      end
      for (int i = 0; i < kept; i++) begin
        if (seen[p][i] != image_order[p][total - kept + i]) begin
          fail($sformatf("queue %0d port %0d: record %0d in memory is %08h, the model has %08h in that place",
                         q, p, i, seen[p][i], image_order[p][total - kept + i]));
          break;
        end
      end
    end
    if (first == 0 && last % SLOTS != 0 && last / SLOTS < sets) begin
      for (int slot = last % SLOTS; slot < SLOTS; slot++) begin
        for (int f = 0; f < 4; f++) begin
          logic [39:0] address;
          logic [31:0] word;
          address = (base + 40'(((f << size) | (last / SLOTS)) * 64)) & ADDRESS_MASK;
          word = memory_word(address, slot);
          if (word != BACKGROUND)
            fail($sformatf("queue %0d: slot %0d of field %0d in the open set at %010h holds %08h, beyond the record count",
                           q, slot, f, address, word));
        end
      end
    end
  endtask

  // records accepted before a flush command are in memory once it completes
  task automatic check_flushed();
    for (int q = 0; q < QUEUES; q++) begin
      logic [31:0] count;
      int unsigned seen [2][$];
      if (!ring_valid[q] || snapshot[q][0] + snapshot[q][1] == 0)
        continue;
      reg_read_task(10'(q * 8), count);
      if (int'(count) < snapshot[q][0] + snapshot[q][1] ||
          int'(count) > accepted_list[q][0].size() + accepted_list[q][1].size()) begin
        fail($sformatf("queue %0d: COUNT is %0d after a flush, %0d records were accepted before it and %0d in all",
                       q, count, snapshot[q][0] + snapshot[q][1], accepted_list[q][0].size() + accepted_list[q][1].size()));
        continue;
      end
      if (int'(count) > (SLOTS << ring_size[q]))
        continue;
      for (int n = 0; n < int'(count); n++) begin
        logic [31:0] ray;
        ray = memory_word((ring_base[q] + 40'((n / SLOTS) * 64)) & ADDRESS_MASK, n % SLOTS);
        seen[ray[31]].push_back(ray);
      end
      for (int p = 0; p < 2; p++) begin
        if (seen[p].size() < snapshot[q][p])
          fail($sformatf("queue %0d: %0d records of port %0d are in memory after a flush, %0d were accepted before it",
                         q, seen[p].size(), p, snapshot[q][p]));
        for (int i = 0; i < seen[p].size() && i < accepted_list[q][p].size(); i++) begin
          if (seen[p][i] != accepted_list[q][p][i]) begin
            fail($sformatf("queue %0d port %0d: record %0d in memory after a flush is %08h, accepted as %08h",
                           q, p, i, seen[p][i], accepted_list[q][p][i]));
            break;
          end
        end
      end
    end
  endtask

  // directed procedures

  task automatic wait_sent();
    longint start;
    start = cycle;
    while ((records_waiting(0) || records_waiting(1) || drive_valid[0] != 0 || drive_valid[1] != 0) &&
           cycle - start < 200000 && errors < max_errors)
      @(posedge core_clk);
    if (cycle - start >= 200000)
      fail($sformatf("records not accepted: %0d and %0d left, credits %0d and %0d",
                     records_available(0), records_available(1), credits[0], credits[1]));
    wait_core_cycles(2);
  endtask

  // only a quiet spell that starts after the call counts, because traffic queued just
  // before it reaches the ports a cycle later
  task automatic wait_stuck();
    longint start;
    start = cycle;
    @(posedge core_clk);
    while ((quiet_cycles < 64 || quiet_cycles > cycle - start) && cycle - start < 100000)
      @(posedge core_clk);
    if (cycle - start >= 100000)
      fail("traffic never stalled");
  endtask

  task automatic command_write(logic [31:0] data);
    paused[0] = 1'b1;
    paused[1] = 1'b1;
    wait_core_cycles(3);
    if (data[9:8] == 2'b10 && int'(data[5:0]) < QUEUES)
      for (int p = 0; p < 2; p++)
        accepted_list[data[5:0]][p].delete();
    reg_write_task(REG_COMMAND, data);
  endtask

  // a command without a valid operation is acknowledged at once, even behind a busy command
  task automatic command_quick(logic [31:0] data);
    reg_write_task(REG_COMMAND, data);
    if (reg_ack_cycles > QUICK_ACK_REG_CYCLES)
      fail($sformatf("COMMAND write of %08h, which has no valid operation, was acknowledged after %0d reg_clk cycles",
                     data, reg_ack_cycles));
  endtask

  // a valid command written while another is in progress waits for it
  bit held_done = 1'b0;
  logic [31:0] held_data = '0;

  task automatic command_held(logic [31:0] data, int cycles);
    held_done = 1'b0;
    held_data = data;
    fork
      begin
        reg_write_task(REG_COMMAND, held_data);
        held_done = 1'b1;
      end
    join_none
    wait_core_cycles(cycles);
    if (held_done)
      fail($sformatf("COMMAND write of %08h was acknowledged while the command in progress was stalled", data));
  endtask

  task automatic command_acked();
    longint start;
    start = cycle;
    while (!held_done && cycle - start < 100000)
      @(posedge core_clk);
    if (!held_done)
      fail($sformatf("COMMAND write of %08h was not acknowledged after the command in progress", held_data));
  endtask

  task automatic flush_async(int lowest, int highest);
    wait_core_cycles(lowest + random_below(highest - lowest + 1));
    @(posedge reg_clk);
    for (int q = 0; q < QUEUES; q++)
      for (int p = 0; p < 2; p++)
        snapshot[q][p] = accepted_list[q][p].size();
    if (credits[0] + credits[1] == 2 * INGRESS_CREDITS)
      $display("note: flush issued with no record in flight");
    else
      $display("note: flush issued with %0d credited records in flight", 2 * INGRESS_CREDITS - credits[0] - credits[1]);
    reg_write_task(REG_COMMAND, 32'h100);
  endtask

  task automatic burst();
    longint start;
    paused[0] = 1'b0;
    paused[1] = 1'b0;
    burst_seen = 1'b0;
    burst_spacing = 20 + random_below(4);
    burst_arm = 1'b1;
    start = cycle;
    while (!burst_seen && cycle - start < 5000)
      @(posedge core_clk);
    burst_arm = 1'b0;
    if (!burst_seen) begin
      fail("the eight-record burst never started");
      return;
    end
    wait_core_cycles(40);
    $display("note: burst accepted at cycle %0d, its last credit counted %0d cycles later", burst_edge, burst_last_credit);
    if (burst_credits != 8 || burst_last_credit > BURST_CREDIT_BOUND || burst_early_credits < 4)
      fail($sformatf("burst at cycle %0d: %0d of 8 credits, %0d of them by %0d cycles after E0 and the last after %0d, so a bank write came later than E0 plus five (first half) or six (second half)",
                     burst_edge, burst_credits, burst_early_credits, CREDIT_AFTER_E0, burst_last_credit));
    burst_seen = 1'b0;
  endtask

  // Paced rows keep a record in E0 to E4 in every cycle: a row captured at edge e is written
  // at e+5, and each lane that loses a bank conflict at one edge later. Every read then
  // finds the block busy.
  task automatic idle_low(int reads);
    logic [31:0] value;
    int missed [2];
    int seen;
    seen = 0;
    for (int p = 0; p < 2; p++)
      missed[p] = pace_missed[p];
    for (int i = 0; i < reads; i++) begin
      reg_read_task(REG_STATUS, value);
      seen += int'(value[0]);
    end
    if (seen != 0)
      fail($sformatf("STATUS.idle read 1 in %0d of %0d reads while paced rows kept records in flight", seen, reads));
    for (int p = 0; p < 2; p++)
      if (lane_mode[p] == 2 && (pace_missed[p] != missed[p] || !records_waiting(p)))
        fail($sformatf("port %0d missed %0d paced rows or ran dry during the STATUS reads", p, pace_missed[p] - missed[p]));
  endtask

  task automatic core_reset(int hold, int delay0, int delay1, int mode);
    logic [31:0] value;
    paused[0] = 1'b1;
    paused[1] = 1'b1;
    release_delay[0] = delay0;
    release_delay[1] = delay1;
    for (int p = 0; p < 2; p++) begin
      streams[p].delete();
      stream_left[p] = 0;
    end
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    wait_core_cycles(CORE_RESET_EDGES + 3);
    hold -= CORE_RESET_EDGES + 3;
    offer_in_reset = 1'b1;
    for (int q = 0; q < QUEUES; q++) begin
      ring_valid[q] = 1'b0;
      strict[q] = 1'b0;
      expected_address[q].delete();
      expected_strobe[q].delete();
      for (int p = 0; p < 2; p++) begin
        accepted_list[q][p].delete();
        snapshot[q][p] = 0;
      end
    end
    if (mode == 1) begin
      bit done;
      done = 1'b0;
      fork
        begin
          wait_core_cycles(1);
          reg_read_task(10'h207, value);
          done = 1'b1;
        end
        begin
          wait_core_cycles(hold);
          if (done)
            fail("a register request raised in core reset was acknowledged before the reset ended");
          core_rst_n <= 1'b1;
          @(posedge core_clk);
          offer_in_reset = 1'b0;
        end
      join
      if (value !== 32'(QUEUES))
        fail($sformatf("INFO read across a core reset returned %08h", value));
    end else begin
      // stop offering at the release: ready may rise before the next reg_clk edge
      wait_core_cycles(hold);
      core_rst_n <= 1'b1;
      @(posedge core_clk);
      offer_in_reset = 1'b0;
      @(posedge reg_clk);
      reg_read_task(10'h207, value);
      if (value !== 32'(QUEUES))
        fail($sformatf("INFO read in the first cycle after a core reset returned %08h", value));
    end
    paused[0] = 1'b0;
    paused[1] = 1'b0;
    wait_core_cycles(20);
    if (!granted[0] || !granted[1] || credits[0] != INGRESS_CREDITS || credits[1] != INGRESS_CREDITS)
      fail($sformatf("after the core reset the units hold %0d and %0d credits", credits[0], credits[1]));
  endtask

  // reset the reg_clk domain while an access is in flight, then access in its first cycle
  task automatic reg_reset(bit write, logic [9:0] address, logic [31:0] data, logic [31:0] other);
    logic [31:0] value;
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    wait_reg_cycles(1 + random_below(3));
    reg_rst_n <= 1'b0;
    reg_req <= 1'b0;
    wait_reg_cycles(5);
    reg_rst_n <= 1'b1;
    reg_read_task(address, value);
    if (write && value !== (data & 32'hFFFF_FFC0) && value !== data && value !== other)
      fail($sformatf("register %03h reads %08h after a reg_clk reset abandoned its write of %08h over %08h",
                     address, value, data, other));
    if (!write && value !== other)
      fail($sformatf("register %03h reads %08h in the first access after a reg_clk reset, expected %08h",
                     address, value, other));
  endtask

  // reset the reg_clk domain while a flush waits behind one held on its B responses, then
  // access in the first cycle after the reset
  task automatic reg_reset_held(bit write, logic [9:0] address, logic [31:0] data, logic [31:0] expect_value,
                                int release_cycles);
    logic [31:0] value;
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_write <= 1'b1;
    reg_addr <= REG_COMMAND;
    reg_wdata <= 32'h100;
    wait_reg_cycles(5);
    if (reg_ack !== 1'b0)
      fail("a flush written behind a held flush was acknowledged");
    reg_rst_n <= 1'b0;
    reg_req <= 1'b0;
    wait_reg_cycles(4);
    reg_rst_n <= 1'b1;
    fork
      reg_access(write, address, data, value);
      begin
        wait_core_cycles(release_cycles);
        b_hold = 1'b0;
      end
    join
    if (write)
      reg_read_task(address, value);
    if (value !== expect_value)
      fail($sformatf("register %03h reads %08h after a reg_clk reset behind a held command, expected %08h%s",
                     address, value, expect_value, write ? " from the write raised after the reset" : ""));
  endtask

  task automatic report_figures(string records_name, string lines_name, int least_milli, int least_lines_milli,
                                int skip, int window);
    longint cycles;
    longint words;
    real records_rate;
    real lines_rate;
    if (beat_cycle.size() < skip + window) begin
      fail($sformatf("only %0d W beats, the window needs %0d", beat_cycle.size(), skip + window));
      return;
    end
    cycles = beat_cycle[skip + window - 1] - beat_cycle[skip] + 1;
    words = 0;
    for (int i = skip; i < skip + window; i++)
      words += beat_words[i];
    records_rate = real'(words) / 4.0 / real'(cycles);
    lines_rate = real'(window) / real'(cycles);
    $display("FIGURE %s %0.3f", records_name, records_rate);
    $display("FIGURE %s %0.3f", lines_name, lines_rate);
    if (least_milli > 0 && records_rate * 1000.0 < real'(least_milli))
      fail($sformatf("%s is %0.3f, below %0.3f", records_name, records_rate, least_milli / 1000.0));
    if (least_lines_milli > 0 && window * 1000 < longint'(least_lines_milli) * cycles)
      fail($sformatf("%s is %0.3f, below %0.3f: %0d lines in %0d cycles", lines_name, lines_rate,
                     least_lines_milli / 1000.0, window, cycles));
  endtask

  // case file interpreter

  initial begin
    int file;
    string line;
    string command;
    string path;
    int measure_skip;
    int measure_window;
    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] c;
    logic [63:0] d;
    logic [63:0] e;
    logic [63:0] f;
    measure_skip = 0;
    measure_window = 0;
    if ($value$plusargs("test=%s", test_name)) begin end
    if ($value$plusargs("seed=%d", seed)) begin end
    trace = $test$plusargs("trace");
    if ($value$plusargs("max_errors=%d", max_errors)) begin end
    void'($urandom(seed));
    path = {"tests/cases/", test_name, ".txt"};
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL: cannot read %s", path);
      $finish;
    end

    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait_core_cycles(12);
    wait_reg_cycles(5);
    reg_rst_n <= 1'b1;
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    wait_core_cycles(20);

    while (!$feof(file) && errors < max_errors) begin
      line = "";
      if ($fgets(line, file) == 0)
        break;
      command = "";
      if ($sscanf(line, "%s", command) != 1 || command.substr(0, 0) == "#")
        continue;
      case (command)
        "stream": begin
          stream_t stream;
          void'($sscanf(line, "%s %d %d %d %h %h %h", command, a, b, c, d, e, f));
          stream.count = int'(b);
          stream.mode = int'(c);
          stream.argument = 32'(d);
          stream.seed = 32'(e);
          stream.serial = 32'(f);
          streams[int'(a)].push_back(stream);
        end
        "lanes": begin
          c = 1;
          d = 4;
          void'($sscanf(line, "%s %d %d %d %d", command, a, b, c, d));
          lane_mode[int'(a)] = int'(b);
          pace_period[int'(a)] = int'(c);
          pace_width[int'(a)] = int'(d);
          pace_wait[int'(a)] = 0;
        end
        "wait_sent": wait_sent();
        "wait": begin
          void'($sscanf(line, "%s %d", command, a));
          wait_core_cycles(longint'(a));
        end
        "stuck": wait_stuck();
        "axi": begin
          void'($sscanf(line, "%s %d %d %d %d", command, a, b, c, d));
          aw_percent = int'(a);
          w_percent = int'(b);
          b_min = int'(c);
          b_max = int'(d);
        end
        "bhold": begin
          void'($sscanf(line, "%s %d", command, a));
          b_hold = a[0];
        end
        "berr": begin
          void'($sscanf(line, "%s %d", command, a));
          b_errors_left = int'(a);
        end
        "inject_b": begin
          longint start;
          void'($sscanf(line, "%s %d", command, a));
          inject_response = a[1:0];
          inject_pending++;
          start = cycle;
          while (inject_pending > 0 && cycle - start < 2000)
            @(posedge core_clk);
          if (inject_pending > 0)
            fail("the injected B response was not taken");
        end
        "write": begin
          void'($sscanf(line, "%s %h %h", command, a, b));
          if (10'(a) == REG_COMMAND)
            command_write(32'(b));
          else
            reg_write_task(10'(a), 32'(b));
        end
        "read": begin
          void'($sscanf(line, "%s %h %h %h", command, a, b, c));
          reg_check(10'(a), 32'(b), 32'(c), "read");
        end
        "busy_wait": begin
          poll_status(32'h2, 32'h0, "command did not complete");
          paused[0] = 1'b0;
          paused[1] = 1'b0;
        end
        "idle": begin
          poll_status(32'h3, 32'h1, "block did not become idle");
          wait_core_cycles(4);
          for (int p = 0; p < 2; p++)
            if (granted[p] && (credits[p] != INGRESS_CREDITS || accepted_total[p] != returned_total[p]))
              fail($sformatf("port %0d at idle: %0d credits held, %0d records accepted, %0d credits returned",
                             p, credits[p], accepted_total[p], returned_total[p]));
          if (outstanding != 0)
            fail($sformatf("STATUS.idle with %0d writes awaiting B", outstanding));
        end
        "ring": begin
          void'($sscanf(line, "%s %d %h %h", command, a, b, c));
          ring_base[int'(a)] = 40'(b);
          ring_size[int'(a)] = int'(c);
          ring_valid[int'(a)] = 1'b1;
        end
        "awclear": begin
          for (int q = 0; q < QUEUES; q++) begin
            strict[q] = 1'b0;
            expected_address[q].delete();
            expected_strobe[q].delete();
          end
        end
        "awlist": begin
          int q;
          void'($sscanf(line, "%s %d %d", command, a, b));
          q = int'(a);
          strict[q] = 1'b1;
          for (int i = 0; i < int'(b); i++) begin
            void'($fgets(line, file));
            void'($sscanf(line, "%s %h %h", command, c, d));
            expected_address[q].push_back(40'(c));
            expected_strobe[q].push_back(d);
          end
        end
        "awdone": begin
          for (int q = 0; q < QUEUES; q++) begin
            if (strict[q] && expected_address[q].size() != 0)
              fail($sformatf("queue %0d: %0d writes that the model makes did not appear, next %010h",
                             q, expected_address[q].size(), expected_address[q][0]));
            strict[q] = 1'b0;
          end
        end
        "image": begin
          int q;
          logic [39:0] base;
          int size;
          int first;
          int last;
          void'($sscanf(line, "%s %d %h %h %d %d", command, a, b, c, d, e));
          q = int'(a);
          base = 40'(b);
          size = int'(c);
          first = int'(d);
          last = int'(e);
          for (int p = 0; p < 2; p++) begin
            image_order[p].delete();
            void'($fgets(line, file));
            void'($sscanf(line, "%s %d %d", command, a, b));
            for (int i = 0; i < int'(b); i++) begin
              void'($fgets(line, file));
              void'($sscanf(line, "%s %h", command, c));
              image_order[p].push_back(32'(c));
            end
          end
          check_image(q, base, size, first, last);
        end
        "measure": begin
          void'($sscanf(line, "%s %d %d", command, a, b));
          measure_skip = int'(a);
          measure_window = int'(b);
          beat_cycle.delete();
          beat_words.delete();
          measuring = 1'b1;
        end
        "figures": begin
          string records_name;
          string lines_name;
          b = 0;
          void'($sscanf(line, "%s %s %s %d %d", command, records_name, lines_name, a, b));
          measuring = 1'b0;
          report_figures(records_name, lines_name, int'(a), int'(b), measure_skip, measure_window);
        end
        "outstanding": begin
          longint start;
          void'($sscanf(line, "%s %d", command, a));
          start = cycle;
          while (outstanding < int'(a) && cycle - start < 50000)
            @(posedge core_clk);
          if (outstanding < int'(a))
            fail($sformatf("only %0d writes became outstanding with wready low", outstanding));
        end
        "core_reset": begin
          void'($sscanf(line, "%s %d %d %d %d", command, a, b, c, d));
          core_reset(int'(a), int'(b), int'(c), int'(d));
        end
        "reg_reset": begin
          string kind;
          void'($sscanf(line, "%s %s %h %h %h", command, kind, a, b, c));
          reg_reset(kind == "write", 10'(a), 32'(b), 32'(c));
        end
        "reg_reset_held": begin
          string kind;
          void'($sscanf(line, "%s %s %h %h %h %d", command, kind, a, b, c, d));
          reg_reset_held(kind == "write", 10'(a), 32'(b), 32'(c), int'(d));
        end
        "flush_async": begin
          void'($sscanf(line, "%s %d %d", command, a, b));
          flush_async(int'(a), int'(b));
        end
        "flush_check": check_flushed();
        "command_quick": begin
          void'($sscanf(line, "%s %h", command, a));
          command_quick(32'(a));
        end
        "command_held": begin
          void'($sscanf(line, "%s %h %d", command, a, b));
          command_held(32'(a), int'(b));
        end
        "command_acked": command_acked();
        "burst": burst();
        "idle_low": begin
          void'($sscanf(line, "%s %d", command, a));
          idle_low(int'(a));
        end
        "end": break;
        default: fail({"unknown case command: ", command});
      endcase
    end
    $fclose(file);
    wait_core_cycles(10);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
