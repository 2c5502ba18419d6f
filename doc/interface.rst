=====================
Plinth-SRE interface
=====================

Plinth-SRE (top ``plinth_sre``) takes gradient slices from four ingress
streams, merges the slices of each block in one of four lanes and sends the
merged blocks out on one egress stream. Software configures it and reads its
counters through an AXI4-Lite port. Each lane is a copy of the hardened
partition ``sre_lane`` (instances ``u_lane0`` to ``u_lane3``), so the lane
ports are specified here as well as the top ports.

Every signal is active high unless its name ends in ``_n``. A transfer on a
valid/ready pair happens at each rising edge of its clock at which both are
high. Cycle counts are core cycles (``core_clk``) unless they are named AXI
cycles (``axi_clk``). The engine comes in two grades from one layout,
900 MHz and 1 GHz, whose periods `Clocks and test pins`_ gives. Ports,
formats, registers and cycle counts are the same in both. The sizes below
are those of the built configuration, SLOTS = 8. The design, its pipelines
and its arithmetic are specified in the Plinth-SRE specification.


Top-level ports
===============

"Undefined" in the reset column means that the output carries no meaning
until its valid signal is high, so a testbench must not compare it.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 9 53

   * - name
     - dir
     - width
     - clock
     - reset
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     -
     - Core clock, 900 MHz or 1 GHz by grade.
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     -
     - Core reset. It is synchronized inside, so it can be asserted and
       released at any time.
   * - ``axi_clk``
     - in
     - 1
     -
     -
     - AXI4-Lite clock, 450 MHz or 500 MHz by grade, divided by two
       outside from the source of ``core_clk``. Each rising edge coincides
       with a rising edge of ``core_clk``, within the skew given in
       `Clocks and test pins`_.
   * - ``axi_rst_n``
     - in
     - 1
     - ``axi_clk``
     -
     - AXI4-Lite reset, synchronized inside like ``core_rst_n``.
   * - ``ing0_valid`` to ``ing3_valid``
     - in
     - 1
     - ``core_clk``
     -
     - Stream s offers a flit on ``ing<s>_data``.
   * - ``ing0_ready`` to ``ing3_ready``
     - out
     - 1
     - ``core_clk``
     - 0
     - Stream s can take a flit. Driven from a register.
   * - ``ing0_data`` to ``ing3_data``
     - in
     - 128
     - ``core_clk``
     -
     - Ingress flit (`Ingress flit`_).
   * - ``egr_valid``
     - out
     - 1
     - ``core_clk``
     - 0
     - An egress flit is on ``egr_data``. Driven from a register.
   * - ``egr_ready``
     - in
     - 1
     - ``core_clk``
     -
     - The receiver takes the flit.
   * - ``egr_data``
     - out
     - 192
     - ``core_clk``
     - undefined
     - Egress flit (`Egress flit`_). Driven from a register.
   * - ``s_axi_awaddr``
     - in
     - 12
     - ``axi_clk``
     -
     - Write byte address. Bits [1:0] are ignored.
   * - ``s_axi_awvalid``
     - in
     - 1
     - ``axi_clk``
     -
     - Write address valid.
   * - ``s_axi_awready``
     - out
     - 1
     - ``axi_clk``
     - 0
     - Write address ready.
   * - ``s_axi_wdata``
     - in
     - 32
     - ``axi_clk``
     -
     - Write data.
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``axi_clk``
     -
     - Byte strobes. A byte whose strobe is low is not written.
   * - ``s_axi_wvalid``
     - in
     - 1
     - ``axi_clk``
     -
     - Write data valid.
   * - ``s_axi_wready``
     - out
     - 1
     - ``axi_clk``
     - 0
     - Write data ready.
   * - ``s_axi_bresp``
     - out
     - 2
     - ``axi_clk``
     - 0
     - Write response: 0 OKAY, 2 SLVERR.
   * - ``s_axi_bvalid``
     - out
     - 1
     - ``axi_clk``
     - 0
     - Write response valid.
   * - ``s_axi_bready``
     - in
     - 1
     - ``axi_clk``
     -
     - Write response ready.
   * - ``s_axi_araddr``
     - in
     - 12
     - ``axi_clk``
     -
     - Read byte address. Bits [1:0] are ignored.
   * - ``s_axi_arvalid``
     - in
     - 1
     - ``axi_clk``
     -
     - Read address valid.
   * - ``s_axi_arready``
     - out
     - 1
     - ``axi_clk``
     - 0
     - Read address ready.
   * - ``s_axi_rdata``
     - out
     - 32
     - ``axi_clk``
     - 0
     - Read data.
   * - ``s_axi_rresp``
     - out
     - 2
     - ``axi_clk``
     - 0
     - Read response: 0 OKAY, 2 SLVERR.
   * - ``s_axi_rvalid``
     - out
     - 1
     - ``axi_clk``
     - 0
     - Read data valid.
   * - ``s_axi_rready``
     - in
     - 1
     - ``axi_clk``
     -
     - Read data ready.
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     -
     - Scan shift enable. Held 0 in modes ``func`` and ``bist``.
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - Scan test. Held 0 in modes ``func`` and ``bist``, 1 during scan
       shift and capture.
   * - ``scan_in``
     - in
     - 22
     - ``scan_clk``
     -
     - Scan chain inputs. Bit 4l+c is chain c of lane l, and bit 16+k is
       chain k of the top (k = 0 to 5).
   * - ``scan_out``
     - out
     - 22
     - ``scan_clk``
     - undefined
     - Scan chain outputs, numbered as ``scan_in``.

