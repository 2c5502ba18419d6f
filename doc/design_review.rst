=========================
Plinth-SRE design review
=========================

The plan was reviewed in two rounds against the requirements by reviewers
who had no part in it. Each finding below was shown with a concrete failing
case. The fix is in the specification and the interface document, and the
last column names the testbench run, RTL assertion, sign-off check or run
record that covers it. Testbench runs are named by their plusargs.
Findings R1 to R8 come from the first round and R9 to R13 from the second.

Rows R14 to R18 record the changes to the architecture that were made
after the review, during synthesis and layout. Each gives the case or the
figure that led to the change. They have not yet been through an
independent review of their own.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The lane read at L2 and wrote at L10, eight cycles later, so an op
       issued four slots after another would read the single-port macros
       on the edge where the first wrote them. An op that arrived on the
       wrong phase would write back after 11 cycles, over the bound of
       10.
     - high
     - An issue stage L2 before the read. Read at L3 and write at L10 are
       seven edges apart, reads on even and writes on odd phases. Lane
       port to write-back is 9 cycles, or 10 after a phase wait.
     - Lane assertions: no macro read and written on one edge, and
       write-back within 10 cycles of the lane port, on both phases in
       ``+test=workload`` and ``+test=skew``.
   * - R2
     - With four skewed workers a lane sees rows B0 B1 B2 B3 B1 B2 B3 B4.
       No two neighbours share a row, but the first plan stalled an op
       while any op of its row was in flight, so each op waited for the one
       three places earlier. That gives 0.3 ops per cycle, 1.08 G
       blocks/s.
     - high
     - The lane forwards the newest in-flight row state (union bitmap from
       L5, sums from the write data register). Only an op directly behind
       one on the same row loses one issue slot.
     - ``+test=skew`` reaches 0.5 ops per lane per cycle.
       ``+test=samerow`` sends consecutive ops on one row and checks the
       sums against the model.
   * - R3
     - BIST starts right after the directory clear while traffic runs. A
       flit reads the checkerboard word 0x2AAAAAAAA as a live entry
       (received 42, job 0xAA), the lane flushes an invented block, and
       the contribution is lost without a count.
     - high
     - BIST starts only on an idle engine with ingress disabled and an
       empty directory, keeps the ingress closed while it runs, and a
       start on a busy engine sets ``bist_refused``.
     - ``+test=bist``: a start under traffic is refused with the traffic
       intact, a start on an idle engine runs, no egress flit appears
       during the run, and later traffic matches the model.
   * - R4
     - A first synthesis of 99,000 cells would pick SLOTS = 10, and the
       egress flit would grow to 224 bits with ten values, against the
       required 192 bits with eight.
     - medium
     - The egress flit stays 192 bits with eight values. Values past the
       weight are zero, and above SLOTS = 8 a union of more than eight
       bits leaves as two flits. Macro count and BIST follow SLOTS.
     - Every run checks each egress flit against the model at the built
       SLOTS. ``+test=flush`` forces overflow flushes and, above
       SLOTS = 8, split blocks.
   * - R5
     - A drain arrives with eight flits in the ingress registers and
       sixteen in the bank FIFOs. One allocates block B after the walk has
       passed its row, so B stays live after ``drain_done``, and a reused
       job later finishes B with a stale contribution.
     - medium
     - A drain closes the ingress, waits until the ingress buffers, bank
       FIFOs and bank pipelines are empty, then walks, and reports done
       only when the engine is idle.
     - ``+test=drain`` drains under saturated traffic. Every accepted
       contribution appears in exactly one egress flit, and a BIST start
       right after the drain is accepted, which shows the directory empty.
   * - R6
     - At SLOTS = 8 with random weight-4 bitmaps and three contributions
       per block, an op flushes 0.66 flits on average. The egress moves
       one flit per cycle, so the engine is held to 1.36 G blocks/s, and
       jobs that expect one contribution to 0.9 G.
     - medium
     - The specification states the bound of 0.9 G divided by flits per
       op. The workload states its expected count and bitmap statistics
       within that bound. Every egress stage moves one flit per cycle (see
       R14 for the stages as built).
     - ``+test=workload`` prints ``FIGURE merge_mblocks_per_s`` (at least
       1800, measured 1,800) and the flits per op. ``+test=single`` shows
       the egress-bound rate for one expected contribution (measured 900
       to 904 against a bound of 900.1 M blocks/s).
   * - R7
     - The pipeline holds about 5,000 flops, 1,820 um2 as scan flops.
       With 19,000 other cells the lane has 3,720 um2 of cells, which
       puts the first 141 x 86 um outline at 57%.
     - medium
     - The lane is planned at about 150 x 86 um and the strip at about
       730 x 118 um. The outline is derived again from the first synthesis
       before the lane pins are fixed. As built, the lane is 154.71 x
       86.4 um at 54.0% of the first synthesis.
     - The first synthesis run record (cells, flops, area per level) and
       the floorplan check script's utilization at placement and after
       routing.
   * - R8
     - Lane 3 sees 0.52 to 0.69 ns of clock insertion delay. With the
       egress register balanced to it and the 400 ps budget counted from
       the clock port, the output would arrive at 0.67 to 0.85 ns against
       0.678 ns required.
     - medium
     - No change. Port budgets count from the mean clock arrival at the
       port registers, so insertion delay is not charged to them. The port
       registers must lie within the skew window of that mean.
     - Sign-off timing of the top in ``func`` and ``bist`` (port budgets,
       port register skew) and the flat timing script.
   * - R9
     - Job 5 expects 4. X = 0x000010 and Y = 0x000410 share lane 0, row
       4, and arrive as X1 X2 Y1 Y2 Y3 Y4 X3 X4. Y1 evicts X at 2 of 4,
       X3 allocates X again with received 1, and X never finishes. The
       next step's X1' and X2' then complete X with stale sums.
     - high
     - Workers send nothing for a reused job and address until that job's
       drain is done, and the receiver adds all egress flits of an address
       up to then.
     - Bench run ``+test=reuse``: a conflict in one step, a drain, and the
       next step on the same addresses. The receiver's totals match the
       model.
   * - R10
     - ``drain_done`` and the BIST idle check looked only at the top's
       buffers, so they could pass while ops were still in a lane pipeline
       or flits in the egress tree. A BIST run could then overwrite rows
       that a lane was about to write back.
     - high
     - Engine idle includes every lane's ``op_idle``, all op credits back,
       empty flush buffers and egress stages, and ``egr_valid`` low.
     - Bench run ``+test=drain`` holds ``egr_ready`` low at the end of a
       drain and checks that ``drain_done`` waits for the last flit. Bench
       run ``+test=bist`` starts right after the last contribution.
   * - R11
     - The reset synchronizers asserted asynchronously, so an assertion
       reached flops with synchronous reset at any point of the cycle,
       with no timing check, while the other domain still ran.
     - high
     - Assertion and release both pass three plain flops. The delay is
       counted in each reset's minimum length (12 core cycles, 6 AXI
       cycles).
     - Bench run ``+test=reset``: each reset alone and both together at
       the minimum length, from a random start, in mid-traffic and in each
       cycle of an AXI4-Lite transfer, with an access in the first cycle
       after each reset. The four-state reset check ``make check-xprop``
       on RTL and netlists, and the sign-off crossing check.
   * - R12
     - The plan assumed zero skew between ``core_clk`` and ``axi_clk`` at
       the ports, in function and in scan shift, where both carry
       ``scan_clk``.
     - medium
     - A maximum skew of 20 ps between the two ports, added to the
       uncertainty of paths between them in every mode, and a lock-up
       latch wherever a scan chain changes clock port.
     - The constraints of modes ``func`` and ``bist`` add the 20 ps port
       skew to every path between the clocks (53 ps setup, 28 ps hold
       uncertainty). The top's scan stitching puts a lock-up latch where a
       chain passes from ``axi_clk`` flops to ``core_clk`` flops (one in
       the top placement). Sign-off timing in all three modes and
       ``make check-scan-shift`` through every chain.
   * - R13
     - The plan did not say when the ingress reopens after a drain, and
       BIST needs it closed.
     - medium
     - CTRL.ingress_enable, reset value 1. A drain clears it and the
       ingress stays closed until software sets it. BIST requires it clear
       and leaves it clear.
     - Bench runs ``+test=drain`` and ``+test=csr``: ingress stays closed
       after a drain until the bit is written, and a BIST start with the
       bit set is refused. Bench run ``+test=bist``: a write of the bit
       during a run is undone when the run ends.
   * - R14
     - The plan gave every egress stage its own skid buffer, 193 flops and
       about 600 cells each, about 1,700 cells for the three 2:1 stages,
       while the top synthesis came out over its planned size. A 2:1 stage
       whose output register takes a new flit whenever it is empty or
       moves on already passes one flit per cycle without one.
     - low
     - The three stages have no skid buffer of their own. The egress port
       keeps its register and skid buffer, so ``egr_ready`` still reaches
       only registers. The price is a combinational ready chain from the
       port's skid buffer through the final and pair stages to the flush
       buffers, about 250 um along the south band. If the layout misses
       timing on it, a skid buffer in the final stage can be put back for
       about 600 cells.
     - Bench runs ``+test=workload`` and ``+test=single`` (egress at one
       flit per cycle, 900 to 904 M flits/s against 900.1). Top timing
       after placement, clock tree and routing.
   * - R15
     - The plan's south band was 8 um, about 30 rows, for the egress tree
       alone. The per-lane flush buffers also stand in it (4 x 3 entries
       of 192 bits), and the first top placement overflowed the band.
     - medium
     - The south band is 15.12 um (56 rows), which holds the flush buffers
       and the three stages and carries the about 470 nets that meet at
       the centre. The strip grows to 123.12 um.
     - The top floorplan and placement records, global route of the top,
       and the floorplan check script (utilization, pin sides).
   * - R16
     - The north band was first laid out at 19.44 um (72 rows), narrower
       than the plan's 24 um, so that the strip kept its height with the
       wider south band. The 689 band wires fit its M4 and M6 tracks on
       paper, but global routing of the top overflowed where about 800
       nets leave the west end.
     - medium
     - The north band is 21.6 um (80 rows). The strip is 743.958 x
       123.12 um, 6.04:1.
     - Global route and detailed route of the top, and the floorplan
       check script.
   * - R17
     - With four flush credits per lane the top synthesized to about
       34,000 cells (10,182 flops), and the flush buffers alone took 9,407
       cells, against the planned 15,000 and the locked 30,000.
     - medium
     - FL_CREDITS is 3, with a three-entry flush buffer per lane. The
       credit loop takes five cycles, so three credits carry 0.6 flit per
       cycle from each lane, above the 0.5 flit per cycle that one op per
       two cycles needs at one flit per op.
     - Bench runs ``+test=workload`` (1,800 M blocks/s), ``+test=flush``
       and ``+test=single``. Assertions in the lane (no flit without a
       credit, credits never above FL_CREDITS) and in the top (no flit
       into a full buffer).
   * - R18
     - The plan sets SLOTS to the even value whose total comes nearest
       111,000 cells. Lane synthesis gives 24,373 cells and top synthesis
       33,561, about 131,000 in all, so the rule points at SLOTS = 6. That
       gives 20 macros, while the requirements fix 24 macros and a BIST
       over all 24.
     - medium
     - None to the design. SLOTS stays 8, inside the range of 6 to 12
       that the requirements accept, and the plan's sizing rule gives way
       to the macro count. The total stands about 18% over the
       requirement's estimate of 111,000 cells.
     - Lane and top synthesis records. Bench run ``+test=bist`` reports
       all 24 macros (``FIGURE bist_cycles``), and ``make check-bist``
       runs BIST over AXI4-Lite on the netlists with one faulty macro.
