// Idle activity after configuration

`timescale 1ns / 1ps

module idle_tb;

  import sre_pkg::*;

  localparam logic [11:0] CTRL_ADDR = 12'h004;
  localparam logic [11:0] STATUS_ADDR = 12'h008;
  localparam logic [11:0] JOB_ADDR = 12'h100;
  localparam int CLEAR_BUSY_BIT = 0;
  localparam int IDLE_BIT = 6;
  localparam int OPEN_BIT = 7;

  // Minimum reset lengths from the specification's section Resets
  localparam int CORE_RESET_CYCLES = 12;
  localparam int AXI_RESET_CYCLES = 6;

  localparam int POLL_LIMIT = 2000;
  localparam int QUIET_CYCLES = 32;

  // The window opens and closes this long after a core rising edge, when every
  // net has settled from it, so the window holds exactly its clock cycles.
  localparam real EDGE_SETTLE_NS = 0.2;

  // clocks
  // axi_clk toggles with every core rising edge, so it rises on every other one.
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  longint unsigned cycle = 0;

  // Take the grade's core period, 1.111 ns unless +core_period_ps gives another.
  int core_period_ps = 1111;
  real high_ns;
  real low_ns;

  initial begin
    void'($value$plusargs("core_period_ps=%d", core_period_ps));
    low_ns = (core_period_ps - core_period_ps / 2) / 1000.0;
    high_ns = (core_period_ps / 2) / 1000.0;
    $display("idle: core period %0d ps", core_period_ps);
    forever begin
      #(low_ns);
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // design
  // The ingress data is held at zero, as a quiet bus would be while its valid is low.
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic [3:0] ing_ready;
  logic egr_valid;
  logic [191:0] egr_data;
  logic [11:0] awaddr = '0;
  logic awvalid = 1'b0;
  logic awready;
  logic [31:0] wdata = '0;
  logic wvalid = 1'b0;
  logic wready;
  logic [1:0] bresp;
  logic bvalid;
  logic bready = 1'b0;
  logic [11:0] araddr = '0;
  logic arvalid = 1'b0;
  logic arready;
  logic [31:0] rdata;
  logic [1:0] rresp;
  logic rvalid;
  logic rready = 1'b0;
  logic [SCAN_PORTS-1:0] scan_out;

  plinth_sre dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .ing0_valid(1'b0),
    .ing0_ready(ing_ready[0]),
    .ing0_data(128'b0),
    .ing1_valid(1'b0),
    .ing1_ready(ing_ready[1]),
    .ing1_data(128'b0),
    .ing2_valid(1'b0),
    .ing2_ready(ing_ready[2]),
    .ing2_data(128'b0),
    .ing3_valid(1'b0),
    .ing3_ready(ing_ready[3]),
    .ing3_data(128'b0),
    .egr_valid(egr_valid),
    .egr_ready(1'b1),
    .egr_data(egr_data),
    .s_axi_awaddr(awaddr),
    .s_axi_awvalid(awvalid),
    .s_axi_awready(awready),
    .s_axi_wdata(wdata),
    .s_axi_wstrb(4'hF),
    .s_axi_wvalid(wvalid),
    .s_axi_wready(wready),
    .s_axi_bresp(bresp),
    .s_axi_bvalid(bvalid),
    .s_axi_bready(bready),
    .s_axi_araddr(araddr),
    .s_axi_arvalid(arvalid),
    .s_axi_arready(arready),
    .s_axi_rdata(rdata),
    .s_axi_rresp(rresp),
    .s_axi_rvalid(rvalid),
    .s_axi_rready(rready),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in({SCAN_PORTS{1'b0}}),
    .scan_out(scan_out)
  );

  // control outputs of each lane
  logic [LANES-1:0][LANE_MACROS+2:0] lane_controls;

  assign lane_controls[0] = {dut.u_lane0.op_credit, dut.u_lane0.op_idle, dut.u_lane0.fl_valid, dut.u_lane0.bist_fail};
  assign lane_controls[1] = {dut.u_lane1.op_credit, dut.u_lane1.op_idle, dut.u_lane1.fl_valid, dut.u_lane1.bist_fail};
  assign lane_controls[2] = {dut.u_lane2.op_credit, dut.u_lane2.op_idle, dut.u_lane2.fl_valid, dut.u_lane2.bist_fail};
  assign lane_controls[3] = {dut.u_lane3.op_credit, dut.u_lane3.op_idle, dut.u_lane3.fl_valid, dut.u_lane3.bist_fail};

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20) begin
      $error("idle: cycle %0d: %s", cycle, message);
    end
  endfunction

  // AXI4-Lite master
  // Inputs change at the core falling edge inside axi_clk high. One task serves
  // both directions, and it ends once the response has been taken.
  task automatic access(bit write, logic [11:0] addr, logic [31:0] data, output logic [31:0] read_data);
    bit address_taken;
    bit data_taken;
    bit answered;
    int waited;
    address_taken = 1'b0;
    data_taken = !write;
    answered = 1'b0;
    read_data = 'x;
    for (waited = 0; waited < POLL_LIMIT && !answered; waited++) begin
      @(posedge axi_clk);
      @(negedge core_clk);
      awvalid = write && !address_taken;
      awaddr = addr;
      wvalid = write && !data_taken;
      wdata = data;
      bready = write;
      arvalid = !write && !address_taken;
      araddr = addr;
      rready = !write;
      #0.01;
      if (write) begin
        address_taken |= awvalid && awready === 1'b1;
        data_taken |= wvalid && wready === 1'b1;
        answered = bvalid === 1'b1;
        if (answered && bresp !== 2'b00) fail($sformatf("write of %h to %h answered %b", data, addr, bresp));
      end else begin
        address_taken |= arvalid && arready === 1'b1;
        answered = rvalid === 1'b1;
        read_data = rdata;
        if (answered && (rresp !== 2'b00 || $isunknown(rdata))) begin
          fail($sformatf("read of %h answered %b with %h", addr, rresp, rdata));
        end
      end
    end
    if (!answered) fail($sformatf("no response to the access of %h", addr));

    // Hold the last handshake until the AXI edge that takes it.
    @(posedge axi_clk);
    @(negedge core_clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    arvalid = 1'b0;
    rready = 1'b0;
  endtask

  task automatic write_register(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, addr, data, unused);
  endtask

  task automatic read_register(logic [11:0] addr, output logic [31:0] data);
    access(1'b0, addr, 32'b0, data);
  endtask

  // Poll STATUS until the given bits hold the given values.
  task automatic wait_status(logic [31:0] mask, logic [31:0] want, string label);
    logic [31:0] status;
    longint unsigned start;
    start = cycle;
    do begin
      read_register(STATUS_ADDR, status);
      if (cycle - start > POLL_LIMIT) begin
        fail($sformatf("%s: STATUS %h after %0d cycles", label, status, cycle - start));
        return;
      end
    end while ((status & mask) !== want);
    $display("idle: %s at cycle %0d, STATUS %h", label, cycle, status);
  endtask

  // Check the control outputs once, in the middle of a cycle.
  task automatic check_outputs();
    if ($isunknown({ing_ready, egr_valid, awready, wready, bvalid, bresp, arready, rvalid, rresp})) begin
      fail($sformatf("unknown top control output: ing_ready %b egr_valid %b aw/w/b %b%b%b%b ar/r %b%b%b",
                     ing_ready, egr_valid, awready, wready, bvalid, bresp, arready, rvalid, rresp));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      logic [LANE_MACROS+2:0] controls;
      controls = lane_controls[lane];
      if ($isunknown(controls)) begin
        fail($sformatf("unknown control output of u_lane%0d {op_credit, op_idle, fl_valid, bist_fail}: %b", lane,
                       controls));
      end
    end
    if (egr_valid === 1'b1) fail("egr_valid rose in the idle window");
    if (ing_ready !== 4'b1111) fail($sformatf("ingress closed in the idle window, ing_ready %b", ing_ready));
  endtask

  initial begin
    string activity_file;
    int window_cycles;
    real window_start;
    real window_end;
    logic [31:0] ctrl;

    if (!$value$plusargs("activity=%s", activity_file)) begin
      $fatal(1, "idle: no +activity=FILE given");
    end
    window_cycles = 2000;
    void'($value$plusargs("idle_cycles=%d", window_cycles));

    // release both resets at their minimum lengths
    $display("idle: resets low for %0d core and %0d AXI cycles", CORE_RESET_CYCLES, AXI_RESET_CYCLES);
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (AXI_RESET_CYCLES) @(posedge axi_clk);
        @(negedge core_clk);
        axi_rst_n = 1'b1;
      end
    join
    $display("idle: resets released at cycle %0d (%.3f ns)", cycle, $realtime);

    // directory clear
    wait_status(32'h1 << CLEAR_BUSY_BIT, 32'h0, "directory clear done");

    // Configure as the workload does: two jobs of four contributions and the ingress open.
    write_register(JOB_ADDR + 12'h000, {1'b1, 15'd0, 8'h2A, 2'd0, 6'd4});
    write_register(JOB_ADDR + 12'h014, {1'b1, 15'd0, 8'hAA, 2'd0, 6'd4});
    write_register(CTRL_ADDR, 32'h1);
    read_register(CTRL_ADDR, ctrl);
    if (ctrl !== 32'h1) fail($sformatf("CTRL reads %h after the write of 1", ctrl));
    wait_status((32'h1 << IDLE_BIT) | (32'h1 << OPEN_BIT), (32'h1 << IDLE_BIT) | (32'h1 << OPEN_BIT),
                "engine idle with the ingress open");
    $display("idle: configured at cycle %0d", cycle);
    repeat (QUIET_CYCLES) @(posedge core_clk);

    // idle window
    @(posedge core_clk);
    #(EDGE_SETTLE_NS);
    window_start = $realtime;
    $dumpfile(activity_file);
    $dumpvars(0, dut);
    $display("idle: window of %0d cycles opened at %.3f ns, cycle %0d", window_cycles, window_start, cycle);
    for (int step = 1; step <= window_cycles; step++) begin
      @(negedge core_clk);
      check_outputs();
      @(posedge core_clk);
      if (step % 500 == 0) $display("idle: %0d of %0d cycles", step, window_cycles);
    end
    #(EDGE_SETTLE_NS);

    // Write every value at the close, so the activity file ends exactly there.
    $dumpall;
    $dumpflush;
    window_end = $realtime;
    $display("idle: window closed at %.3f ns, cycle %0d", window_end, cycle);
    $display("idle: window %.3f to %.3f ns, %0d cycles", window_start, window_end, window_cycles);

    if (failures == 0) begin
      $display("IDLE PASS");
    end else begin
      $display("IDLE FAIL %0d errors", failures);
    end
    $finish;
  end

  // watchdog, well past configuration and the window
  initial begin
    int limit;
    limit = 2000;
    void'($value$plusargs("idle_cycles=%d", limit));
    repeat (limit + 20000) @(posedge core_clk);
    $fatal(1, "idle: watchdog after %0d cycles", cycle);
  end

endmodule