The AXI4-Lite outputs take their reset values from ``axi_rst_n``. The
ready outputs ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are
also low while the core domain is in reset (`Resets`_).


Flit formats
============

A block is the partial sum that the engine keeps for one job and one 24-bit
address. Its 32 positions each hold one value, and its bitmap marks the
positions that hold one.

Ingress flit
------------

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - field
     - bits
     - meaning
   * - ``bitmap``
     - [31:0]
     - Positions that this contribution carries.
   * - ``value0`` .. ``value3``
     - [95:32]
     - BF16 values. Value i is at [47+16i:32+16i] and belongs to the i-th
       lowest set bit of ``bitmap``. Values past the bitmap's weight are
       ignored.
   * - ``addr``
     - [119:96]
     - Block address.
   * - ``job``
     - [127:120]
     - Job ID.

Egress flit
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - field
     - bits
     - meaning
   * - ``bitmap``
     - [31:0]
     - Positions that this flit carries.
   * - ``value0`` .. ``value7``
     - [159:32]
     - BF16 values. Value s is at [47+16s:32+16s] and belongs to the s-th
       lowest set bit of ``bitmap``. Values past the bitmap's weight are
       zero.
   * - ``addr``
     - [183:160]
     - Block address.
   * - ``job``
     - [191:184]
     - Job ID.

The address selects a lane and a row and carries a tag:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - field
     - bits of ``addr``
     - use
   * - lane
     - [1:0]
     - Lane that merges the block.
   * - row
     - [9:2]
     - Directory entry and lane row.
   * - tag
     - [23:10]
     - Kept in the directory entry to tell blocks of one row apart.

The egress flit keeps 192 bits and eight values whatever SLOTS is built. At
SLOTS = 6 the values 6 and 7 are zero. At SLOTS = 10 or 12 a block whose
bitmap has more than eight bits set leaves as two flits with the same
address and job, the first with the eight lowest set bits and the second
with the rest. At SLOTS = 8 every flush is one flit.


Ingress streams
===============

Each of the four streams takes one flit per cycle at most. You can drive
``ing<s>_valid`` and ``ing<s>_data`` as you like: the engine takes the flit at
each rising edge where ``ing<s>_valid`` and ``ing<s>_ready`` are both high, and
does not require a flit to be held until it is taken. ``ing<s>_ready`` does not
depend on ``ing<s>_valid`` in the same cycle.

``ing<s>_ready`` is low:

- while the core domain is in reset,
- during the directory clear that follows every core reset (256 cycles),
- while CTRL.ingress_enable is 0,
- while a drain or a BIST run is in progress,
- when the stream's buffer is full, because its oldest flit waits for its
  lane's bank.

STATUS.ingress_open is high exactly when none of the first four holds.
``ing<s>_ready`` follows a change of those conditions within 4 cycles. For
a write of CTRL the 4 cycles count from the first edge at which
``s_axi_bvalid`` is high. A flit taken before ``ing<s>_ready`` falls is
processed in full.

Each flit that the engine takes is checked in this order:

#. A flit whose bitmap has no bit set or more than four bits set is
   dropped and counted in DROP_WEIGHT[s]. Only a bitmap with one to four
   bits set passes.
#. A flit whose job matches no valid job table entry is dropped and counted
   in DROP_JOB[s]. An entry matches when its valid bit is 1, its expected
   count is not 0 and its job equals the flit's job. If several entries
   match, the one with the lowest index is used.
#. Any other flit is a contribution and is counted in ACCEPTED.

