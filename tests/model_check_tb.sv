// Reference model arithmetic check

module model_check_tb;

  import sre_model_pkg::*;

  localparam int ADD_DEPTH = 16384;
  localparam int ROUND_DEPTH = 16384;
  localparam int WIDEN_DEPTH = 65537;
  localparam int REPORT_LIMIT = 10;

  logic [99:0] add_vectors[ADD_DEPTH];
  logic [51:0] round_vectors[ROUND_DEPTH];
  logic [51:0] widen_vectors[WIDEN_DEPTH];

  string directory;
  int passed;
  int failed;

  // Count one result and show the first mismatches of a file
  function automatic void record(bit ok, int index, string file, string text, ref int reported);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (reported < REPORT_LIMIT) begin
        $display("  MISMATCH %s vector %0d: %s", file, index, text);
      end
      reported++;
    end
  endfunction

  // Check that a file ended with its trailer and the right count
  function automatic void record_end(bit found, int count, int expected, string file);
    if (!found) begin
      failed++;
      $display("  ERROR %s: no end marker, file missing, truncated or too long", file);
    end else if (count != expected) begin
      failed++;
      $display("  ERROR %s: read %0d vectors, end marker says %0d", file, count, expected);
    end else begin
      $display("%s: %0d vectors checked", file, count);
    end
  endfunction

  task automatic check_add();
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] expected;
    logic [31:0] forward;
    logic [31:0] reverse;
    int reported;
    int count;
    bit found;
    reported = 0;
    count = 0;
    found = 0;
    for (int i = 0; i < ADD_DEPTH; i++) begin
      if (add_vectors[i][99:96] === 4'hF) begin
        found = 1;
        record_end(1, i, int'(add_vectors[i][31:0]), "fp32_add.vec");
        break;
      end
      if (add_vectors[i][99:96] !== 4'h1) begin
        break;
      end
      {a, b, expected} = add_vectors[i][95:0];
      forward = fp32_add(a, b);
      reverse = fp32_add(b, a);
      record(forward === expected && reverse === expected, i, "fp32_add.vec",
             $sformatf("%h + %h = %h, %h reversed, expected %h", a, b, forward, reverse, expected), reported);
      count++;
      if (count % 1000 == 0) begin
        $display("fp32_add.vec: %0d vectors", count);
      end
    end
    if (!found) begin
      record_end(0, count, 0, "fp32_add.vec");
    end
  endtask

  task automatic check_round();
    logic [31:0] value;
    logic [15:0] expected;
    logic [15:0] result;
    int reported;
    bit found;
    reported = 0;
    found = 0;
    for (int i = 0; i < ROUND_DEPTH; i++) begin
      if (round_vectors[i][51:48] === 4'hF) begin
        found = 1;
        record_end(1, i, int'(round_vectors[i][31:0]), "bf16_round.vec");
        break;
      end
      if (round_vectors[i][51:48] !== 4'h1) begin
        break;
      end
      {value, expected} = round_vectors[i][47:0];
      result = fp32_to_bf16(value);
      record(result === expected, i, "bf16_round.vec",
             $sformatf("%h rounds to %h, expected %h", value, result, expected), reported);
    end
    if (!found) begin
      record_end(0, 0, 0, "bf16_round.vec");
    end
  endtask

  task automatic check_widen();
    logic [15:0] value;
    logic [31:0] expected;
    logic [31:0] result;
    int reported;
    bit found;
    reported = 0;
    found = 0;
    for (int i = 0; i < WIDEN_DEPTH; i++) begin
      if (widen_vectors[i][51:48] === 4'hF) begin
        found = 1;
        record_end(1, i, int'(widen_vectors[i][31:0]), "bf16_widen.vec");
        break;
      end
      if (widen_vectors[i][51:48] !== 4'h1) begin
        break;
      end
      {value, expected} = widen_vectors[i][47:0];
      result = bf16_to_fp32(value);
      record(result === expected, i, "bf16_widen.vec",
             $sformatf("%h widens to %h, expected %h", value, result, expected), reported);
      if ((i + 1) % 16384 == 0) begin
        $display("bf16_widen.vec: %0d vectors", i + 1);
      end
    end
    if (!found) begin
      record_end(0, 0, 0, "bf16_widen.vec");
    end
  endtask

  task automatic check_popcount();
    int reported;
    int expected;
    logic [31:0] word;
    reported = 0;
    for (int i = 0; i < 33; i++) begin
      word = i == 32 ? 32'hFFFF_FFFF : (32'd1 << i) - 32'd1;
      expected = i;
      record(popcount32(word) == expected, i, "popcount",
             $sformatf("%h counts %0d", word, popcount32(word)), reported);
      record(popcount32({<<{word}}) == expected, i, "popcount",
             $sformatf("%h reversed counts %0d", word, popcount32({<<{word}})), reported);
    end
    $display("popcount: 66 words checked");
  endtask

  initial begin
    passed = 0;
    failed = 0;
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "tests/cases";
    end
    $display("reading vectors from %s", directory);

    // Clear the arrays, so that a short file ends at a word without a flag
    for (int i = 0; i < ADD_DEPTH; i++) begin
      add_vectors[i] = '0;
    end
    for (int i = 0; i < ROUND_DEPTH; i++) begin
      round_vectors[i] = '0;
    end
    for (int i = 0; i < WIDEN_DEPTH; i++) begin
      widen_vectors[i] = '0;
    end

    // binary32 add
    $readmemh({directory, "/fp32_add.vec"}, add_vectors);
    check_add();

    // rounding to BF16
    $readmemh({directory, "/bf16_round.vec"}, round_vectors);
    check_round();

    // widening from BF16
    $readmemh({directory, "/bf16_widen.vec"}, widen_vectors);
    check_widen();

    // bitmap weight
    check_popcount();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed > 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "model arithmetic check failed");
    end
  end

endmodule
