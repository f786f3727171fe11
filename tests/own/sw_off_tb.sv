`timescale 1ns / 1ps

module tb;

  localparam realtime PERIOD = 0.938;
  localparam int ACTIVE = 4;
  localparam int CONFIG_QID = 31;
  localparam logic [39:0] TABLE_BASE = 40'h00_8000_0000;
  localparam logic [39:0] RING_BASE = 40'h00_9000_0000;
  localparam int RING_PAGES = 64;
  localparam int FIRST_PAGE = 64;

  logic           clk = 1'b0;
  logic           rst_n = 1'b0;
  logic           in_valid = 1'b0;
  logic [4:0]     in_qid = '0;
  logic [255:0]   in_data = '0;
  logic           in_ready;
  logic           out_valid;
  logic [4:0]     out_qid;
  logic [255:0]   out_data;
  logic           out_ready = 1'b0;
  logic [15:0]    out_qready = '0;
  logic [3:0]     axi_awid;
  logic [39:0]    axi_awaddr;
  logic [7:0]     axi_awlen;
  logic [2:0]     axi_awsize;
  logic [1:0]     axi_awburst;
  logic           axi_awvalid;
  logic           axi_awready;
  logic [255:0]   axi_wdata;
  logic [31:0]    axi_wstrb;
  logic           axi_wlast;
  logic           axi_wvalid;
  logic           axi_wready;
  logic [3:0]     axi_bid;
  logic [1:0]     axi_bresp;
  logic           axi_bvalid;
  logic           axi_bready;
  logic [3:0]     axi_arid;
  logic [39:0]    axi_araddr;
  logic [7:0]     axi_arlen;
  logic [2:0]     axi_arsize;
  logic [1:0]     axi_arburst;
  logic           axi_arvalid;
  logic           axi_arready;
  logic [3:0]     axi_rid;
  logic [255:0]   axi_rdata;
  logic [1:0]     axi_rresp;
  logic           axi_rlast;
  logic           axi_rvalid;
  logic           axi_rready;
  logic           pwr_req = 1'b0;
  logic           pwr_ack;
  logic [511:0]   pt_in = '0;
  logic [511:0]   pt_out;
  logic           jtag_tck;
  logic           jtag_tms;
  logic           jtag_tdi;
  logic           jtag_trst_n;
  logic           jtag_tdo;
  logic [15:0]    scan_out;
  logic           twin_in_ready;
  logic           twin_out_valid;
  logic [4:0]     twin_out_qid;
  logic [255:0]   twin_out_data;
  logic [3:0]     twin_axi_awid;
  logic [39:0]    twin_axi_awaddr;
  logic [7:0]     twin_axi_awlen;
  logic [2:0]     twin_axi_awsize;
  logic [1:0]     twin_axi_awburst;
  logic           twin_axi_awvalid;
  logic [255:0]   twin_axi_wdata;
  logic [31:0]    twin_axi_wstrb;
  logic           twin_axi_wlast;
  logic           twin_axi_wvalid;
  logic           twin_axi_bready;
  logic [3:0]     twin_axi_arid;
  logic [39:0]    twin_axi_araddr;
  logic [7:0]     twin_axi_arlen;
  logic [2:0]     twin_axi_arsize;
  logic [1:0]     twin_axi_arburst;
  logic           twin_axi_arvalid;
  logic           twin_axi_rready;
  logic           twin_pwr_ack;
  logic [511:0]   twin_pt_out;
  logic           twin_jtag_tdo;
  logic [15:0]    twin_scan_out;

  always #(PERIOD / 2) clk = ~clk;

  dakara_sq dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_qid      (in_qid),
    .in_data     (in_data),
    .in_ready    (in_ready),
    .out_valid   (out_valid),
    .out_qid     (out_qid),
    .out_data    (out_data),
    .out_ready   (out_ready),
    .out_qready  (out_qready),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .pwr_req     (pwr_req),
    .pwr_ack     (pwr_ack),
    .pt_in       (pt_in),
    .pt_out      (pt_out),
    .jtag_tck    (jtag_tck),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_trst_n (jtag_trst_n),
    .jtag_tdo    (jtag_tdo),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // the twin gets the same inputs and keeps its region's outputs, so it tells which unknowns come from the region
  dakara_sq twin (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_qid      (in_qid),
    .in_data     (in_data),
    .in_ready    (twin_in_ready),
    .out_valid   (twin_out_valid),
    .out_qid     (twin_out_qid),
    .out_data    (twin_out_data),
    .out_ready   (out_ready),
    .out_qready  (out_qready),
    .axi_awid    (twin_axi_awid),
    .axi_awaddr  (twin_axi_awaddr),
    .axi_awlen   (twin_axi_awlen),
    .axi_awsize  (twin_axi_awsize),
    .axi_awburst (twin_axi_awburst),
    .axi_awvalid (twin_axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (twin_axi_wdata),
    .axi_wstrb   (twin_axi_wstrb),
    .axi_wlast   (twin_axi_wlast),
    .axi_wvalid  (twin_axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (twin_axi_bready),
    .axi_arid    (twin_axi_arid),
    .axi_araddr  (twin_axi_araddr),
    .axi_arlen   (twin_axi_arlen),
    .axi_arsize  (twin_axi_arsize),
    .axi_arburst (twin_axi_arburst),
    .axi_arvalid (twin_axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (twin_axi_rready),
    .pwr_req     (pwr_req),
    .pwr_ack     (twin_pwr_ack),
    .pt_in       (pt_in),
    .pt_out      (twin_pt_out),
    .jtag_tck    (jtag_tck),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_trst_n (jtag_trst_n),
    .jtag_tdo    (twin_jtag_tdo),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (twin_scan_out)
  );

  dram_model u_dram (
    .clk     (clk),
    .rst_n   (rst_n),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready)
  );

  jtag_master u_jtag (
    .tck    (jtag_tck),
    .tms    (jtag_tms),
    .tdi    (jtag_tdi),
    .trst_n (jtag_trst_n),
    .tdo    (jtag_tdo)
  );

  // forces and register lists of the design under test
  `include "design_hooks.svh"

  int errors = 0;
  int cycle = 0;
  bit checking_controls = 0;
  bit checking_state = 0;
  bit region_unknown = 0;
  bit isolation_off = 0;
  bit region_random = 0;

  // with +region_random the forced region outputs take these bits, new at every rising edge
  logic [4095:0] region_noise;

  always @(posedge clk) begin
    for (int word = 0; word < 128; word++) begin
      region_noise[32 * word +: 32] <= $urandom;
    end
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
    if (errors == 200) begin
      $display("ERROR: stopped after %0d errors", errors);
      $display("RESULT FAIL");
      $finish;
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // each beat carries its queue and its count in that queue
  logic [ACTIVE-1:0] sending = '0;
  logic [ACTIVE-1:0] consuming = '0;
  int sent [ACTIVE];
  int received [ACTIVE];
  int next_queue = 0;
  int replies = 0;
  logic [63:0] last_reply;
  logic [255:0] config_beats [$];

  function automatic logic [255:0] beat(input int queue, input int count);
    return {8{queue[7:0], 8'hA5, count[15:0]}};
  endfunction

  always @(posedge clk) begin
    if (in_valid && in_ready && in_qid < ACTIVE) begin
      sent[in_qid] <= sent[in_qid] + 1;
    end
  end

  always @(posedge clk) begin
    if (!in_valid || in_ready) begin
      int queue;
      queue = next_queue;
      if (config_beats.size() > 0) begin
        in_valid <= 1'b1;
        in_qid <= CONFIG_QID[4:0];
        in_data <= config_beats.pop_front();
      end else if (sending[queue] && $urandom_range(0, 3) != 0) begin
        int count;
        count = sent[queue] + ((in_valid && in_ready && in_qid == queue) ? 1 : 0);
        in_valid <= 1'b1;
        in_qid <= queue[4:0];
        in_data <= beat(queue, count);
      end else begin
        in_valid <= 1'b0;
        in_qid <= 'x;
        in_data <= 'x;
      end
      next_queue <= (next_queue + 1) % ACTIVE;
    end
  end

  always @(posedge clk) begin
    out_ready <= $urandom_range(0, 4) != 0;
    out_qready <= 16'(consuming);
    pt_in <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
              $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  end

  // egress order and content
  always @(posedge clk) begin
    if (out_valid === 1'b1 && out_ready) begin
      if (out_qid == CONFIG_QID) begin
        replies <= replies + 1;
        last_reply <= out_data[127:64];
        if (out_data[23:16] != 8'd0) begin
          fail($sformatf("configuration reply with status %0d", out_data[23:16]));
        end
      end else if (out_qid >= ACTIVE) begin
        fail($sformatf("beat of queue %0d, which was never written", out_qid));
      end else begin
        if (out_data !== beat(out_qid, received[out_qid])) begin
          fail($sformatf("queue %0d beat %0d reads %h", out_qid, received[out_qid], out_data[31:0]));
        end
        received[out_qid] <= received[out_qid] + 1;
      end
    end
  end

  // pass-through, two cycles
  logic [511:0] pt_delayed [2];

  always @(posedge clk) begin
    pt_delayed[0] <= pt_in;
    pt_delayed[1] <= pt_delayed[0];
  end

  // an output bit unknown here and known in the twin
  `define compare_output(port) \
    if (((port) ^ (port)) !== ((twin_``port) ^ (twin_``port))) begin \
      fail({`"port`", " unknown where the twin's is known"}); \
    end

  // with random region outputs, an output bit that differs from the twin's
  `define compare_value(port) \
    if ((port) !== (twin_``port)) begin \
      fail({`"port`", " differs from the twin's"}); \
    end

  // checks at the falling edge, when every output has settled
  always @(negedge clk) begin
    if (checking_controls) begin
      if ($isunknown({in_ready, out_valid, axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready,
                      pwr_ack, jtag_tdo})) begin
        fail($sformatf("control output unknown: in_ready %b out_valid %b awvalid %b wvalid %b arvalid %b bready %b rready %b pwr_ack %b tdo %b",
                       in_ready, out_valid, axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready, pwr_ack,
                       jtag_tdo));
      end
      if (pwr_ack && (axi_awvalid || axi_wvalid || axi_arvalid)) begin
        fail("request on the dram port while the region is off");
      end
      if (pt_out !== pt_delayed[1]) begin
        fail("pass-through does not follow its input by two cycles");
      end
    end
    if (checking_state && region_random) begin
      `compare_value(in_ready)
      `compare_value(out_valid)
      `compare_value(out_qid)
      `compare_value(out_data)
      `compare_value(axi_awid)
      `compare_value(axi_awaddr)
      `compare_value(axi_awlen)
      `compare_value(axi_awsize)
      `compare_value(axi_awburst)
      `compare_value(axi_awvalid)
      `compare_value(axi_wdata)
      `compare_value(axi_wstrb)
      `compare_value(axi_wlast)
      `compare_value(axi_wvalid)
      `compare_value(axi_bready)
      `compare_value(axi_arid)
      `compare_value(axi_araddr)
      `compare_value(axi_arlen)
      `compare_value(axi_arsize)
      `compare_value(axi_arburst)
      `compare_value(axi_arvalid)
      `compare_value(axi_rready)
      `compare_value(pwr_ack)
      `compare_value(pt_out)
      `compare_value(jtag_tdo)
      `compare_value(scan_out)
      if (diverged_registers(region_unknown ? "region off" : "region on") != 0) begin
        fail("always-on registers differ from the twin's");
      end
    end else if (checking_state) begin
      `compare_output(in_ready)
      `compare_output(out_valid)
      `compare_output(out_qid)
      `compare_output(out_data)
      `compare_output(axi_awid)
      `compare_output(axi_awaddr)
      `compare_output(axi_awlen)
      `compare_output(axi_awsize)
      `compare_output(axi_awburst)
      `compare_output(axi_awvalid)
      `compare_output(axi_wdata)
      `compare_output(axi_wstrb)
      `compare_output(axi_wlast)
      `compare_output(axi_wvalid)
      `compare_output(axi_bready)
      `compare_output(axi_arid)
      `compare_output(axi_araddr)
      `compare_output(axi_arlen)
      `compare_output(axi_arsize)
      `compare_output(axi_arburst)
      `compare_output(axi_arvalid)
      `compare_output(axi_rready)
      `compare_output(pwr_ack)
      `compare_output(pt_out)
      `compare_output(jtag_tdo)
      `compare_output(scan_out)
      if (leaked_registers(region_unknown ? "region off" : "region on") != 0) begin
        fail("always-on registers unknown where the twin's are known");
      end
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ack(input logic value, input int limit);
    int waited = 0;
    while (pwr_ack !== value && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (pwr_ack !== value) begin
      fail($sformatf("pwr_ack not %b after %0d cycles", value, limit));
    end else begin
      $display("cycle %0d: pwr_ack %b after %0d cycles", cycle, value, waited);
    end
  endtask

  // every beat sent to a consumed queue has left
  task automatic drain_queues(input int limit);
    int waited = 0;
    sending = '0;
    while (waited < limit && (in_valid || sent != received)) begin
      @(posedge clk);
      waited++;
    end
    for (int queue = 0; queue < ACTIVE; queue++) begin
      if (sent[queue] != received[queue]) begin
        fail($sformatf("queue %0d: %0d beats sent, %0d received", queue, sent[queue], received[queue]));
      end
    end
  endtask

  task automatic configure(input logic [3:0] op, input logic [15:0] address, input logic [63:0] value,
                           output logic [63:0] result);
    int earlier;
    int waited = 0;
    earlier = replies;
    config_beats.push_back({128'd0, value, 32'd0, address, 8'h3C, 4'd0, op});
    while (replies == earlier && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (replies == earlier) begin
      fail($sformatf("no reply to the packet for register %h", address));
    end
    result = last_reply;
  endtask

  task automatic read_register(input logic [15:0] address, output logic [63:0] value);
    configure(4'd2, address, 64'd0, value);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [63:0] value);
    logic [63:0] unused;
    configure(4'd1, address, value, unused);
  endtask

  task automatic read_mbist_status(output logic [15:0] status);
    logic [3:0] captured;
    logic [31:0] data;
    u_jtag.ir_scan(4'b1001, captured);
    u_jtag.dr_scan(16, 32'd0, data);
    status = data[15:0];
  endtask

  // AXI_ERRORS[63:32] holds the first error since reset in the always-on order tracker; it is read through
  // the configuration port, so that the check holds for the netlists too
  task automatic check_first_error(input string when, input logic [31:0] expected);
    logic [63:0] value;
    read_register(16'h0017, value);
    if (value[63:32] !== expected) begin
      fail($sformatf("%s: AXI_ERRORS[63:32] %h, expected %h", when, value[63:32], expected));
    end
  endtask

  // the region goes off by the handshake, then its outputs become unknown
  task automatic power_down();
    pwr_req <= 1'b1;
    wait_ack(1'b1, 2000);
    wait_cycles(2);
    force_region_unknown();
    if (isolation_off) begin
      force_isolation_off();
    end
    region_unknown = 1;
    $display("cycle %0d: region outputs %s", cycle, region_random ? "random" : "unknown");
  endtask

  task automatic power_up();
    release_region();
    region_unknown = 0;
    pwr_req <= 1'b0;
    wait_ack(1'b0, 100);
  endtask

  initial begin
    logic [31:0] idcode;
    logic [3:0] captured;
    logic [63:0] value;
    logic [15:0] bist_status;
    int spilled;
    logic [31:0] first_error;

    isolation_off = $test$plusargs("isolation_off");
    region_random = $test$plusargs("region_random");
    if (region_random) begin
      $display("region outputs random while off");
    end
    if (isolation_off) begin
      $display("isolation forced off with the region");
    end

    // free ring in dram
    for (int word = 0; word < RING_PAGES / 8; word++) begin
      logic [255:0] pages;
      for (int slot = 0; slot < 8; slot++) begin
        pages[32 * slot +: 32] = 32'(FIRST_PAGE + 8 * word + slot);
      end
      u_dram.preload(RING_BASE + 40'(32 * word), pages);
    end

    // reset and identification, with the controls known from the first edges of reset
    wait_cycles(4);
    checking_controls = 1;
    u_jtag.reset();
    wait_cycles(8);
    @(negedge clk);
    rst_n = 1'b1;
    u_jtag.ir_scan(4'b0001, captured);
    u_jtag.dr_scan(32, 32'd0, idcode);
    if (idcode !== 32'h1DA57001) begin
      fail($sformatf("idcode %h", idcode));
    end

    // the region powers up after reset with pwr_req low
    wait_ack(1'b0, 40);
    read_register(16'h0002, value);
    if (value[1] !== 1'b1) begin
      fail($sformatf("status %h: region not powered", value));
    end

    // dram use
    write_register(16'h0003, 64'(TABLE_BASE));
    write_register(16'h0004, 64'(RING_BASE));
    write_register(16'h0005, 64'(RING_PAGES));
    write_register(16'h0006, 64'd0);
    write_register(16'h0007, 64'(RING_PAGES));
    write_register(16'h0001, 64'd1);

    // traffic with both rails on
    consuming = '1;
    sending = '1;
    wait_cycles(600);
    drain_queues(400);
    checking_state = 1;

    // queue 0 grows until segments spill
    consuming = 4'b1110;
    sending = 4'b0001;
    spilled = u_dram.accepted_writes;
    while (u_dram.accepted_writes < spilled + 8 && cycle < 12000) begin
      @(posedge clk);
    end
    $display("cycle %0d: %0d dram writes", cycle, u_dram.accepted_writes);
    check_first_error("no error yet", 32'd0);

    // off while its consumer resumes and refills are wanted, with resident traffic going on
    consuming = '1;
    sending = 4'b1110;
    wait_cycles(20);
    power_down();
    check_first_error("region off, no error yet", 32'd0);
    wait_cycles(800);
    check_first_error("region off for 800 cycles, no error yet", 32'd0);
    sending = '0;
    wait_cycles(300);
    read_register(16'h0002, value);
    if (value[2:1] !== 2'b10) begin
      fail($sformatf("status %h while off: expected pwr_ack 1 and region not powered", value));
    end
    read_mbist_status(bist_status);
    if (bist_status[15:14] !== 2'b11 || bist_status[2] !== 1'b0) begin
      fail($sformatf("bist status %h while off: expected region fail bits 1 and region not powered", bist_status));
    end

    check_first_error("region off ahead of power-up, no error yet", 32'd0);

    // on again, so that refills bring queue 0 back in order
    u_dram.error_reads = 1;
    power_up();
    drain_queues(3000);
    read_register(16'h0017, value);
    first_error = value[63:32];
    if (value[31:0] !== 32'd1 || first_error[31:30] !== 2'b11) begin
      fail($sformatf("AXI_ERRORS %h after one read error", value));
    end

    // a core reset while off leaves the region off and the acknowledge high
    sending = 4'b1110;
    power_down();
    check_first_error("region off with a first error", first_error);
    wait_cycles(300);
    check_first_error("region off 300 cycles with a first error", first_error);
    sending = '0;
    while (in_valid) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(3);
    sent = '{default: 0};
    received = '{default: 0};
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(40);
    if (pwr_ack !== 1'b1) begin
      fail("pwr_ack fell after a core reset while off");
    end
    check_first_error("core reset while off", 32'd0);
    sending = '1;
    wait_cycles(400);
    drain_queues(600);
    read_register(16'h0002, value);
    if (value[2:1] !== 2'b10) begin
      fail($sformatf("status %h after reset while off", value));
    end
    check_first_error("still off after the core reset", 32'd0);

    $display("%0d cycles, %0d dram writes, %0d dram reads, %0d errors", cycle, u_dram.accepted_writes,
             u_dram.accepted_reads, errors);
    $display("RESULT %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

  // the whole run is bounded
  initial begin
    #(30000 * PERIOD);
    $display("ERROR: time-out");
    $display("RESULT FAIL");
    $finish;
  end

endmodule