A dropped flit has no other effect. It sends no op, does not count toward
any block and evicts nothing. An empty flit of an unknown job is counted in
DROP_WEIGHT[s], because the weight is checked first. The block of a flit
dropped for its weight behaves as a block with a dropped contribution
(`Block life cycle`_).

Releases up to 1.1 took a flit with an empty bitmap as a contribution that
counted toward its block, and release 1.2 dropped it by ECO 1.

Flits of one stream are processed in the order in which they were taken.
Flits of different streams that go to one lane are put in a single order by
a round-robin arbiter, and that order is free: a testbench must accept any
order that keeps the order of each stream. Because each stream is kept in
order, a flit that waits for a busy lane also holds up the flits behind it
on its stream, even those for other lanes. The arbiter serves every stream
that waits for a lane within four grants of that lane.

The sums and the partial flushes of a block depend only on the order of
the ops on its row. A block whose contributions all come from one stream,
on a row that no other stream uses meanwhile, therefore has exactly one
correct set of egress flits. For other blocks a testbench can compare the
totals of each address, using values whose sums are exact in BF16.


Block life cycle
================

The directory holds one entry for each lane and row, so 1,024 blocks can be
open at a time. Each contribution finds its entry in one of three cases,
and the lane receives one op for it:

.. list-table::
   :header-rows: 1
   :widths: 18 30 22 30

   * - case
     - condition
     - op to the lane
     - directory entry afterwards
   * - empty
     - The entry holds no block.
     - ALLOC
     - Job and tag of the flit, received 1, expected from the job table.
   * - hit
     - The entry holds a block of the same job and tag.
     - HIT
     - Received incremented.
   * - conflict
     - The entry holds a block of another job or tag.
     - CONFLICT
     - Job and tag of the flit, received 1, expected from the job table.
       The resident block is evicted.

When the received count after the op equals the entry's own expected
count, the op is final and the entry is emptied. A job that expects one
contribution therefore finishes every block with its ALLOC or CONFLICT op.
A block keeps the expected count that it was allocated with, whatever the
job table holds later.

The lane keeps one partial block per row, a bitmap and SLOTS FP32 sums in
the order of the bitmap's set bits. It handles each op as follows, where S
is the stored bitmap and I the incoming bitmap:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - op
     - lane action
   * - ALLOC
     - The row takes the incoming flit alone, its values widened to FP32.
   * - HIT
     - If S | I has more than SLOTS bits set, the stored partial is flushed
       under the block's own address and job, and the row takes the
       incoming flit alone. Otherwise the row takes
       the bitmap S | I, and each position holds the sum of the stored and
       incoming values where both have the position and the lone value
       where one has it.
   * - CONFLICT
     - The stored partial is flushed under the evicted job and tag, and
       the row takes the incoming flit alone.
   * - DRAIN
     - The stored partial is flushed under the evicted job and tag, and the
       row is emptied. DRAIN ops come only from a drain (`Drain`_).

After a final op the lane flushes the row's new state as the finished
block and empties the row. A flush always sends a flit. Every contribution
has a bit set, so no egress flit has a zero bitmap, and a testbench can
fail any that has. Widening, sums and the rounding to BF16 are specified
in the specification's section Arithmetic.

One op therefore sends at most two flits: an evicted or overflowed partial
first, then the finished block. A flit's address is the block's address
and its job the block's job. Flits of one lane leave the egress in the order
of their ops. Flits of different lanes pass three 2:1 round-robin stages,
so their order is free.

Between them, the egress flits of a block, its partials and its finished
block, carry the values of every contribution to it, each added into
exactly one flit and rounded to BF16 with that flit. The rules that the
senders and the receiver must keep for this to hold across a reused job
are given in the specification's section Use of the engine.

A block whose contribution was dropped, for its weight or its job, cannot
reach its expected count with the flits that were sent for it. It stays
open in the directory, and no flit leaves for it, until it leaves in one of
two ways:

- A contribution of another job or tag reaches its row. The CONFLICT op
  evicts the block and is counted in EVICTED.
- A drain that selects the block's job evicts it with a DRAIN op, which is
  not counted in EVICTED.

Either way the lane flushes the row as a partial, in one egress flit at
SLOTS = 8. Its ``bitmap`` is the OR of the bitmaps that the row took since
its last flush, the values hold their sums rounded to BF16, and ``addr``
and ``job`` are those of the block. No field marks the flit as a partial,
so it looks like a finished block. Until the block leaves, a further
contribution with its job and address is counted as one of its own and can
finish it. The rules of the specification's section Use of the engine keep
a flit of a later step from doing so. A block whose flits are all dropped
never opens, and no flit leaves for it.


