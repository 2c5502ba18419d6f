=========================
Plinth-SRE design review
=========================

The plan was reviewed in two rounds against the requirements, with the
requirements and the plan as the only inputs. Each finding below was shown
with a concrete failing case. The fix is in the specification and the
interface document, and the last column names the testbench run, RTL
assertion, sign-off check or run record that covers it. Testbench runs are
named by their plusargs. Findings R1 to R8 come from the first round and R9
to R13 from the second.

Rows R14 to R18 record the changes to the architecture that were made
after the review, during synthesis and layout. Each gives the case or the
figure that led to the change. They have not been reviewed in the same
way.

Rows C1 to C7 are the findings of the review of the first full pass
(run 19), and R19 and B1 record a target and a fault that the work on them
brought up. Their figures come from run 20, the closure run.

Rows D1 to D4 are the findings of the review of release 1.0, answered in
release 1.1.

Rows E1 to E7 are the findings of release 1.2. Rows F1 to F5 are the
findings of the review of the release 2.0 plan, the 1 GHz grade with ECO 1
in the RTL, rows G1 to G3 come from the release 2.0 work item, and rows G4
and G5 from its first release run.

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
       before the lane pins are fixed. The first lane, 154.71 x 86.4 um,
       was sized at 54.0% of the first synthesis and ended at 56.2%, so
       the lane is now 160.974 x 86.4 um, sized at 54% of the final
       lane of run 19 (R19).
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
     - The north band is 21.6 um (80 rows). The strip was 743.958 x
       123.12 um, and with the widened lane it is 769.662 x 123.12 um.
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
   * - R19
     - The lane outline was sized at 54% of the synthesized scan netlist,
       taps and macros, and the final lane of run 19 stood at 56.2%, since
       the clock tree, repair and hold buffers add about 4% to the cells.
     - medium
     - The lane is sized from the final lane's content of run 19
       (7,512 um2) at 54%: 2,981 sites, 160.974 um. The strip follows at
       a lane pitch of 172.8 um with 11.826 um channels, 769.662 x
       123.12 um. The final lane of run 20 is at 53.7%.
     - ``make check-figures`` on the final lane, and sign-off's outline
       goals at both levels.
   * - C1
     - Modes func and bist of the top held the collar select (each bank's
       ``bist_en_q`` and the top's ``lane_bist_en``) by case analysis, so
       the path from those registers through the collar muxes to
       ``ce_in``, ``we_in``, ``addr_in`` and ``wd_in``, and to the lanes'
       ``bist_en`` pins, was timed in no mode. A select that reached a mux
       more than a cycle late would let a macro take a mix of functional
       and BIST controls.
     - medium
     - The top's mode func leaves the select free, as the lane's func did
       already, so every path from the select is timed at the core period
       at both corners. Mode bist holds it and differs from func by that
       hold alone, which the reason of the case analysis says at both
       levels. No RTL change. An assertion that both chip enables are low
       around each change of the select was tried and fails on the
       controller as built, which raises ``bist_ce`` one cycle after the
       select and drops both together; with the path timed, that order is
       safe.
     - Sign-off slack in mode func at both levels. Before the change the
       path ``lane_bist_en[3]`` to ``u_lane3`` did not appear; after it,
       it read -84.6 ps after the clock tree and was repaired before
       routing.
   * - C2
     - The RTL-to-netlist check of the top leaves compare points to random
       simulation: 10 of 29,364 in run 19 (five bits of
       ``g_bank[1].u_bank.entries``, the drop flags of ingress ports 1 and
       2 and a grant bit of the steer), and 5 in run 20, led by
       ``g_bank[2].u_bank.entries[396]``. The lane leaves 95 and 94 of
       18,480. No difference was found in 20,000 random cycles.
     - low
     - None to the design. The check's log shows a fixed proof effort of
       3,000 solver conflicts per point, which its configuration has no
       key to raise. Every register keeps its RTL name in the synthesis
       record, nothing is retimed, merged or tied, and the four banks
       synthesize to cones of the same size (1,307 to 1,320 cells for
       ``entries[396]``), so bank 1 is not special: the points left open
       move from netlist to netlist (bank 0 and ingress 2 in an earlier
       run). They all lie in the steering cone of the four head flits.
       The README states this as a limit of the check, not as a pending
       row, since the check passes.
     - Sign-off check ``rtl`` in every whole run, with its note of the
       points that rest on simulation.
   * - C3
     - Sign-off's DRC runs the deck on a sample of the die's windows: in
       run 19, 195 of the top's 975 and 36 of the lane's 144, so most of
       both layouts had never been judged.
     - medium
     - No change was needed. On the layouts of run 20 the sign-off DRC was
       run again with four further seeds at each level, each in a folder
       of its own. Every run passed with no marker outside the classes
       that stock blocks show. Over the five draws the lane's runs judged
       88 distinct windows of 153 and the top's 404 of
       1,001; the other windows were not checked by any run.
     - The run record of the closure pass, with the verdict lines of each
       seed and the window counts of ``scripts/drc_windows.py``.
   * - C4
     - The requirements place no BIST gate between SRAM read data and its
       first functional register and ask for it to be shown from the
       timing reports, but no check or report showed it. A collar mux on
       the read data that is transparent in functional operation passes
       every simulation. An AND2 gate put between ``rd_out[17]`` of lane
       sums macro 2 and its register ``s4_rd_sums[145]`` adds 27 ps at SS
       to that read path.
     - medium
     - No change to the design. In the netlists of runs 19 and 20 every
       ``rd_out`` bit of the 24 macros drives a register D pin directly,
       with no cell between. In run 20 the worst read paths have 777.9 ps
       (sums), 779.8 ps (bitmap) and 753.7 ps (directory) of setup slack
       at SS, the same in modes func and bist.
     - ``make check-read-path`` traces every read bit to its first flops
       and fails on any cell other than a buffer or inverter. It was seen
       to fail on the gate above in ``make check-read-path-demo``. The run
       record "SRAM read paths" holds the func and bist setup paths of
       each macro type, written by ``make read-path-reports``.
   * - C5
     - Top synthesis of run 19 gives 34,894 cells of the top's own against
       the plan's estimate of 15,000, and 133,022 cells for all levels
       (158,722 placed) against the requirements' estimate of about
       111,000. The specification explained the difference only with
       figures of the first synthesis, with four flush credits, and named
       no run, so the size could not be traced to any unit.
     - medium
     - The specification's section Sizes gives cells and flops per unit of
       both levels from the synthesized netlists of run 19, and the cells
       that layout adds. The flit buffers (ingress registers and skid
       buffers, bank FIFOs with the steering, op transport, flush buffers,
       egress stages and port) hold 7,177 of the top's 9,414 flops and take
       25,332 of its 34,894 cells, about 3.5 cells per stored bit (flop,
       inverter behind its inverted output, load or hold multiplexer). The
       planned size is corrected to the measured one, since the 24 macros
       fix SLOTS at 8 (R18). Nothing is padded or cut, and the README
       states the total as over the estimate, not met.
     - ``make unit-sizes`` counts both synthesized netlists and fails when
       the units do not add up to the synthesis result, and
       ``make unit-sizes-demo`` shows it failing on a copy of the top's
       netlist with one register removed.
       ``make unit-sizes-layout`` counts the signed-off netlists.
       Sign-off's size check on every run.
   * - C6
     - The route stage's ECO delays each lane's clock pin by whole BUFx2
       stages, about 40 ps at SS and 20 ps at FF, so it balances FF and
       left lanes up to 16 ps off at SS in run 19. Before it, the lanes'
       registers came 13 to 42 ps ahead of the top's at SS.
     - low
     - The tree builder takes a macro's insertion delay from the clock
       tree paths of its view, which lead to the lane's first and last
       registers (185 to 211 ps at SS), not their mean (196.6 ps). The
       clock tree stage now reads copies of the lane views whose paths
       give the mean, which moved three of four lane pins 13 to 25 ps
       later on one placement. The rest of the gap comes from the
       builder's wire estimates, which put the top's registers earlier
       than extraction does, so the ECO stays as a scripted stage. In run
       20 it added one stage to ``u_lane2``, and the lanes end 2.9 to
       22.2 ps (SS) and 5.1 to 9.9 ps (FF) ahead of the top's registers.
     - The route stage's log of run 20, tabled in the specification's
       section Clocks, and flat timing (``make check-flat-timing``).
   * - C7
     - The integration notes said that the design was not signed off and
       quoted power and IR drop of an earlier lane build, while run 19
       signed off both levels. The specification said that the testbench
       was written by someone other than the RTL's author, gave chain
       lengths, power, IR drop, bench latencies and rates without the run
       that measured them, and said that the top's IR drop had not been
       analysed. The design review's introduction spoke of reviewers who
       had no part in the plan.
     - low
     - The documents say what the testbench is written from (the
       specification, the interface document and the reference model, not
       the RTL) and name run 19 for every measured figure. The integration
       notes give the sign-off results of run 19 and what was not checked
       (typical-only SRAM views, static IR drop with ideal supplies at the
       M7 pins, the DRC windows and marker classes that sign-off does not
       judge). Statements about people say what was done instead.
     - The run records of run 19 (sign-off excerpts and recorded figures)
       and the logs of the project's own checks of run 19, against which
       every figure in the documents was read.
   * - B1
     - A fault that only the last read of a lane macro sees passed BIST.
       With bit 34 of lane 0 sums macro 2 reading 1 on read 2,560 alone
       (row 255 in element M5 of the solid background), BIST_FAIL read 0
       and ``bist_pass`` 1. The controller counted 5 cycles from its last
       command to the lane flags, but they return through the top's
       register ``lane_fail_q`` after 6, so the last lane compare arrived
       after the result was taken. A fault on read 2,559 of a lane macro,
       or on a directory bank's last read (3 cycles), was caught. A
       coupling fault in which an M4 write of a lower row sets a bit of
       row 255 can be seen by that read alone.
     - medium
     - The controller's lane latency counts ``lane_fail_q`` and is 6 cycles.
       A run takes 5,127 cycles, one more than before.
     - ``+test=bist``: after the clean run, one lane macro and then one
       directory bank have one bit wrong on read 2,560 only, and each run
       must read that macro 2,560 times and set its BIST_FAIL bit alone.
       ``+test=bist_last`` runs these two cases on their own.
   * - D1
     - The specification said that clock gates take ``scan_en`` on their
       test enable, and release 1.0 had no clock gate. All 33,330 flops
       took the clock in every cycle, and every register that held its
       value did so through a multiplexer (156,747 placed cells, 37.9 mW
       per lane and 191.3 mW for the strip on the workload).
     - medium
     - Synthesis turns every load enable of 8 bits or more into ``ICGx1``
       gates of at most 32 flops, and the floorplan joins each gate's test
       enable to ``scan_en``. The lane's pipeline, read data and BIST
       broadcast registers, and the top's bank, transport and counter
       registers, load only behind their valid bits, so that they are gated
       too. The specification's section Clock gating gives the rule.
     - ``make check-scan-shift`` through every chain with the gates in,
       ``make check-bist`` on the netlists, sign-off's slack in mode
       ``shift``, the clock gate rows of ``runs/worst_paths.rst``, and
       sign-off's power and the cell goal of release 1.1.
   * - D2
     - ``runs/worst_paths.rst`` and ``runs/bist_record.rst`` named commit
       c8cb005 with ``-dirty``, because the recording sign-off run had
       rewritten ``runs/signoff.csv`` in the checkout that the records were
       written from. The README and the release notes named a tag ``v1.0``
       that the landed history does not hold.
     - low
     - A record names the commit of its checkout, and only a change outside
       ``runs/`` marks it dirty. The documents name releases by commit.
     - The headers of the records of release 1.1 and the release notes.
   * - D3
     - The records gave the static IR drop as a percentage of 0.7 V, the
       typical supply of sign-off's power corner, while the requirements
       give 3% per rail at 0.63 V. Run 20's top drop of 1.28% is 8.96 mV,
       1.42% of 0.63 V.
     - low
     - Every record of the drop gives it in mV beside its share of 0.7 V
       and of 0.63 V. Each level stays under its 1.5% share in both.
     - The README and the release notes of release 1.1.
   * - D4
     - The worst-path excerpts left out every cell between start and end,
       so a reader could not see what limits each level.
     - low
     - ``make worst-paths`` gives the whole worst setup path at SS of each
       level with the fanout, capacitance, slew and delay of every cell,
       and the specification's section Timing says what would be tried
       first for a faster grade.
     - ``runs/worst_paths.rst`` of release 1.1.
   * - E1
     - A patch copied from the cones of the resynthesized RTL cannot be
       mapped onto spares. Gate and net names differ between two syntheses,
       so the gates that differ are the whole input cones of the weight
       check, with all four popcounts in them, and the spare groups hold
       none of their adders.
     - high
     - The netlist edit is made by hand at the weight check's output, with
       two to four spare gates a stream on nets that the routed netlist
       already holds. ``scripts/eco_plan.py`` finds them in the base's final
       netlist and ``flow/plinth_sre_eco/edit.tcl`` makes the edit by query
       on the routed database. Sign-off's equivalence proves the edited
       netlist against the patched RTL.
     - Sign-off's ``equiv``, ``rtl``, ``frozen`` and goals on
       ``signoff/plinth_sre_eco.toml`` (no cell added, removed, moved or
       resized), and the ECO's run record.
   * - E2
     - A plain incremental route cannot hold M6 and M7. The router moves
       neighbouring nets and clock trunks whatever their wire type says,
       and lowering the top layer on a routed database stops at its old
       guides.
     - high
     - The changed nets are routed in a scratch session read from the
       edited DEF, in which every other net is special, on M2 to M5. Their
       wiring is encoded into the edited database, so that M6, V6 and M7
       and every other net stay as they were.
     - ``make eco-frozen`` (sign-off's ``frozen`` alone) ahead of the full
       ECO sign-off, and the full ECO sign-off.
   * - E3
     - The spare group named a mux, which the kit lacks, and a kept or
       fully tied spare flop stops the tree builder or leaves the flop off
       the clock and the chains.
     - medium
     - AO22 stands in for the mux. Only combinational spares are kept and
       fully tied. A spare flop has only D tied, is created before the scan
       stitch and is left free for the tree builder.
     - ``make check-scan-shift`` through every chain with the spare flops
       in, sign-off's scan figures, and ``make spare-cells``, which stops on
       a spare flop off the clock or a chain.
   * - E4
     - Spares at 1.5% of cell area would break the goal of 141,000 placed
       cells, since release 1.1 placed 137,481.
     - medium
     - The budget is counted in cells, about 1% of each level's cells. The
       specification's section Spare cells derives it.
     - The top's goal ``all_levels_cells`` in sign-off and
       ``make check-figures``.
   * - E5
     - A 32-input zero detect a stream on far spares breaks the slew limit
       and loads the bitmap nets of the worst path.
     - medium
     - The smallest patch at the weight check's output (E1), with ten SLVT
       spare groups around the ingress registers and the weight checks' fan-in
       held back by a late derate during the base's repair. The edit stage
       times each candidate on the placed spares before routing and takes
       the one with the best setup slack.
     - The ECO's sign-off slack and electrical checks, and the run record's
       slack of the changed paths before and after routing.
   * - E6
     - The README and the release notes said that release 1.1 is tagged
       ``v1.1``, and the landed history holds no tag, although D2's fix
       names releases by commit.
     - low
     - Every release is named by its commit. A tag is named only where the
       landed history holds it, and none does.
     - The README and the release notes of release 1.2.
   * - E7
     - Mutant plinth_sre-27 (the partial's tag taken from the evict tag on a
       HIT) survives, because the top sends every op with its evict tag
       equal to its tag.
     - low
     - The lane's interface allows a HIT with an evict tag of its own (its
       section Lane ports says that the evict fields are used with CONFLICT
       and DRAIN). A lane test in a bench file of its own sends such HITs
       and compares the egress flits. The locked bench stays as it is, so
       sign-off's mutant run still lists the survivor.
     - ``make check-lane-hit-tag`` passes on the RTL and fails on the
       mutant. The row stays in ``signoff/pending`` with that reason.
   * - F1
     - Release 2.0 is one layout signed off at two grades. The plan let
       it place up to 143,000 cells for the 1 GHz grade, while the
       900 MHz configuration of the same build kept release 1.1's goal of
       141,000. Release 1.2 placed 138,463, 2,537 under that goal, and
       repair at 1.0 ns, the restructured prefix popcounts and a possible
       skid buffer in the final egress stage can take more, so a build
       that passes at 1 GHz would fail the goals check at 900 MHz.
     - high
     - One ceiling for the one layout: all levels place at most 143,000
       cells, locked in the 1 GHz top's limits. The 900 MHz
       configuration's goal moves to the same ceiling, with its reason,
       and the specification's size table and spare budget are derived
       again from it.
     - Sign-off's ``goals`` check (``all_levels_cells`` <= 143,000) in
       both top configurations, ``plinth_sre`` and ``plinth_sre_1g``, and
       ``make check-figures``.
   * - F2
     - The lock held release 1.1's RTL, so the first RTL change of the
       release, ECO 1's weight check or the work for 1 GHz, would fail
       ``signoff lock`` in continuous integration and in every sign-off
       run.
     - medium
     - The RTL leaves the lock. The lock holds the patched model and
       testbench, the 1 GHz grade's limits and a pending list of one row
       ``*``. Release 1.2 was signed off against the lock of its time and
       builds from its commit, a7ccd05.
     - ``signoff lock`` in continuous integration on the first RTL
       change.
   * - F3
     - Release 1.2's top drop, 8.92 mV, is 1.42% of the 0.63 V slow
       corner. At the 1 GHz grade's power goal of 176.0 mW for the strip,
       17% above release 1.2's 150.5 mW, it would be about 10.4 mV,
       1.66%, over the top's share of 1.5%. A top configuration that
       counts the lanes at the power of the 900 MHz lane run would
       understate it.
     - high
     - The top's grid gains M7 straps, and M5 and M6 straps where release
       1.2's drop peaks, sized for 176 mW at 0.63 V. ``plinth_sre_1g``
       counts each lane at the power of the ``sre_lane_1g`` run.
     - Sign-off's ``ir`` check on ``plinth_sre_1g``, with the figure
       given as a share of 0.63 V as well as of 0.7 V.
   * - F4
     - The plan restructures any path over 90% of the period at
       placement, where clocks are ideal, but a clock gate's clock pin
       arrives about 90 ps ahead of its flops once the tree is built. In
       release 1.2 the top's gate enables had +126.5 ps at 1.111 ns,
       about +15 ps at 1.0 ns, and after ECO 1 +48.5 ps, about -62 ps.
       The egress ready chain, which ends at gates of the egress stages,
       runs about 250 um along the south band.
     - high
     - A gate's enable is judged against the gate's own clock, about
       90 ps sooner than a flop's. The weight checks' gate enables, which
       now carry ECO 1's nonzero term, and the egress ready chain are
       named candidates for restructuring, with a skid buffer in the final
       egress stage as the ready chain's fallback.
     - The clock gate enable rows of ``make check-flat-timing`` at 1 GHz,
       and sign-off's clock gating slack.
   * - F5
     - The spares' grid and reach were derived at 900 MHz. ECO 1's edits
       cost 37 to 158 ps of setup slack on placement estimates, which the
       weight checks had only because a late derate held margin back for
       the ECO. At 1.0 ns, without that derate, the same edit would end at
       about -60 ps.
     - medium
     - The specification derives the spares' reach again at 1.0 ns, and
       the grid follows it within the cell ceiling (F1). The integration
       notes state the setup slack that an edit of two to four spare gates
       costs, so that an ECO's paths can be judged before it is made. No
       path is derated for an ECO that is not known.
     - ``make spare-cells`` at 1 GHz, with the distance from each ingress
       register to the nearest spare of each cell, and the specification's
       table of reach and cost.
   * - G1
     - The GDS and SPEF files carry the date of their writing, so the sums
       of the hand-off change on every rebuild of one commit. Release
       1.2's two release builds gave different GDS and SPEF sums from
       netlists and DEFs that were equal byte for byte.
     - medium
     - The layout files are written so that two builds of one commit give
       equal sums.
     - Two builds of one commit compared (the run record of reproducible
       layout files), and the sums in the release notes.
   * - G2
     - Lane mutant 34 (the popcount's saturated rank limit) was proved
       equivalent in one release run of 1.2, at 02e7c86, and survived in
       the other, at a7ccd05, on the same netlist.
     - low
     - Both runs' mutant logs are read, and the cause is given in the
       mutant's pending row.
     - The row of lane mutant 34 in ``signoff/pending``.
   * - G3
     - The README's picture of the routed strip is run 22's, of release
       1.1.
     - low
     - The picture is drawn again from the release build of 2.0.
     - The README's picture and ``make readme-picture``.
   * - G4
     - ``make check-read-path`` failed on the first release run of 2.0
       (6b49cdb). The bitmap macro's read data reached the L3 group counts
       of the slot pick through the forwarding select (an AO32) as well as
       its register ``s4_rd_bitmap``. The select is functional, but it has
       the shape of a collar mux, which finding C4 guards against.
     - medium
     - The stored bitmap is counted from the L4 registers, as the
       specification's pipeline gives, so every read bit drives its
       register alone. The check's rule (buffers and inverters only)
       stays.
     - ``make check-read-path`` in the release run (run record "Read data
       into the group counts").
   * - G5
     - With the lane changed, the top was laid out again, and flat timing
       read two CSR inputs in mode shift at -1.1 ps of hold, where the
       top's own sign-off read +2.1 ps. The port budgets count from a
       reference register whose clock arrival the lanes' loads on the core
       tree move, and no repair ran after detailed routing.
     - medium
     - A hold stage on the routed top gives each register input below
       8 ps of hold at FF a delay cell beside its register and routes the
       changed nets again.
     - ``make check-flat-timing`` at both grades in the release run, and
       the stage's log (``hold_eco:`` lines).
