==========================
Plinth-SRE specification
==========================

Plinth-SRE is the sparse gradient reduction engine of the training switch.
Workers send each 32-position gradient slice as a 128-bit flit, and the
engine adds the slices of each block into partial sums until the block has
received its expected number of contributions. It then sends the block out
as one 192-bit flit. The engine is a strip between the switch's ingress
pipes to the north and its egress pipes to the south, built in ASAP7. One
layout serves two grades, for a 900 MHz and a 1 GHz core clock (section
Clocks).

The top level ``plinth_sre`` checks each flit, looks its block up in a
direct-mapped directory and steers it to one of four lanes. Each lane is a
copy of the hardened partition ``sre_lane`` (instances ``u_lane0`` to
``u_lane3``, one GDS). A lane keeps 256 partial blocks in SRAM and does the
arithmetic. The ports, the flit formats, the registers and every behaviour
visible at the ports are specified in the Plinth-SRE interface document.
This document specifies the design behind them: its units, pipelines,
arithmetic, clocks, resets, floorplan and budgets.

The sizing parameter SLOTS is the number of FP32 sums that a lane row
holds. It is 8 in the built design. Only even values from 6 to 12 can be
built, so that the sums fill whole 256x64 macros.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - unit
     - level
     - function
   * - ``sre_ingress`` (x4)
     - top
     - Port register with skid buffer, lane select. Checks the weight
       (one to four bits set) and matches the job of each flit at the edge
       that takes it, and keeps the results with the flit.
   * - ``sre_job_table``
     - top
     - 16 entries of valid, job ID and expected count, written over
       AXI4-Lite and matched by the four streams in every cycle.
   * - ``sre_steer``
     - top
     - Moves up to one flit per cycle into each bank's FIFO, round robin
       over the streams.
   * - ``sre_dir_bank`` (x4)
     - top
     - A four-entry flit FIFO and one 256x34 single-port directory bank per
       lane, read, decided and rewritten, with a bypass for pending
       entries.
   * - op transport
     - top
     - Registered ``op_*`` bus along the north band to each lane, with
       credits.
   * - ``sre_egress``
     - top
     - A three-entry flush buffer per lane, 2:1 round-robin stages for
       lanes 0 and 1 and for lanes 2 and 3, a final 2:1 stage at the centre
       of the south band, and the egress register with its skid buffer.
       The stages have no skid buffer of their own.
   * - ``sre_csr``
     - top
     - AXI4-Lite slave in the ``axi_clk`` domain. Registers and counters in
       the ``core_clk`` domain.
   * - ``sre_bist_ctrl``
     - top
     - March C- controller for all 24 macros.
   * - drain control
     - top
     - Directory clear, drain walk and engine idle detection.
   * - ``sre_lane`` (x4)
     - lane
     - 256 rows of a bitmap and SLOTS sums, the merge pipeline L1 to L10,
       the flush FIFO and the BIST compare.
   * - ``sre_sram``
     - both
     - Wrapper of one macro with its BIST collar.
   * - ``sre_reset_sync``
     - top
     - Three-flop reset synchronizer.


Flits
=====

The ingress flit (128 bits) and the egress flit (192 bits), the address
fields and the order of values are specified in the interface document,
section Flit formats. The egress flit does not change with SLOTS.


Top pipeline
============

Edges are counted from the rising edge at which an ingress port takes the
flit (edge 0). Without contention the lane's port register captures the op
at edge 6, against a bound of 7.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - register loaded
   * - 0
     - Ingress port register, or its skid buffer, with the flit's weight
       check (one to four bits set), its job match and the job's expected
       count. DROP_WEIGHT, DROP_JOB and ACCEPTED count the flit at this
       edge.
   * - 1
     - Bank FIFO, written through the arbiter by lane select. A flit that
       failed a check leaves the port register here instead.
   * - 2
     - Bank read address into the macro.
   * - 3
     - Bank read data register. No BIST gate lies before it.
   * - 4
     - Op register: case decision, the updated entry and the op fields.
   * - 5
     - Transport register on the north band, which drives ``op_*`` at the
       lane's pins.
   * - 6
     - Lane port register (L1).

The spare cycle under the bound is kept for a second transport stage to the
far lanes, should the north band need one after placement. The top's
parameter TRANSPORT_STAGES sets it per lane and is 1 for every lane in the
built design. A second stage meets the bound of 7 but leaves the op credit
loop no spare cycle.

The bank writes the updated entry at edge 5, three edges after its read. A
bank reads in every cycle in which it does not write and holds an op credit
for its lane, and it spends the credit with the read, so an op never waits
once its flit has been read. A flit that meets an idle bank therefore never
waits. Under load the bank settles at three reads followed by their three
writes, one flit per two cycles, the rate of its lane. A flit whose row
matches an update that is written after this flit's read takes the newest
such entry in place of the read data. The result is that of handling the
flits of one bank one at a time in FIFO order, with no lost cycle.


Directory
=========

A directory entry is 34 bits, exactly the width of the bank:

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - field
     - bits
     - meaning
   * - ``job``
     - [33:26]
     - Job of the resident block.
   * - ``tag``
     - [25:12]
     - ``addr[23:10]`` of the resident block.
   * - ``received``
     - [11:6]
     - Contributions received. 0 marks an empty entry.
   * - ``expected``
     - [5:0]
     - Contributions that complete the block, copied from the job table at
       allocation.

The three cases (empty, hit, conflict), the op that each sends and the
final rule are given in the interface document, section Block life cycle.
Because ``received`` never passes ``expected`` (at most 63), the 6-bit
count never wraps. The op carries the kind, the final flag, the flit and,
for CONFLICT and DRAIN, the resident block's tag and job.

After every core reset the top writes all 256 entries of the four banks
empty, one row per cycle in all banks at once, which takes 256 cycles.
The ingress streams stay closed until this clear ends.


Lane
====

A lane row holds a 32-bit bitmap in the 256x32 macro and SLOTS FP32 sums in
SLOTS/2 256x64 macros. Sum macro m holds slot 2m in bits [31:0] and slot
2m+1 in bits [63:32]. Slot s holds the sum for the s-th lowest set bit of
the row's bitmap. The lane needs no valid bit per row, because the
directory sends ALLOC or CONFLICT, which ignore the stored state, as the
first op of every block.

Pipeline
--------

Edges are counted from the edge at which the lane's port register takes
the op (edge 0).

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - stage
     - edge
     - work
   * - L1
     - 0
     - Lane port register, then the four-entry op queue.
   * - L2
     - 1
     - Issue: phase check, same-row check, flush reservation, forwarding
       select.
   * - L3
     - 2
     - Read address through the BIST collar into all row macros.
   * - L4
     - 3
     - Read data into its first functional register, with no BIST gate
       between.
   * - L5
     - 4
     - Prefix popcounts of the incoming, stored and union bitmaps, slot
       positions, overflow test.
   * - L6
     - 5
     - Gather of the stored and incoming values into slot order, exponent
       compare.
   * - L7
     - 6
     - Alignment and add.
   * - L8
     - 7
     - Add and leading-zero count.
   * - L9
     - 8
     - Normalize and round into the write data register.
   * - L10
     - 9
     - Row write-back.

Phase rule
----------

Each row macro is single-port, so one op issues every two cycles and its
row is read and then rewritten. A phase counter starts at 0 in the first
cycle after the lane's reset and toggles on every edge. Reads (L3) happen
only on edges where the counter is even, and writes (L10) only on odd
edges. Read and write are seven edges apart, an odd distance, so an op
that reads on an even edge always writes on an odd one, and no macro is
read and written on one edge. An op that reaches L2 when its read would
fall on an odd edge waits one cycle. Lane port to write-back is therefore
nine cycles, or ten after that wait, against a bound of ten.

Same-row rule
-------------

The lane forwards the newest in-flight state of a row to a later op on
the same row: the union bitmap from L5 and the sums from the write data
register of L9. An op B issued in the slot directly after an op A on the
same row would run its gather (L6) at edge 7 of A's count, while A's sums
reach the write data register at edge 8. B therefore waits one issue slot
(two cycles) and issues four cycles after A. Any other op on a row that is
still in flight issues at full rate and takes the forwarded state. This
single lost slot is the exception for consecutive blocks on one row.

Flush FIFO
----------

A merge whose union would exceed SLOTS flushes the stored partial first,
and the row then holds the incoming flit alone. An op flushes at most two
flits at SLOTS = 8 (a partial and the finished block), or three above 8
when a finished block splits. An op issues only when the flush FIFO has
room for all the flushes it can still make. A HIT reserves a place for a
possible overflow at L2 and returns it at L5 when the union fits. The FIFO
has eight entries, so that issue does not wait while flushes average one
per two ops. The FIFO feeds ``fl_*`` under FL_CREDITS = 3 flush credits.
A credit comes back five cycles after the lane spent it: the lane's
``fl_valid`` register, the push into the top's flush buffer, the pop into
the first egress stage with the ``fl_credit`` register, the lane's input
register, and its credit counter. Three credits therefore carry 0.6 flit
per cycle from each lane, above the 0.5 flit per cycle of one op per two
cycles at one flit per op. The fourth credit of the plan cost a 192-bit
buffer entry per lane and was dropped (design review, R17).


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 25 15 10 50

   * - macro
     - words x bits
     - count
     - use
   * - ``fakeram7_256x34``
     - 256 x 34
     - 4
     - Directory banks, one per lane, at the west end.
   * - ``fakeram7_256x32``
     - 256 x 32
     - 4
     - Lane bitmaps, one per lane.
   * - ``fakeram_256x64``
     - 256 x 64
     - 16
     - Lane sums, SLOTS/2 per lane.

Every macro sits behind ``sre_sram``, which holds its BIST collar. The
collar muxes address, data in, write enable and chip enable, and nothing
else. Read data is used only in the cycle after the read, and goes straight
to its first functional register. The project has its own simulation model
of each macro, because the kit's model ORs a write into the old word. The
kit's Liberty views are typical only, so sign-off derates them by 10%, and
every figure that depends on them is an estimate.