Egress stream
=============

``egr_valid`` and ``egr_data`` come from registers. Once ``egr_valid`` is
high, it and ``egr_data`` stay unchanged until a rising edge at which
``egr_ready`` is high. You may hold ``egr_ready`` low for any time. The
engine then holds its flits, and once its buffers fill it lowers the ingress
ready signals, and no flit is lost. EGRESS counts every egress transfer.

The egress sends at most one flit per cycle, so the merge rate is at most
0.9 G divided by the flits per op (specification, section Throughput).

Without contention and with ``egr_ready`` high, a contribution that
finishes its block with an ALLOC or HIT op and no partial flush leaves in
an egress transfer at most 26 cycles after the ingress edge that took
it.


Register map
============

The AXI4-Lite slave handles one access at a time, a write or a read. It
takes a write only when ``s_axi_awvalid`` and ``s_axi_wvalid`` are both
high, and then raises ``s_axi_awready`` and ``s_axi_wready`` together for
one cycle, so a master that offers the address and the data at different
times waits until it offers both. The ready outputs come from registers and
rise one AXI cycle after the slave sees valid. The slave then passes the
access to the core domain, which performs it, and answers with one response.
An access that waits for no other takes 3 to 5 AXI cycles from valid to
response. A write and a read that wait together are served one after the
other, the kind that was not served last first, and you must accept either
order. No access is taken while the core domain is in reset (`Resets`_).

Addresses are 12-bit byte addresses of 32-bit words. Reserved bits read 0
and ignore writes. A read of an unmapped address answers SLVERR with
``s_axi_rdata`` 0. A write to an unmapped address or to a read-only
register answers SLVERR and changes nothing. A write to a read-write
register answers OKAY and changes only the bytes whose strobe is high, so a
write with all strobes low has no effect. Every register is in the core
domain and is reset by the core reset alone.

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 14 44

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ID
     - RO
     - 0x53524501
     - Design identifier.
   * - 0x004
     - CTRL
     - RW
     - 0x00000001
     - Ingress, drain and BIST control (`CTRL`_).
   * - 0x008
     - STATUS
     - RO
     - 0x00000001
     - Engine state (`STATUS`_). The reset value holds during the
       directory clear, except that a refused ``bist_start`` sets
       ``bist_refused``.
   * - 0x00C
     - BIST_FAIL
     - RO
     - 0
     - Bit i set: macro i failed in the last BIST run (`BIST_FAIL`_).
   * - 0x010
     - BIST_CYCLES
     - RO
     - 0
     - Core cycles of the last BIST run, from the accepted start to done.
       During a run a read returns exactly the cycles from the first edge
       at which the start write's ``s_axi_bvalid`` is high to the read's
       address transfer.
   * - 0x020 + 4s
     - DROP_WEIGHT[s]
     - RO
     - 0
     - Flits of stream s (0 to 3) dropped for weight: bitmaps with no bit
       set or more than four bits set.
   * - 0x030 + 4s
     - DROP_JOB[s]
     - RO
     - 0
     - Flits of stream s dropped for an unknown job.
   * - 0x040
     - ACCEPTED
     - RO
     - 0
     - Contributions accepted on all streams.
   * - 0x044
     - EGRESS
     - RO
     - 0
     - Egress flits sent.
   * - 0x048
     - EVICTED
     - RO
     - 0
     - CONFLICT ops. DRAIN ops are not counted.
   * - 0x100 + 4i
     - JOB[i]
     - RW
     - 0
     - Job table entry i, 0 to 15 (`JOB`_).

The counters are 32 bits wide and wrap. Only the core reset clears them.

CTRL
----

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 10 50

   * - bits
     - field
     - access
     - reset
     - meaning
   * - 0
     - ``ingress_enable``
     - RW
     - 1
     - Opens the ingress streams. A drain that starts clears it, whatever
       bit 0 of the starting write holds, and the end of a BIST run clears
       it. Otherwise only software writes it.
   * - 1
     - ``drain_start``
     - write 1, reads 0
     - 0
     - Starts a drain (`Drain`_).
   * - 2
     - ``drain_all``
     - RW
     - 0
     - 1: the drain evicts every live block. 0: only blocks of
       ``drain_job``.
   * - 15:8
     - ``drain_job``
     - RW
     - 0
     - Job that a drain with ``drain_all`` 0 evicts.
   * - 16
     - ``bist_start``
     - write 1, reads 0
     - 0
     - Starts a BIST run (`BIST`_).

