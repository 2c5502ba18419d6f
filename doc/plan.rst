==========================
Plinth-SRE specification
==========================

Plinth-SRE is the sparse gradient reduction engine of the training switch.
Workers send each 32-position gradient slice as a 128-bit flit, and the
engine adds the slices of each block into partial sums until the block has
received its expected number of contributions. It then sends the block out
as one 192-bit flit. The engine is a strip between the switch's ingress
pipes to the north and its egress pipes to the south, built in ASAP7 for a
900 MHz core clock.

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
     - Port register with skid buffer, weight check, job match, lane
       select.
   * - ``sre_job_table``
     - top
     - 16 entries of valid, job ID and expected count, written over
       AXI4-Lite and matched by the four streams in every cycle.
   * - ``sre_steer``
     - top
     - Moves up to one flit per cycle into each bank's 4-entry FIFO, round
       robin over the streams.
   * - ``sre_dir_bank`` (x4)
     - top
     - One 256x34 single-port directory bank per lane, read, decided and
       rewritten, with a bypass for pending entries.
   * - op transport
     - top
     - Registered ``op_*`` bus along the north band to each lane, with
       credits.
   * - ``sre_egress``
     - top
     - A four-entry flush buffer per lane, 2:1 round-robin stages for lanes
       0 and 1 and for lanes 2 and 3, a final 2:1 stage at the centre of
       the south band, and the egress register with its skid buffer.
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
     - Ingress port register, or its skid buffer.
   * - 1
     - Check register: weight check, job match, lane select, and the write
       into the bank FIFO through the arbiter.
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
far lanes, should the north band need one after placement.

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
per two ops. The FIFO feeds ``fl_*`` under the four flush credits.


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

A lane issues one op every two cycles, 0.45 G ops/s at 900 MHz, and the
four lanes together merge 1.8 G blocks/s. This holds while no lane sees two
consecutive ops on one row, the egress keeps up, and the workers offer at
least that rate spread evenly over the lanes. Each pair of consecutive ops
on one row costs its lane one slot.

The egress moves one flit per cycle, 0.9 G flits/s. If f is the average
number of egress flits per op, the merge rate is therefore at most 0.9 G/f:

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
egress transfer at most 23 cycles after the ingress edge that took it: 6
to the lane port, at most 10 to the write-back, whose edge also writes the
flush FIFO, then the lane's ``fl_*`` register, the top's band register and
flush buffer, two 2:1 stages, the egress register and the transfer. The
interface document's bound of 26 leaves three cycles for band registers
that placement may add.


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
#. Wait until the engine is idle. This includes every lane's ``op_idle``,
   every op credit back, the per-lane flush buffers and every egress stage
   and ``egr_valid``.
#. Set ``drain_done``.

The walk takes at least 512 cycles (a read and a write per row). With all
1,024 entries live, each lane receives 256 DRAIN ops, and the 1,024
partials then bound the drain by the egress at about 1,030 cycles, if the
receiver takes a flit every cycle.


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

Here 0 is the background word and 1 its inverse. One background takes
2,560 cycles and both take 5,120. With about 30 cycles of pipeline fill and
result collection a run takes about 5,150 cycles, under the bound of
20,000. The solid background runs last, and its M4 writes zero, so every
macro ends all zero and the directory is empty. Each lane and each bank
compares the data of its first functional read-data register with the
pattern and keeps a sticky fail flag per macro. The controller waits for
the fixed latency of the broadcast and compare before it reads the flags.
Mode ``bist`` holds the collar select by case analysis.


Resets
======

Each reset passes through its own ``sre_reset_sync``, three plain flops
with no asynchronous set or clear. Assertion and release both reach the
logic on a clock edge, so no asynchronous assertion can reach a
synchronous-reset flop while the other domain runs. In ``test_mode`` the
synchronizer's output follows the pin. Every other flop has a synchronous
reset or none. The top registers the core reset once more and sends it to
each lane's ``rst_n``, and the lane registers it again. The AXI4-Lite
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

.. list-table::
   :header-rows: 1
   :widths: 14 12 18 56

   * - clock
     - period
     - modes
     - source
   * - ``core_clk``
     - 1.111 ns
     - ``func``, ``bist``
     - Switch core clock at port ``core_clk``.
   * - ``axi_clk``
     - 2.222 ns
     - ``func``, ``bist``
     - Divided by two outside from the source of ``core_clk``, at port
       ``axi_clk``. Its rising edges fall on every other rising edge of
       ``core_clk``.
   * - ``scan_clk``
     - 10 ns
     - ``shift``
     - One tester source on both ports.

