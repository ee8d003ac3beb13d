// VECTOR_COUNT across its wrap and every carry, from deposited counter values, for Icarus
`timescale 1ns/1ps
module vector_count_wrap_tb;

  localparam real PERIOD_NS = 0.943;
  localparam logic [12:0] INFO_ADDRESS = 13'h0104;
  localparam logic [12:0] VECTOR_COUNT_ADDRESS = 13'h0108;
  localparam logic [1:0] OKAY = 2'b00;

  logic        clk;
  logic        rst_n;
  logic        feat_valid;
  logic [15:0] feat_id;
  logic [63:0] feat_data;
  wire         score_valid;
  wire  [15:0] score_value;
  wire  [15:0] score_id;
  logic        axi_clk;
  logic        axi_rst_n;
  logic        s_axi_awvalid;
  wire         s_axi_awready;
  logic [12:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  wire         s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  wire         s_axi_bvalid;
  logic        s_axi_bready;
  wire  [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  wire         s_axi_arready;
  logic [12:0] s_axi_araddr;
  wire         s_axi_rvalid;
  logic        s_axi_rready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  logic        scan_en;
  logic [16:0] scan_in;
  wire  [16:0] scan_out;

  signal_array dut (
    .clk(clk),
    .rst_n(rst_n),
    .feat_valid(feat_valid),
    .feat_id(feat_id),
    .feat_data(feat_data),
    .score_valid(score_valid),
    .score_value(score_value),
    .score_id(score_id),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int clock_edge;
  int faults = 0;
  int reads = 0;
  int fold;
  int last_accept;
  logic [31:0] expected_count;
  bit [3:0] wrap_seen;

  // Clocks: the even edges of clk are the AXI edges
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    clock_edge = -1;
    #(PERIOD_NS);
    forever begin
      clk = 1'b1;
      axi_clk = !axi_clk;
      clock_edge++;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
      #(PERIOD_NS / 2.0);
    end
  end

  // Watchdog
  initial begin
    #(PERIOD_NS * 40000);
    $display("vector_count_wrap_tb: the run did not finish by edge %0d", clock_edge);
    $display("VECTOR_COUNT_WRAP FAIL");
    $fatal(1, "watchdog expired");
  end

  // Loads the counter's registers with a value at one clk edge
  `include "vector_count_deposit.svh"

  function automatic void fault(string what);
    faults++;
    if (faults <= 20)
      $display("FAULT after edge %0d: %s", clock_edge, what);
  endfunction

  // Inputs change at the falling edge, between two edges
  task automatic next_edge();
    @(posedge clk);
    @(negedge clk);
  endtask

  task automatic send_vector();
    feat_valid = 1'b1;
    feat_id = 16'($urandom);
    feat_data = {$urandom, $urandom};
    next_edge();
    feat_valid = 1'b0;
    if (clock_edge - last_accept >= fold) begin
      last_accept = clock_edge;
      expected_count++;
    end
  endtask

  task automatic axi_read(input logic [12:0] address, output logic [31:0] data, output logic [1:0] resp);
    int limit;
    bit accepted;
    limit = clock_edge + 200;
    if (clock_edge % 2 == 0)
      next_edge();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    accepted = 0;
    while (!accepted && clock_edge < limit) begin
      accepted = s_axi_arready;
      next_edge();
      next_edge();
    end
    s_axi_arvalid = 1'b0;
    while (!s_axi_rvalid && clock_edge < limit) begin
      next_edge();
      next_edge();
    end
    data = s_axi_rdata;
    resp = s_axi_rresp;
    if (!accepted || !s_axi_rvalid) begin
      fault($sformatf("read of 0x%04h not answered", address));
      data = 'x;
      resp = 'x;
    end
    next_edge();
    next_edge();
  endtask

  task automatic check_count(string what);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(VECTOR_COUNT_ADDRESS, data, resp);
    reads++;
    if (resp !== OKAY || data !== expected_count)
      fault($sformatf("VECTOR_COUNT 0x%08h (RRESP %b) %s, expected 0x%08h", data, resp, what, expected_count));
    if (expected_count == 32'hFFFF_FFFE)
      wrap_seen[0] = 1;
    if (expected_count == 32'hFFFF_FFFF)
      wrap_seen[1] = 1;
    if (expected_count == 32'h0000_0000 && wrap_seen[1])
      wrap_seen[2] = 1;
    if (expected_count == 32'h0000_0001 && wrap_seen[2])
      wrap_seen[3] = 1;
  endtask

  task automatic load_count(logic [31:0] value);
    repeat (fold + 2)
      next_edge();
    deposit_count(value);
    expected_count = value;
  endtask

  task automatic core_reset();
    rst_n = 1'b0;
    next_edge();
    next_edge();
    rst_n = 1'b1;
    next_edge();
    expected_count = 0;
    last_accept = -1000;
  endtask

  initial begin
    logic [31:0] data;
    logic [1:0] resp;
    feat_valid = 1'b0;
    feat_id = '0;
    feat_data = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    wrap_seen = '0;
    last_accept = -1000;
    expected_count = 0;
    fold = 3;

    // Both resets
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait (clock_edge == 0);
    @(negedge clk);
    repeat (3)
      next_edge();
    axi_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (4)
      next_edge();

    axi_read(INFO_ADDRESS, data, resp);
    fold = data[15:8];
    if (resp !== OKAY || fold < 3 || fold > 5) begin
      fault($sformatf("INFO 0x%08h (RRESP %b)", data, resp));
      fold = 3;
    end
    check_count("after both resets");
    send_vector();
    check_count("after one vector");

    // Across the wrap, one vector at a time, with a drop right after the wrap
    load_count(32'hFFFF_FFF0);
    check_count("after the deposit");
    for (int n = 0; n < 20; n++) begin
      send_vector();
      if (n == 16)
        send_vector();
      check_count($sformatf("after %0d vectors from 0xFFFFFFF0", n + 1));
    end

    // Carry into each bit k, from bits k - 1 to 0 set
    for (int k = 1; k < 32; k++) begin
      load_count(32'hFFFF_FFFF >> (32 - k));
      check_count($sformatf("after depositing 2^%0d - 1", k));
      send_vector();
      check_count($sformatf("with the carry into bit %0d", k));
    end

    // Every bit from 1 to 0 and back at the wrap, twice
    load_count(32'hFFFF_FFFF);
    for (int n = 0; n < 2; n++) begin
      send_vector();
      check_count("at the wrap from 0xFFFFFFFF");
      load_count(32'hFFFF_FFFF);
    end

    // The AXI reset leaves the count, the core reset clears it
    load_count(32'hFFFF_FFFE);
    axi_rst_n = 1'b0;
    next_edge();
    next_edge();
    axi_rst_n = 1'b1;
    repeat (6)
      next_edge();
    check_count("after an AXI reset");
    send_vector();
    repeat (fold)
      next_edge();
    send_vector();
    check_count("across the wrap after an AXI reset");
    load_count(32'hFFFF_FFF0);
    core_reset();
    check_count("after a core reset from 0xFFFFFFF0");
    send_vector();
    check_count("after the core reset and one vector");

    if (wrap_seen != 4'b1111)
      fault($sformatf("the reads did not cover 0xFFFFFFFE, 0xFFFFFFFF, 0 and 1 in order (%b)", wrap_seen));
    $display("vector_count_wrap_tb: FOLD %0d, %0d VECTOR_COUNT reads, %0d faults, last edge %0d", fold, reads, faults,
             clock_edge);
    if (faults == 0 && reads > 80) begin
      $display("VECTOR_COUNT_WRAP PASS");
      $finish;
    end else begin
      $display("VECTOR_COUNT_WRAP FAIL");
      $fatal(1, "VECTOR_COUNT reads differ from the specification");
    end
  end

endmodule
