// Uncontended latency from ingress port to row write-back

`timescale 1ns / 1ps

module latency_tb;

  import sre_pkg::*;

  localparam logic [11:0] REG_JOB = 12'h100;
  localparam logic [7:0] JOB = 8'h5A;
  localparam int GAP_CYCLES = 40;
  localparam int INGRESS_BOUND = 7;
  localparam int WRITE_BOUND = 10;

  // clocks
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
  logic [3:0] ing_valid = '0;
  logic [3:0] ing_ready;
  logic [127:0] ing_data[4];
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
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_arready;
  logic [SCAN_PORTS-1:0] scan_out;

  initial begin
    for (int s = 0; s < 4; s++) begin
      ing_data[s] = '0;
    end
  end

  plinth_sre dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .ing0_valid(ing_valid[0]),
    .ing0_ready(ing_ready[0]),
    .ing0_data(ing_data[0]),
    .ing1_valid(ing_valid[1]),
    .ing1_ready(ing_ready[1]),
    .ing1_data(ing_data[1]),
    .ing2_valid(ing_valid[2]),
    .ing2_ready(ing_ready[2]),
    .ing2_data(ing_data[2]),
    .ing3_valid(ing_valid[3]),
    .ing3_ready(ing_ready[3]),
    .ing3_data(ing_data[3]),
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
    .s_axi_bready(1'b1),
    .s_axi_araddr(12'h0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b1),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in({SCAN_PORTS{1'b0}}),
    .scan_out(scan_out)
  );

  // Edges seen for each flit, by lane and row. A row is used by one flit only.
  longint ingress_edge[LANES][ROWS];
  longint port_edge[LANES][ROWS];
  longint write_edge[LANES][ROWS];

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int row = 0; row < ROWS; row++) begin
        ingress_edge[lane][row] = -1;
        port_edge[lane][row] = -1;
        write_edge[lane][row] = -1;
      end
    end
  end

  // record ingress transfers
  always @(posedge core_clk) begin
    for (int s = 0; s < 4; s++) begin
      if (ing_valid[s] && ing_ready[s] === 1'b1) begin
        ingress_edge[ing_data[s][97:96]][ing_data[s][105:98]] = longint'(cycle);
      end
    end
  end

  // record the lane port register's capture and the bitmap macro's write
  logic [LANES-1:0] port_valid;
  logic [LANES-1:0][ROW_BITS-1:0] port_row;
  logic [LANES-1:0] macro_write;
  logic [LANES-1:0][ROW_BITS-1:0] macro_row;

  assign port_valid = {dut.u_lane3.op_valid, dut.u_lane2.op_valid, dut.u_lane1.op_valid, dut.u_lane0.op_valid};
  assign port_row = {dut.u_lane3.op_row, dut.u_lane2.op_row, dut.u_lane1.op_row, dut.u_lane0.op_row};
  assign macro_write = {
    dut.u_lane3.u_bitmap_sram.g_macro.u_macro.ce_in && dut.u_lane3.u_bitmap_sram.g_macro.u_macro.we_in,
    dut.u_lane2.u_bitmap_sram.g_macro.u_macro.ce_in && dut.u_lane2.u_bitmap_sram.g_macro.u_macro.we_in,
    dut.u_lane1.u_bitmap_sram.g_macro.u_macro.ce_in && dut.u_lane1.u_bitmap_sram.g_macro.u_macro.we_in,
    dut.u_lane0.u_bitmap_sram.g_macro.u_macro.ce_in && dut.u_lane0.u_bitmap_sram.g_macro.u_macro.we_in};
  assign macro_row = {
    dut.u_lane3.u_bitmap_sram.g_macro.u_macro.addr_in, dut.u_lane2.u_bitmap_sram.g_macro.u_macro.addr_in,
    dut.u_lane1.u_bitmap_sram.g_macro.u_macro.addr_in, dut.u_lane0.u_bitmap_sram.g_macro.u_macro.addr_in};

  always @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (port_valid[lane] === 1'b1 && port_edge[lane][port_row[lane]] < 0) begin
        port_edge[lane][port_row[lane]] = longint'(cycle);
      end
      if (macro_write[lane] === 1'b1 && write_edge[lane][macro_row[lane]] < 0) begin
        write_edge[lane][macro_row[lane]] = longint'(cycle);
      end
    end
  end

  // AXI4-Lite write of one register
  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    bit aw_done;
    bit w_done;
    aw_done = 1'b0;
    w_done = 1'b0;
    @(posedge axi_clk);
    @(negedge core_clk);
    repeat (200) begin
      s_axi_awvalid = !aw_done;
      s_axi_awaddr = addr;
      s_axi_wvalid = !w_done;
      s_axi_wdata = data;
      #0.01;
      aw_done |= s_axi_awvalid && s_axi_awready === 1'b1;
      w_done |= s_axi_wvalid && s_axi_wready === 1'b1;
      if (s_axi_bvalid === 1'b1) begin
        break;
      end
      @(posedge axi_clk);
      @(negedge core_clk);
    end
    @(posedge axi_clk);
    @(negedge core_clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
  endtask

  // one flit of weight two on a stream, for a lane and a row
  task automatic send(int stream, int lane, int row);
    ing_data[stream] = {JOB, 14'd0, 8'(row), 2'(lane), 32'h0, 16'h3F80, 16'h3F80, 32'h0000_0101};
    ing_valid[stream] = 1'b1;
    forever begin
      bit taken;
      #0.01;
      taken = ing_ready[stream] === 1'b1;
      @(negedge core_clk);
      if (taken) break;
    end
    ing_valid[stream] = 1'b0;
  endtask

  initial begin
    int row;
    int count;
    int ingress_worst;
    int write_worst;
    int failures;
    int gap;
    bit seen_write[WRITE_BOUND + 8];

    // power-on
    repeat (20) @(negedge core_clk);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    reg_write(REG_JOB, {1'b1, 15'd0, JOB, 2'd0, 6'd4});
    while (ing_ready !== 4'b1111) begin
      @(negedge core_clk);
    end
    $display("latency: streams open at cycle %0d", cycle);

    // Send lone flits from every stream to every lane, on both lane phases.
    // Each flit waits until the previous one has been written back.
    row = 1;
    for (int pass = 0; pass < 2; pass++) begin
      for (int stream = 0; stream < 4; stream++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          gap = GAP_CYCLES + ((stream + lane + pass) % 2);
          repeat (gap) @(negedge core_clk);
          send(stream, lane, row);
          row++;
        end
      end
    end
    repeat (GAP_CYCLES) @(negedge core_clk);

    // measure
    ingress_worst = 0;
    write_worst = 0;
    failures = 0;
    count = 0;
    foreach (seen_write[index]) begin
      seen_write[index] = 1'b0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 1; index < row; index++) begin
        int to_port;
        int to_write;
        if (ingress_edge[lane][index] < 0) continue;
        count++;
        if (port_edge[lane][index] < 0 || write_edge[lane][index] < 0) begin
          $display("latency: lane %0d row %0d: taken at cycle %0d, never reached %s", lane, index,
                   ingress_edge[lane][index], port_edge[lane][index] < 0 ? "the lane port" : "write-back");
          failures++;
          continue;
        end
        to_port = int'(port_edge[lane][index] - ingress_edge[lane][index]);
        to_write = int'(write_edge[lane][index] - port_edge[lane][index]);
        $display("latency: lane %0d row %0d: ingress to lane port %0d, lane port to write-back %0d", lane, index,
                 to_port, to_write);
        if (to_port > ingress_worst) ingress_worst = to_port;
        if (to_write > write_worst) write_worst = to_write;
        if (to_write >= 0 && to_write < $size(seen_write)) seen_write[to_write] = 1'b1;
      end
    end
    $display("latency: %0d flits measured", count);
    for (int index = 0; index < $size(seen_write); index++) begin
      if (seen_write[index]) $display("latency: lane port to write-back of %0d cycles seen", index);
    end
    $display("FIGURE ingress_to_lane_port_cycles %0d", ingress_worst);
    $display("FIGURE lane_port_to_write_back_cycles %0d", write_worst);
    if (count != 32) begin
      $display("LATENCY FAIL %0d of 32 flits taken", count);
    end else if (failures != 0) begin
      $display("LATENCY FAIL %0d flits lost", failures);
    end else if (ingress_worst > INGRESS_BOUND || write_worst > WRITE_BOUND) begin
      $display("LATENCY FAIL worst %0d and %0d cycles against %0d and %0d", ingress_worst, write_worst,
               INGRESS_BOUND, WRITE_BOUND);
    end else begin
      $display("LATENCY PASS");
    end
    $finish;
  end

  // watchdog
  initial begin
    repeat (20000) @(posedge core_clk);
    $display("LATENCY FAIL watchdog");
    $finish;
  end

endmodule