Arithmetic
==========

The model and the RTL follow these rules bit for bit.

Widening
   A BF16 value b becomes the FP32 value ``{b, 16'h0000}``. A BF16 value
   whose exponent field is zero (zero or subnormal) becomes the zero of its
   sign. NaN and infinity widen unchanged.

Stored sums
   A stored FP32 sum is a zero, a normal number, an infinity or a NaN,
   never a subnormal.

Lone values
   A slot that only one operand has keeps that operand's value unchanged,
   NaN payload included.

Addition
   A slot that both operands have receives the sum a + b, found in this
   order:

   #. If a or b is a NaN, or a and b are infinities of opposite sign, the
      sum is 0x7FC00000.
   #. If a or b is an infinity, the sum is that infinity.
   #. If the exact sum is zero, the sum is +0, except that (-0) + (-0)
      is -0.
   #. If the exact sum is smaller in magnitude than 2^-126, the sum is the
      zero of its sign. Such a sum is exact, so it makes no difference
      whether tininess is judged before or after rounding.
   #. Otherwise the exact sum is rounded to 24 significant bits, to
      nearest with ties to even. A rounded magnitude of 2^128 or more
      gives the infinity of the sum's sign.

Narrowing
   On egress an FP32 value x becomes BF16 as follows. Any NaN becomes
   0x7FC0. Otherwise the sum ``r = x + 0x7FFF + x[16]`` of the bit
   patterns is formed as an unsigned 32-bit integer, and ``r[31:16]`` is
   the result, which rounds to nearest with ties to
   even and turns a rounding overflow into infinity. Since x is never
   subnormal, the result is never subnormal.

Values past the weight of a bitmap are ignored on ingress and zero on
egress. Each op adds its incoming values to the stored sums once, so the
sums of a block depend on the order of its ops. The interface document
says where that order is free.


Throughput
==========

A lane issues one op every two cycles, 0.45 G ops/s at 900 MHz and
0.5 G ops/s at 1 GHz, and the four lanes together merge 1.8 G or 2.0 G
blocks/s. This holds while no lane sees two consecutive ops on one row, the
egress keeps up, and the workers offer at least that rate spread evenly
over the lanes. Each pair of consecutive ops on one row costs its lane one
slot.

The egress moves one flit per cycle, 0.9 G flits/s at 900 MHz. If f is
the average number of egress flits per op, the merge rate is therefore at
most 0.9 G/f. The bounds below are those of 900 MHz, and at 1 GHz each is
a ninth higher (1.0 G/f):

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - traffic
     - f
     - merge rate bound
   * - every block expects 4, no overflow
     - 0.25
     - 1.8 G (lanes)
   * - every block expects 2, no overflow
     - 0.5
     - 1.8 G (lanes and egress)
   * - weight-4 bitmaps drawn from 32 positions, 3 per block, SLOTS = 8
     - about 0.66
     - about 1.36 G
   * - every block expects 1
     - 1
     - 0.9 G (egress)

The sustained workload of the testbench states its expected count and its
bitmap statistics, draws each block's bits from a set of at most SLOTS
positions so that no merge overflows, and prints the flits per op beside
the merge rate.

Without contention a contribution that finishes its block leaves in an
egress transfer at most 22 cycles after the ingress edge that took it.
That is 6 cycles to the lane port and at most 10 to the write-back, whose
edge also writes the flush FIFO (edge 16). The lane's ``fl_*`` register
loads at edge 17, the top's flush buffer at 18, the pair stage at 19, the
final stage at 20 and the egress register at 21, and the transfer takes
place at edge 22. In run 20 the testbench measured 22 cycles for a lone
flit (``+test=single``). The interface document's bound of 26 leaves four
cycles for band registers that placement may add.

Every egress stage passes one flit per cycle. A stage's output register
takes a new flit whenever it is empty or moves on, so the stages need no
skid buffer of their own, and the ready signal runs combinationally from
the egress port's skid buffer back through the final and pair stages to
the flush buffers, about 250 um along the south band. Only the egress port
has a skid buffer, so ``egr_ready`` reaches registers alone. Should the
layout miss timing on the ready chain, a skid buffer in the final stage
can be put back for about 600 cells.


Use of the engine
=================

The engine can only count contributions. It cannot tell a late flit of an
evicted block from a flit of the next training step. Two rules therefore
bind the systems around it.

- Workers send no flit for a job and address that are reused (the same job
  ID in the next step) until the drain of that job has reported
  ``drain_done``.
- The receiver adds all egress flits of an address, partials and finished
  block alike, up to the end of that drain.

The case that these rules close: job 5 expects 4, and X = 0x000010 and
Y = 0x000410 share lane 0, row 4. The flits arrive as X1 X2 Y1 Y2 Y3 Y4 X3
X4. Y1 evicts X after 2 of 4, which leaves as a partial. X3 allocates X
again with received 1, so X never reaches 4. Without the rules, the next
step's X1' and X2' would complete X with the sums of the old step.


Drain sequence
==============

The top's drain control runs a drain as follows:

#. Store the drain's job selection. The accepted start has already
   cleared ``ingress_enable``, and the streams close.
#. Wait until every ingress buffer, check register, bank FIFO and bank
   pipeline is empty, so that every flit taken before the streams closed
   has reached its bank.
#. Walk rows 0 to 255 in all four banks at once. Read each row, and for a
   live entry of a selected job send a DRAIN op with the entry's tag and
   job and write the entry empty. The walk uses the bank's read and write
   slots and the op credits like ordinary flits.
#. Wait until the engine is idle. This includes every lane's ``op_idle``
   (registered once more at the top), every op credit back, the per-lane
   flush buffers and every egress stage and ``egr_valid``, all for four
   consecutive cycles, because a credit or a flush can be on its way for
   a cycle or two where neither side shows it.
#. Clear ``drain_busy`` and set ``drain_done`` at one edge.

The walk takes at least 512 cycles (a read and a write per row). With all
1,024 entries live, each lane receives 256 DRAIN ops, each of which flushes
one partial, and the egress then sets the length of the drain at one flit
per cycle, if the receiver takes a flit every cycle. With no flit in flight
at the start, the terms count from the edge of the start write's address
and data transfer:

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - term
     - cycles
   * - The CSR's ``drain_start`` register, the drain control's state and
       ``walk_start`` load. The ingress ready registers fall at the second
       of these edges.
     - 3
   * - ``walk_pending`` sets, and each bank reads row 0 (edge 2 of the top
       pipeline).
     - 2
   * - The bank's read data and op registers, the transport register and
       the lane's port register load (edges 3 to 6).
     - 4
   * - The lane takes a DRAIN op's partial from the stored row at L6,
       without an add, writes it into the flush FIFO and loads ``fl_*``.
       A phase wait at L2 adds one cycle.
     - 7
   * - The top's flush buffer, the pair stage, the final stage and the
       egress register load, and the first egress transfer follows.
     - 5
   * - The other 1,023 egress transfers, one per cycle.
     - 1,023
   * - The engine is idle for four consecutive cycles after the last
       transfer, and ``drain_busy`` clears.
     - 5
   * - sum
     - 1,049

``drain_busy`` therefore clears and ``drain_done`` sets at one edge, 1,049
cycles after the start write's transfer, or 1,050 after a phase wait. The
interface document bounds the drain at 1,070 cycles (section Drain), about
20 cycles over this sum.


BIST sequence
=============

A BIST run starts only on an idle engine with ingress disabled, as the
interface document's section BIST states. The controller holds ``bist_en``
for the whole run and broadcasts each macro access to all 24 macros at
once, through one register stage per lane on the north band and one per
directory bank. Every macro has 256 words, so one address sequence serves
them all. The six elements below run first with the checkerboard
background and then again with the solid background:

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - element
     - operations
     - cycles (256 words)
   * - M0
     - ascending, write 0
     - 256
   * - M1
     - ascending, read 0, write 1
     - 512
   * - M2
     - ascending, read 1, write 0
     - 512
   * - M3
     - descending, read 0, write 1
     - 512
   * - M4
     - descending, read 1, write 0
     - 512
   * - M5
     - ascending, read 0
     - 256

Here 0 is the background word and 1 its inverse. One background takes 2,560
cycles and both take 5,120. A run is one cycle to clear the fail flags, the
5,120 operations, and 6 cycles for the last lane compare to reach the
controller, 5,127 cycles in all, under the bound of 20,000. The solid
background runs last, and its M4 writes zero, so every macro ends all zero
and the directory is empty. Each lane and each bank compares the data of
its first functional read-data register with the pattern and keeps a
sticky fail flag per macro. The controller counts the fixed latency from a
command to its result: 3 cycles to a directory bank's read-data register
(the bank's command register, the macro and the read-data register), and 6
to a lane's flag as the controller sees it (the north band register, the
lane's input register, the macro, the read-data register, the sticky flag
and the top's return register ``lane_fail_q``). A register added on
either path must be counted there too. Mode ``bist`` holds the collar
select by case analysis.

The end of a run clears CTRL.ingress_enable, so that traffic resumes only
when software opens the streams again.


Resets
======

Each reset passes through its own ``sre_reset_sync``, three plain flops
with no asynchronous set or clear. Assertion and release both reach the
logic on a clock edge, so no asynchronous assertion can reach a
synchronous-reset flop while the other domain runs. In ``test_mode`` the
synchronizer's output follows the pin. The bypass is built from two kept
arms (the pin ANDed with ``test_mode``, the last stage with its inverse)
and an OR, so that with ``test_mode`` held at 0 the pin reaches nothing but
the first stage. Every other flop has a synchronous
reset or none. The top registers the core reset once more and sends it to
each lane's ``rst_n``, and the lane registers it again. The top holds its
own reset one cycle longer than the lanes', so that both levels leave
reset at the same edge, and a lane never sends a credit or a flush into a
top that has just been cleared. The AXI4-Lite
slave also samples the synchronized core reset, so that it holds its ready
outputs low while the core domain is in reset. What a reset of each domain
alone does at the ports is given in the interface document, section Resets.

Every control register (valid bits, counters, credits, state) has a
synchronous reset, so a pipeline is cleared on one edge. Data registers
that a valid bit qualifies have no reset. The minimum length of each reset
is the time for its assertion to reach the last register that it clears,
plus the time that the logic behind a reset boundary needs to see it:

.. list-table::
   :header-rows: 1
   :widths: 55 15 15

   * - term
     - ``core_rst_n`` (core cycles)
     - ``axi_rst_n`` (AXI cycles)
   * - capture of the pin, which the edge where it falls may miss
     - 1
     - 1
   * - synchronizer stages
     - 3
     - 3
   * - top reset register to the lanes
     - 1
     -
   * - lane's own reset register, which clears L1 to L10, the queue and
       the flush FIFO on one edge
     - 1
     -
   * - credits and flush flits that the lane sent before its reset pass its
       output register and the top's band register, and must arrive while
       the top is still in reset
     - 2
     -
   * - the AXI4-Lite slave samples the core reset on an AXI edge
     - 2
     -
   * - the core side of the register handshake sees the request fall and
       lowers its acknowledge
     -
     - 1
   * - the slave's registers hold reset for one edge
     -
     - 1
   * - minimum length
     - 10, specified as 12
     - 6

The core reset is specified as 12 core cycles, a whole number (6) of AXI
cycles, which leaves two cycles for a band register on the far lanes'
``rst_n``. Because the register handshake between the two domains uses a
request level and an acknowledge level, a register access cut by an AXI
reset is performed once or not at all.


Clocks
======

The design has two grades from one layout. The layout is built at the
1 GHz grade's periods, and sign-off checks that one layout at each grade
against the grade's own configurations:

.. list-table::
   :header-rows: 1
   :widths: 12 13 13 13 49

   * - grade
     - ``core_clk``
     - ``axi_clk``
     - ``scan_clk``
     - sign-off configurations
   * - 900 MHz
     - 1.111 ns
     - 2.222 ns
     - 10 ns
     - ``sre_lane``, ``plinth_sre``
   * - 1 GHz
     - 1.0 ns
     - 2.0 ns
     - 10 ns
     - ``sre_lane_1g``, ``plinth_sre_1g``

Levels, instances, modes, clocks and ports keep their names in both
grades. Each mode has one SDC for both grades. It takes the core period
from ``CORE_PERIOD_PS``, which the sign-off configuration passes in, and
gives ``axi_clk`` twice that period. Synthesis and layout get 1000 ps from
the flow. For the checks and hand-off of a grade you set ``GRADE`` to
``1g`` or ``900m``, which changes no layout.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - clock
     - modes
     - source
   * - ``core_clk``
     - ``func``, ``bist``
     - Switch core clock at port ``core_clk``.
   * - ``axi_clk``
     - ``func``, ``bist``
     - Divided by two outside from the source of ``core_clk``, at port
       ``axi_clk``. Its rising edges fall on every other rising edge of
       ``core_clk``.
   * - ``scan_clk``
     - ``shift``
     - One tester source on both ports, in both grades.

The two functional clocks are related with a fixed phase, so no
synchronizer is used between them, and every path between them is timed.
The skew between the two clock ports at the block boundary is specified
as at most 20 ps. In modes ``func`` and ``bist`` the constraints add it to
the uncertainty of every path between the two clocks: setup 33 + 20 =
53 ps and hold 8 + 20 = 28 ps. In mode ``shift`` both ports carry one
``scan_clk``, and the constraints keep the plain 33 ps and 8 ps. Wherever a scan chain
passes from flops on one port's tree to flops on the other's, a lock-up
latch, transparent while the launching clock is low, is placed between
them, which gives the hold check of that step half a shift period. The
top's stitching puts the ``axi_clk`` flops of a chain first, so a chain
changes trees at most once, and the top placement has one such latch.

``core_clk`` enters on the west edge and runs as a spine along the north
band to the top's registers and to each lane's clock pin, which is at the
centre of the lane's north edge. The top's tree allows for each lane's
insertion delay from the lane's timing view. ``axi_clk`` feeds only the
AXI4-Lite slave at the west end. Synchronizers and SRAMs sit behind
wrappers, and the RTL holds no clock gate (see Clock gating below). The
port budgets are counted from the mean clock arrival at the port
registers, so insertion delay is not charged to them, and the port
registers must lie within the skew window of that mean.

.. list-table::
   :header-rows: 1
   :widths: 16 22 14 24 24

   * - interface
     - external delay, both directions
     - reference
     - rest of the period, 900 MHz
     - rest of the period, 1 GHz
   * - ``ing*``
     - 450 ps
     - ``core_clk``
     - 661 ps
     - 550 ps
   * - ``egr_*``
     - 400 ps
     - ``core_clk``
     - 711 ps
     - 600 ps
   * - ``s_axi_*``
     - 1.2 ns
     - ``axi_clk``
     - 1.022 ns
     - 0.8 ns

These delays hold in modes ``func`` and ``bist`` and in both grades, so at
1 GHz each port path has 111 ps less of the period inside the block, and
each AXI4-Lite path 222 ps less. The AXI4-Lite ports are timed against
``axi_clk``, the clock that their logic runs on.

Clock gating
------------

Every register group that keeps its value through a load enable is
clocked through the kit's integrated clock gate ``ICGx1`` (a latch on the
enable and an AND with the clock), in place of the multiplexer that held
its value. A group is the set of flops that share one enable in the RTL.
The gated groups are these:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - level
     - registers
     - enable
   * - ``sre_lane``
     - op port register ``port_op``
     - ``op_valid``
   * - ``sre_lane``
     - op queue entries, ``s2_op``
     - queue write, ``issue``
   * - ``sre_lane``
     - data registers of L3 to L9, adder stages L6 to L8
     - valid bit of the stage before
   * - ``sre_lane``
     - SRAM read data ``s4_rd_bitmap``, ``s4_rd_sums``
     - a functional read (``s3_valid``) or a BIST read of the cycle before
   * - ``sre_lane``
     - partial hold ``part_*``, flush FIFO entries, ``fl_data``
     - ``s5_valid`` with an overflow, FIFO write, flush send
   * - ``sre_lane``
     - BIST broadcast registers (address, pattern, enables)
     - ``bist_en``
   * - ``plinth_sre``
     - ingress registers and skid buffers
     - their load enables
   * - ``plinth_sre``
     - bank FIFO entries, bank read and decide registers, job table
     - FIFO write, the bank stage's valid bit
   * - ``plinth_sre``
     - op transport payload
     - its valid bit
   * - ``plinth_sre``
     - flush buffer entries, egress stages and port register
     - their load enables
   * - ``plinth_sre``
     - AXI4-Lite registers, event counters, BIST controller state
     - register write, count increment, BIST step

Synthesis infers the gates from the enables, so that every enable of the
RTL is gated alike and no clock net is written by hand. A group of fewer
than 8 bits keeps its multiplexers, because a gate and the clock buffer
that the tree puts behind it take about as much area as three
multiplexers, and each gate adds a branch for the tree builder to balance.
One gate drives at most 32 flops. Groups that share an enable take as
many gates as they need, since more gates on one enable would gate nothing
more. The lane has 195 gates over 5,924 of its 5,979 flops, and the top
319 over 8,769 of its 9,414.

Synthesis was chosen over a wrapper around the kit's cell in the RTL for
three reasons. The RTL then keeps one clock per domain, which the
testbench, the reference model and the four-state checks see unchanged.
The equivalence check proves each gate as the enable that it replaced, so
the netlist is proved against the RTL as before. A wrapper would have
needed a gated clock net per group in the RTL and a group size chosen by
hand for each.

The enable of a gate must meet the gate's setup at the gate's own clock
pin, which the tree reaches about 90 ps at SS ahead of the flops behind the
gate (``make clock-tree``, run record "Clock gating pass"). Every enable is a register or a short cone behind registers, except
the egress ready chain, whose gates at the egress stages have the least
margin. The test enable of each gate is joined to ``scan_en`` after the
floorplan, where the flops become scan flops, so that every gate is open
in mode ``shift`` and every flop takes each shift clock. In modes ``func``
and ``bist``, ``scan_en`` is 0 and the gates follow their enables.

Lane clock pins
---------------

A lane's registers are clocked at its pin's arrival plus the lane's own
insertion delay, whose mean is 261.3 ps at SS and 140.8 ps at FF in the
lane's views of run 21 (196.6 and 106.2 ps in release 1.0, before the clock
gates). The top's tree must feed each lane pin that much
ahead of its own registers, so that the lanes' port registers and the
top's are clocked together and the flat mean arrival, from which the port
budgets count, stays where each level assumed it.

