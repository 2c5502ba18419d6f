// Unknown control outputs after reset

`timescale 1ns / 1ps

module xcheck_tb;

  import sre_pkg::*;

  // Minimum reset lengths from the specification's section Resets
  localparam int CORE_RESET_CYCLES = 12;
  localparam int AXI_RESET_CYCLES = 6;
  localparam int WATCH_CYCLES = 400;

  // clocks
  // axi_clk toggles with every core rising edge, so it rises on every other one.
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  longint unsigned cycle = 0;

  initial begin
    forever begin
      #0.556;
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      #0.555;
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // idle inputs
  // Every data input is unknown while its valid is low, so no unknown can
  // reach a control output through a data path.
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic [3:0] ing_valid = '0;
  logic [3:0] ing_ready;
  logic [127:0] ing_data = 'x;
  logic egr_valid;
  logic [191:0] egr_data;
  logic [1:0] s_axi_bresp;
  logic [1:0] s_axi_rresp;
  logic [31:0] s_axi_rdata;
  logic s_axi_awready;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic s_axi_arready;
  logic s_axi_rvalid;
  logic [SCAN_PORTS-1:0] scan_out;

  plinth_sre dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .ing0_valid(ing_valid[0]),
    .ing0_ready(ing_ready[0]),
    .ing0_data(ing_data),
    .ing1_valid(ing_valid[1]),
    .ing1_ready(ing_ready[1]),
    .ing1_data(ing_data),
    .ing2_valid(ing_valid[2]),
    .ing2_ready(ing_ready[2]),
    .ing2_data(ing_data),
    .ing3_valid(ing_valid[3]),
    .ing3_ready(ing_ready[3]),
    .ing3_data(ing_data),
    .egr_valid(egr_valid),
    .egr_ready(1'b1),
    .egr_data(egr_data),
    .s_axi_awaddr(12'bx),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(32'bx),
    .s_axi_wstrb(4'bx),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b1),
    .s_axi_araddr(12'bx),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b1),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in({SCAN_PORTS{1'bx}}),
    .scan_out(scan_out)
  );

  // control outputs of the top and of each lane
  // scan_out and egr_data carry no meaning here and are left out.
  logic [LANES-1:0][LANE_MACROS+2:0] lane_outputs;

  assign lane_outputs[0] = {dut.u_lane0.op_credit, dut.u_lane0.op_idle, dut.u_lane0.fl_valid, dut.u_lane0.bist_fail};
  assign lane_outputs[1] = {dut.u_lane1.op_credit, dut.u_lane1.op_idle, dut.u_lane1.fl_valid, dut.u_lane1.bist_fail};
  assign lane_outputs[2] = {dut.u_lane2.op_credit, dut.u_lane2.op_idle, dut.u_lane2.fl_valid, dut.u_lane2.bist_fail};
  assign lane_outputs[3] = {dut.u_lane3.op_credit, dut.u_lane3.op_idle, dut.u_lane3.fl_valid, dut.u_lane3.bist_fail};

  int unknown_count = 0;
  int checked_cycles = 0;
  bit reporting = 1'b0;

  task automatic report_unknown(string name, string value);
    unknown_count++;
    if (reporting && unknown_count <= 20) begin
      $display("xcheck: cycle %0d: %s is %b", cycle, name, value);
    end
  endtask

  task automatic check_outputs();
    checked_cycles++;
    for (int s = 0; s < 4; s++) begin
      if ($isunknown(ing_ready[s])) report_unknown($sformatf("ing%0d_ready", s), $sformatf("%b", ing_ready[s]));
    end
    if ($isunknown(egr_valid)) report_unknown("egr_valid", $sformatf("%b", egr_valid));
    if ($isunknown(s_axi_awready)) report_unknown("s_axi_awready", $sformatf("%b", s_axi_awready));
    if ($isunknown(s_axi_wready)) report_unknown("s_axi_wready", $sformatf("%b", s_axi_wready));
    if ($isunknown(s_axi_bvalid)) report_unknown("s_axi_bvalid", $sformatf("%b", s_axi_bvalid));
    if ($isunknown(s_axi_bresp)) report_unknown("s_axi_bresp", $sformatf("%b", s_axi_bresp));
    if ($isunknown(s_axi_arready)) report_unknown("s_axi_arready", $sformatf("%b", s_axi_arready));
    if ($isunknown(s_axi_rvalid)) report_unknown("s_axi_rvalid", $sformatf("%b", s_axi_rvalid));
    if ($isunknown(s_axi_rresp)) report_unknown("s_axi_rresp", $sformatf("%b", s_axi_rresp));
    for (int lane = 0; lane < LANES; lane++) begin
      if ($isunknown(lane_outputs[lane])) begin
        report_unknown($sformatf("u_lane%0d {op_credit, op_idle, fl_valid, bist_fail}", lane), $sformatf("%b", lane_outputs[lane]));
      end
    end
  endtask

  // Sample the outputs just before each rising edge, for a number of cycles.
  task automatic watch(int cycles);
    repeat (cycles) begin
      @(posedge core_clk);
      #1.0;
      check_outputs();
    end
  endtask

  // Drive a reset low for its cycles of its own clock, with the other one high.
  task automatic pulse_core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_axi_reset();
    @(posedge axi_clk);
    @(negedge core_clk);
    axi_rst_n = 1'b0;
    repeat (AXI_RESET_CYCLES) @(posedge axi_clk);
    @(negedge core_clk);
    axi_rst_n = 1'b1;
  endtask

  initial begin
    bit ready_seen;
    int unknown_at_start;

    // Confirm the run starts from unknown state: some outputs must be unknown
    // before the resets reach them.
    @(negedge core_clk);
    check_outputs();
    unknown_at_start = unknown_count;
    unknown_count = 0;
    checked_cycles = 0;
    reporting = 1'b1;
    $display("xcheck: %0d unknown control output groups at the first falling edge", unknown_at_start);

    // power-on from unknown state, both resets at their minimum
    $display("xcheck: both resets low from time 0 (core %0d cycles, AXI %0d AXI cycles)",
             CORE_RESET_CYCLES, AXI_RESET_CYCLES);
    fork
      begin
        repeat (CORE_RESET_CYCLES - 1) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        // one AXI rising edge has passed with the first core edge
        repeat (AXI_RESET_CYCLES - 1) @(posedge axi_clk);
        @(negedge core_clk);
        axi_rst_n = 1'b1;
      end
    join
    $display("xcheck: resets released at cycle %0d (%0d ps), watching %0d cycles", cycle,
             longint'($realtime * 1000.0), WATCH_CYCLES);
    watch(WATCH_CYCLES);
    ready_seen = ing_ready === 4'b1111;
    $display("xcheck: after power-on, ing_ready %b, egr_valid %b, unknown so far %0d", ing_ready, egr_valid,
             unknown_count);

    // core reset alone
    $display("xcheck: core reset alone at cycle %0d", cycle);
    fork
      pulse_core_reset();
      watch(CORE_RESET_CYCLES + 2);
    join
    watch(WATCH_CYCLES);

    // AXI reset alone
    $display("xcheck: AXI reset alone at cycle %0d", cycle);
    fork
      pulse_axi_reset();
      watch(2 * AXI_RESET_CYCLES + 2);
    join
    watch(100);

    $display("xcheck: %0d cycles checked, %0d unknown samples", checked_cycles, unknown_count);
    if (unknown_at_start == 0) begin
      $display("XCHECK FAIL no output was unknown at the start, so the run did not start from unknown state");
    end else if (!ready_seen) begin
      $display("XCHECK FAIL ingress streams never opened after reset");
    end else if (unknown_count != 0) begin
      $display("XCHECK FAIL %0d unknown control output samples", unknown_count);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
