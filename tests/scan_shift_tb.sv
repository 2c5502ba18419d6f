// Scan shift through every chain

`timescale 1ns / 1ps

// Shift random bits through every chain from unknown state. A chain of L
// flops shows its first known bit after exactly L edges, and from then on
// each bit comes out L edges after it went in, inverted where the chain has
// an odd number of inversions. The expected lengths and inversions are read
// from the file given by +chains=FILE, one line "chain length inversions"
// per chain.
module scan_shift_check #(
  parameter int CHAINS = 24
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int EXTRA_BITS = 256;
  localparam int MAX_LENGTH = 4096;

  int length[CHAINS];
  int inversions[CHAINS];
  int first_known[CHAINS];
  int mismatches[CHAINS];
  int compared[CHAINS];
  bit sent[CHAINS][MAX_LENGTH + EXTRA_BITS + 1];

  // shift clock, 100 MHz
  initial begin
    clk = 1'b0;
    forever begin
      #5.0;
      clk = ~clk;
    end
  end

  // read the expected chains
  task automatic read_chains(output int longest, output bit ok);
    string path;
    int file;
    int chain;
    int chain_length;
    int chain_inversions;
    int read_count;
    ok = 1'b1;
    longest = 0;
    for (int index = 0; index < CHAINS; index++) begin
      length[index] = -1;
    end
    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan: no +chains file given");
      ok = 1'b0;
      return;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan: cannot open %s", path);
      ok = 1'b0;
      return;
    end
    forever begin
      read_count = $fscanf(file, "%d %d %d\n", chain, chain_length, chain_inversions);
      if (read_count != 3) break;
      if (chain < 0 || chain >= CHAINS || chain_length < 1 || chain_length > MAX_LENGTH) begin
        $display("scan: bad line for chain %0d, length %0d", chain, chain_length);
        ok = 1'b0;
        continue;
      end
      length[chain] = chain_length;
      inversions[chain] = chain_inversions;
      if (chain_length > longest) longest = chain_length;
    end
    $fclose(file);
    for (int index = 0; index < CHAINS; index++) begin
      if (length[index] < 0) begin
        $display("scan: no length for chain %0d", index);
        ok = 1'b0;
      end
    end
  endtask

  initial begin
    int longest;
    bit ok;
    int failed;
    int edges;

    // Shift unknown bits until the first drive, so every flop stays unknown.
    scan_in = 'x;
    read_chains(longest, ok);
    if (!ok) begin
      $display("SCAN FAIL chain list unreadable");
      $finish;
    end
    for (int index = 0; index < CHAINS; index++) begin
      first_known[index] = -1;
      mismatches[index] = 0;
      compared[index] = 0;
    end
    edges = longest + EXTRA_BITS;
    $display("scan: %0d chains, longest %0d flops, shifting %0d bits", CHAINS, longest, edges);

    // Drive at the falling edge and look just before the next rising edge,
    // after edge k. Bit k is the one taken at edge k.
    for (int edge_count = 1; edge_count <= edges; edge_count++) begin
      @(negedge clk);
      for (int index = 0; index < CHAINS; index++) begin
        sent[index][edge_count] = 1'($urandom);
        scan_in[index] = sent[index][edge_count];
      end
      @(posedge clk);
      #4.0;
      for (int index = 0; index < CHAINS; index++) begin
        if ($isunknown(scan_out[index])) begin
          if (first_known[index] >= 0) mismatches[index]++;
          continue;
        end
        if (first_known[index] < 0) first_known[index] = edge_count;
        if (edge_count >= length[index]) begin
          compared[index]++;
          if (scan_out[index] !== (sent[index][edge_count - length[index] + 1] ^ inversions[index][0])) begin
            mismatches[index]++;
          end
        end
      end
    end

    // report each chain
    failed = 0;
    for (int index = 0; index < CHAINS; index++) begin
      bit good;
      good = first_known[index] == length[index] && mismatches[index] == 0 && compared[index] >= EXTRA_BITS;
      $display("scan: chain %0d: expected %0d flops, first known bit after %0d edges, %0d bits compared, %0d wrong, %s",
               index, length[index], first_known[index], compared[index], mismatches[index], good ? "ok" : "FAIL");
      if (!good) failed++;
    end
    if (failed != 0) begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule

// the whole design with both clock ports on the shift clock
module scan_shift_tb;

  import sre_pkg::*;

  logic clk;
  logic [SCAN_PORTS-1:0] scan_in;
  logic [SCAN_PORTS-1:0] scan_out;

  scan_shift_check #(.CHAINS(SCAN_PORTS)) u_check (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  plinth_sre dut (
    .core_clk(clk),
    .core_rst_n(1'b0),
    .axi_clk(clk),
    .axi_rst_n(1'b0),
    .ing0_valid(1'b0),
    .ing0_ready(),
    .ing0_data(128'b0),
    .ing1_valid(1'b0),
    .ing1_ready(),
    .ing1_data(128'b0),
    .ing2_valid(1'b0),
    .ing2_ready(),
    .ing2_data(128'b0),
    .ing3_valid(1'b0),
    .ing3_ready(),
    .ing3_data(128'b0),
    .egr_valid(),
    .egr_ready(1'b0),
    .egr_data(),
    .s_axi_awaddr(12'b0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_wdata(32'b0),
    .s_axi_wstrb(4'b0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(),
    .s_axi_bresp(),
    .s_axi_bvalid(),
    .s_axi_bready(1'b0),
    .s_axi_araddr(12'b0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .s_axi_rvalid(),
    .s_axi_rready(1'b0),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule

// one lane alone
module scan_shift_lane_tb;

  import sre_pkg::*;

  logic clk;
  logic [LANE_SCAN_CHAINS-1:0] scan_in;
  logic [LANE_SCAN_CHAINS-1:0] scan_out;

  scan_shift_check #(.CHAINS(LANE_SCAN_CHAINS)) u_check (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  sre_lane dut (
    .core_clk(clk),
    .rst_n(1'b0),
    .op_valid(1'b0),
    .op_kind(2'b0),
    .op_final(1'b0),
    .op_bitmap(32'b0),
    .op_value(64'b0),
    .op_row(8'b0),
    .op_tag(14'b0),
    .op_job(8'b0),
    .op_evict_tag(14'b0),
    .op_evict_job(8'b0),
    .op_credit(),
    .op_idle(),
    .fl_valid(),
    .fl_data(),
    .fl_credit(1'b0),
    .bist_en(1'b0),
    .bist_ce(1'b0),
    .bist_we(1'b0),
    .bist_addr(8'b0),
    .bist_pattern(2'b0),
    .bist_check(1'b0),
    .bist_clear(1'b0),
    .bist_fail(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