The two functional clocks are related with a fixed phase, so no
synchronizer is used between them, and every path between them is timed.
The skew between the two clock ports at the block boundary is specified
as at most 20 ps. The constraints add it to the uncertainty of every path
between the two port trees in every mode: setup 33 + 20 = 53 ps and hold
8 + 20 = 28 ps. In mode ``shift`` both ports carry ``scan_clk``, and the
same addition applies between their trees. Wherever a scan chain passes
from flops on one port's tree to flops on the other's, a lock-up latch,
transparent while the launching clock is low, is placed between them.

``core_clk`` enters on the west edge and runs as a spine along the north
band to the top's registers and to each lane's clock pin, which is at the
centre of the lane's north edge. The top's tree allows for each lane's
insertion delay from the lane's timing view. ``axi_clk`` feeds only the
AXI4-Lite slave at the west end. Clock gates, synchronizers and SRAMs sit
behind wrappers. The port budgets are counted from the mean clock arrival
at the port registers, so insertion delay is not charged to them, and the
port registers must lie within the skew window of that mean.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - interface
     - external delay, both directions
     - reference
   * - ``ing*``
     - 450 ps
     - ``core_clk``
   * - ``egr_*``
     - 400 ps
     - ``core_clk``
   * - ``s_axi_*``
     - 1.2 ns
     - ``axi_clk``

These delays hold in modes ``func`` and ``bist``. The AXI4-Lite ports are
timed against ``axi_clk``, the clock that their logic runs on.


Lane port budgets
=================

Every lane port is registered inside the lane, so the budgets mostly keep
time for the top's bands. Both levels' constraints use them.

.. list-table::
   :header-rows: 1
   :widths: 18 12 12 58

   * - ports
     - max
     - min
     - derivation
   * - inputs
     - 0.60 ns
     - 0.00 ns
     - The top keeps 0.60 ns for its launch register and up to 640 um of
       buffered band wire to lane 3. The lane has 1.111 - 0.60 - 0.033 =
       0.478 ns from pin to input register.
   * - outputs
     - 0.55 ns
     - 0.00 ns
     - The lane's output registers must reach the pin within 1.111 - 0.55 -
       0.033 = 0.528 ns. The top keeps 0.55 ns for the wire to its capture
       register.

Both minimums are zero, so each level fixes its own hold at its own
registers. The far lanes may take one band register more in each
direction. The four op credits cover a round trip of eight cycles at one op
per two cycles, so one more register each way still does not slow a lane.


Floorplan
=========

The strip is about 730 x 118 um (6.2:1). The four lanes stand in a row
with 12 um plain channels between them, and the west end holds the rest of
the top.

::

   north edge: ingress pins over the west end
   +---------+--------------------------------------------------------+
   |         | north band, 24 um: op transport, BIST broadcast, clock |
   |  west   +-----------+--+-----------+--+-----------+--+-----------+
   |  end    |  u_lane0  |12|  u_lane1  |12|  u_lane2  |12|  u_lane3  |
   |  90 um  |  150 x 86 |  |           |  |           |  |           |
   |         +-----------+--+-----------+--+-----------+--+-----------+
   |         | south band, 8 um: flush buffers, egress tree, pins     |
   +---------+--------------------------------------------------------+
   west edge: AXI4-Lite, clocks, resets and test pins

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - dimension
     - derivation
   * - strip width
     - 90 + 4 x 150 + 3 x 12 = 726 um, about 730 um.
   * - strip height
     - 24 (north band) + 86 (lane) + 8 (south band) = 118 um.
   * - lane height
     - Two rows of 42 um macros = 84 um, plus 2 um.
   * - lane width
     - Two columns of two 256x64 macros at the west and east sides, 2 x
       16.72 = 33.4 um, halos of about 4 um, and 108 um of logic in the
       middle.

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
   :widths: 18 16 66

   * - region
     - size (um)
     - contents
   * - lane
     - 150 x 86
     - Sums macros in two columns of two at the west and east sides, pins
       facing the centre. Bitmap macro at the centre of the north side.
       Logic in the middle 108 um.
   * - west end
     - 90 x 118
     - Directory banks as two stacked pairs facing the directory logic.
       Ingress checks and steering at the north, under the ingress pins.
       CSR and BIST controller against the west edge.
   * - north band
     - 24 high
     - Op transport, BIST broadcast, clock spine.
   * - south band
     - 8 high
     - Flush buffers, the egress tree, the egress register and its pins
       at the centre.

