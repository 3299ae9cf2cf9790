`timescale 1ns/1ps

module xcheck_tb;
  import rqc_pkg::*;

  logic                             core_clk = 1'b0;
  logic                             core_rst_n = 1'b0;
  logic                             reg_clk = 1'b0;
  logic                             reg_rst_n = 1'b0;

  logic [PORTS-1:0][LANES-1:0]      ingress_valid = '0;
  logic [LANES*TAG_BITS-1:0]        ingress_tag = '0;
  logic [LANES*FIELD_BITS-1:0]      ingress_field = '0;
  logic [PORTS-1:0][2:0]            ingress_credit;
  logic [PORTS-1:0]                 ingress_ready;

  logic                             axi_awvalid;
  logic [ADDR_BITS-1:0]             axi_awaddr;
  logic [7:0]                       axi_awlen;
  logic [2:0]                       axi_awsize;
  logic [1:0]                       axi_awburst;
  logic [3:0]                       axi_awid;
  logic [3:0]                       axi_awcache;
  logic [2:0]                       axi_awprot;
  logic                             axi_wvalid;
  logic [LINE_BITS-1:0]             axi_wdata;
  logic [LINE_BYTES-1:0]            axi_wstrb;
  logic                             axi_wlast;
  logic                             axi_bready;
  logic                             axi_bvalid = 1'b0;
  logic [3:0]                       axi_bid = '0;

  logic                             reg_req = 1'b0;
  logic                             reg_write = 1'b0;
  logic [REG_ADDR_BITS-1:0]         reg_addr = '0;
  logic [REG_DATA_BITS-1:0]         reg_wdata = '0;
  logic                             reg_ack;
  logic [REG_DATA_BITS-1:0]         reg_rdata;

  logic [SCAN_CHAINS-1:0]           scan_out;

  // the core leaves reset after the register domain, as the interface requires at power-up
  int                               core_reset_cycles = 24;
  int                               reg_reset_cycles = 4;
  int                               check_cycles = 600;
  logic                             core_checked = 1'b0;
  logic                             reg_checked = 1'b0;
  int                               errors = 0;

  always #0.4715 core_clk = ~core_clk;
  always #2.5 reg_clk = ~reg_clk;

  rqc dut (
    .core_clk                 (core_clk),
    .core_rst_n               (core_rst_n),
    .reg_clk                  (reg_clk),
    .reg_rst_n                (reg_rst_n),
    .ingress0_valid           (ingress_valid[0]),
    .ingress0_tag             (ingress_tag),
    .ingress0_ray_index       (ingress_field),
    .ingress0_hit_distance    (ingress_field),
    .ingress0_primitive_index (ingress_field),
    .ingress0_barycentrics    (ingress_field),
    .ingress0_credit          (ingress_credit[0]),
    .ingress0_ready           (ingress_ready[0]),
    .ingress1_valid           (ingress_valid[1]),
    .ingress1_tag             (ingress_tag),
    .ingress1_ray_index       (ingress_field),
    .ingress1_hit_distance    (ingress_field),
    .ingress1_primitive_index (ingress_field),
    .ingress1_barycentrics    (ingress_field),
    .ingress1_credit          (ingress_credit[1]),
    .ingress1_ready           (ingress_ready[1]),
    .axi_awvalid              (axi_awvalid),
    .axi_awready              (1'b1),
    .axi_awaddr               (axi_awaddr),
    .axi_awlen                (axi_awlen),
    .axi_awsize               (axi_awsize),
    .axi_awburst              (axi_awburst),
    .axi_awid                 (axi_awid),
    .axi_awcache              (axi_awcache),
    .axi_awprot               (axi_awprot),
    .axi_wvalid               (axi_wvalid),
    .axi_wready               (1'b1),
    .axi_wdata                (axi_wdata),
    .axi_wstrb                (axi_wstrb),
    .axi_wlast                (axi_wlast),
    .axi_bvalid               (axi_bvalid),
    .axi_bready               (axi_bready),
    .axi_bid                  (axi_bid),
    .axi_bresp                (2'b00),
    .reg_req                  (reg_req),
    .reg_write                (reg_write),
    .reg_addr                 (reg_addr),
    .reg_wdata                (reg_wdata),
    .reg_ack                  (reg_ack),
    .reg_rdata                (reg_rdata),
    .scan_en                  (1'b0),
    .scan_in                  ('0),
    .scan_out                 (scan_out)
  );

  task automatic report(input string name);
    errors++;
    if (errors <= 20) begin
      $display("%t: %s is unknown", $realtime, name);
    end
  endtask

  // core outputs, sampled before each rising edge
  always @(negedge core_clk) begin
    if (core_checked) begin
      if ($isunknown(ingress_ready)) report("ingress*_ready");
      if ($isunknown(ingress_credit)) report("ingress*_credit");
      if ($isunknown(axi_awvalid)) report("axi_awvalid");
      if ($isunknown(axi_wvalid)) report("axi_wvalid");
      if ($isunknown(axi_bready)) report("axi_bready");
      if (axi_awvalid === 1'b1 && $isunknown({axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awid, axi_awcache,
                                             axi_awprot})) report("an AW field");
      // Icarus 13 finds a concatenation wider than 64 bits unknown whatever its bits, so each is tested alone.
      if (axi_wvalid === 1'b1 && ($isunknown(axi_wstrb) || $isunknown(axi_wlast))) report("axi_wstrb or axi_wlast");
    end
  end

  always @(negedge reg_clk) begin
    if (reg_checked) begin
      if ($isunknown(reg_ack)) report("reg_ack");
      if (reg_ack === 1'b1 && reg_write === 1'b0 && $isunknown(reg_rdata)) report("reg_rdata after a read");
    end
  end

  // B responses in order, each after its write's last beat
  logic [3:0] write_ids [$];
  int         writes_done = 0;
  int         addresses = 0;
  int         beats = 0;
  always @(posedge core_clk) begin
    if (core_checked && axi_awvalid === 1'b1) addresses++;
    if (core_checked && axi_wvalid === 1'b1) beats++;
    if (core_checked && axi_awvalid === 1'b1) write_ids.push_back(axi_awid);
    if (core_checked && axi_wvalid === 1'b1 && axi_wlast === 1'b1) writes_done++;
    if (axi_bvalid && axi_bready === 1'b1) begin
      void'(write_ids.pop_front());
      writes_done--;
    end
  end
  always @(negedge core_clk) begin
    axi_bvalid = write_ids.size() > 0 && writes_done > 0;
    axi_bid = write_ids.size() > 0 ? write_ids[0] : '0;
  end

  // resets
  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("reg_reset_cycles=%d", reg_reset_cycles));
    fork
      begin
        repeat (core_reset_cycles) @(negedge core_clk);
        core_rst_n = 1'b1;
        core_checked = 1'b1;
      end
      begin
        repeat (reg_reset_cycles) @(negedge reg_clk);
        reg_rst_n = 1'b1;
        reg_checked = 1'b1;
      end
    join
  end

  // four-phase register access
  int accesses = 0;
  task automatic access(input logic write, input logic [REG_ADDR_BITS-1:0] address, input logic [REG_DATA_BITS-1:0] data);
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    wait (reg_ack === 1'b1);
    @(negedge reg_clk);
    reg_req = 1'b0;
    wait (reg_ack === 1'b0);
    accesses++;
  endtask

  // queue 0 committed with a ring of 16 sets and enabled, two full sets sent on port 0, its count read back
  logic configured = 1'b0;
  initial begin
    wait (core_checked && reg_checked);
    access(1'b1, 10'h200, 32'h0001_0000);
    access(1'b1, 10'h202, 32'd4);
    access(1'b1, 10'h203, 32'h0000_0200);
    access(1'b1, 10'h003, 32'd1);
    configured = 1'b1;
    repeat (20) @(negedge reg_clk);
    access(1'b0, 10'h000, '0);
  end

  int credits = INGRESS_CREDITS;
  int sent = 0;
  initial begin
    wait (configured);
    while (sent < 2 * SLOTS) begin
      @(negedge core_clk);
      ingress_valid[0][0] = ingress_ready[0] === 1'b1 && credits > 0;
      ingress_field = sent;
      @(posedge core_clk);
      if (ingress_valid[0][0]) begin
        credits--;
        sent++;
      end
    end
    @(negedge core_clk);
    ingress_valid[0] = '0;
  end
  always @(posedge core_clk) begin
    if (core_checked && !$isunknown(ingress_credit[0])) credits += ingress_credit[0];
  end

  initial begin
    void'($value$plusargs("check_cycles=%d", check_cycles));
    wait (core_checked && reg_checked);
    repeat (check_cycles) @(negedge core_clk);
    $display("%0d core cycles checked, %0d register accesses, %0d records sent, %0d AW and %0d W handshakes, %0d unknown values",
             check_cycles, accesses, sent, addresses, beats, errors);
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
