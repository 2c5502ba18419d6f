// Lane flush FIFO and egress port

module sre_lane_flush
  import sre_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                          clk,
  input  logic                          reset,

  // reservations
  input  logic [1:0]                    reserve,
  input  logic                          give_back,
  output logic [$clog2(DEPTH+1)-1:0]    committed,

  // allocation in op order
  input  logic [1:0]                    allocate,
  output logic [$clog2(DEPTH)-1:0]      alloc_slot,

  // partial block
  input  logic                          part_valid,
  input  logic [$clog2(DEPTH)-1:0]      part_slot,
  input  logic [31:0]                   part_bitmap,
  input  logic [SLOTS*32-1:0]           part_sums,
  input  logic [ROW_BITS-1:0]           part_row,
  input  logic [TAG_BITS-1:0]           part_tag,
  input  logic [JOB_BITS-1:0]           part_job,

  // finished block
  input  logic                          done_valid,
  input  logic [$clog2(DEPTH)-1:0]      done_slot,
  input  logic [31:0]                   done_bitmap,
  input  logic [SLOTS*32-1:0]           done_sums,
  input  logic [ROW_BITS-1:0]           done_row,
  input  logic [TAG_BITS-1:0]           done_tag,
  input  logic [JOB_BITS-1:0]           done_job,

  // egress port
  input  logic                          credit,
  output logic                          fl_valid,
  output logic [EGR_BITS-1:0]           fl_data
);

  localparam int SLOT_BITS = $clog2(DEPTH);
  localparam int FILL_BITS = $clog2(DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(FL_CREDITS + 1);
  localparam int FLIT_VALUES = 8;

  // select the write source
  logic                  write;
  logic [SLOT_BITS-1:0]  write_slot;
  logic [31:0]           write_bitmap;
  logic [SLOTS*32-1:0]   write_sums;
  logic [ROW_BITS-1:0]   write_row;
  logic [TAG_BITS-1:0]   write_tag;
  logic [JOB_BITS-1:0]   write_job;
  logic [SLOTS*16-1:0]   write_values;
  logic [31:0]           write_first;

  assign write = part_valid || done_valid;
  assign write_slot = part_valid ? part_slot : done_slot;
  assign write_bitmap = part_valid ? part_bitmap : done_bitmap;
  assign write_sums = part_valid ? part_sums : done_sums;
  assign write_row = part_valid ? part_row : done_row;
  assign write_tag = part_valid ? part_tag : done_tag;
  assign write_job = part_valid ? part_job : done_job;

  // round every slot to BF16
  for (genvar s = 0; s < SLOTS; s++) begin : g_round
    sre_bf16_round u_round (
      .value  (write_sums[32*s +: 32]),
      .rounded(write_values[16*s +: 16])
    );
  end

  // keep the eight lowest set bits for the first flit of a split block
  if (SLOTS > FLIT_VALUES) begin : g_split
    logic [31:0][3:0] rank;

    sre_popcount_prefix #(
      .WIDTH(32),
      .LIMIT(FLIT_VALUES)
    ) u_rank (
      .bits (write_bitmap),
      .below(rank)
    );

    always_comb begin
      for (int i = 0; i < 32; i++) begin
        write_first[i] = write_bitmap[i] && (rank[i] < FLIT_VALUES);
      end
    end
  end else begin : g_whole
    assign write_first = write_bitmap;
  end

  // store entries
  logic [DEPTH-1:0]     ready;
  logic [31:0]          entry_first [DEPTH];
  logic [SLOTS*16-1:0]  entry_values [DEPTH];
  logic [ROW_BITS-1:0]  entry_row [DEPTH];
  logic [TAG_BITS-1:0]  entry_tag [DEPTH];
  logic [JOB_BITS-1:0]  entry_job [DEPTH];

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (write && (write_slot == SLOT_BITS'(e))) begin
        entry_first[e] <= write_first;
        entry_values[e] <= write_values;
        entry_row[e] <= write_row;
        entry_tag[e] <= write_tag;
        entry_job[e] <= write_job;
      end
    end
  end

  // read the oldest entry
  logic [SLOT_BITS-1:0]   head;
  logic [CREDIT_BITS-1:0] credits;
  logic                   send;
  logic                   pop;
  logic [31:0]            flit_bitmap;
  logic [127:0]           flit_values;

  assign send = ready[head] && (credits != '0);

  // A block above eight set bits leaves as two flits, the second one with
  // the remaining bits and values.
  if (SLOTS > FLIT_VALUES) begin : g_high
    logic [31:0] entry_second [DEPTH];
    logic        second;
    logic        split;

    always_ff @(posedge clk) begin
      for (int e = 0; e < DEPTH; e++) begin
        if (write && (write_slot == SLOT_BITS'(e))) begin
          entry_second[e] <= write_bitmap & ~write_first;
        end
      end
    end

    assign split = entry_second[head] != '0;
    assign pop = send && (!split || second);

    always_ff @(posedge clk) begin
      if (reset) begin
        second <= 1'b0;
      end else if (send) begin
        second <= split && !second;
      end
    end

    always_comb begin
      flit_values = '0;
      if (second) begin
        flit_bitmap = entry_second[head];
        for (int v = 0; v < SLOTS - FLIT_VALUES; v++) begin
          flit_values[16*v +: 16] = entry_values[head][16*(v + FLIT_VALUES) +: 16];
        end
      end else begin
        flit_bitmap = entry_first[head];
        for (int v = 0; v < FLIT_VALUES; v++) begin
          flit_values[16*v +: 16] = entry_values[head][16*v +: 16];
        end
      end
    end
  end else begin : g_single
    assign pop = send;
    assign flit_bitmap = entry_first[head];

    always_comb begin
      flit_values = '0;
      flit_values[SLOTS*16-1:0] = entry_values[head];
    end
  end

  // The lane number in the address is left zero, since all four lanes are
  // one hardened block. The top fills it in at its flush receive buffer.
  always_ff @(posedge clk) begin
    if (send) begin
      fl_data <= {entry_job[head], entry_tag[head], entry_row[head], 2'b00, flit_values, flit_bitmap};
    end
  end

  // update pointers and counts
  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= '0;
      head <= '0;
      alloc_slot <= '0;
      committed <= '0;
      credits <= CREDIT_BITS'(FL_CREDITS);
      fl_valid <= 1'b0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (write && (write_slot == SLOT_BITS'(e))) begin
          ready[e] <= 1'b1;
        end else if (pop && (head == SLOT_BITS'(e))) begin
          ready[e] <= 1'b0;
        end
      end
      if (pop) begin
        head <= head + 1'b1;
      end
      alloc_slot <= alloc_slot + SLOT_BITS'(allocate);
      committed <= committed + FILL_BITS'(reserve) - FILL_BITS'(give_back) - FILL_BITS'(pop);
      credits <= credits - CREDIT_BITS'(send) + CREDIT_BITS'(credit);
      fl_valid <= send;
    end
  end

  // arm the checks once reset has been held for 8 cycles
  // Until then the reset itself may still carry power-up values of the synchronizer and the registers behind
  // it, which clear within five cycles, and the state is not judged.
  logic checks_armed;
  logic [3:0] reset_cycles;

  initial checks_armed = 1'b0;
  initial reset_cycles = '0;

  always @(posedge clk) begin
    if (!(reset)) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
    if ((reset) && reset_cycles == 4'd7) begin
      checks_armed <= 1'b1;
    end
  end

  // check depth and credits
  a_flush_fifo_bound: assert property (@(posedge clk) disable iff (reset || !checks_armed)
    committed <= FILL_BITS'(DEPTH));

  a_flush_write_free: assert property (@(posedge clk) disable iff (reset || !checks_armed)
    write |-> !ready[write_slot]);

  a_flush_single_write: assert property (@(posedge clk) disable iff (reset || !checks_armed)
    !(part_valid && done_valid));

  a_fl_valid_credit: assert property (@(posedge clk) disable iff (reset || !checks_armed)
    fl_valid |-> $past(credits) != '0);

  a_fl_credit_bound: assert property (@(posedge clk) disable iff (reset || !checks_armed)
    credits <= CREDIT_BITS'(FL_CREDITS));

endmodule
