// Plinth-SRE lane

module sre_lane
  import sre_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        rst_n,

  input  logic                        op_valid,
  input  logic [1:0]                  op_kind,
  input  logic                        op_final,
  input  logic [31:0]                 op_bitmap,
  input  logic [63:0]                 op_value,
  input  logic [ROW_BITS-1:0]         op_row,
  input  logic [TAG_BITS-1:0]         op_tag,
  input  logic [JOB_BITS-1:0]         op_job,
  input  logic [TAG_BITS-1:0]         op_evict_tag,
  input  logic [JOB_BITS-1:0]         op_evict_job,
  output logic                        op_credit,
  output logic                        op_idle,

  output logic                        fl_valid,
  output logic [EGR_BITS-1:0]         fl_data,
  input  logic                        fl_credit,

  input  logic                        bist_en,
  input  logic                        bist_ce,
  input  logic                        bist_we,
  input  logic [ROW_BITS-1:0]         bist_addr,
  input  logic [1:0]                  bist_pattern,
  input  logic                        bist_check,
  input  logic                        bist_clear,
  output logic [LANE_MACROS-1:0]      bist_fail,

  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out
);

  localparam int FLUSH_DEPTH = 8;
  localparam int FLUSH_SLOT_BITS = $clog2(FLUSH_DEPTH);
  localparam int FLUSH_COUNT_BITS = $clog2(FLUSH_DEPTH + 1);
  localparam int VALUES = 4;
  localparam int REACH = MAX_INGRESS_WEIGHT + 1;

  typedef struct packed {
    logic [1:0]          kind;
    logic                is_final;
    logic [31:0]         bitmap;
    logic [63:0]         value;
    logic [ROW_BITS-1:0] row;
    logic [TAG_BITS-1:0] tag;
    logic [JOB_BITS-1:0] job;
    logic [TAG_BITS-1:0] evict_tag;
    logic [JOB_BITS-1:0] evict_job;
  } lane_op_t;

  // Tie the scan outputs, since the chains are stitched after synthesis.
  assign scan_out = '0;

  // register reset and port inputs
  logic     rst_n_q;
  logic     reset;
  logic     port_valid;
  lane_op_t port_op;
  logic     fl_credit_q;

  always_ff @(posedge core_clk) begin
    rst_n_q <= rst_n;
    port_valid <= op_valid;
    fl_credit_q <= fl_credit;
  end

  always_ff @(posedge core_clk) begin
    if (op_valid) begin
      port_op <= {op_kind, op_final, op_bitmap, op_value, op_row, op_tag, op_job, op_evict_tag, op_evict_job};
    end
  end

  assign reset = !rst_n_q;

  logic                bist_en_q;
  logic                bist_ce_q;
  logic                bist_we_q;
  logic [ROW_BITS-1:0] bist_addr_q;
  logic [1:0]          bist_pattern_q;
  logic                bist_check_q;
  logic                bist_clear_q;

  // Keep the select, check and clear running, since they have no reset and
  // must take the zeros that the top drives after reset.
  always_ff @(posedge core_clk) begin
    bist_en_q <= bist_en;
    bist_check_q <= bist_check;
    bist_clear_q <= bist_clear;
  end

  // Load the commands only during a run, since the collar and the compare
  // read them at no other time.
  always_ff @(posedge core_clk) begin
    if (bist_en) begin
      bist_ce_q <= bist_ce;
      bist_we_q <= bist_we;
      bist_addr_q <= bist_addr;
      bist_pattern_q <= bist_pattern;
    end
  end

  // Reads take even and writes odd cycles of the phase, and read and
  // write-back are seven cycles apart, so they never meet on a macro.
  logic phase;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // queue ops at L1
  logic     port_live;
  logic     head_valid;
  lane_op_t head;
  logic     queue_empty;
  logic     issue;

  assign port_live = port_valid && !reset;

  sre_lane_queue #(
    .WIDTH($bits(lane_op_t)),
    .DEPTH(OP_QUEUE)
  ) u_queue (
    .clk       (core_clk),
    .reset     (reset),
    .in_valid  (port_live),
    .in_op     (port_op),
    .pop       (issue),
    .head_valid(head_valid),
    .head_op   (head),
    .empty     (queue_empty)
  );

  // declare stage flags and rows
  logic                s2_valid;
  logic                s3_valid;
  logic                s4_valid;
  logic                s5_valid;
  logic                s6_valid;
  logic                s7_valid;
  logic                s8_valid;
  logic                s9_valid;
  logic [ROW_BITS-1:0] s3_row;
  logic [ROW_BITS-1:0] s5_row;
  logic [ROW_BITS-1:0] s7_row;
  logic [31:0]         s7_bitmap;
  logic                s7_final;

  // declare flush FIFO status
  logic [FLUSH_COUNT_BITS-1:0] committed;
  logic [FLUSH_SLOT_BITS-1:0]  alloc_slot;

  // issue at L2
  logic       hazard;
  logic       match_two;
  logic       match_three;
  logic [1:0] need;
  logic       room;

  // An op directly behind one on the same row waits one issue slot,
  // because that row's sums are not yet in the write data register when
  // its gather runs. Ops two or three slots behind take forwarded state.
  assign hazard = s3_valid && (s3_row == head.row);
  assign match_two = s5_valid && (s5_row == head.row);
  assign match_three = s7_valid && (s7_row == head.row);

  // reserve the flushes that the op can still make
  assign need = {1'b0, head.kind != OP_ALLOC} + {1'b0, head.is_final && (head.kind != OP_DRAIN)};
  // The op needs at most two flushes, so the room is a compare of the
  // committed count with a constant that the need selects, with no sum in
  // front of it.
  assign room = (need == 2'd0) ? (committed <= FLUSH_COUNT_BITS'(FLUSH_DEPTH))
              : (need == 2'd1) ? (committed <= FLUSH_COUNT_BITS'(FLUSH_DEPTH - 1))
              : (committed <= FLUSH_COUNT_BITS'(FLUSH_DEPTH - 2));

  assign issue = head_valid && phase && !hazard && room && !bist_en_q && !reset;

  lane_op_t s2_op;
  logic     s2_fwd_two;
  logic     s2_fwd_three;

  always_ff @(posedge core_clk) begin
    if (issue) begin
      s2_op <= head;
      s2_fwd_two <= match_two;
      s2_fwd_three <= match_three && !match_two;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      s7_valid <= 1'b0;
      s8_valid <= 1'b0;
      s9_valid <= 1'b0;
      op_credit <= 1'b0;
    end else begin
      s2_valid <= issue;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
      s7_valid <= s6_valid;
      s8_valid <= s7_valid;
      s9_valid <= s8_valid;
      op_credit <= issue;
    end
  end

  // Rank the incoming bits at L3 (a DRAIN carries no flit). Each rank is a
  // thermometer count of the bits below, saturating at VALUES: bit m is set
  // when at least m bits lie below. A parallel prefix builds them from the
  // op's bitmap itself, and a DRAIN clears the positions only at the end, so
  // that the kind does not lie in front of the prefix.
  logic                         in_drain;
  logic [31:0]                  in_bits;
  logic [5:0][31:0][VALUES:1]   in_span;
  logic [31:0][VALUES:1]        in_rank;

  assign in_drain = s2_op.kind == OP_DRAIN;
  assign in_bits = in_drain ? '0 : s2_op.bitmap;

  // in_span[l][b] counts the bits b-2^l+1 to b
  always_comb begin
    for (int b = 0; b < 32; b++) begin
      in_span[0][b] = VALUES'(s2_op.bitmap[b]);
    end
    for (int l = 1; l <= 5; l++) begin
      for (int b = 0; b < 32; b++) begin
        if (b >= (1 << (l - 1))) begin
          for (int m = 1; m <= VALUES; m++) begin
            in_span[l][b][m] = in_span[l-1][b][m] | in_span[l-1][b - (1 << (l - 1))][m];
            for (int x = 1; x < m; x++) begin
              in_span[l][b][m] = in_span[l][b][m] | (in_span[l-1][b][x] & in_span[l-1][b - (1 << (l - 1))][m-x]);
            end
          end
        end else begin
          in_span[l][b] = in_span[l-1][b];
        end
      end
    end
    in_rank[0] = '0;
    for (int b = 1; b < 32; b++) begin
      in_rank[b] = in_span[5][b-1];
    end
  end

  // find the position of each incoming value's bit
  logic [4:0]        in_pos [VALUES];
  logic [VALUES-1:0] in_present;

  always_comb begin
    for (int i = 0; i < VALUES; i++) begin
      in_pos[i] = '0;
      in_present[i] = 1'b0;
      for (int b = 0; b < 32; b++) begin
        if (s2_op.bitmap[b] && ((i == 0) || in_rank[b][(i == 0) ? 1 : i]) && !in_rank[b][i+1]) begin
          in_pos[i] = in_pos[i] | 5'(b);
          in_present[i] = 1'b1;
        end
      end
      if (in_drain) begin
        in_pos[i] = '0;
        in_present[i] = 1'b0;
      end
    end
  end

  logic [1:0]          s3_kind;
  logic                s3_final;
  logic [31:0]         s3_in_bits;
  logic [4:0]          s3_pos [VALUES];
  logic [VALUES-1:0]   s3_present;
  logic [63:0]         s3_value;
  logic [TAG_BITS-1:0] s3_tag;
  logic [JOB_BITS-1:0] s3_job;
  logic [TAG_BITS-1:0] s3_part_tag;
  logic [JOB_BITS-1:0] s3_part_job;
  logic                s3_fwd_two;
  logic                s3_fwd_three;

  always_ff @(posedge core_clk) begin
    if (s2_valid) begin
      s3_pos <= in_pos;
      s3_present <= in_present;
      s3_kind <= s2_op.kind;
      s3_final <= s2_op.is_final;
      s3_in_bits <= in_bits;
      s3_value <= s2_op.value;
      s3_row <= s2_op.row;
      s3_tag <= s2_op.tag;
      s3_job <= s2_op.job;
      s3_part_tag <= (s2_op.kind == OP_HIT) ? s2_op.tag : s2_op.evict_tag;
      s3_part_job <= (s2_op.kind == OP_HIT) ? s2_op.job : s2_op.evict_job;
      s3_fwd_two <= s2_fwd_two;
      s3_fwd_three <= s2_fwd_three;
    end
  end

  // read and write the row macros
  logic [31:0]              bitmap_rdata;
  logic [SUM_MACROS*64-1:0] sums_rdata;
  logic [31:0]              bist_bitmap_wdata;
  logic [63:0]              bist_sums_wdata;
  logic                     macro_read;
  logic                     macro_write;
  logic                     macro_ce;
  logic [ROW_BITS-1:0]      macro_addr;

  logic [31:0]              wd_bitmap;
  logic                     wd_final;
  logic [ROW_BITS-1:0]      wd_row;
  logic [TAG_BITS-1:0]      wd_tag;
  logic [JOB_BITS-1:0]      wd_job;
  logic [FLUSH_SLOT_BITS-1:0] wd_slot;
  logic [SLOTS*32-1:0]      wd_sums;

  assign macro_read = s2_valid;
  assign macro_write = s9_valid;
  assign macro_ce = macro_read || macro_write;
  assign macro_addr = macro_write ? wd_row : s2_op.row;

  sre_sram #(
    .WIDTH(32)
  ) u_bitmap_sram (
    .clk       (core_clk),
    .ce        (macro_ce),
    .we        (macro_write),
    .addr      (macro_addr),
    .wdata     (wd_final ? 32'd0 : wd_bitmap),
    .rdata     (bitmap_rdata),
    .bist_en   (bist_en_q),
    .bist_ce   (bist_ce_q),
    .bist_we   (bist_we_q),
    .bist_addr (bist_addr_q),
    .bist_wdata(bist_bitmap_wdata)
  );

  for (genvar m = 0; m < SUM_MACROS; m++) begin : g_sum
    sre_sram #(
      .WIDTH(64)
    ) u_sum_sram (
      .clk       (core_clk),
      .ce        (macro_ce),
      .we        (macro_write),
      .addr      (macro_addr),
      .wdata     (wd_sums[64*m +: 64]),
      .rdata     (sums_rdata[64*m +: 64]),
      .bist_en   (bist_en_q),
      .bist_ce   (bist_ce_q),
      .bist_we   (bist_we_q),
      .bist_addr (bist_addr_q),
      .bist_wdata(bist_sums_wdata)
    );
  end

  // Capture read data at L4 only after a read, functional or BIST. The enable
  // must go to a clock gate, so no gate lies in front of the data pins.
  logic [31:0]              s4_rd_bitmap;
  logic [SUM_MACROS*64-1:0] s4_rd_sums;
  logic                     bist_read;

  always_ff @(posedge core_clk) begin
    if (s3_valid || bist_read) begin
      s4_rd_bitmap <= bitmap_rdata;
      s4_rd_sums <= sums_rdata;
    end
  end

  // carry incoming positions through L4
  logic [1:0]          s4_kind;
  logic                s4_final;
  logic [31:0]         s4_in_bits;
  logic [4:0]          s4_pos [VALUES];
  logic [VALUES-1:0]   s4_present;
  logic [63:0]         s4_value;
  logic [ROW_BITS-1:0] s4_row;
  logic [TAG_BITS-1:0] s4_tag;
  logic [JOB_BITS-1:0] s4_job;
  logic [TAG_BITS-1:0] s4_part_tag;
  logic [JOB_BITS-1:0] s4_part_job;
  logic                s4_fwd_two;
  logic                s4_fwd_three;
  logic [63:0]         in_flushed;

  // flush subnormal BF16 inputs to zero of their sign
  always_comb begin
    for (int i = 0; i < VALUES; i++) begin
      if (s3_value[16*i+7 +: 8] == 8'd0) begin
        in_flushed[16*i +: 16] = {s3_value[16*i+15], 15'd0};
      end else begin
        in_flushed[16*i +: 16] = s3_value[16*i +: 16];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (s3_valid) begin
      s4_pos <= s3_pos;
      s4_present <= s3_present;
      s4_kind <= s3_kind;
      s4_final <= s3_final;
      s4_in_bits <= s3_in_bits;
      s4_value <= in_flushed;
      s4_row <= s3_row;
      s4_tag <= s3_tag;
      s4_job <= s3_job;
      s4_part_tag <= s3_part_tag;
      s4_part_job <= s3_part_job;
      s4_fwd_two <= s3_fwd_two;
      s4_fwd_three <= s3_fwd_three;
    end
  end

  // Take a forwarded bitmap into L4 already, from the op two slots ahead
  // (then at L7) or three slots ahead (in the write data register), so that
  // L5 has only one select in front of its popcounts.
  logic [31:0]           fwd_bits;
  logic [1:0][3:0][9:1]  stored_span;
  logic [31:0]           s4_fwd_bits;
  logic [3:0]            s4_fwd_sel;
  logic [1:0][3:0][9:1]  s4_span;

  assign fwd_bits = s3_fwd_two ? (s7_final ? '0 : s7_bitmap) : (wd_final ? '0 : wd_bitmap);

  always_ff @(posedge core_clk) begin
    if (s3_valid) begin
      s4_fwd_bits <= fwd_bits;
      s4_fwd_sel <= {4{s3_fwd_two || s3_fwd_three}};
    end
  end

  // pick the newest stored bitmap at L5
  logic [31:0] stored_bits;

  // Four copies of the select each drive eight bits of it, since every
  // stored bit fans out to the counts of the pick.
  for (genvar q = 0; q < 4; q++) begin : g_stored
    assign stored_bits[8*q +: 8] = s4_fwd_sel[q] ? s4_fwd_bits[8*q +: 8] : s4_rd_bitmap[8*q +: 8];
  end

  // Count the stored bitmap of L4 in each half, from its registers, so that
  // the read data reaches its first register through no gate. Only the bits
  // that the pick reads are kept.
  for (genvar h = 0; h < 2; h++) begin : g_half
    sre_popcount #(
      .WIDTH(16),
      .LIMIT(SLOTS + 1)
    ) u_count (
      .bits(stored_bits[16*h +: 16]),
      .span(stored_span[h])
    );
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      s4_span[h] = {stored_span[h][3][9:1], 1'b0, stored_span[h][2][8:1], 1'b0, stored_span[h][1][8:1], 5'd0,
                    stored_span[h][0][4:1]};
    end
  end

  // place the union in slots at L5
  logic [VALUES-1:0][4:0]       in_pos_packed;
  logic [SLOTS-1:0][REACH-1:0]  pick_stored;
  logic [SLOTS-1:0][VALUES-1:0] pick_in;
  logic                         overflow;
  logic                         merge;

  always_comb begin
    for (int i = 0; i < VALUES; i++) begin
      in_pos_packed[i] = s4_pos[i];
    end
  end

  sre_slot_pick #(
    .VALUES(VALUES),
    .REACH (REACH)
  ) u_pick (
    .stored     (stored_bits),
    .half_span  (s4_span),
    .pos        (in_pos_packed),
    .present    (s4_present),
    .hit        (s4_kind == OP_HIT),
    .pick_stored(pick_stored),
    .pick_in    (pick_in),
    .overflow   (overflow),
    .merge      (merge)
  );

  logic [SLOTS-1:0][REACH-1:0]  s5_pick_stored;
  logic [SLOTS-1:0][VALUES-1:0] s5_pick_in;
  logic [31:0]         s5_stored_bits;
  logic [31:0]         s5_new_bits;
  logic                s5_partial;
  logic                s5_final;
  logic                s5_give_back;
  logic [63:0]         s5_value;
  logic [TAG_BITS-1:0] s5_tag;
  logic [JOB_BITS-1:0] s5_job;
  logic [TAG_BITS-1:0] s5_part_tag;
  logic [JOB_BITS-1:0] s5_part_job;
  logic                s5_fwd_two;
  logic [SLOTS*32-1:0] s5_sums;

  always_ff @(posedge core_clk) begin
    if (s4_valid) begin
      s5_pick_stored <= pick_stored;
      s5_pick_in <= pick_in;
      s5_stored_bits <= stored_bits;
      s5_new_bits <= merge ? (stored_bits | s4_in_bits) : s4_in_bits;
      s5_partial <= (s4_kind == OP_CONFLICT) || (s4_kind == OP_DRAIN) || overflow;
      s5_final <= s4_final && (s4_kind != OP_DRAIN);
      s5_give_back <= merge;
      s5_value <= s4_value;
      s5_row <= s4_row;
      s5_tag <= s4_tag;
      s5_job <= s4_job;
      s5_part_tag <= s4_part_tag;
      s5_part_job <= s4_part_job;
      s5_fwd_two <= s4_fwd_two;
      s5_sums <= s4_fwd_three ? wd_sums : s4_rd_sums[SLOTS*32-1:0];
    end
  end

  // gather operands into union slots at L6
  logic [SLOTS*32-1:0] stored_sums;
  logic [31:0]         operand_stored [SLOTS];
  logic [31:0]         operand_in [SLOTS];
  logic [SLOTS-1:0]    has_stored;
  logic [SLOTS-1:0]    has_in;
  logic [31:0]         slot_sum [SLOTS];

  assign stored_sums = s5_fwd_two ? wd_sums : s5_sums;

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      operand_stored[j] = '0;
      operand_in[j] = '0;
      for (int d = 0; d < REACH; d++) begin
        if (j >= d) begin
          operand_stored[j] = operand_stored[j] | (stored_sums[32*(j-d) +: 32] & {32{s5_pick_stored[j][d]}});
        end
      end
      for (int i = 0; i < VALUES; i++) begin
        operand_in[j] = operand_in[j] | ({s5_value[16*i +: 16], 16'd0} & {32{s5_pick_in[j][i]}});
      end
      has_stored[j] = s5_pick_stored[j] != '0;
      has_in[j] = s5_pick_in[j] != '0;
    end
  end

  // add per slot from L6 to L9
  for (genvar j = 0; j < SLOTS; j++) begin : g_slot
    sre_fp32_add u_add (
      .clk      (core_clk),
      .load_l6  (s5_valid),
      .load_l7  (s6_valid),
      .load_l8  (s7_valid),
      .a        (operand_stored[j]),
      .b        (operand_in[j]),
      .a_present(has_stored[j]),
      .b_present(has_in[j]),
      .sum      (slot_sum[j])
    );
  end

  // hold the partial block and allocate entries
  logic                       part_valid;
  logic [FLUSH_SLOT_BITS-1:0] part_slot;
  logic [31:0]                part_bitmap;
  logic [SLOTS*32-1:0]        part_sums;
  logic [ROW_BITS-1:0]        part_row;
  logic [TAG_BITS-1:0]        part_tag;
  logic [JOB_BITS-1:0]        part_job;
  logic [1:0]                 allocate;

  assign allocate = s5_valid ? ({1'b0, s5_partial} + {1'b0, s5_final}) : 2'd0;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= s5_valid && s5_partial;
    end
  end

  always_ff @(posedge core_clk) begin
    if (s5_valid && s5_partial) begin
      part_slot <= alloc_slot;
      part_bitmap <= s5_stored_bits;
      part_sums <= stored_sums;
      part_row <= s5_row;
      part_tag <= s5_part_tag;
      part_job <= s5_part_job;
    end
  end

  // carry op fields beside the adders
  logic [31:0]                s6_bitmap;
  logic                       s6_final;
  logic [ROW_BITS-1:0]        s6_row;
  logic [TAG_BITS-1:0]        s6_tag;
  logic [JOB_BITS-1:0]        s6_job;
  logic [FLUSH_SLOT_BITS-1:0] s6_slot;
  logic [TAG_BITS-1:0]        s7_tag;
  logic [JOB_BITS-1:0]        s7_job;
  logic [FLUSH_SLOT_BITS-1:0] s7_slot;
  logic [31:0]                s8_bitmap;
  logic                       s8_final;
  logic [ROW_BITS-1:0]        s8_row;
  logic [TAG_BITS-1:0]        s8_tag;
  logic [JOB_BITS-1:0]        s8_job;
  logic [FLUSH_SLOT_BITS-1:0] s8_slot;

  always_ff @(posedge core_clk) begin
    if (s5_valid) begin
      s6_bitmap <= s5_new_bits;
      s6_final <= s5_final;
      s6_row <= s5_row;
      s6_tag <= s5_tag;
      s6_job <= s5_job;
      s6_slot <= alloc_slot + FLUSH_SLOT_BITS'(s5_partial);
    end
  end

  always_ff @(posedge core_clk) begin
    if (s6_valid) begin
      s7_bitmap <= s6_bitmap;
      s7_final <= s6_final;
      s7_row <= s6_row;
      s7_tag <= s6_tag;
      s7_job <= s6_job;
      s7_slot <= s6_slot;
    end
  end

  always_ff @(posedge core_clk) begin
    if (s7_valid) begin
      s8_bitmap <= s7_bitmap;
      s8_final <= s7_final;
      s8_row <= s7_row;
      s8_tag <= s7_tag;
      s8_job <= s7_job;
      s8_slot <= s7_slot;
    end
  end

  // Load the write data register only for a valid op, because an op three
  // issue slots behind reads its state from here a cycle after the write.
  always_ff @(posedge core_clk) begin
    if (s8_valid) begin
      wd_bitmap <= s8_bitmap;
      wd_final <= s8_final;
      wd_row <= s8_row;
      wd_tag <= s8_tag;
      wd_job <= s8_job;
      wd_slot <= s8_slot;
      for (int j = 0; j < SLOTS; j++) begin
        wd_sums[32*j +: 32] <= slot_sum[j];
      end
    end
  end

  // queue flushes for egress
  sre_lane_flush #(
    .DEPTH(FLUSH_DEPTH)
  ) u_flush (
    .clk        (core_clk),
    .reset      (reset),
    .reserve    (issue ? need : 2'd0),
    .give_back  (s5_valid && s5_give_back),
    .committed  (committed),
    .allocate   (allocate),
    .alloc_slot (alloc_slot),
    .part_valid (part_valid),
    .part_slot  (part_slot),
    .part_bitmap(part_bitmap),
    .part_sums  (part_sums),
    .part_row   (part_row),
    .part_tag   (part_tag),
    .part_job   (part_job),
    .done_valid (s9_valid && wd_final),
    .done_slot  (wd_slot),
    .done_bitmap(wd_bitmap),
    .done_sums  (wd_sums),
    .done_row   (wd_row),
    .done_tag   (wd_tag),
    .done_job   (wd_job),
    .credit     (fl_credit_q),
    .fl_valid   (fl_valid),
    .fl_data    (fl_data)
  );

  // compare BIST reads
  sre_lane_bist u_bist (
    .clk         (core_clk),
    .reset       (reset),
    .check       (bist_check_q),
    .clear       (bist_clear_q),
    .pattern     (bist_pattern_q),
    .addr_odd    (bist_addr_q[0]),
    .bitmap_rdata(s4_rd_bitmap),
    .sums_rdata  (s4_rd_sums),
    .read_valid  (bist_read),
    .bitmap_wdata(bist_bitmap_wdata),
    .sums_wdata  (bist_sums_wdata),
    .fail        (bist_fail)
  );

  // report idle
  always_ff @(posedge core_clk) begin
    if (reset) begin
      op_idle <= 1'b0;
    end else begin
      op_idle <= !port_live && queue_empty
                 && !(s2_valid || s3_valid || s4_valid || s5_valid || s6_valid || s7_valid || s8_valid || s9_valid)
                 && (committed == '0) && !fl_valid;
    end
  end

  // check pipeline timing
  logic uncontended;

  assign uncontended = queue_empty && !(s2_valid && (s2_op.row == port_op.row))
                       && !(s3_valid && (s3_row == port_op.row)) && room && !bist_en_q;

  // arm the checks once reset has been held for 8 cycles
  // Until then the reset itself may still carry power-up values of the synchronizer and the registers behind
  // it, which clear within five cycles, and the state is not judged.
  logic checks_armed;
  logic [3:0] reset_cycles;

  initial checks_armed = 1'b0;
  initial reset_cycles = '0;

  always @(posedge core_clk) begin
    if (!(reset)) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
    if ((reset) && reset_cycles == 4'd7) begin
      checks_armed <= 1'b1;
    end
  end

  a_macro_read_write: assert property (@(posedge core_clk) disable iff (reset || !checks_armed)
    !(macro_read && macro_write));

  a_read_even_phase: assert property (@(posedge core_clk) disable iff (reset || !checks_armed)
    macro_read |-> !phase);

  a_write_odd_phase: assert property (@(posedge core_clk) disable iff (reset || !checks_armed)
    macro_write |-> phase);

  // Ignore windows that a reset cuts, since the reset drops the op.
  a_issue_to_write: assert property (@(posedge core_clk) disable iff (reset || !checks_armed)
    ($past(s2_valid, 7)
     && !$past(reset, 1) && !$past(reset, 2) && !$past(reset, 3)
     && !$past(reset, 4) && !$past(reset, 5) && !$past(reset, 6)
     && !$past(reset, 7))
    |-> (macro_write && (wd_row == $past(s2_op.row, 7))));

  a_port_to_write_at_9: assert property (@(posedge core_clk) disable iff (reset || !checks_armed)
    ($past(port_live && uncontended && phase, 8)
     && !$past(reset, 1) && !$past(reset, 2) && !$past(reset, 3)
     && !$past(reset, 4) && !$past(reset, 5) && !$past(reset, 6)
     && !$past(reset, 7) && !$past(reset, 8))
    |-> (macro_write && (wd_row == $past(port_op.row, 8))));

  a_port_to_write_at_10: assert property (@(posedge core_clk) disable iff (reset || !checks_armed)
    ($past(port_live && uncontended && !phase, 9)
     && !$past(reset, 1) && !$past(reset, 2) && !$past(reset, 3)
     && !$past(reset, 4) && !$past(reset, 5) && !$past(reset, 6)
     && !$past(reset, 7) && !$past(reset, 8) && !$past(reset, 9))
    |-> (macro_write && (wd_row == $past(port_op.row, 9))));

  // Check the spans of L3 against the stored bitmap of L4. A row that was
  // never written reads unknown in a four-state simulation, so it is skipped.
  for (genvar h = 0; h < 2; h++) begin : g_span_check
    for (genvar g = 0; g < 4; g++) begin : g_group
      for (genvar m = 1; m <= ((g == 0) ? 4 : (g == 3) ? 9 : 8); m++) begin : g_bit
        a_span: assert property (@(posedge core_clk) disable iff (reset || !checks_armed)
          (s4_valid && !$isunknown(stored_bits)) |-> (s4_span[h][g][m] == ($countones(stored_bits[16*h +: 4*(g+1)]) >= m)));
      end
    end
  end

  a_incoming_weight: assert property (@(posedge core_clk) disable iff (reset || !checks_armed)
    (port_live && (port_op.kind != OP_DRAIN)) |-> $countones(port_op.bitmap) <= MAX_INGRESS_WEIGHT);

endmodule