The tree builder takes a macro's insertion delay from the clock tree paths
of its timing view. In the lane's view these paths lead to the lane's first
and last registers (185 to 211 ps at SS for a sharp edge), not to their
mean, and in run 19 the lanes' registers arrived 13 to 42 ps at SS and 7 to
35 ps at FF ahead of the top's once the strip was routed. The clock tree
stage therefore reads copies of the lane views whose clock tree paths give
the mean latency (``flow/lib/tree_view.py``). On one placement of the
widened strip this moved three of the four lane pins 13 to 25 ps later.
The builder still balances on its own wire estimates, and on extracted
wires the top's registers arrive later than those estimates, while each
lane pin hangs on a short net off the band. The route stage therefore
measures each lane's gap on extracted wires and puts BUFx2 stages in front
of the lane pin, about 40 ps at SS and 20 ps at FF each. One count of
stages cannot close both corners, so it is chosen for the smallest of the
FF gap and half the SS gap, since hold at FF decides.

.. list-table::
   :header-rows: 1
   :widths: 16 28 14 28

   * - lane
     - registers ahead of the top's before the stages, SS / FF (ps)
     - stages
     - after the stages, SS / FF (ps)
   * - ``u_lane0``
     - 5.4 / 8.1
     - 0
     - 5.4 / 8.1
   * - ``u_lane1``
     - -7.3 / -10.0
     - 0
     - -7.3 / -10.0
   * - ``u_lane2``
     - 14.3 / 12.1
     - 0
     - 14.3 / 12.1
   * - ``u_lane3``
     - -4.4 / -3.5
     - 0
     - -4.4 / -3.5