A drain uses the values of ``drain_all`` and ``drain_job`` that its own
write leaves, and keeps them until it ends, so a later write of these
fields does not change a running drain. A write that sets both
``drain_start`` and ``bist_start`` starts the drain (if it can start) and
refuses the BIST run. During a BIST run the write starts neither and
changes no STATUS bit.

STATUS
------

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - bit
     - field
     - meaning
   * - 0
     - ``clear_busy``
     - The directory clear after a core reset runs.
   * - 1
     - ``drain_busy``
     - A drain runs.
   * - 2
     - ``drain_done``
     - The last drain has ended. Cleared when the next drain starts.
   * - 3
     - ``bist_busy``
     - A BIST run is in progress.
   * - 4
     - ``bist_done``
     - The last accepted BIST run has ended. Cleared by the next
       ``bist_start``.
   * - 5
     - ``bist_refused``
     - The last ``bist_start`` was refused. Cleared by the next
       ``bist_start``.
   * - 6
     - ``idle``
     - The engine is idle (`Engine idle`_) and no clear, drain or BIST run
       is in progress.
   * - 7
     - ``ingress_open``
     - The ingress streams are open (`Ingress streams`_).
   * - 8
     - ``bist_pass``
     - Every macro passed the last BIST run. Valid while ``bist_done`` is 1,
       0 otherwise.

BIST_FAIL
---------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - macro
   * - 0 to 3
     - Directory bank 0 to 3 (``fakeram7_256x34``).
   * - 4 + 5l
     - Lane l bitmap macro (``fakeram7_256x32``), l = 0 to 3.
   * - 5 + 5l + m
     - Lane l sums macro m (``fakeram_256x64``), m = 0 to 3.
   * - 31 to 24
     - Reserved.

An accepted BIST start clears BIST_FAIL and BIST_CYCLES. A refused start
leaves them as they are.

JOB
---

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 10 54

   * - bits
     - field
     - access
     - reset
     - meaning
   * - 31
     - ``valid``
     - RW
     - 0
     - The entry takes part in the job match.
   * - 15:8
     - ``job``
     - RW
     - 0
     - Job ID.
   * - 5:0
     - ``expected``
     - RW
     - 0
     - Contributions that complete a block of this job, 1 to 63. An entry
       with 0 never matches.

A write of JOB[i] is used by every flit taken on an ingress stream after the
first edge at which ``s_axi_bvalid`` is high for the write, and by no flit
taken before the later of the write address and write data transfers. A flit
taken in between uses either the old entry or the new one.


Drain
=====

A drain evicts live blocks, so that blocks whose contributions were dropped
or never sent still leave the egress. You start it by writing CTRL with
``drain_start`` 1. It starts only when no directory clear, drain or BIST run
is in progress. Otherwise the start is ignored and changes no STATUS bit,
and the rest of the write (``ingress_enable`` included) is stored as
written.

When a drain starts, ``drain_done`` clears and ``drain_busy`` sets. The
drain:

#. closes the ingress streams,
#. lets every flit that was taken before them be merged,
#. evicts every live block (every live block of ``drain_job`` when
   ``drain_all`` is 0), each with a DRAIN op that flushes it as a partial,
#. waits until the engine is idle (`Engine idle`_).

Then ``drain_busy`` clears and ``drain_done`` sets. At that point no block
of the drained jobs is live, and the values of every contribution to them
that was accepted before the drain have left the egress, each in exactly
one flit. The ingress streams stay closed until you write
``ingress_enable`` 1. A write of 1 during the drain is kept and opens the
streams when the drain ends.

A drain needs the egress receiver to take its flits, so it does not end
while ``egr_ready`` stays low. With 1,024 live blocks and a receiver that
takes a flit every cycle, a drain ends within 1,070 cycles of the start
write's address and data transfer.


BIST
====

A BIST run tests all 24 macros at once with March C-, first over a
checkerboard background and then over a solid one, as the specification's
section BIST sequence gives. Every macro is read 2,560 times in a run, and
the last read is that of row 255 in element M5 of the solid background. A
macro's BIST_FAIL bit is set when any of its reads, the last included,
returns a word other than the pattern. The run ends with every macro
holding zero, so the directory is empty afterwards.

You start a run by writing CTRL with ``bist_start`` 1. A start during a
BIST run is ignored and changes no STATUS bit. Any other start clears
``bist_done``, ``bist_refused`` and ``bist_pass``, and is accepted only when
all of these hold:

