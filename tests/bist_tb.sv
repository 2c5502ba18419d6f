// Per-macro BIST result over AXI4-Lite

`timescale 1ns / 1ps

module bist_tb;

  import sre_pkg::*;

  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_BIST_FAIL = 12'h00C;
  localparam logic [11:0] REG_BIST_CYCLES = 12'h010;
  localparam int ST_CLEAR_BUSY = 0;
  localparam int ST_BIST_BUSY = 3;
  localparam int ST_BIST_DONE = 4;
  localparam int ST_BIST_REFUSED = 5;
  localparam int ST_IDLE = 6;
  localparam int ST_BIST_PASS = 8;
  localparam int CORE_RESET_CYCLES = 12;
  localparam int AXI_RESET_CYCLES = 6;
  localparam int BIST_LIMIT = 20000;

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

  // design
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic [3:0] ing_ready;
  logic egr_valid;
  logic [191:0] egr_data;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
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
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(4'hF),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in({SCAN_PORTS{1'b0}}),
    .scan_out(scan_out)
  );

  // macro names in BIST_FAIL order
  string macro_name[ALL_MACROS];
  string macro_path[ALL_MACROS];
  int macro_bits[ALL_MACROS];

  initial begin
    for (int bank = 0; bank < LANES; bank++) begin
      macro_name[bank] = $sformatf("directory bank %0d", bank);
      macro_path[bank] = $sformatf("g_bank[%0d].u_bank.u_sram.g_macro.u_macro", bank);
      macro_bits[bank] = DIR_BITS;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      macro_name[LANES + LANE_MACROS * lane] = $sformatf("lane %0d bitmap", lane);
      macro_path[LANES + LANE_MACROS * lane] = $sformatf("u_lane%0d.u_bitmap_sram.g_macro.u_macro", lane);
      macro_bits[LANES + LANE_MACROS * lane] = 32;
      for (int m = 0; m < SUM_MACROS; m++) begin
        macro_name[LANES + 1 + LANE_MACROS * lane + m] = $sformatf("lane %0d sums %0d", lane, m);
        macro_path[LANES + 1 + LANE_MACROS * lane + m] =
          $sformatf("u_lane%0d.g_sum[%0d].u_sum_sram.g_macro.u_macro", lane, m);
        macro_bits[LANES + 1 + LANE_MACROS * lane + m] = 64;
      end
    end
  end

  int error_count = 0;

  function automatic string pad(string text, int width);
    string padded;
    padded = text;
    while (padded.len() < width) begin
      padded = {padded, " "};
    end
    return padded;
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("bist: error at cycle %0d: %s", cycle, message);
  endfunction

  // AXI4-Lite master
  // Inputs change at the core falling edge inside axi_clk high, and the
  // ready and valid outputs seen there hold until the next AXI rising edge.
  int axi_timeout = 200;

  task automatic axi_step();
    @(posedge axi_clk);
    @(negedge core_clk);
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    bit aw_done;
    bit w_done;
    bit done;
    int waited;
    aw_done = 1'b0;
    w_done = 1'b0;
    done = 1'b0;
    waited = 0;
    axi_step();
    while (!done) begin
      s_axi_awvalid = !aw_done;
      s_axi_awaddr = addr;
      s_axi_wvalid = !w_done;
      s_axi_wdata = data;
      s_axi_bready = 1'b1;
      #0.01;
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid})) begin
        fail($sformatf("write to %h: unknown handshake output", addr));
        break;
      end
      aw_done |= s_axi_awvalid && s_axi_awready;
      w_done |= s_axi_wvalid && s_axi_wready;
      if (s_axi_bvalid) begin
        done = 1'b1;
        if (s_axi_bresp !== 2'b00) begin
          fail($sformatf("write to %h answered %b", addr, s_axi_bresp));
        end
      end
      axi_step();
      waited++;
      if (waited > axi_timeout) begin
        fail($sformatf("write to %h: no response", addr));
        break;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    bit ar_done;
    bit done;
    int waited;
    ar_done = 1'b0;
    done = 1'b0;
    waited = 0;
    data = 'x;
    axi_step();
    while (!done) begin
      s_axi_arvalid = !ar_done;
      s_axi_araddr = addr;
      s_axi_rready = 1'b1;
      #0.01;
      if ($isunknown({s_axi_arready, s_axi_rvalid})) begin
        fail($sformatf("read of %h: unknown handshake output", addr));
        break;
      end
      ar_done |= s_axi_arvalid && s_axi_arready;
      if (s_axi_rvalid) begin
        done = 1'b1;
        data = s_axi_rdata;
        if (s_axi_rresp !== 2'b00 || $isunknown(data)) begin
          fail($sformatf("read of %h answered %b with %h", addr, s_axi_rresp, data));
        end
      end
      axi_step();
      waited++;
      if (waited > axi_timeout) begin
        fail($sformatf("read of %h: no response", addr));
        break;
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  task automatic wait_status(int bit_index, bit value, int limit, string label, output logic [31:0] status);
    longint unsigned start;
    start = cycle;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[bit_index] === value) begin
        return;
      end
      if (cycle - start > limit || error_count > 0) begin
        fail($sformatf("%s: STATUS %h after %0d cycles", label, status, cycle - start));
        return;
      end
    end
  endtask

  initial begin
    int fault;
    int fault_bit;
    logic [31:0] status;
    logic [31:0] fail_bits;
    logic [31:0] cycles_read;
    logic [31:0] expected;
    int hits;

    // choose the faulty macro
    fault = -1;
    void'($value$plusargs("fault=%d", fault));
    fault_bit = 5;
    void'($value$plusargs("fault_bit=%d", fault_bit));
    #0;
    if (fault >= ALL_MACROS) begin
      fail($sformatf("no macro %0d", fault));
      fault = -1;
    end
    if (fault >= 0) begin
      sre_sram_fault_pkg::fault_path = macro_path[fault];
      sre_sram_fault_pkg::fault_row = -1;
      sre_sram_fault_pkg::fault_bit = fault_bit % macro_bits[fault];
      sre_sram_fault_pkg::fault_value = 1'b0;
      $display("bist: macro %0d (%s, %s) has bit %0d stuck at 0 in every row", fault, macro_name[fault],
               macro_path[fault], sre_sram_fault_pkg::fault_bit);
    end else begin
      $display("bist: every macro clean");
    end
    expected = fault >= 0 ? 32'(1) << fault : 32'h0;

    // power-on and directory clear
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    $display("bist: resets released at cycle %0d (%0d ps)", cycle, longint'($realtime * 1000.0));
    wait_status(ST_CLEAR_BUSY, 1'b0, 1000, "directory clear", status);
    $display("bist: directory clear done at cycle %0d", cycle);

    // close ingress, then start on the idle engine
    reg_write(REG_CTRL, 32'h0);
    wait_status(ST_IDLE, 1'b1, 1000, "idle before BIST", status);
    reg_write(REG_CTRL, 32'h0001_0000);
    $display("bist: start written at cycle %0d", cycle);
    reg_read(REG_STATUS, status);
    if (status[ST_BIST_REFUSED] !== 1'b0) begin
      fail($sformatf("start refused, STATUS %h", status));
    end
    wait_status(ST_BIST_DONE, 1'b1, BIST_LIMIT + 1000, "BIST run", status);
    $display("bist: done seen at cycle %0d", cycle);
    hits = sre_sram_fault_pkg::fault_hits;

    // results
    reg_read(REG_BIST_FAIL, fail_bits);
    reg_read(REG_BIST_CYCLES, cycles_read);
    reg_read(REG_STATUS, status);
    $display("bist: BIST_FAIL %h, BIST_CYCLES %0d, STATUS %h", fail_bits, cycles_read, status);
    $display("bist: %s %s %s %s %s", pad("bit", 4), pad("macro", 18), pad("result", 7), pad("expected", 9),
             "instance");
    for (int index = 0; index < ALL_MACROS; index++) begin
      $display("bist: %s %s %s %s %s", pad($sformatf("%0d", index), 4), pad(macro_name[index], 18),
               pad(fail_bits[index] === 1'b1 ? "fail" : fail_bits[index] === 1'b0 ? "pass" : "?", 7),
               pad(expected[index] ? "fail" : "pass", 9), macro_path[index]);
    end
    if (fault >= 0) begin
      $display("bist: faulty macro read %0d times", hits);
    end
    $display("FIGURE bist_cycles %0d", cycles_read);

    // verdict
    if (fail_bits !== expected) begin
      fail($sformatf("BIST_FAIL %h, expected %h", fail_bits, expected));
    end
    if (status[ST_BIST_PASS] !== (expected == 0)) begin
      fail($sformatf("bist_pass %b with BIST_FAIL %h", status[ST_BIST_PASS], fail_bits));
    end
    if (fault >= 0 && hits == 0) begin
      fail($sformatf("the faulty macro %s was never read", macro_path[fault]));
    end
    if (cycles_read === 'x || cycles_read == 0 || cycles_read >= BIST_LIMIT) begin
      fail($sformatf("BIST_CYCLES %0d", cycles_read));
    end
    if (error_count == 0) begin
      $display("BIST PASS");
    end else begin
      $display("BIST FAIL %0d errors", error_count);
    end
    $finish;
  end

  // watchdog
  initial begin
    repeat (BIST_LIMIT + 5000) @(posedge core_clk);
    $display("BIST FAIL watchdog after %0d cycles", cycle);
    $finish;
  end

endmodule