The figures are those of the route stage of run 21 on sign-off's
extraction. A negative figure is a lane whose registers arrive after the
top's, which no stage can mend, and every gap is within the 30 ps window of
sign-off's ``clocks`` check.


Lane port budgets
=================

Every lane port is registered inside the lane, so the budgets keep most of
each cycle for the top's bands. Both levels' constraints use the same
budgets, counted from the mean clock arrival at the lane's registers, and
the lane's side carries the 33 ps setup uncertainty. An input budget is the
time that the top takes from its launching clock edge to the lane pin, so
the 0.60 ns input budget leaves the lane 1.111 - 0.60 - 0.033 = 0.478 ns
from the pin to its input register. An output budget is the time that the
top takes from the lane pin to its capturing register, setup included, so
with 0.55 ns the lane's output register must reach the pin within
1.111 - 0.55 - 0.033 = 0.528 ns. Both grades keep the same budgets, so at
1 GHz the lane has 1.0 - 0.60 - 0.033 = 0.367 ns from the pin to its input
register and 1.0 - 0.55 - 0.033 = 0.417 ns from its output register to
the pin.

.. list-table::
   :header-rows: 1
   :widths: 12 32 14 42

   * - interface
     - lane ports
     - budget
     - the top's part of the cycle
   * - op
     - ``op_valid``, ``op_kind``, ``op_final``, ``op_bitmap``,
       ``op_value``, ``op_row``, ``op_tag``, ``op_job``,
       ``op_evict_tag``, ``op_evict_job`` (152 inputs)
     - input 0.60 ns
     - 0.60 ns from the lane's transport register through the buffered
       north band to the pins, which for lane 3 lie about 550 um east of
       the west end.
   * - credit and idle
     - ``op_credit``, ``op_idle`` (outputs)
     - output 0.55 ns
     - 0.55 ns back along the north band to the lane's op credit counter
       and to the drain control's idle register, both at the west end.
   * - flush
     - ``fl_valid``, ``fl_data`` (193 outputs), ``fl_credit`` (input)
     - output 0.55 ns, input 0.60 ns
     - 0.55 ns down to the lane's flush buffer in the south band, and
       0.60 ns from the egress tree's credit register to ``fl_credit``.
   * - BIST
     - ``bist_en``, ``bist_ce``, ``bist_we``, ``bist_addr``,
       ``bist_pattern``, ``bist_check``, ``bist_clear`` (15 inputs),
       ``bist_fail`` (5 outputs)
     - input 0.60 ns, output 0.55 ns
     - 0.60 ns from the lane's broadcast register on the north band, and
       0.55 ns to the top's fail flag register for the lane, which the
       controller at the west end reads a cycle later.
   * - reset
     - ``rst_n`` (input)
     - input 0.60 ns
     - 0.60 ns from the top's reset register for the lane.
   * - scan
     - ``scan_in`` (4 inputs), ``scan_out`` (4 outputs), ``scan_en``,
       ``test_mode``
     - input 0.60 ns, output 0.55 ns
     - The top wires these pins straight to its own scan ports. They carry
       data only in mode ``shift``, where the 10 ns period leaves the lane
       9.367 ns for ``scan_in`` and 9.417 ns for ``scan_out``. ``scan_en``
       and ``test_mode`` are constant in the constraints of every mode, so
       no path through them is timed.

Both minimums are zero, so each level fixes its own hold at its own
registers. The lane's constraints drive its inputs from a BUFx4 cell and
load every output with 10 fF at a maximum transition of 100 ps, because
the top captures each lane output in a band register some distance away.
The far lanes may take one band register more in each direction. The four
op credits cover a round trip of eight cycles at one op per two cycles.
One more transport register keeps a lane at full rate but uses the last
spare cycle of that loop.

Flat timing of both levels on their extracted parasitics times every one of
these paths as routed. In the release run of 1.1 its worst slack over the
whole strip was 48.4 ps for setup and 2.4 ps for hold, the latter on an
AXI4-Lite address input in mode ``shift`` at FF (``make
check-flat-timing``).


Timing
======

Both levels are closed at 1.0 ns, the 1 GHz grade's period, at SS with the
specification's 33 ps setup uncertainty and 5% OCV, and hold at FF with
8 ps, in all three modes. Sign-off times the same layout at both grades'
periods (section Clocks).

No release since 2.0 has a late derate on the weight checks. Release 1.2's
derate held setup margin back on their fan-in for ECO 1 alone, and no path
is derated for an ECO that is not known.

Targets of the grades
---------------------

The 1 GHz grade keeps every target of the requirements with its own
clocks. The targets that differ between the grades, and the main ones that
do not:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - target
     - 900 MHz
     - 1 GHz
   * - setup and hold slack in all three modes, at the grade's periods
     - >= 0
     - >= 0
   * - port budgets' external delays
     - ingress 450 ps, egress 400 ps, AXI4-Lite 1.2 ns each way
     - the same, so 111 ps less inside (222 ps on AXI4-Lite)
   * - merge rate (``+test=workload``)
     - >= 1,800 M blocks/s
     - >= 2,000 M blocks/s
   * - egress bound, one contribution a block
     - 900 M blocks/s
     - 1,000 M blocks/s
   * - ingress port to lane port, lane port to write-back
     - 7 and 10 cycles
     - 7 and 10 cycles
   * - BIST run, at speed
     - under 20,000 cycles
     - under 20,000 cycles
   * - workload power, lane / strip
     - <= 34.1 / 172.1 mW
     - <= 36.0 / 176.0 mW
   * - placed cells, all levels
     - <= 143,000
     - <= 143,000

The 1 GHz power goals allow at most 5% more energy per block than
release 1.2, which drew 30.8 mW a lane and 150.5 mW for the strip at
900 MHz. The placed cells of all levels have one ceiling, since both grades
are one layout: release 1.2's 138,463 and about 3% for repair at the
shorter period and the restructured logic. The 900 MHz configuration's own
goal of 141,000, release 1.1's, moves to that ceiling. Lane utilization,
the die areas, the channels, static IR drop per level at the grade's
power, the SLVT share and the hold buffer share keep their targets in both
grades.

What limits each level
----------------------

The worst setup paths of the release run of 1.1 at SS, at 900 MHz, showed
what limited each level:

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - level
     - worst setup path at SS
     - what limits it
   * - ``sre_lane``
     - ``wd_sums`` (the forwarded sums of L9) through the L5 sums select to
       ``l6_distance`` of an FP32 adder, the exponent difference.
     - About 20 gates of AO/OA logic, mostly regular threshold, between
       the forwarding multiplexer and the exponent subtraction, one
       48-load rebuffer, and a hold buffer at the launching register.
   * - ``plinth_sre``
     - An ingress head register's bitmap through a chain of full adders
       and the steering's select logic to the enable of a clock gate
       (+120.7 ps).
     - The gate is clocked 185 ps before the launching register and takes
       74 ps of setup, so the enable has about 0.8 ns. Seven full adders
       and eight gates of OR and AO logic fill it, after a delay cell of
       48 ps at the launching register that hold repair put there.

Release 1.1's ``runs/worst_paths.rst`` gives each path whole. The 1 GHz
grade's restructuring of the RTL, with the report that called for each
change, is recorded in the run records. A path over 90% of the period at
placement is restructured. A clock gate's enable is judged against the
gate's own clock, which the tree reaches about 90 ps ahead of the flops
behind it (section Clock gating), so its cone must end that much sooner
than a flop's.

RTL freeze
----------

The RTL of release 2.0 is frozen at commit dee57bd. The trial at placement
at SS, with scan flops, clock gates, OCV and uncertainty in, came within
the period at both levels: the lane's worst setup slack is +75.5 ps (run
record "Lane RTL for the 1 GHz grade") and the top's +92.7 ps in the build
of commit 9fb4bf5, and no restructured path is over 90% of the period
(run record "Top restructuring for the 1 GHz grade"). A
later RTL change needs a reason from a report, a review or a failing test,
and its commit names it.