- ``ingress_enable`` is 0 after the same write,
- the engine is idle (`Engine idle`_),
- no directory clear or drain is in progress,
- the directory holds no live block, as after the clear, a drain with
  ``drain_all`` 1, or once every block has finished.

Otherwise it sets ``bist_refused``, and the rest of the write is stored as
written. An accepted run sets ``bist_busy`` and clears BIST_FAIL and
BIST_CYCLES. While it runs the ingress streams stay closed and no egress
flit is sent. When it ends, ``bist_busy`` clears, BIST_FAIL and BIST_CYCLES
hold its results, ``bist_pass`` is 1 if BIST_FAIL is zero, and ``bist_done``
sets. A run takes 5,127 cycles, which BIST_CYCLES then holds, against a
bound of 20,000. The end of a run clears ``ingress_enable``, so a write of 1
during the run is undone and the streams stay closed until you write
``ingress_enable`` 1 after ``bist_done``.

Under traffic a start is refused, because ``ingress_enable`` is 1 or the
engine is busy, and the traffic is not disturbed. To run BIST, write
``ingress_enable`` 0, wait for STATUS.idle, drain the remaining blocks with
``drain_all`` 1 and then start it.


Engine idle
===========

The engine is idle when every ingress buffer, arbiter FIFO and bank
pipeline is empty, no op is on its way to a lane, every op credit has come
back, every lane reports ``op_idle``, every per-lane flush buffer is empty
and no flit waits in an egress stage or on ``egr_valid``, and all of this
has held for four consecutive cycles. STATUS.idle adds that no clear,
drain or BIST run is in progress.


Counter reads
=============

A read of a counter or of STATUS returns the register's value at one core
cycle between the read address transfer and the read data transfer.
Reads of two registers are two transfers and are not taken in one cycle.
A counter read includes every event that happened at least 8 cycles before
the read address transfer, and no event after the read data transfer. For
DROP_WEIGHT, DROP_JOB and ACCEPTED the event is the ingress edge that took
the flit, and for EGRESS it is the egress transfer. Read EVICTED while the
engine is idle.


Resets
======

Both resets are synchronized inside through plain flops, so assertion and
release both reach the logic on a clock edge. In ``test_mode`` each
synchronizer passes its reset pin straight through, and the core reset
then passes the top's and the lanes' reset registers as in mode ``func``.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - reset
     - minimum length
     - effect of this reset alone
   * - ``core_rst_n``
     - 12 core cycles
     - Clears every core-domain register: the lanes, the ingress, arbiter
       and egress buffers, the CSR registers, the job table and the
       counters. Flits in the engine are lost. The directory clear then
       runs for 256 cycles with the ingress streams closed. The AXI4-Lite
       slave keeps its state, and its ready outputs are low while the core
       domain is in reset.
   * - ``axi_rst_n``
     - 6 AXI cycles
     - Clears the AXI4-Lite slave alone. The core domain, its registers and
       the traffic are not disturbed.

The minimum lengths are derived in the specification's section Resets. A
shorter reset is not allowed. Once a reset has been held low for its minimum
length, every output that it clears shows its reset value. A flit taken in
the few cycles between the fall of ``core_rst_n`` and its arrival at the
ingress logic is lost with the rest of the traffic. No macro is cleared by
a reset. The lane rows need no clearing, because the directory clear makes
the first op of every row an ALLOC, which ignores the stored state.

After the core reset is released, the ingress ready signals stay low for at
least 256 cycles and rise within 270 cycles, if ``ingress_enable`` is
still 1. An access that waits at the release of the later of the two
resets is taken within 6 AXI cycles of it. A transfer that you offer in the
first cycle after a reset ends simply waits for its ready signal and then
completes normally.

A write or read that the slave has taken and not yet answered when the core
reset asserts gets exactly one response. It is performed either before the
reset reaches the registers, so that the reset undoes a write and a read
returns the value before the reset, or after the core reset ends, on the
registers as reset. Which of the two happens is free.