Lane utilization counts cells, taps and macros over the lane's core. The
lane is 150 x 86 = 12,900 um2. Its macros take 4 x 702.2 + 351.1 =
3,160 um2. Its cells are estimated at 5,000 scan flops of 0.3645 um2 and
19,000 other cells of 0.10 um2, 3,720 um2. Cells and macros then fill
6,880 um2, 53.3%, and the taps bring it to the 54% target. The outline is
derived again from the first synthesis before the lane pins are fixed.

Lane pins are on the north edge (``op_*``, ``op_credit``, ``op_idle``,
``bist_*``, ``rst_n``, scan and the clock at the centre) and on the south
edge (``fl_*``). Lanes route M1 to M6, and the top M1 to M7. M7 is
vertical, so the top has no horizontal layer over a lane, and every top bus
that runs the strip's length runs in a band.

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

That is 689 / 24 = 29 wires per um of band height. The horizontal layers
give 27.8 (M2), 20.8 (M4) and 15.6 (M6) tracks per um, 64 in all, so the
band needs M4 and M6 at 80%, or a share of M2 as well, about 45% of all
horizontal tracks. The south band carries one 194-wire segment at any
cut (``fl_valid``, ``fl_data`` and ``fl_credit`` of one lane, or one tree
stage's valid, data and ready), 24 wires per um of its 8 um.

The ingress pins (4 x 130) stand on the north edge over the west end,
5.8 pins per um of its 90 um. The 194 egress pins stand at the centre of
the south edge. The 162 AXI4-Lite, clock, reset and test pins stand on the
west edge.


Power
=====

The lane grid is M1 and M2 rails with M5 and M6 straps, and the lane's
supply pins are its M6 straps. The top adds M7 straps over the whole strip
as its supply pins. Static IR drop adds over the two levels, so the 3%
limit per rail is split into 1.5% inside the lane and 1.5% in the top, from
the top's pins to the lane's pins and to the top's own cells. At 0.63 V
each share is 9.45 mV. Each 256x64 macro counts 2.5 mW and each smaller
macro 1.5 mW, so a lane's macros draw 4 x 2.5 + 1.5 = 11.5 mW and the
directory banks 6 mW.


Test
====

Every flop is on a scan chain. Each lane has four chains through its own
``scan_in`` and ``scan_out`` ports, which the top wires straight to its own
scan ports, so no chain crosses a lane boundary except at those ports. The
top has eight chains of its own flops. Every chain is within 10% of the
others' length: with about 5,000 flops per lane, a chain holds about 1,250
flops, and the top's estimated 10,000 flops make eight chains of that
length. ``scan_en`` gets a buffer tree, and clock gates take it on their
test enable. ASAP7 scan flops have no asynchronous reset, which is why the
functional logic uses synchronous reset.

The BIST collar muxes only address, data in, write enable and chip enable.
Read data goes from the macro straight to its first functional register,
which the timing reports of mode ``bist`` show.


Sizes
=====

These are estimates, to be replaced by the first synthesis figures.

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - level
     - cells (estimate)
     - flops (estimate)
     - locked ceiling
   * - ``sre_lane``
     - 24,000
     - 5,000
     - 48,000
   * - ``plinth_sre`` own
     - 15,000
     - 10,000
     - 30,000
   * - all levels
     - 111,000
     -
     -

The top's flops are estimated from its registers: about 1,600 in the
ingress ports, 2,240 in the bank FIFOs, 1,220 in the op and transport
registers, 3,090 in the flush buffers, 1,000 in the egress tree and 700 in
the registers and counters, about 10,000 in all. That leaves only about
5,000 other cells within the 15,000-cell estimate, so the top's own count
will likely come out higher.

After the first synthesis SLOTS is set to the even value whose total comes
nearest 111,000 cells. The macro count 8 + 4 x (1 + SLOTS/2), 24 at
SLOTS = 8, the BIST and the lane floorplan follow it. The egress flit does
not change.


Verification
============

A SystemVerilog reference model comes before the RTL. It does binary32
arithmetic in integers, and its arithmetic is checked against a float32
library on vectors in ``tests/cases``. The top-level testbench is written
from this specification and the interface document by someone other than
the RTL's author, and tests the lanes where they stand. Its runs are named
by their plusargs (``+test=workload``, ``+test=skew``, ``+test=samerow``,
``+test=single``, ``+test=drops``, ``+test=flush``, ``+test=reuse``,
``+test=drain``, ``+test=bist``, ``+test=reset``, ``+test=csr``). The
workload run prints ``FIGURE merge_mblocks_per_s``, at least 1800, and the
BIST run prints ``FIGURE bist_cycles``, under 20,000.
RTL assertions cover the pipeline bounds: ingress port to lane port within
7 cycles, lane port to write-back within 10, and no macro read and written
on one edge.