One change followed the freeze. ``make check-read-path`` failed on the
first release run of 2.0 (commit 6b49cdb), because the bitmap macro's read
data reached the L3 group counts through the forwarding select as well as
its own register. Commit 8d2ca42 counts the stored bitmap from the L4
registers instead, which costs the slot pick about 100 ps of its slack and
leaves the lane +38.3 ps at 1 GHz (run record "Read data into the group
counts").

Release 2.1 changes the top's RTL for three rules of the interface document
that the top testbench's runs ``drops``, ``drain`` and ``reset`` found
broken (run record "Port rules at the ingress and CSR"). The ingress checks
take a flit at the edge that takes it (commits 78854e2 and 87d021c), a
drain ends with ``drain_busy`` clearing and ``drain_done`` setting at one
edge (48e18a7), and the job table's write port is registered at the edge
that performs the write (361f4e9). The lane's RTL is unchanged.

Checking at the port puts the weight count and the job match on the
ingress input paths. After the clock tree the port reference and the port
registers stand about 95 ps apart under the 5% derates, so of the 550 ps
that the 450 ps input delay leaves, about 390 ps remain for logic and for
the hold delay that the ports' minimum delay of 0 needs. The ports'
paths therefore end at the counts of the bitmap's two halves, in
thermometer code, and the add of the halves and the compare with the
weight limit follow the registers, on the head's request path. The job
table marks from its own registers each entry that a lower live entry of
the same job hides, so that a stream's match needs no priority chain.

Release 2.2 changes one line of the top's RTL, so that STATUS.ingress_open
rises at the edge at which a directory clear or a drain ends (commit
b5b197c, run record "STATUS.ingress_open at the end of a clear or drain").
The lane's RTL is unchanged.

Hold repair
-----------

Hold is repaired at FF in all three modes after the clock tree and again
on global routes. The lane repairs it with buffers. The top repairs it with
the kit's RVT delay cells HB1xp67 to HB4xp67, which the stages free for
hold repair alone: the gated ingress registers lost the delay of their
hold multiplexers, and their ports may arrive at the mean clock arrival
(minimum input delay 0), so the top needs about twice as much hold delay
as in release 1.0. A delay cell gives about twice a BUFx2's delay for its
area, which took the top's hold buffers from 11.95% to 7.47% of its cell
area (run record "Hold repair with delay cells", ``make hold-buffers``).

After detailed routing the top runs one more hold stage on extracted
wires (``make top-hold``). Every register input with less than 8 ps of
hold at FF in any mode gets one HB1xp67 beside its register, and only the
changed nets are routed again. Output ports below that margin are listed
in the stage's log and left to sign-off. Flat timing reads the top's input
paths a few picoseconds worse than the top's own run, because the lanes'
loads on the core tree move the reference register from which the port
budgets count. On the read-path build this stage took 18 delay cells and
lifted flat hold in mode shift from -1.1 to +7.3 ps. On release 2.2's
layout it added no cell.

Floorplan
=========

The strip is 747.252 x 123.12 um (6.07:1, 92,002 um2). The west end holds
the rest of the top, and the four lanes stand in a row east of it with
11.772 um plain channels between them, under the north band and over the
south band. The lane outline is derived from the final content of the
gated lane, and the strip from the lane.

::

   north edge: ingress pins over the west end
   +--------+--------------------------------------------------------------+
   |        | north band, 21.6 um: op transport, BIST broadcast, clock     |
   |  west  +-----------+-----+-----------+-----+-----------+-----+--------+
   |  end   |  u_lane0  |     |  u_lane1  |     |  u_lane2  |     |u_lane3 |
   | 90.288 | 155.412 x |11.77|           |     |           |     |        |
   |   um   |  86.4 um  |     |           |     |           |     |        |
   |        +-----------+-----+-----------+-----+-----------+-----+--------+
   |        | south band, 15.12 um: flush buffers, egress tree, pins       |
   +--------+--------------------------------------------------------------+
   west edge: AXI4-Lite, clocks, resets and test pins

Lane and SRAM positions step by 0.432 um, the least common multiple of
the 0.054 um site and the 0.048 um M5 pitch, so that every lane pin lies
on a top M5 track. Every height is a whole number of 0.27 um rows.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - dimension
     - derivation
   * - lane height
     - Two 42 um sums macros and a 2.4 um gap, 86.4 um (320 rows).
   * - lane width
     - 7,251 um2 of cells, taps and macros in the first gated lane
       (below) at 54% need 13,428 um2, which at 86.4 um is 155.41 um. The
       lane is 2,878 sites wide, 155.412 um (13,428 um2).
   * - lane pitch and channel
     - 155.412 + 12 um rounded down to the 0.432 um step is 167.184 um, so
       the channels are 11.772 um, under the limit of 12 um.
   * - west end
     - 90.288 um (209 steps). The 520 ingress pins above it take 75.8 um
       at 0.144 um. Below them stand the two stacked pairs of 8.93 um
       directory banks with the directory logic between them, and an
       18 um column for the CSR and BIST controller at the west edge.
   * - strip width
     - 90.288 + 3 x 167.184 + 155.412 = 747.252 um.
   * - north band
     - 21.6 um (80 rows), from the wire count below.
   * - south band
     - 15.12 um (56 rows), from its cells and the wires at the centre.
   * - strip height
     - 21.6 + 86.4 + 15.12 = 123.12 um.

The lane outline rests on the first gated lane with the load enables, laid
out in release 1.0's outline, whose standard cells (with the clock tree,
clock gates, repair and hold buffers), taps and end caps and
4 x 702.2 + 351.1 = 3,160 um2 of macros came to 7,251 um2, 52.1% of that
outline. Release 1.0's lane held 7,475 um2 in 13,908 um2. Utilization
counts cells, taps and macros over the lane's core, which is also its die.
The rebuilt lane of run 21 holds 7,280 um2, 54.2% of its die, so its
content moved by less than the margin and the width was not derived again.
The lane's die lies under release 1.0's 14,170 um2 bound, and the strip
under its 97,500 um2.

The macro sizes come from the kit's LEF views:

.. list-table::
   :header-rows: 1
   :widths: 25 20 10 15 30

   * - macro
     - size (um)
     - count
     - area (um2)
     - place
   * - ``fakeram_256x64``
     - 16.72 x 42
     - 16
     - 702.2 each
     - four per lane, sums
   * - ``fakeram7_256x32``
     - 8.36 x 42
     - 4
     - 351.1 each
     - one per lane, bitmaps, centre north
   * - ``fakeram7_256x34``
     - 8.93 x 42
     - 4
     - 375.1 each
     - west end, directory banks in two stacked pairs

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - region
     - size (um)
     - contents
   * - lane
     - 155.412 x 86.4
     - Sums macros in two columns of two against the west and east edges,
       the west column mirrored so that both face the logic between them.
       Bitmap macro at the north edge, its pins 4 um west of the centre
       line. Logic in the middle, with placement thinned to 50% along every
       macro pin edge.
   * - west end
     - 90.288 x 123.12
     - Directory banks in two stacked pairs on the south edge, facing the
       directory logic between them. Ingress checks and steering at the
       north, under the ingress pins. CSR and BIST controller against the
       west edge.
   * - north band
     - 21.6 high
     - Op transport, BIST broadcast, clock spine.
   * - south band
     - 15.12 high
     - Flush buffers of lanes 0 and 1 with their stage, the same for lanes
       2 and 3, and the final stage and egress register at the centre.

Lane pins are on M5, on the north edge (``op_*``, ``op_credit``,
``op_idle``, ``rst_n``, ``bist_*``, scan and the clock at the centre) and on
the south edge (``fl_*``). Lanes route M2 to M6, and the top M2 to M7. M7
is vertical, so the top has no horizontal layer over a lane, and every top
bus that runs the strip's length runs in a band. The integration notes
give the pin order of both levels.

At the first lane boundary east of the west end, the north band carries
these wires:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - group
     - per lane
     - all lanes
   * - ``op_*`` to the lane
     - 152
     - 608
   * - ``op_credit``, ``op_idle``
     - 2
     - 8
   * - ``rst_n``
     - 1
     - 4
   * - ``bist_fail``
     - 5
     - 20
   * - ``scan_in``, ``scan_out``
     - 8
     - 32
   * - BIST broadcast (one chain, a register per lane)
     -
     - 15
   * - ``scan_en``, ``test_mode``
     -
     - 2
   * - total
     -
     - 689

The horizontal layers give 25.9 (M2), 20.8 (M4) and 15.6 (M6) tracks per
um. At 21.6 um the band has 786 tracks on M4 and M6, less about 20 under
its two M6 strap pairs, so the 689 bus wires take about 90% of them, and
M2 carries the rest beside the band's own cells. Where the band leaves the
west end, buffering and the nets of the top's own logic bring the count
to about 800. The band was laid out first at 19.44 um (72 rows), and
global routing overflowed at that crossing (design review, R16).

The south band holds the three-entry flush buffer of every lane, 2,304
flops of flit, besides the three stages and the egress register, and at
the centre about 470 nets meet: the two 194-wire stage outputs and the
egress register's way to the pins. At 15.12 um it has 550 tracks on M4
and M6. The plan's 8 um band could not hold the flush buffers (design
review, R15).

The 520 ingress pins stand on the north edge over the west end, from 1.02
to 76.76 um. The 194 egress pins stand at the centre of the south edge,
from 402.06 to 456.92 um, 0.288 um (six M5 tracks) apart where no strap
intervenes. The 156 AXI4-Lite, clock, reset and test pins stand on the
west edge on M4. On each lane the 186 pins toward the north band run from
23.82 to 91.07 um and the 194 toward the south band from 47.92 to
118.38 um, 0.336 um apart where no strap intervenes. The integration notes
give every pin's position.


Power
=====

The lane grid is M1 and M2 rails with M5 and M6 straps at a 5.4 um pitch,
and the lane's supply pins are its M6 straps, which cross the whole lane.
M5 straps at a 2.7 um pitch over each macro land on the macro's M4 supply
bars. The top has the same rails and M5 straps, M6 straps at 10.8 um so
that each band keeps most of its M6 tracks, and M7 straps over the whole
strip at 5.4 um (10.8 um up to release 1.2), which are the top's supply
pins and land on the lanes' M6 straps. Over each directory bank a grid of
its own puts M5 straps at 2.7 um on the bank's M4 supply bars and M6
straps at 5.4 um up to the M7 pairs over the bank; the core's straps stop
at the bank's halo.

Static IR drop adds over the two levels, so the 3% limit per rail is split
into 1.5% inside the lane, from its M6 pins to its cells and macros, and
1.5% in the top, from its M7 pins to the lanes' pins and to its own cells.
At 0.63 V each share is 9.45 mV. Each 256x64 macro counts 2.5 mW and each
smaller macro 1.5 mW, so a lane's macros draw 4 x 2.5 + 1.5 = 11.5 mW and
the directory banks 6 mW. Sign-off measures the drop at the typical
corner, whose supply is 0.7 V, and gives it as a share of 0.7 V. Sign-off
of run 22 gave these figures on the workload, the lanes counted by their
own run:

.. list-table::
   :header-rows: 1
   :widths: 22 22 22 34

   * - level
     - power, run 22 (1.0)
     - static IR drop
     - share of 0.7 V and of 0.63 V
   * - ``sre_lane``
     - 30.8 mW (37.9 mW)
     - 2.65 mV
     - 0.38% and 0.42%
   * - strip
     - 151.1 mW (191.3 mW)
     - 8.93 mV in the top
     - 1.28% and 1.42%