When ``axi_rst_n`` asserts in the middle of a transaction, the transaction
is dropped without a response, and its register access is performed once
or not at all. The master is expected to be reset with the slave.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - Two streams send flits for one lane in the same cycle.
     - One is taken into the lane's FIFO per cycle, in round robin. The
       order between the streams is free, and each stream keeps its own
       order.
   * - A flit reaches a directory entry whose previous update has not yet
       been written.
     - The bank passes the pending entry to the later flit, so the result
       is that of handling the flits one at a time in arbiter order.
   * - Two consecutive ops of a lane hit one row.
     - The lane forwards the newest row state, and the sums are those of
       handling the ops one at a time. The second op issues 4 cycles after
       the first instead of 2. Ops on one row that are not consecutive
       lose no cycle.
   * - JOB[i] is written while blocks of that job are live.
     - Live blocks keep the expected count they were allocated with.
       Flits follow the rule in `JOB`_. A job whose entry is made invalid
       has its later flits dropped, and its live blocks stay until they
       are evicted or drained.
   * - Two job table entries hold the same job.
     - The lower index is used.
   * - A block receives more contributions than expected.
     - The block finished at its expected count, so the extra flit opens a
       new block at the same address.
   * - A counter is read while it counts.
     - `Counter reads`_.
   * - An AXI4-Lite access arrives during the core reset.
     - It is not taken until the core domain is out of reset
       (`Resets`_).
   * - ``axi_rst_n`` asserts during a transaction.
     - `Resets`_.
   * - A drain starts under traffic.
     - Flits taken before the ingress closed are merged first, then the
       blocks are evicted (`Drain`_).
   * - A BIST start arrives under traffic or on a busy engine.
     - Refused, and the traffic is not disturbed (`BIST`_).
   * - A drain start arrives while a clear, drain or BIST run is in
       progress.
     - Ignored. The rest of the write is stored as written.
   * - A BIST start arrives while a BIST run is in progress.
     - Ignored, and ``bist_refused`` stays as it was. The running BIST run
       goes on and sets ``bist_done`` when it ends.
   * - One write sets ``drain_start`` and ``bist_start``.
     - The drain starts if it can, and the BIST run is refused. During a
       BIST run the write starts neither and changes no STATUS bit.
   * - A write sets ``ingress_enable`` during a drain.
     - The bit is stored, and the streams open when the drain ends.
   * - A write sets ``ingress_enable`` during a BIST run.
     - The bit is stored and then cleared when the run ends, so the streams
       stay closed.
   * - A read and a write wait together on the AXI4-Lite port.
     - Performed one after the other, order free.
   * - A write offers its address before its data, or the other way round.
     - The slave waits until both are valid and takes them in one cycle.
   * - ``core_rst_n`` asserts during a drain or a BIST run.
     - The run is abandoned, and STATUS returns to its reset value. The
       directory clear after the reset empties the directory, whatever
       the macros held.
   * - ``axi_rst_n`` asserts during a drain or a BIST run.
     - The run goes on, and its result can be read once the slave is out
       of reset.


Lane ports
==========

Every lane input is registered inside the lane and every lane output comes
from a register. Every port is on ``core_clk``, and the scan ports are on
``scan_clk`` in mode ``shift``.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 9 63

   * - name
     - dir
     - width
     - reset
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     -
     - Synchronous reset, active low, from the top's reset register. The
       lane registers it once more.
   * - ``op_valid``
     - in
     - 1
     -
     - An op is on ``op_*``. Sent only while the top holds an op credit.
   * - ``op_kind``
     - in
     - 2
     -
     - 0 ALLOC, 1 HIT, 2 CONFLICT, 3 DRAIN.
   * - ``op_final``
     - in
     - 1
     -
     - The block is complete after this op. Always 0 with DRAIN.
   * - ``op_bitmap``
     - in
     - 32
     -
     - Bitmap of the flit. Ignored with DRAIN.
   * - ``op_value``
     - in
     - 64
     -
     - Four BF16 values, value i at [16i+15:16i]. Ignored with DRAIN.
   * - ``op_row``
     - in
     - 8
     -
     - Row, ``addr[9:2]``.
   * - ``op_tag``
     - in
     - 14
     -
     - Tag of the flit, ``addr[23:10]``. Ignored with DRAIN.
   * - ``op_job``
     - in
     - 8
     -
     - Job of the flit. Ignored with DRAIN.
   * - ``op_evict_tag``
     - in
     - 14
     -
     - Tag of the resident block. Used with CONFLICT and DRAIN.
   * - ``op_evict_job``
     - in
     - 8
     -
     - Job of the resident block. Used with CONFLICT and DRAIN.
   * - ``op_credit``
     - out
     - 1
     - 0
     - One-cycle pulse for each entry that leaves the lane's op queue.
   * - ``op_idle``
     - out
     - 1
     - 0
     - The lane holds no op and no flush.
   * - ``fl_valid``
     - out
     - 1
     - 0
     - A flush flit is on ``fl_data``. Sent only while the lane holds a
       flush credit.
   * - ``fl_data``
     - out
     - 192
     - undefined
     - Flush flit in the egress format, address ``{tag, row, lane}``.
   * - ``fl_credit``
     - in
     - 1
     -
     - One-cycle pulse for each flit that the top removes from its flush
       buffer for this lane.
   * - ``bist_en``
     - in
     - 1
     -
     - Collar select. Static through a BIST run.
   * - ``bist_ce``
     - in
     - 1
     -
     - All lane macros are accessed this cycle.
   * - ``bist_we``
     - in
     - 1
     -
     - 1 write, 0 read.
   * - ``bist_addr``
     - in
     - 8
     -
     - Macro address.
   * - ``bist_pattern``
     - in
     - 2
     -
     - Data pattern: bit 0 inverts, bit 1 selects the checkerboard.
   * - ``bist_check``
     - in
     - 1
     -
     - Compare this read's data with the pattern.
   * - ``bist_clear``
     - in
     - 1
     -
     - Clear the sticky fail flags.
   * - ``bist_fail``
     - out
     - LANE_MACROS (5)
     - 0
     - Sticky fail flag per macro: bit 0 the bitmap macro, bit 1+m sums
       macro m.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable.
   * - ``test_mode``
     - in
     - 1
     -
     - Scan test.
   * - ``scan_in``
     - in
     - 4
     -
     - Chain inputs.
   * - ``scan_out``
     - out
     - 4
     - undefined
     - Chain outputs.