In release 1.2 the top's drop peaked on the directory banks, each fed by
one M5 strap and four or five 2-cut vias up to M6, and came next over the
lanes, whose M6 pins reached M7 straps up to 7 um away. At 1 GHz that grid
dropped 9.52 mV (1.51% of 0.63 V) at 161.9 mW, and about 11.5 mV (1.83%)
scaled to 176 mW at 0.63 V. With the 5.4 um M7 straps and the bank grids,
sign-off's ir check gives 3.92 mV at 161.0 mW on the 1 GHz build (0.56% of
0.7 V, 0.62% of 0.63 V): banks 1.9 mV, lanes 3.6 mV, worst in west-end
logic. Scaled to 176 mW at 0.63 V that is 4.8 mV, 0.76%, half the top's
share (run record "Top grid for 1 GHz", ``runs/top_grid_1g.rst``).

These figures are estimates, because the SRAM views are typical only, and
the analysis is static with ideal supplies at the M7 pins. Clock gating
took most of the lane's drop in power from the registers' clock pins
(sequential power 7.7 to 2.9 mW). The SRAMs draw the same in both
releases, 24.4 mW of the lane's 30.8 with the specification's figures.
Idle power is in the run record "Idle power".


Test
====

Every flop is on a scan chain. Each lane has four chains through its own
``scan_in`` and ``scan_out`` ports, which the top wires straight to its own
scan ports 0 to 15, so no chain crosses a lane boundary except at those
ports. The top has TOP_SCAN_CHAINS = 6 chains of its own flops on scan
ports 16 to 21, 22 scan ports in all. Every chain is within 10% of the
others' length:

.. list-table::
   :header-rows: 1
   :widths: 30 15 20 35

   * - level
     - chains
     - flops per chain
     - flops
   * - ``sre_lane``
     - 4
     - 1,499 to 1,500
     - 5,998, 19 of them spare
   * - ``plinth_sre`` own
     - 6
     - 1,573 to 1,574
     - 9,443, 29 of them spare

The lengths are those of the signed-off netlists of the release run of
1.2, measured by
``make check-figures`` and shifted through by ``make check-scan-shift``.
With seven chains (run 18) the top's were 1,344 to 1,345 flops, 10.1%
shorter than the lanes', so the top has six, and the spread is 4.8% of
the longest chain. The top's
chains include one lock-up latch where ``axi_clk`` flops hand over to
``core_clk`` flops. ``scan_en`` gets a buffer tree, and clock gates take
it on their test enable. Scan shift runs at 100 MHz. ASAP7 scan flops have
no asynchronous reset, which is why the functional logic uses synchronous
reset.

The BIST collar muxes only address, data in, write enable and chip enable.
Read data goes from the macro straight to its first functional register,
which the timing reports of mode ``bist`` show.


Spare cells
===========

Both levels carry spare cells in their base layers, so that a small logic
fix can be made later by a change of metal alone. The spares stand in
groups of 13 cells spread over each level's standard-cell area, and every
group contains the cells below. The groups of the top's ingress checks
are as many as the reach of a spare at the 1.0 ns core period asks for
(section Reach of a spare); the other regions keep release 1.2's counts.
The figures in this section come from the runs of the run record "Spares
in use, and the ECO method again": ``make spare-reach`` on the routed
1 GHz build of commit 0d0b9d3, and the place to finish stages and ``make
spare-cells`` with this grid on that build's floorplans.

.. list-table::
   :header-rows: 1
   :widths: 20 24 56

   * - name in the group
     - cell
     - use
   * - ``nand2``, ``nor2``
     - NAND2x1, NOR2x1
     - Gating and the terms of control logic.
   * - ``aoi22``, ``oai22``
     - AOI22x1, OAI22x1
     - Two-level terms in one cell.
   * - ``ao22``
     - AO22x1
     - A 2:1 multiplexer together with ``inv1``, because the kit has no mux
       cell.
   * - ``nand4``, ``nor4``
     - NAND4xp75, NOR4xp75
     - Wider terms. The xp25 size is not used, because NOR4xp25 reaches an
       output slew of 294 ps at SS on 30 um of wire.
   * - ``xor2``
     - XOR2x1
     - The weight checks and popcounts are built of XOR and AND terms.
   * - ``inv1``, ``inv2``
     - INVx1, INVx2
     - Polarity, and INVx2 for a longer wire.
   * - ``buf2``
     - BUFx2
     - A wire beyond the reach of an X1 spare.
   * - ``flop``
     - SDFHx1
     - A register, already on the clock and on a scan chain.
   * - ``tie``
     - TIELOx1
     - Holds the inputs of the group's other cells low.

The combinational cells have every input on the group's tie net
(``spare_<region>_<group>_tie_lo``), and the cells and the net are
dont_touch, so that repair and optimization leave them alone. The flop has
only D on the tie net. It is created with its clock pin on ``core_clk`` and
its scan enable on ``scan_en``, and it is not dont_touch, because the clock
tree builder must give it a leaf like any other flop. The groups are
created after global placement and before the scan stitch, so the stitch
puts the 19 spare flops of each lane and the 35 of the top on the chains.
``make spare-cells`` stops on a spare flop with an open clock, scan enable
or scan input, or one left out of the stitch, and both levels have none.

Tie cells and flops are RVT. The combinational cells are LVT, except in the
top's 16 ingress groups, which are SLVT because the ingress checks hold
the top's worst setup paths (section Timing). These are 176 SLVT cells.

Placement of the groups
-----------------------

The place stage of each level adds the groups after global placement, when
the logic of every region has its place, and detailed placement legalizes
them with the other cells. Each region is found by a
query of the placed database:

* In ``sre_lane`` the stage takes the macros in the west and east quarters
  of the die. The region is every standard cell between their inner edges
  (x = 16.72 to 138.69 um), which is the logic between the sums macros.
* In ``plinth_sre`` the stage takes the placed ``sre_lane`` instances. A
  west-end region is the standard cells west of the first lane whose names
  match its units (``g_ingress*``, ``u_job_table.*``, ``g_bank*``, and
  ``u_csr.*`` with ``u_bist.*``). Synthesis is flat, so these are the
  units' registers. The north and south bands are every standard cell east
  of x = 90.29 um and north of y = 101.52 um or south of y = 15.12 um.

The ingress region's grid follows the reach of a spare, 19.0 um
(``spare_reach_um`` in ``flow/lib/spares.tcl``): over the box of its cells,
without the outermost 2% of them on each side, it has the fewest points
that keep every point of the box within 14.0 um of its grid cell's centre
(half the cell's width plus half its height), the other 5.0 um standing for
the length of a group's row, the trimmed edges and legalization. Every
other region has a set count of groups, as in release 1.2, spread over the
box of its cells without the outermost 5% on each side, with
round(sqrt(groups x width / height)) columns and as many rows as the groups
need. Each grid point is then moved to the nearest cell that no group has
taken yet. A group therefore stands where the region's logic is, never on
a macro or in an empty channel, and its 13 cells form one row east of that
point. The boxes and grids below are those that the place stages printed
on the 1 GHz build's floorplans.

.. list-table:: ``sre_lane``
   :header-rows: 1
   :widths: 20 22 12 12 12 22

   * - region
     - box (um)
     - grid
     - groups
     - cells
     - area per group (um2)
   * - ``logic``
     - 88.8 x 72.8
     - 5 x 4
     - 19
     - 247
     - 340

.. list-table:: ``plinth_sre`` own
   :header-rows: 1
   :widths: 20 22 12 12 12 22

   * - region
     - box (um)
     - grid
     - groups
     - cells
     - area per group (um2)
   * - ``ingress``
     - 56.8 x 50.5
     - 4 x 4 (reach)
     - 16
     - 208
     - 179
   * - ``job_table``
     - 20.8 x 22.0
     - 2 x 2
     - 3
     - 39
     - 153
   * - ``directory``
     - 57.4 x 72.8
     - 2 x 2
     - 3
     - 39
     - 1,393
   * - ``csr``
     - 65.2 x 29.4
     - 3 x 1
     - 3
     - 39
     - 639
   * - ``north_band``
     - 325.0 x 4.7
     - 6 x 1
     - 6
     - 78
     - 255
   * - ``south_band``
     - 214.0 x 12.8
     - 4 x 1
     - 4
     - 52
     - 685
   * - total
     -
     -
     - 35
     - 455
     -

The ingress checks hold the top's worst setup paths and the likeliest
fixes, so they get the reach. Placing every region for it was tried and
left out: 42 groups a lane and 106 at the top would fit the cell goal, but
the extra groups among the logic took 24.8 ps of the lane's final setup
slack and 50.6 ps of the top's, and left nine in ten ingress paths 83.5 ps
where they had 101.9 ps, for which two spares reach only 10.5 um (section
Reach of a spare). With the ingress region alone at the reach the lane is
unchanged, and nine in ten of the top's ingress paths keep 95.6 ps, for
which two spares reach 16.5 um, while half the ingress registers have
each spare cell within 5.5 to 8.5 um (below). In each band the groups form one row, about 54 um apart along both
bands.

Reach of a spare
----------------

A spare usually stands some distance from the logic that it joins, and the
wire that it then drives costs delay and slew. The flow estimates wires
with the kit's signal wire figures of 32.3 ohm and 0.173 fF per um. A 19 um
wire has 0.61 kohm and 3.3 fF, and to one 1 fF pin at its end its Elmore
delay is 1.6 ps. The larger costs are the load on the spare's output and
the slew that reaches the next gate. ``scripts/spare_reach.py`` takes from
the kit's SS tables the worst arc of each spare cell with a 50 ps input
slew, driving the wire and one 1 fF pin, the slew at the wire's far end
(the output slew and ln 9 times the Elmore delay, added in quadrature) and
the delay of a NAND2x1 of the same threshold driven by that slew into
2 fF. At 19 um (0 um in brackets):

.. list-table::
   :header-rows: 1
   :widths: 16 10 18 18 18 20

   * - cell
     - threshold
     - delay (ps)
     - far-end slew (ps)
     - next gate's delay (ps)
     - what the wire adds (ps)
   * - NAND2x1
     - SLVT
     - 38.1 (22.2)
     - 60.3 (31.2)
     - 29.7 (22.9)
     - 24.3
   * - NOR4xp75
     - SLVT
     - 41.5 (23.4)
     - 79.6 (41.8)
     - 34.0 (25.6)
     - 28.0
   * - XOR2x1
     - SLVT
     - 38.3 (30.8)
     - 57.7 (30.4)
     - 29.1 (22.7)
     - 15.6
   * - AO22x1
     - SLVT
     - 47.0 (33.8)
     - 49.6 (19.0)
     - 27.4 (19.7)
     - 22.5
   * - NAND2x1
     - LVT
     - 44.6 (25.5)
     - 65.9 (31.4)
     - 35.7 (26.9)
     - 29.6
   * - NOR4xp75
     - LVT
     - 51.6 (29.3)
     - 89.7 (44.6)
     - 40.7 (30.6)
     - 34.0
   * - INVx2
     - LVT
     - 26.5 (13.7)
     - 37.4 (19.1)
     - 28.7 (23.1)
     - 20.2
   * - BUFx2
     - LVT
     - 39.8 (31.6)
     - 31.0 (13.3)
     - 26.8 (21.3)
     - 15.3

Over the X1 and xp75 spares, a wire of 19 um adds 15.6 to 28.0 ps to the
spare and the gate that it drives at SLVT, and 19.8 to 34.0 ps at LVT
(``make spare-reach`` prints every cell at 0 to 40 um). The slew at its far
end stays at or below 79.6 ps at SLVT and 89.7 ps at LVT, under a tenth of
the 1.0 ns period, which NOR4xp75 would pass at 28.5 um (SLVT) and 23.0 um
(LVT).

No path is derated for an unknown ECO, so a fix can spend only the setup
slack that its paths keep at 1.0 ns. On extracted wires at SS, the routed
1 GHz top's 3,300 endpoints of the ingress paths (from or to an ingress
unit) with less than 400 ps of setup slack keep at worst 67.5 ps, nine in
ten of them at least 101.9 ps, and half of them 137.1 ps. The top's
endpoints as a whole keep 109.8 ps for nine in ten.

An edit is priced as a chain from a gate of the logic, which gets a wire to
the first spare, through the edit's spare gates to one load of the logic,
which the last spare drives through a wire as long as the first. The cost
is the chain's arrival at the load's output less the gate's arrival there
without the edit, so the spare gates count in full and nothing is taken off
for logic that the edit bypasses. The gates are AO22x1, XOR2x1, NAND2x1
and XOR2x1 in that order, standing in one group 3 um apart, or each in a
group of its own at the same distance (which an edit of two gates of one
cell needs, since a group has one of each).

The reach of a spare at 1.0 ns is the longest wire at which an edit of two
SLVT spares in one group costs no more than the slack that nine in ten
ingress paths keep: 19.0 um, where it costs 100.9 ps. The ingress groups
are placed for that reach. The other regions keep release 1.2's counts
(section Placement of the groups), so their spares may stand farther, and
a fix there costs the LVT figures at its own distance, which ``make
spare-reach`` prints from 0 to 40 um. An edit at the reach costs:

.. list-table:: setup slack that an edit costs at 19 um, at SS (ps)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - spares
     - 2 gates
     - 3 gates
     - 4 gates
     - far-end slew at the load (ps)
   * - SLVT, one group
     - 100.9
     - 127.1
     - 152.2
     - 53 to 55
   * - SLVT, a group each
     - 119.6
     - 162.5
     - 208.8
     - 59 to 63
   * - LVT, one group
     - 123.9
     - 153.6
     - 186.0
     - 61 to 62
   * - LVT, a group each
     - 143.7
     - 195.4
     - 250.1
     - 66 to 70

Beside the logic (0 um, one group) the same edits cost 61.7, 80.8 and
113.7 ps at SLVT, and at 30 um 127.5, 154.5 and 178.8 ps. An edit therefore
fits a path only where the path keeps at least its cost. Most paths of the
ingress checks can take an edit of two spares at the reach; an edit of
three or four needs a path with 127 to 209 ps, or nearer spares, which
the grid offers to most registers (medians 5.5 to 8.5 um below), or a fix
that bypasses logic of its own. Beyond the reach, or for a load farther
away, drive the wire from the group's INVx2 or BUFx2, whose far-end slew
stays under 100 ps to 77 um.