Op protocol
-----------

After reset the top holds OP_QUEUE = 4 op credits for each lane. It sends
an op only while it holds a credit and spends one per op. The lane's op
queue has four entries, and ``op_credit`` pulses once for each entry that
leaves the queue for issue, which returns the credit. The lane therefore
never receives an op that it has no room for. The lane handles the ops of
each row in the order of arrival, as the table in `Block life cycle`_ says.

``op_idle`` is high in a cycle only if, in the cycle before, the lane held
no op in its port register, queue or stages L2 to L10, its flush FIFO was
empty and ``fl_valid`` was low. It is low in every cycle in which
``op_credit`` pulses. The top registers ``op_idle`` once more and counts
the engine idle only after four consecutive idle cycles, because an op
credit or a flush flit can be on its way for a cycle or two where neither
side shows it.

Flush protocol
--------------

After reset the lane holds FL_CREDITS = 3 flush credits. It raises
``fl_valid`` for one cycle for each flit, only while it holds a credit,
and spends one per flit. The top keeps a three-entry buffer per lane and
pulses ``fl_credit`` once for each flit that it moves on into the egress
tree. The lane sends the flits of its ops in op order, the partial of an op
before its finished block.

BIST port
---------

The top's BIST controller broadcasts ``bist_*`` through one register stage
per lane on the north band, and the lane registers the inputs once more.
While ``bist_en`` is 1 the lane's macros take address, data, write enable
and chip enable from ``bist_*``, and the lane sends no op to them. The data
pattern for a macro word of W bits at address a is
``{W{bist_pattern[0]}} ^ (bist_pattern[1] ? C : 0)``, where bit j of C is
``j[0] ^ a[0]``. With ``bist_check`` 1 on a read, the lane compares that
read's data, taken from its first functional read-data register, with the
pattern and sets the fail flag of each macro that differs. The flags stay
set until ``bist_clear``. The controller accounts for the fixed latency from
its broadcast to ``bist_fail``.

Scan
----

Each lane has four scan chains from ``scan_in[c]`` to ``scan_out[c]``. In the
RTL ``scan_out`` is tied to 0, and the chains are stitched after synthesis.


Clocks and test pins
====================

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 15 40

   * - clock
     - period, 900 MHz
     - period, 1 GHz
     - modes
     - port
   * - ``core_clk``
     - 1.111 ns
     - 1.0 ns
     - ``func``, ``bist``
     - ``core_clk``
   * - ``axi_clk``
     - 2.222 ns
     - 2.0 ns
     - ``func``, ``bist``
     - ``axi_clk``
   * - ``scan_clk``
     - 10 ns
     - 10 ns
     - ``shift``
     - ``core_clk`` and ``axi_clk``, driven from one source

The rising edges of ``axi_clk`` coincide with every other rising edge of
``core_clk``. The skew between the two ports at the block boundary must not
exceed 20 ps in any mode. The two clocks are related, so the AXI4-Lite
slave crosses between them without synchronizers. In mode ``shift`` the
tester drives both ports from one ``scan_clk`` source, holds ``test_mode``
at 1 and ``scan_en`` at 1, and shifts every chain from ``scan_in`` to
``scan_out``. ``test_mode`` and ``scan_en`` are 0 in modes ``func`` and
``bist``.