ECO 1 of release 1.2 cost less than these figures, since each of its edits
took over a net and bypassed its old driver: 37.1 ps for two gates at 3.6
and 4.1 um, 74.7 ps for two at 10.8 and 14.9 um, 115.6 ps for three at 9.7
to 13.4 um in three groups and 158.5 ps for four at 9.3 to 20.0 um in four
groups (placement estimates). Made again at 1.0 ns on release 1.2's base,
the same edits cost the same, and three of its four streams end with
negative slack, down to -71.0 ps, since release 1.2 held that slack back for
ECO 1 with a late derate (run record "Spares in use, and the ECO method
again").

For each of the 1,044 ingress registers, ``make spare-cells`` measures the
Manhattan distance to the nearest spare of each of the 13 cells, here on
the placed 1 GHz top with the grid of section Placement of the groups:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - stream
     - medians over the 13 cells (um)
     - largest (um)
   * - 0
     - 5.8 to 8.5
     - 18.7
   * - 1
     - 5.5 to 6.4
     - 13.4
   * - 2
     - 5.8 to 7.0
     - 17.7
   * - 3
     - 5.6 to 6.3
     - 18.3

Every register has a spare of every cell within the reach of 19 um; the
largest distance is 18.7 um, from a register of stream 0 to its nearest
spare flop. The routed top gave the same, with 18.4 um the largest in
stream 3. With release 1.2's grid on the 1 GHz build, 930 registers did,
and the largest distances were 16.0 to 28.7 um.

Release 2.2's layout has 20 ingress groups and 1,232 ingress registers,
since the check results travel with each flit. On its routed top 1,231 of
the registers have a spare of every cell within the reach of 19 um, and one
stands farther than 19 um from its nearest spare flop (``make
spare-cells`` on the build of release 2.2's integration run, whose top GDS
equals the release build's).

On that routed top the 3,372 ingress endpoints with less than 400 ps keep
at worst 44.9 ps at SS, 99 in 100 of them at least 60.2 ps, nine in ten at
least 114.0 ps and half of them 262.0 ps (``make spare-reach`` on the same
build). Two SLVT spares in one group cost 61.7 ps with no wire between
them and 112.9 ps at 24.0 um, so the reach for two SLVT spares is 24.0 um,
and for two LVT spares 15.5 um. The ingress groups stand for 19 um, which
lies within the SLVT reach, so nine in ten of the ingress paths can take an
edit of two SLVT spares from the ingress groups. A spare farther away can
be reached through the group's INVx2 or BUFx2.

Count
-----

The budget is counted in cells, within the goal of 143,000 placed cells for
all levels at the 1 GHz grade. At 13 cells a group, the lane keeps release
1.2's 19 groups, about 1% of its cells, and the top has 35, six more in
the ingress region than release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 22 12 16 18 14 18

   * - level
     - groups
     - spare cells
     - placed cells
     - share
     - spare area (um2)
   * - ``sre_lane``
     - 19
     - 247
     - 25,105
     - 0.98%
     - 33.52
   * - ``plinth_sre`` own
     - 35
     - 455
     - 37,355
     - 1.22%
     - 61.78
   * - all levels
     - 111
     - 1,443
     - 137,775
     - 1.05%
     - 195.86

The placed cells are those of the routed levels: the 1 GHz build's lane,
which this grid leaves as it was, and its top routed again with this grid.
All levels hold 4 x 25,105 + 37,355 = 137,775 placed cells, 5,225 under the
goal. The lane's spares take 0.25% of its 13,428 um2 die.

Release 2.2's layout has 39 groups at the top, 20 of them in the ingress
region. Their 507 spare cells are 1.25% of the top's 40,476 placed cells
and cover 68.83 um2. With the lane's 247 of 25,296 (0.98%), all levels hold
1,495 spares in 141,660 placed cells (1.06%). None is in use (``make
spare-cells`` on the build of the integration run of 2.2).

Using the spares
----------------

An ECO finds its spares by a query of the routed database. Every spare is
named ``spare_<region>_<group>_<cell>``, with the cell names of the first
table (for example ``spare_ingress_5_xor2``). A spare is used when an ECO
has connected it, which its connections show whatever that ECO named its
nets (``flow/lib/spare_use.tcl``): a combinational spare is in use when
one of its inputs has left the group's tie net or its output drives a load,
and a spare flop when its D pin has left the tie net (its QN drives the
scan chain in the base).

For each gate of a fix, the edit stage takes the free spare of the needed
cell nearest to the logic that it joins (the drivers of its inputs, the
spares of the fix's earlier gates and the loads of the net that it takes
over), skipping every spare in use. It clears the spare's dont_touch,
moves the inputs that the fix uses from the tie net to their nets, connects
its output, and sets dont_touch again. Inputs that the fix does not use
stay on the tie net, and no cell is added, removed, moved or resized. The
changed nets are routed on M2 to M5 from the cells' M1 pins, while every
other routed net is held as fixed wiring, so that M6, V6 and M7 stay as
they are in the base. The section "Metal-only ECO" of the Plinth-SRE
integration notes gives the method. ECO 1 of release 1.2 used 11 spares in
six groups of release 1.2's grid (``ingress`` 5 to 9 and ``directory`` 2);
it is now in the RTL, so the base of the 1 GHz build has every spare free.

Leakage and clock power
-----------------------

The inputs of the combinational spares are tied, so they draw leakage
alone, while the spare flops draw power at their clock pins in every
cycle. At the typical corner:

.. list-table::
   :header-rows: 1
   :widths: 28 22 25 25

   * - level
     - leakage (uW)
     - internal (uW)
     - at flop clock pins (uW)
   * - ``sre_lane``
     - 0.005
     - 24.989
     - 24.989
   * - ``plinth_sre`` own
     - 0.008
     - 38.511
     - 38.511
   * - strip
     - 0.028
     - 138.467
     - 138.467

The strip's spares draw 4 x 24.989 + 38.511 = 138.467 uW at their flops'
clock pins and 0.028 uW of leakage, about 0.14 mW, which is 0.08% of the
strip's workload power goal of 172.1 mW. The figure leaves out the clock
tree buffers that feed the spare flops.


Sizes
=====

The plan's size is the measured size of run 22, whose synthesis equals
run 21's. Synthesis gives 21,348 standard cells and 5 macros per lane and
24,460 standard cells and 4 macros of the top's own, 109,852 standard cells
in all, and layout brings them to 137,481 placed cells, against 156,747 in
release 1.0 (140,317 in run 21, before the top's hold repair took delay
cells). Release 1.2 keeps this RTL and adds the spare cells (section Spare
cells), which bring all levels to 138,463 placed cells. The requirements
estimate about 111,000 placed cells, and release 1.2 stands 25% over that
estimate. The plan's sizing rule would set SLOTS = 6 from the
synthesized total of release 1.0, but that gives 20 macros where the
requirements fix 24 macros and a BIST over all 24, so SLOTS stays 8 (design
review, R18), inside the range of 6 to 12 that the requirements accept. No
unit was padded or cut to meet the estimate.

.. list-table::
   :header-rows: 1
   :widths: 24 16 12 16 16 16

   * - level
     - synthesized cells
     - flops
     - placed cells, 1.1
     - placed cells, 1.2
     - macros
   * - ``sre_lane``
     - 21,348
     - 5,979
     - 24,991
     - 25,200
     - 5
   * - ``plinth_sre`` own
     - 24,460
     - 9,414
     - 37,517
     - 37,663
     - 4
   * - all levels
     - 109,852
     - 33,330
     - 137,481
     - 138,463
     - 24

Both levels are synthesized flat, and only registers and macros keep their
RTL names, so ``make unit-sizes`` counts the units from the synthesized
netlists. A register belongs to the unit that its name gives. A logic cell
or clock gate belongs to the units whose registers, macros or output ports
it feeds, and one that feeds several units is shared among them in
proportion to its loads. The counts add up to the synthesis result exactly,
and the script fails when they do not. The tables below are its output for
the synthesized netlists of run 21, beside release 1.0's.

.. list-table:: ``sre_lane``
   :header-rows: 1
   :widths: 52 16 16 16

   * - unit
     - cells
     - cells in 1.0
     - flops
   * - port register and op queue (L1)
     - 1,850
     - 2,331
     - 759
   * - issue, row read and forwarding (L2 to L4)
     - 2,445
     - 2,230
     - 832
   * - popcounts, slot positions and overflow test (L5)
     - 2,086
     - 2,037
     - 513
   * - gather, FP32 adders and write data (L6 to L9)
     - 9,924
     - 10,302
     - 1,788
   * - partial hold, flush FIFO and BF16 rounding
     - 4,248
     - 6,811
     - 2,056
   * - macro inputs and BIST collars (L3)
     - 389
     - 373
     - 0
   * - BIST compare and command registers
     - 391
     - 430
     - 28
   * - reset, credit and idle registers
     - 11
     - 14
     - 3
   * - scan outputs
     - 4
     - 4
     - 0
   * - total
     - 21,348
     - 24,532
     - 5,979

.. list-table:: ``plinth_sre`` own
   :header-rows: 1
   :widths: 52 16 16 16

   * - unit
     - cells
     - cells in 1.0
     - flops
   * - ingress ports and checks (x4)
     - 2,407
     - 3,573
     - 1,044
   * - job table
     - 725
     - 711
     - 240
   * - steering
     - 125
     - 126
     - 20
   * - bank FIFOs (4 x 4 entries)
     - 5,254
     - 8,231
     - 2,184
   * - directory banks and collars (x4)
     - 5,183
     - 5,287
     - 1,276
   * - op transport and lane resets
     - 1,908
     - 1,894
     - 624
   * - flush buffers (4 x 3 entries)
     - 2,501
     - 7,036
     - 2,336
   * - egress 2:1 stages (x3)
     - 2,006
     - 2,580
     - 582
   * - egress port register and skid buffer
     - 1,174
     - 1,361
     - 387
   * - AXI4-Lite slave and registers
     - 2,259
     - 2,243
     - 491
   * - BIST controller and broadcast
     - 753
     - 815
     - 188
   * - drain control
     - 144
     - 159
     - 34
   * - reset synchronizers and registers
     - 15
     - 15
     - 8
   * - scan outputs and lane scan pins
     - 6
     - 7
     - 0
   * - total
     - 24,460
     - 34,038
     - 9,414

The steering's multiplexers feed only the FIFO entries, so they are counted
with the FIFOs. Clock gating took the hold multiplexer from every gated
register, and most of the saving lies where registers hold most: the bank
FIFOs (8,231 to 5,254 cells), the flush buffers (7,036 to 2,501), the
lane's partial hold and flush FIFO (6,811 to 4,248) and the ingress
registers (3,573 to 2,407). The lane's pipeline registers had no
multiplexer in 1.0, because they loaded in every cycle, and gain their
gates without losing cells (L2 to L5 grew by 264 cells). The kit's flops
have an inverted output only, and synthesis keeps every register in its RTL
polarity so that the equivalence check can pair registers, which leaves
3,238 inverters behind flops in the lane and 4,000 in the top, against
3,786 and 7,296 in release 1.0. The largest items of the top are the 16
bank FIFO entries of 132 bits and the 12 flush buffer entries of 192 bits,
which FL_CREDITS = 3 sets.

Synthesis adds no scan cells, because the flops become scan flops after the
floorplan, in place. Layout adds the cells below, which
``make unit-sizes-layout`` counts by their names in the signed-off netlists
of run 22, beside release 1.0's. Repair and the removal of cells left
without a reader after scan stitching also change the number of
synthesized cells, by -42 in the lane and -41 in the top.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - added by layout
     - ``sre_lane``
     - ``sre_lane`` 1.0
     - ``plinth_sre`` own
     - ``plinth_sre`` 1.0
   * - repair buffers (slew, capacitance, fanout, wire length)
     - 1,300
     - 1,728
     - 5,046
     - 7,361
   * - hold buffers
     - 1,905
     - 1,010
     - 6,485
     - 4,275
   * - clock tree
     - 480
     - 210
     - 723
     - 366
   * - port buffers
     - 0
     - 0
     - 844
     - 844
   * - scan lock-up latch
     - 0
     - 0
     - 1
     - 1
   * - total
     - 3,685
     - 2,948
     - 13,099
     - 12,847

Hold buffers grew by half at the top. The ingress skid and head
registers, the flush buffer entries and the bank registers are now gated,
and their paths lost the delay of the hold multiplexer; the ingress data
ports alone needed 3,851 buffers in run 21. Run 21 repaired hold with
buffers, which took 11.95% of the top's own cell area against the
specification's 10%. Run 22 repairs the top's hold with the kit's delay
cells (section Timing), which take 6,485 cells and 7.47% of its cell area
(``make check-figures``, ``make hold-buffers``). The clock tree grew by a
buffer behind each clock gate.

Release 1.2 adds 247 spare cells per lane and 377 in the top. Its other
placed cells differ from run 22's by -38 in the lane and -231 in the top
(``make spare-cells`` on the release 1.2 build).

The egress flit does not depend on SLOTS.


Verification
============

A SystemVerilog reference model comes before the RTL. It does binary32
arithmetic in integers, and its arithmetic is checked against a float32
library on vectors in ``tests/cases``. The top-level testbench is written
from this specification, the interface document and the reference model,
not from the RTL, and it tests the lanes where they stand. Its runs are
named by their plusargs (``+test=workload``, ``+test=skew``,
``+test=samerow``, ``+test=single``, ``+test=drops``, ``+test=flush``,
``+test=reuse``, ``+test=drain``, ``+test=bist``, ``+test=reset``,
``+test=csr``). The workload run prints ``FIGURE merge_mblocks_per_s``,
which must be at least 1800 at 900 MHz and 2000 at 1 GHz, and the BIST run
prints ``FIGURE bist_cycles``, which must be under 20,000. RTL assertions
cover the pipeline bounds: ingress port to lane port within 7 cycles, lane
port to write-back within 10, and no macro read and written on one edge.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure, run 21
     - measured
     - bound
   * - ingress port to lane port, every lane (``make check-figures``)
     - 6 cycles
     - 7
   * - lane port to write-back (``make check-figures``)
     - 9 and 10 cycles
     - 10
   * - merge rate (``+test=workload``)
     - 1,800 M blocks/s
     - at least 1,800
   * - egress-bound rate, one contribution a block (``+test=single``)
     - 900.1 M blocks/s
     - 900.1
   * - BIST run (``+test=bist`` and ``make check-bist``)
     - 5,127 cycles
     - under 20,000

The project's own checks beside sign-off are run by make:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - target
     - check
   * - ``check-xprop``
     - Four-state simulation of RTL and netlists from reset at the minimum
       reset lengths, in which no control output may be unknown.
   * - ``check-bist``
     - BIST over AXI4-Lite on the signed-off netlists, or the synthesized
       ones before sign-off, once clean and once with each macro faulty in
       turn, with the result per macro.
   * - ``check-scan-shift``
     - Shift simulation through every chain of both levels' netlists.
   * - ``check-flat-timing``
     - Timing of the whole strip with the lanes flattened in, on extracted
       parasitics of both levels.
   * - ``check-figures``
     - The targets that sign-off does not measure: lane utilization,
       channel widths, SLVT share, hold buffer share, chain length spread,
       latencies and BIST cycles.
   * - ``hold-buffers``
     - Hold buffers of both routed levels, grouped by the pins that they
       delay and drive, and by cell. It reports and judges nothing.
   * - ``unit-sizes``
     - Cells and flops per unit of both synthesized netlists, held to the
       synthesis result (section Sizes). ``unit-sizes-layout`` counts the
       signed-off netlists and what layout added to them, and
       ``unit-sizes-demo`` shows the count failing on a netlist with one
       register taken out.
