=====================
Plinth-SRE releases
=====================

Release 2.2
===========

Release 2.2 is commit f095b9d, the 1 GHz grade with release 2.0's targets.
It mends one rule of the interface document that the top testbench's runs
``drain`` and ``reset`` found broken on 2.1 (run record "STATUS.ingress_open
at the end of a clear or drain"):

- STATUS: ``ingress_open`` rises at the edge at which the directory clear or
  a drain ends, where ``clear_busy`` or ``drain_busy`` clears, so the first
  STATUS read without either shows the streams open when
  CTRL.ingress_enable is 1. It falls as in 2.1, at the edge at which
  ``drain_busy`` rises at a drain start.
- Top flow: the hold stage after routing delays register inputs only, and
  lists the output ports below its margin for sign-off to judge. On this
  layout it adds no cell.

The lane's RTL and layout are those of 2.0. The top's layout is new, and
its views move ``axi_clk`` and ``axi_rst_n`` on the west edge from 63.276
and 65.868 um to 61.068 and 65.100 um. Every other pin stayed.

Runs
----

The integration run is the build of 63db463: release 2.1's build with the
top laid out again from synthesis at 4 threads. The lane's stages were not
built again, and its GDS equals 2.1's. The views were renewed from it
(40c4612), and ``signoff run --record`` ran on ``plinth_sre`` and
``plinth_sre_1g`` over that build, limited to the checks that give the
recorded figures (design, bench, size, placement, routing, power, slack,
constrained and exceptions). Its rows are commit f095b9d. The lane's rows
stay, because its layout did not change.

The release run was made in a clean clone whose empty build folder ``make
signoff-views`` filled at 63db463, after a first pass at b5b197c had
stopped at the top's hold stage. The clone moved to a9db445 for ``make
-j2 lane-signoff lane-signoff-1g SIGNOFF_ARGS=--release
SIGNOFF_JOBS=3``, and then to f095b9d for ``signoff run --release -j 5``
on ``plinth_sre`` and ``plinth_sre_1g``, the project's own checks and
``make handoff``. No stage was built again after the first step. The top's
GDS of the two builds are equal.

::

   SIGNOFF PASS sre_lane_1g: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS sre_lane: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS plinth_sre: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS plinth_sre_1g: 31 passed; not applicable: frozen, antenna, faults

Every own check passed on the release build: ``check-xprop``,
``check-bist``, ``check-scan-shift``, ``check-figures``,
``check-read-path``, ``check-pin-order``, ``check-lane-hit-tag``,
``check-lane-pick`` and ``check-job-table``, and ``check-flat-timing`` and
``check-top-model`` at both grades. All but ``check-figures`` ran while the
tops' sign-off was still running, on the netlists and parasitics that it
had written. The release build's 35 hand-off files equal the integration
run's. The final ``MANIFEST`` header names ``runs/bist_record.rst``,
``runs/worst_paths.rst`` and ``runs/worst_paths_900m.rst`` as changed,
because ``check-bist`` and ``make worst-paths`` write them in the checkout.

Figures against release 2.1
---------------------------

Timing, power, IR drop and cells are sign-off's; shares, scan and
latencies ``make check-figures``'s; flat timing and clock gate enables
``make check-flat-timing``'s at each grade. Timing and power are from the
integration run, IR drop, mutants and coverage from the release run, whose
layout files equal the integration run's.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - target
     - required
     - release 2.2
     - release 2.1 (76f8ca0)
   * - setup / hold, lane, 1 GHz
     - slack >= 0
     - +38.3 / +10.7 ps
     - same
   * - setup / hold, top, 1 GHz
     - slack >= 0
     - +45.5 / +8.2 ps
     - +22.3 / +8.3 ps
   * - setup / hold, lane and top, 900 MHz
     - slack >= 0
     - +149.3 / +10.7 ps, +156.5 / +8.2 ps
     - +149.3 / +10.7 ps, +133.3 / +8.3 ps
   * - flat timing, 1 GHz / 900 MHz
     - slack >= 0
     - +33.9 / +5.5 ps, +144.9 / +5.5 ps
     - +15.3 / +8.4 ps, +126.3 / +8.4 ps
   * - clock gate enables at 1 GHz, setup / hold
     - slack >= 0
     - lane +202.3 / +73.0 ps, top +106.2 / +27.5 ps
     - lane +167.6 / +53.8 ps, top +120.8 / +31.5 ps
   * - workload power, lane / strip
     - 1 GHz <= 36.0 / 176.0 mW; 900 MHz <= 34.1 / 172.1 mW
     - 1 GHz 33.0 / 162.6 mW; 900 MHz 30.9 / 151.9 mW
     - 1 GHz 33.0 / 162.5 mW; 900 MHz 30.9 / 151.8 mW
   * - static IR drop at 1 GHz, lane / top
     - <= 1.5%
     - 1.96 mV / 3.56 mV (0.57% of 0.63 V)
     - 1.96 mV / 5.04 mV
   * - placed cells, all levels
     - <= 143,000
     - 141,660 (4 x 25,296 + 40,476)
     - 141,970 (4 x 25,296 + 40,786)
   * - SLVT share, all levels (top own)
     - <= 25% of cells
     - 3.1% (7.1%)
     - 2.3% (4.3%)
   * - hold buffers, lane / top own / all levels
     - < 10% of cell area
     - 3.31% / 6.25% / 4.15%
     - 3.31% / 7.52% / 4.51%
   * - scan chains, lane / top, spread
     - within 10%
     - 1,500 to 1,501 / 1,629, 7.9%
     - same
   * - latency, merge rate, BIST
     - <= 7 and <= 10 cycles; >= 2,000 M blocks/s; < 20,000 cycles
     - 6; 10; 2,000 at 1 GHz; 5,127 cycles
     - same
   * - mutants, lane / top (all, control)
     - 85%, 70%
     - 28 of 30, 18 of 20 / 29 of 30, 20 of 20
     - 28 of 30, 18 of 20 / 29 of 30, 20 of 20
   * - coverage, lines and branches
     - >= 90%
     - 100% / 100%
     - 100% / 100%
   * - spare reach, two SLVT spares
     - about 19 um, the ingress groups' spacing
     - 24.0 um (nine in ten ingress paths keep 114.0 ps)
     - 0 um (44.6 ps)

The top's setup at 1 GHz gained 23.2 ps on the new placement. Its worst
path is still an ingress input path. Flat hold fell to +5.5 ps on the
output port ``s_axi_rdata[19]`` in mode ``shift``, which the hold stage
leaves to sign-off. The top's own sign-off reads at least +8.2 ps there,
its worst hold anywhere.


Release 2.1
===========

Release 2.1 is commit 76f8ca0, the 1 GHz grade with release 2.0's targets.
It mends three rules of the interface document that the top testbench's
runs ``drops``, ``drain`` and ``reset`` found broken on 2.0, and one step
of the top's flow (run record "Port rules at the ingress and CSR"):

- Ingress: each flit's weight check and job match are made at the edge
  that takes it, and their results and the job's expected count travel with
  the flit through the skid and head registers. DROP_WEIGHT, DROP_JOB and
  ACCEPTED count at that edge. A JOB write therefore acts on no flit taken
  before its address and data transfer, and a counter read includes the
  flits still held behind a stalled lane or egress.
- Drain: ``drain_busy`` clears and ``drain_done`` sets at one edge, so no
  STATUS read shows neither.
- CSR: the job table's index, data and strobes are registered at the edge
  that performs the write, so an AXI reset at a core reset's release cannot
  turn a held-back JOB write into a write of JOB[0].
- Top flow: the electrical repair after placement and after the tree sets
  again only the case analysis of mode ``func`` (``test_mode`` and
  ``scan_en``), so the setup repair that follows times the collar select
  paths, as sign-off does.

The lane's RTL and layout are those of 2.0. The top's layout is new. The
documents also settle eleven sentences of the interface document,
integration notes and specification that left behaviour open or disagreed,
and give the lane's ``test_mode`` waiver its true reason.

Runs
----

The integration run built both levels in a clean clone at 5338c18 (4
threads), renewed the views (957f31f) and ran ``signoff run --record`` on
all four configurations over that build, the 900 MHz pair and the 1 GHz
pair in two checkouts of 957f31f, 5 jobs each, then the project's own
checks. Its rows are commit 28d4ace. The release run then ran ``make -j2
signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=5`` and ``make handoff`` in a
clean clone whose empty build folder ``make signoff-views`` had filled at
5338c18. The clone then moved to 76f8ca0, which changes the views, the
recorded rows, the job table test and documents; no stage was built again.
The two builds' 35 hand-off files have equal sums.

::

   SIGNOFF PASS sre_lane_1g: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS sre_lane: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS plinth_sre: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS plinth_sre_1g: 31 passed; not applicable: frozen, antenna, faults

Every own check passed on the release build: ``check-xprop``,
``check-bist``, ``check-scan-shift``, ``check-figures``,
``check-read-path``, ``check-pin-order``, ``check-lane-hit-tag``,
``check-lane-pick`` and ``check-job-table``, and ``check-flat-timing`` and
``check-top-model`` at both grades. The release build's 35 hand-off files
equal the integration run's. The final ``MANIFEST`` header names
``runs/bist_record.rst`` as changed, because ``check-bist`` writes it in
the checkout during the run.

Figures against release 2.0
---------------------------

Timing, power, IR drop and cells are sign-off's; shares, scan and
latencies ``make check-figures``'s; flat timing and clock gate enables
``make check-flat-timing``'s at each grade. All are from the integration
run, whose layout files equal the release run's.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - target
     - required
     - release 2.1
     - release 2.0 (ff2c912)
   * - setup / hold, lane, 1 GHz
     - slack >= 0
     - +38.3 / +10.7 ps
     - same
   * - setup / hold, top, 1 GHz
     - slack >= 0
     - +22.3 / +8.3 ps
     - +67.2 / +9.3 ps
   * - setup / hold, lane and top, 900 MHz
     - slack >= 0
     - +149.3 / +10.7 ps, +133.3 / +8.3 ps
     - +149.3 / +10.7 ps, +178.2 / +9.3 ps
   * - flat timing, 1 GHz / 900 MHz
     - slack >= 0
     - +15.3 / +8.4 ps, +126.3 / +8.4 ps
     - +33.9 / +7.3 ps, +144.9 / +7.3 ps
   * - clock gate enables at 1 GHz, setup / hold
     - slack >= 0
     - lane +167.6 / +53.8 ps, top +120.8 / +31.5 ps
     - lane +174.3 / +75.4 ps, top +98.5 / +41.2 ps
   * - workload power, lane / strip
     - 1 GHz <= 36.0 / 176.0 mW; 900 MHz <= 34.1 / 172.1 mW
     - 1 GHz 33.0 / 162.5 mW; 900 MHz 30.9 / 151.8 mW
     - 1 GHz 33.0 / 162.3 mW; 900 MHz 30.9 / 151.6 mW
   * - static IR drop at 1 GHz, lane / top
     - <= 1.5%
     - 1.96 mV / 5.04 mV (0.80% of 0.63 V)
     - 1.96 mV / 3.56 mV
   * - placed cells, all levels
     - <= 143,000
     - 141,970 (4 x 25,296 + 40,786)
     - 139,244 (4 x 25,296 + 38,060)
   * - SLVT share, all levels (top own)
     - <= 25% of cells
     - 2.3% (4.3%)
     - 2.3% (4.5%)
   * - hold buffers, lane / top own / all levels
     - < 10% of cell area
     - 3.31% / 7.52% / 4.51%
     - 3.31% / 6.55% / 4.21%
   * - scan chains, lane / top, spread
     - within 10%
     - 1,500 to 1,501 / 1,629, 7.9%
     - 1,500 to 1,501 / 1,594 to 1,595, 6.0%
   * - latency, merge rate, BIST
     - <= 7 and <= 10 cycles; >= 2,000 M blocks/s; < 20,000 cycles
     - 6; 10; 2,000 at 1 GHz; 5,127 cycles
     - same
   * - mutants, lane / top (all, control)
     - 85%, 70%
     - 28 of 30, 18 of 20 / 29 of 30, 20 of 20
     - same
   * - coverage, lines and branches
     - >= 90%
     - 100% / 100%
     - same

The top's setup at 1 GHz is set by the ingress input paths: a port's
450 ps external delay, the derated gap of about 95 ps between the port
reference and the port registers after the tree, and the hold delay that
the ports' minimum delay of 0 needs leave the weight counts +22.3 ps
(``ing0_data[26]`` to ``skid_weight_halves[6]``, with 190 ps of hold cells
and 135 ps of logic). The top grew by 2,726 placed cells, mostly hold
cells on the check paths and the check registers, and all levels keep
1,030 cells under the ceiling. The top's IR drop rose from 3.56 to 5.04 mV; the
cause was not traced.

The top's surviving mutant is new to this draw: mutant 14, the live flag of
a job entry with an expected count of 0 or 16, which the locked bench never
writes. ``make check-job-table`` (a job table bench beside the locked
bench, in CI and after sign-off) catches it (``signoff/pending``).
Release 2.0's top survivor, the HIT partial's tag, is mutant 26 here and
sign-off's proof finds it equivalent at the top.

Release 2.0
===========

Release 2.0 is commit ff2c912, the 1 GHz grade. One layout of both levels,
closed at a core period of 1.0 ns, is signed off at 1 GHz (configurations
``sre_lane_1g`` and ``plinth_sre_1g``, with their own locked limits) and
at 900 MHz (``sre_lane`` and ``plinth_sre``, with release 1.2's limits) from
one build. ECO 1 is part of the RTL: the weight check passes one to four
bits set and drops an empty flit, counted in ``DROP_WEIGHT[s]``
(interface, section Ingress streams). The RTL was frozen at dee57bd, and
one change followed: the lane counts its stored bitmap from the L4
registers (commit 8d2ca42, specification, section RTL freeze).

The release run was ``make -j2 signoff SIGNOFF_ARGS=--release
SIGNOFF_JOBS=5`` in a clean checkout of ff2c912 with an empty build
folder, at 4 threads, after ``make signoff-views`` had built both levels to
GDS and the hand-off in the same folder. It ran the sign-off command on the
four configurations, the lanes' pair first and then the tops' pair, then
every own check of the project, those that take the period once at each
grade, and ended with exit 0. ``make handoff`` followed. It took 2 hours
12 minutes. The sign-off rows in ``runs/signoff.csv`` were recorded by the
integration run of the read-path fix (3e9f9b3, ``signoff run --record`` on
each configuration), whose lane equals the release build's and whose top
lacks only the hold stage after routing. The views in ``views/`` were
renewed from a build with that stage (ff2c912).

First release run
-----------------

The first release run, at 6b49cdb, gave SIGNOFF PASS for the four
configurations with the figures of the 6b49cdb column below, but ``make
check-read-path`` failed: the 32 read data bits of the lane's bitmap macro
reached the L3 group counts through the forwarding select as well as their
register. The fix, counts taken from the L4 registers, moved the lane's
layout and so the top's, and in its first build flat timing read two CSR
inputs at -1.1 ps of hold in mode ``shift``. A hold stage after the top's
detailed routing closed them (run record "Read data into the group
counts", review rows G4 and G5). 6b49cdb is not a release.

Verdicts of the release run
---------------------------

::

   SIGNOFF PASS sre_lane_1g: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS sre_lane: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS plinth_sre: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS plinth_sre_1g: 31 passed; not applicable: frozen, antenna, faults

Sign-off's mutant run gave the same result at both grades: the lane
caught 28 of 30 mutants (all) and 18 of 20 (control), with survivors 16,
30, 98 and 106, and the top 29 of 30 and 20 of 20, with survivor 25, the
HIT partial's tag that ``make check-lane-hit-tag`` catches
(``signoff/pending``). The ``record`` check held every figure within 2% of
the recorded rows, and ``rebuilt`` found the committed views equal to the
release build's.

Project checks on the release build
-----------------------------------

Every own check passed: ``check-xprop`` (RTL and netlist),
``check-bist`` (each of the 24 faulty macros found alone, 5,127 cycles),
``check-scan-shift`` (all 22 chains), ``check-figures`` (both grades),
``check-read-path`` (24 macros, every read bit driving its register with no
cell between), ``check-pin-order``, ``check-lane-hit-tag``,
``check-lane-pick``, and ``check-flat-timing`` and ``check-top-model`` at
each grade. Flat timing gave setup +33.9 ps and hold +7.3 ps at 1 GHz,
+144.9 ps and +7.3 ps at 900 MHz, with the clock gate enables at
+174.3 ps (lane) and +98.5 ps (top) of setup at 1 GHz. The check lines of
the four sign-off runs are in ``runs/signoff_excerpts.rst``, and
``runs/worst_paths.rst`` and ``runs/worst_paths_900m.rst`` hold the worst
paths from the release run's reports.

Two builds of one commit
------------------------

A second clean clone of ff2c912 with an empty build folder ran ``make
signoff-views`` beside the release run. Its 36 hand-off files, the
``MANIFEST`` with them, equal the release build's as ``make
signoff-views`` wrote them (``sha256sum`` on both folders), and so do both
levels' routed DEFs, GDS and synthesis netlists (finding G1, run record
"Reproducible layout files"). The README picture, the west end and the
lane pictures (finding G3) were drawn from that build with ``make
readme-picture``, ``make west-picture`` and ``make lane-picture``, and
``make idle-power``, ``make spare-cells``, ``make spare-reach``, ``make
clock-tree`` and ``make hold-buffers`` ran on it.

Figures against the targets and release 1.2
-------------------------------------------

Timing, power, IR drop, cells and areas are sign-off's figures of the
release run; hold buffer shares, SLVT, utilization, scan and latencies are
``make check-figures``'s; flat timing and clock gate enables are ``make
check-flat-timing``'s at each grade. The first release run's figures are
those of 6b49cdb. Release 1.2's figures are those of its release run at
a7ccd05, at 900 MHz on its own layout; at 1.0 ns that layout missed setup
by 63.7 ps in the lane.

.. list-table::
   :header-rows: 1
   :widths: 26 18 20 18 18

   * - target
     - required
     - release 2.0 (ff2c912)
     - first run (6b49cdb)
     - release 1.2
   * - setup / hold, lane, 1 GHz, 3 modes
     - slack >= 0
     - +38.3 / +10.7 ps
     - +72.2 / +9.2 ps
     - -63.7 ps setup at 1.0 ns
   * - setup / hold, top, 1 GHz
     - slack >= 0
     - +67.2 / +9.3 ps
     - +41.6 / +8.1 ps
     - +5.8 ps setup at 1.0 ns
   * - setup / hold, lane and top, 900 MHz
     - slack >= 0
     - +149.3 / +10.7 ps, +178.2 / +9.3 ps
     - +183.2 / +9.2 ps, +152.6 / +8.1 ps
     - +47.3 / +9.8 ps, +116.9 / +3.4 ps
   * - flat timing, 1 GHz / 900 MHz
     - slack >= 0
     - +33.9 / +7.3 ps, +144.9 / +7.3 ps
     - +36.1 / +8.2 ps, +147.1 / +8.2 ps
     - 900 MHz +47.1 / +3.3 ps
   * - clock gate enables at 1 GHz, setup / hold
     - slack >= 0
     - lane +174.3 / +75.4 ps, top +98.5 / +41.2 ps
     - lane +123.7 / +72.0 ps, top +36.1 / +36.9 ps
     - 900 MHz: lane +244.9 / +75.5 ps, top +126.5 / +31.3 ps
   * - workload power, lane / strip
     - 1 GHz <= 36.0 / 176.0 mW; 900 MHz <= 34.1 / 172.1 mW
     - 1 GHz 33.0 / 162.3 mW; 900 MHz 30.9 / 151.6 mW
     - 1 GHz 33.2 / 162.6 mW; 900 MHz 31.1 / 151.9 mW
     - 30.8 / 150.5 mW
   * - idle power at 1 GHz, lane / strip
     - measured
     - 26.7 / 129.6 mW; 900 MHz 25.3 / 122.1 mW
     - 26.7 / 129.1 mW; 900 MHz 25.3 / 121.7 mW
     - 900 MHz 25.2 / 121.6 mW
   * - merge rate; egress bound
     - >= 2,000 M blocks/s; 1,000 M/s at 1 GHz
     - 2,000 at 1 GHz, 1,800 at 900 MHz; 1,000 M/s
     - same
     - 1,800
   * - placed cells, all levels
     - <= 143,000
     - 139,244 (4 x 25,296 + 38,060)
     - 139,282 (4 x 25,514 + 37,226)
     - 138,463 (4 x 25,200 + 37,663)
   * - spare cells, lane / top
     - about 1%
     - 247 (0.98%) / 481 (1.26%)
     - 247 (0.97%) / 481 (1.29%)
     - 247 (0.98%) / 377 (1.00%)
   * - static IR drop at 1 GHz, lane / top
     - <= 1.5%
     - 1.96 mV (0.28% of 0.7 V, 0.31% of 0.63 V) / 3.56 mV (0.51%, 0.57%)
     - 2.15 mV / 4.17 mV
     - 900 MHz 2.82 mV / 8.92 mV
   * - SLVT share, all levels
     - <= 25% of cells
     - 2.3% (lane 1.4%, top 4.5%)
     - 3.5% (lane 3.1%, top 4.6%)
     - 3.0%
   * - hold buffers, lane / top own / all levels
     - < 10% of cell area
     - 3.31% / 6.53% / 4.20%
     - 3.38% / 6.18% / 4.13%
     - 3.55% / 7.28% / 4.57%
   * - scan chains, lane / top, spread
     - within 10%
     - 1,500 to 1,501 / 1,594 to 1,595, 6.0%
     - 1,514 to 1,515 / 1,594 to 1,595, 5.1%
     - 1,499 to 1,500 / 1,573 to 1,574, 4.8%
   * - latency without contention
     - <= 7 and <= 10 cycles
     - 6; 9, or 10 after a phase wait
     - same
     - same
   * - BIST
     - 24 macros, each alone, < 20,000 cycles
     - 5,127 cycles
     - 5,127 cycles
     - 5,127 cycles
   * - lane utilization, die areas
     - 54 +- 1%, <= 14,170, <= 97,500 um2
     - 54.6%, 13,428, 92,002 um2
     - 54.9%, 13,428, 92,002 um2
     - 54.4%, 13,428, 92,002 um2
   * - mutants, lane / top (all, control)
     - 85%, 70%
     - 28 of 30, 18 of 20 / 29 of 30, 20 of 20
     - 28 of 30, 18 of 20 / 30 of 30, 20 of 20
     - 29 of 30, 19 of 20 / 29 of 30, 20 of 20
   * - SRAM read data to its first register
     - no BIST gate (own check: buffers and inverters only)
     - passes, 24 macros
     - own check fails on the lane's bitmap macro
     - passed

The release run's ``check-figures`` did not yet count the 18 delay cells of
the top's hold stage with the hold buffers. With them (commit b8732bc) the
top's own share is 6.55% and that of all levels 4.21%. Idle power was
measured with ``make idle-power`` at each grade on the second clean build
of ff2c912 (run record "Idle power"). The idle testbench clocks
``core_clk`` at the grade's period since commit 7013b96; the integration
run of 6b49cdb had given the 900 MHz activity for both grades.

Changes by unit, threshold and grid
-----------------------------------

- Ingress: the weight check passes one to four bits set (ECO 1). Its gate
  enables come from registers only, and the late derate that 1.2 put on
  its fan-in is gone.
- Directory banks and job table: the retiring flit's fields are registered
  a cycle early in the bank, and the job table's live-flag assertion is
  armed after eight reset cycles (run record "Top restructuring for the
  1 GHz grade").
- Counters and BIST: the event and BIST counters count byte by byte.
- Lane: the incoming ranks are thermometer prefixes; the stored bitmap is
  counted once, in a group prefix, and the slot pick
  (``rtl/sre_slot_pick.sv``) reads the counts as thermometer bits; the
  adder's distance comes from the exponents (run record "Lane RTL for the
  1 GHz grade"). About 363 cells a lane for the pick. The stored bitmap is
  counted from the L4 registers, so the bitmap macro's read data drives
  its register alone (run record "Read data into the group counts").
- Thresholds: the flow's threshold settings are release 1.2's; SLVT is
  2.3% of the cells (1.2: 3.0%).
- Top flow: a hold stage after detailed routing (``make top-hold``) puts a
  delay cell in front of each register input below 8 ps of hold at FF; on
  the release layout it placed 18 (specification, section Hold repair).
- Grid: the top's M7 straps every 5.4 um instead of 10.8, M5 and M6 straps
  over the directory banks (run record "Top grid for 1 GHz"),
  sized for 176 mW at 0.63 V.
- Spares: the ingress region has groups placed for a reach of 19 um derived
  at 1.0 ns (specification, section Spare cells).
- Layout files: GDS without time stamps and SPEF with a fixed date.
- Hand-off: an SDC per mode and grade (``LEVEL_MODE_900m.sdc``,
  ``LEVEL_MODE_1g.sdc``). Against 1.2 the top's LEF has M7 supply pins
  every 5.4 um, and ``axi_clk`` and ``axi_rst_n`` moved on the west edge
  from 61.740 and 65.388 um to 61.452 and 64.812 um (65.484 um in the first
  release run's layout).
- ECO hand-off: ``make handoff-eco`` writes an SDC per mode and grade too.

Views
-----

The release run's ``make handoff`` wrote the views, and sign-off's
``rebuilt`` check found them equal to those that ``views/`` holds at
ff2c912. The sums of the release build's ``MANIFEST`` follow, equal in the
second build. The header of the release build's final ``MANIFEST`` names
commit ff2c912 and one file that differs from it, ``runs/bist_record.rst``,
which ``check-bist`` writes again in the checkout during the run. The
``MANIFEST`` that ``make signoff-views`` wrote before the checks, and the
second build's, name a clean tree. That record is committed after the
release run, with the run's commit in it.

::

   0476ff99172e1c03905dde9a1f0d1aaa1e8db7bed690c4e1f6e8a92afabe2382  plinth_sre/plinth_sre.gds
   0605e0a16a1bf00b64c5fcd8de569158f14f603587248b0d0b3bfe11f9ef8b64  plinth_sre/plinth_sre.v
   175ff6aa71bd1f84d9f6e1a3cf881d5f877cdec2b1ca5daaaec110de36665dab  plinth_sre/plinth_sre_fast.spef
   175ff6aa71bd1f84d9f6e1a3cf881d5f877cdec2b1ca5daaaec110de36665dab  plinth_sre/plinth_sre_slow.spef
   175ff6aa71bd1f84d9f6e1a3cf881d5f877cdec2b1ca5daaaec110de36665dab  plinth_sre/plinth_sre_typical.spef
   dfc7a5c6322f699d5227487335abf2e505b57e1bde6bc5df87aa4a852bdd9191  sre_lane/sre_lane.gds
   bda53e2586f547888beab84d47c186714fee37ccf29a177ace6a564526aa7994  sre_lane/sre_lane.v
   53f6b1e1d10541f91730f00671a11af3aa5ab38301ee2a17800927d7b7ea2a95  sre_lane/sre_lane_fast.spef
   53f6b1e1d10541f91730f00671a11af3aa5ab38301ee2a17800927d7b7ea2a95  sre_lane/sre_lane_slow.spef
   53f6b1e1d10541f91730f00671a11af3aa5ab38301ee2a17800927d7b7ea2a95  sre_lane/sre_lane_typical.spef
   53dc4354919cfa12889053943f35156422044a96806a3284589284c2bcc968fd  views/plinth_sre/pins_north_ingress.csv
   350d75bc086c81c22f91974f7519c6e78ef8a892b3a37b67d38a8434ab392be7  views/plinth_sre/pins_south_egress.csv
   ce0fdbd223471766e671fdd65ea6936a08b8bc12e52b1ab07d9cbf2e90880ac3  views/plinth_sre/pins_west_host.csv
   ab835ec834e1bfcd244a46dd36e38a434d43c7a0e293d8285584a339f556f2f8  views/plinth_sre/plinth_sre.lef
   b8aca747cd9e76229a0af7b619817bfc010df4d36685f61a42f9a7fd8cfe60cd  views/plinth_sre/plinth_sre_bist_1g.sdc
   10fd5d3d39016fd6370e2ff2c459fd79d9bd4bdbf7ba921dd1c457fe9ccc3799  views/plinth_sre/plinth_sre_bist_900m.sdc
   49c0635d08cb28a9574b1faf9c59b6940729b4b0645c70b827320c532b6f67eb  views/plinth_sre/plinth_sre_fast.lib
   10ba2c34fd699d7e75c4b975676ea5a0c0491e0799904890550386cce8b56ee0  views/plinth_sre/plinth_sre_func_1g.sdc
   ee748e8be2ebeb100b615ac22838b36dc51f85cad400f16438687dbba8b8b5a9  views/plinth_sre/plinth_sre_func_900m.sdc
   e9bcce39062649bf85bdb89a73e7f8b088bfeb1189248d627e0ecaa7a1dac5ba  views/plinth_sre/plinth_sre_shift_1g.sdc
   0f3b1bb0bdb1d203d9698700e814e0a06e1bc4bffb4ec0743c73f9972d155573  views/plinth_sre/plinth_sre_shift_900m.sdc
   bd262dab438ed80a77551fe2ae67e2af63a5e4d48c1fe4567d672c18d84e4e5a  views/plinth_sre/plinth_sre_slow.lib
   c49e6e8ffd2fc54ce0b29d66cb217a0ca3f807cb0eeb6f4f99c5dc408f135202  views/plinth_sre/plinth_sre_typical.lib
   71607be8b946384ec144957b3574181a2a9b26fd10a3fbee9d7cf7924de8f8ce  views/sre_lane/pins_north_band.csv
   dbd02454a1868a247f9a9879a19e1d13fa9ea528575f058d9e79332c1408c7be  views/sre_lane/pins_south_band.csv
   30abaeefc99146152d0894d7510c1c9d4a63d2fd032ec795f4b6562532830db7  views/sre_lane/sre_lane.lef
   38517810b275e162df58d68be8448685552df65ad3d2af837a8e57517429487d  views/sre_lane/sre_lane_bist_1g.sdc
   a6eacdb8796b4090961395b44f9331ac3f6b483ce664c9af20d13a92fec001d5  views/sre_lane/sre_lane_bist_900m.sdc
   c844e50dd281193d11c0211e808524d706760d773ff76237484ab6281ba55808  views/sre_lane/sre_lane_fast.lib
   6a15f634e9c695d2b6cb736ba23ea21d74b15b5cedd061535260e5b8877adce2  views/sre_lane/sre_lane_func_1g.sdc
   f29a53bbd2e9f213d1267d9efe85b952f0dd767f79f8919749e044ac254f2995  views/sre_lane/sre_lane_func_900m.sdc
   f69ab6e5a0027e8b4fc8fa80027413ab3798e8eb86eb6de1f6b78da0cf28797c  views/sre_lane/sre_lane_shift_1g.sdc
   938dc41cff1bbf9404179e32e78f735844ad9271b7f79344477a5eff1b32087b  views/sre_lane/sre_lane_shift_900m.sdc
   b59711bf94352a44223213f43074feccb8c3d4e5f8c4bdd6a873c56ac85e51b2  views/sre_lane/sre_lane_slow.lib
   2e6255a4021396be0a37dedbbef1763eee06b845ac57c49c9a0f0a6112597296  views/sre_lane/sre_lane_typical.lib

Known limits
------------

- The SRAM views are typical only, so macro timing, power and IR drop are
  estimates. The IR drop is static, with ideal supplies on the top's M7
  pins.
- The sign-off DRC samples windows: 36 of the lane's 144 and 195 of the
  top's 975 in each run. It does not judge the rules that stock blocks of
  the kit also break (14,852 markers in 11 rules in the lane, 115,169 in 13
  rules at the top).
- The thinnest margins are the flat hold in mode ``shift`` (+7.3 ps), the
  top's hold (+9.3 ps) and the lane's setup at 1 GHz (+38.3 ps).
- Nine in ten ingress paths keep 82.4 ps of setup on the routed top, for
  which two SLVT spares reach 10.0 um, while the ingress groups stand for
  a reach of 19 um. An edit of two spares 10 to 19 um from their logic
  costs 82 to 101 ps (specification, section Spare cells).
- Lane mutants 16, 30, 98 and 106 and top mutant 25 survive the locked
  bench at both grades (``signoff/pending``); ``make check-lane-pick``
  catches 30 and 106 and ``make check-lane-hit-tag`` catches 25.
- Sign-off's RTL check proves every compare point of the lane and all but
  2 of the top's 29,749 (drop counters of ingress streams 1 and 3), which
  rest on 64 random runs of 20,000 cycles.
- The metal-only ECO method was not shown on the 2.0 base: ECO 1's demo
  edit list stops at the edit stage there, on a changed net wired on the
  held layers M6 and M7.

Release 1.2
===========

Release 1.2 is commit a7ccd05. Its base keeps the function of release 1.1,
whose RTL the lock held in that release, and adds spare cells to the base
layers of both levels: 19 groups of 13 cells in each lane and 29 at the
top, ten of them SLVT groups around the ingress checks (specification,
section Spare cells). The place stage of the top also held back setup
margin on the weight checks' fan-in with a late derate during repair, so
that ECO 1 had slack to spend there. On this base, ECO 1 drops flits with
an empty bitmap at the weight check and counts them in ``DROP_WEIGHT[s]``
(interface, section Ingress streams). It is a metal-only change of the top:
eleven spare gates take the new logic, 33 nets are routed again on M1 to
M5, and M6, V6, M7, every other net, the cells, the pins and the clock tree
are the base's (run record "ECO 1, empty bitmaps dropped").

The ECO's sign-off configuration ``signoff/plinth_sre_eco.toml``, its
patch ``eco/empty_bitmap.patch`` and the make targets named below are in
commit a7ccd05, and release 1.2, base and ECO, builds from that commit.
Later commits take ECO 1 into the RTL, and the ECO's configuration and
patch then leave the build.

The release run was ``make -k signoff SIGNOFF_ARGS=--release`` with
``SIGNOFF_JOBS=10`` in the environment, in a clean checkout of a7ccd05 with
an empty build folder, at 4 threads. It built both levels and the ECO to
GDS, wrote the hand-off of the base and of the ECO, ran ``signoff run
--release`` on the lane, the top and the ECO'd top, and then the project's
own checks on the base and on the ECO'd top (``make eco-checks``). It
exited 0. ECO 1 has since been taken into the RTL (commit e42db4f), and its
patch, its configuration ``signoff/plinth_sre_eco.toml`` and the targets
``eco-checks``, ``eco-frozen``, ``eco-signoff``, ``eco-source`` and
``eco-synth`` that these notes name have left the build: they are those
of a7ccd05. The ECO steps from ``eco-plan`` to ``eco-gds`` and
``handoff-eco`` remain as the method of a later metal-only ECO, driven by
an edit list (integration notes, section Metal-only ECO).

A first release run, the same command without ``-k`` in a clean checkout of
02e7c86, had given the same figures (the lane's mutant count aside, below),
but its sign-off of the ECO'd top failed on the ``record`` check alone,
because ``runs/signoff.csv`` held no row for ``plinth_sre_eco``, and make
stopped there. Whole sign-off runs with ``--record`` on that build then
wrote the rows of ``plinth_sre_eco`` (``SIGNOFF PASS plinth_sre_eco: 31
passed; not applicable: antenna, faults, record``) and of ``plinth_sre`` in
place of release 1.1's (``SIGNOFF PASS plinth_sre: 30 passed; not
applicable: frozen, antenna, faults, record``). The commits from 02e7c86 to
a7ccd05 change documents, pictures, report scripts and these rows only. The
two release builds' netlists, DEFs, ECO netlist and views are equal byte for
byte, their SPEF files apart from the ``*DATE`` line, and their GDS files
record for record once the dates of the library and structure headers are
left out (a one-off comparison in Python, not part of the project).

Verdicts of the release run
---------------------------

At a7ccd05::

   SIGNOFF PASS sre_lane: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS plinth_sre: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS plinth_sre_eco: 32 passed; not applicable: antenna, faults

The first release run at 02e7c86::

   SIGNOFF PASS sre_lane: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS plinth_sre: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF FAIL plinth_sre_eco (not signed off): 31 passed; failed: record; not applicable: antenna, faults

Sign-off's mutant run of the lane caught 29 of 30 mutants (all) and 19 of
20 (control) at a7ccd05. At 02e7c86 it proved lane mutant 34 (the
popcount's saturated rank limit, a row of ``signoff/pending``) equivalent
and gave 30 of 30. Its pending row stayed. The top and the ECO'd top gave
29 of 30 and 20 of 20 in both.

Project checks on the release build
-----------------------------------

Every own check of the project passed in the release run at a7ccd05, as it
had on the build of 02e7c86, on the base and on the ECO'd top:
``check-xprop``, ``check-bist`` (each of the 24 faulty macros found alone,
5,127 cycles), ``check-scan-shift`` (all 22
chains), ``check-figures``, ``check-flat-timing``, ``check-read-path``,
``check-pin-order``, ``check-top-model`` and ``check-lane-hit-tag``. Flat
timing of the ECO'd top with the lanes gave setup +47.1 ps and hold
+3.3 ps, as on the base, and its clock gate enables +48.5 ps of setup
(base +126.5 ps), since ECO 1's changed paths end at an ingress clock gate.
``make spare-cells`` on the build of 02e7c86 gave the counts of the
specification's section Spare cells. ``runs/signoff_excerpts.rst`` holds
the check lines of the sign-off runs of both release runs, and
``runs/worst_paths.rst`` and ``runs/bist_record.rst`` were written from
the reports of the run at 02e7c86, whose figures the run at a7ccd05
repeats.
Continuous integration (``.ci/run``) passed 13 of 13 steps in a clean
clone with an empty HOME at commit 49885a9, and again at 60e1b23, the
commit that names a7ccd05 as the release (about 14 minutes).

Figures against the targets and release 1.1
-------------------------------------------

Timing, power, IR drop, cells and areas are sign-off's figures of the
release run; hold buffer shares, utilization and latencies are ``make
check-figures``'s; flat timing is ``make check-flat-timing``'s on the
sign-off netlists and parasitics.

.. list-table::
   :header-rows: 1
   :widths: 36 20 22 22

   * - target
     - required
     - release 1.2
     - release 1.1
   * - setup and hold, lane / top base, 3 modes
     - slack >= 0
     - +47.3 / +9.8 ps, +116.9 / +3.4 ps
     - +50.1 / +10.1 ps, +120.7 / +6.4 ps
   * - setup and hold, top after ECO 1, 3 modes
     - slack >= 0
     - +53.6 / +3.4 ps
     - no ECO
   * - flat timing, base / after ECO 1
     - slack >= 0
     - +47.1 / +3.3 ps, after ECO 1 +47.1 / +3.3 ps
     - +48.4 / +2.4 ps
   * - clock gate enables, setup at SS / hold at FF
     - slack >= 0
     - lane +244.9 / +75.5 ps, top +126.5 / +31.3 ps
     - lane +226.0 / +74.1 ps, top +120.2 / +35.6 ps
   * - workload power, lane / strip
     - <= 34.1 / 172.1 mW
     - 30.8 / 150.5 mW, 150.5 mW after ECO 1
     - 30.8 / 151.1 mW
   * - idle power, lane / strip, base (``make idle-power``)
     - recorded
     - 25.2 / 121.6 mW
     - 25.1 / 121.7 mW (run 22's build)
   * - placed cells, all levels
     - <= 141,000
     - 138,463 (4 x 25,200 + 37,663)
     - 137,481 (4 x 24,991 + 37,517)
   * - spare cells, lane / top
     - about 1%
     - 247 (0.98%) / 377 (1.00%)
     - none
   * - static IR drop, lane / top
     - <= 1.5%
     - 2.82 mV (0.40%) / 8.92 mV (1.27%)
     - 2.65 mV (0.38%) / 8.93 mV (1.28%)
   * - hold buffers, lane / top own / all levels
     - < 10% of cell area
     - 3.55% / 7.28% / 4.57%
     - 3.87% / 7.47% / 4.87%
   * - SLVT share, all levels
     - <= 25% of cells
     - 3.0%
     - 4.0%
   * - scan chains, lane / top, spread
     - within 10%
     - 1,499 to 1,500 / 1,573 to 1,574, 4.8%
     - 4.8%
   * - merge rate, BIST cycles
     - 1,800 M/s, < 20,000
     - 1,800, 5,127
     - 1,800, 5,127
   * - lane utilization, die areas
     - 54 +- 1%, <= 14,170, <= 97,500 um2
     - 54.4%, 13,428, 92,002 um2
     - 54.2%, 13,428, 92,002 um2

The IR shares are of sign-off's 0.7 V. Of the requirements' 0.63 V they
are 0.45% and 1.42%. At rest, with the ingress enabled and no traffic, the
base draws 25.2 mW a lane and 121.6 mW for the strip (``make idle-power``
at commit 8571051 on the first release run's build of 02e7c86; 25.1 and
121.7 mW in release 1.1, run record "Idle power").

ECO 1 frozen figures
--------------------

Sign-off's ``frozen`` check compared the ECO database with the base's
routed top in the release run and found no change in any of its eight
items: base layers, pins, pin order, outline, clock tree, and the layers
M6, V6 and M7. Its figures against the goals of
``signoff/plinth_sre_eco.toml``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - goal
     - release run
   * - cells added, removed, moved, resized
     - at most 0 each
     - 0, 0, 0, 0
   * - nets rerouted
     - at most 40
     - 33

The bound of 40 comes from the patch: an edit of at most five spare gates
a stream joins about eight nets a stream (the gates' inputs and outputs,
the re-driven net and the group's tie net), 32 for the four streams, with
a few to spare. ``make eco-frozen`` had given the same figures in the
working tree before the release run.

Views
-----

The release run's ``make handoff`` wrote the base's views, and sign-off's
``rebuilt`` check found them equal to the ones that ``views/`` held at
a7ccd05. The ECO's abstract and pin files equal the base's, and its
Liberty and SDC views equal those that ``views/plinth_sre_eco`` held
there. The sums of the release checkout's ``MANIFEST`` (commit a7ccd05,
tree clean), the same as at 02e7c86:

::

   53dc4354919cfa12889053943f35156422044a96806a3284589284c2bcc968fd  views/plinth_sre/pins_north_ingress.csv
   350d75bc086c81c22f91974f7519c6e78ef8a892b3a37b67d38a8434ab392be7  views/plinth_sre/pins_south_egress.csv
   a5619e2020f67ab9294f9bec8ce589e6bf65ee8981ddd86aff11e0f4542a2264  views/plinth_sre/pins_west_host.csv
   67a32e275d7da15b41f4a9108f201dcac03b9ff58b3eda36050b40226383c494  views/plinth_sre/plinth_sre.lef
   6447a774f2ca30c4109973d310a5625974f4e80b772dca9f8d1b446d4e81a40f  views/plinth_sre/plinth_sre_bist.sdc
   5a8eb3a1c20bcb6654797fe09dc0cd15c7ab892bd94dd3c552b352e6aed134b5  views/plinth_sre/plinth_sre_fast.lib
   c8e6bae9c3e7d09c21daaa0f11879aa14e2ab7435e322629de42cebee7c582f7  views/plinth_sre/plinth_sre_func.sdc
   be713d1cc0cb53572eb6773c69b76af6c92cb6bf0f3f9d37b96338626d264c8b  views/plinth_sre/plinth_sre_shift.sdc
   cfa3c66796654ea0708e7c652583442ff7be5e99cfc54e01a758cb6f8bc1d7ae  views/plinth_sre/plinth_sre_slow.lib
   c092e4036742b35c10f37108714ab830c1c83c6fd21d6c9f632382dabfb5484f  views/plinth_sre/plinth_sre_typical.lib
   71607be8b946384ec144957b3574181a2a9b26fd10a3fbee9d7cf7924de8f8ce  views/sre_lane/pins_north_band.csv
   dbd02454a1868a247f9a9879a19e1d13fa9ea528575f058d9e79332c1408c7be  views/sre_lane/pins_south_band.csv
   30abaeefc99146152d0894d7510c1c9d4a63d2fd032ec795f4b6562532830db7  views/sre_lane/sre_lane.lef
   dcc5706e5a46b02f5aaac09278daf7ef3220799985eec935b0fe4ee1d1cd419b  views/sre_lane/sre_lane_bist.sdc
   82fc0c8f47227d44cb82eb9e009800aa931c493465c2ebb187e75494c148d471  views/sre_lane/sre_lane_fast.lib
   68908f95e23562dbb65f7191a05b5b1a920f0c83482790e974dbd0ef86c23065  views/sre_lane/sre_lane_func.sdc
   cf54fc6608d6a3417bcdc7e71256caf47851ab64a5d6a030af13abedd8bfcbd0  views/sre_lane/sre_lane_shift.sdc
   5f6f128a574cc92439be3b19beb7958f2198cb680b374e6efcd873c4f104550b  views/sre_lane/sre_lane_slow.lib
   66300cd1067019aacf1a43e4580ffc3e1ef99041d1803be707c39ca288437b2f  views/sre_lane/sre_lane_typical.lib

The layout files of the base's hand-off in the same manifest. Only the GDS
and SPEF sums differ from 02e7c86's, by the dates in those files:

::

   1a0bcf8641b7f427968f430d702acbeef454e874c3ab5e54e8ead7a32d215ba2  plinth_sre/plinth_sre.gds
   19f565ae201867586950b45b41014d8ecfcdbc442e818ac7c86be5e5704f3497  plinth_sre/plinth_sre.v
   81c657386926dabf07656534a2dcc07b58f0b8c388d3f2e92af4d8db320c11da  plinth_sre/plinth_sre_fast.spef
   16410127311e42ca1a87493defade20c2d5faa3b8ad36d6ef5391a32682c62fa  plinth_sre/plinth_sre_slow.spef
   46f96872516e1853fe29f2912b4bb19ff1926ffb0d4962996ec7fdb51f0edd36  plinth_sre/plinth_sre_typical.spef
   a1a8f3a0983e43f2b19a8d93b4607e8673cd83a420eb29b1e1e9452887fe1933  sre_lane/sre_lane.gds
   321c571875f90157b8464f03de737fad68a89a0f732163c5ec6f728d819f8877  sre_lane/sre_lane.v
   ffe4879247c5b6d9cdd0239bc062b1f301d35a97ecc66734590ce3b5e7f13bca  sre_lane/sre_lane_fast.spef
   ecae0f286df3b869b8170a1ba02e5d1c1940cce42783f44570c773008d6504cc  sre_lane/sre_lane_slow.spef
   323eabb0b8fefb927528a2861f2c384909060ec19634b597a6c4163b01735021  sre_lane/sre_lane_typical.spef

The ECO'd top's hand-off at a7ccd05 (``make handoff-eco``, in
``build/handoff/plinth_sre_eco`` and ``build/handoff/views/plinth_sre_eco``):

::

   7d204cc29de871f6ff75c144bdc77b91152b9acabab1a0c9a0be1d73893063ce  plinth_sre_eco/plinth_sre.gds
   f7165744de58d40555b2e5571ffb303fab19eb97fd30d1b72e7b2ca0e915d3be  plinth_sre_eco/plinth_sre.v
   bc935bb53266d67acb20b55d7430417fc8345a5f1080cd69c569b457276143ac  plinth_sre_eco/plinth_sre_fast.spef
   dafa6d4155b88a4863107de21ce75a12380fbea24de4f2c2f6dc12e3739736d0  plinth_sre_eco/plinth_sre_slow.spef
   88cc090d4f82b5e69a67c97c26d21879381d00bd17c1fd086bcfcea2f6baef2f  plinth_sre_eco/plinth_sre_typical.spef
   70eb93af2d506b00867ce77e86adf9a2d688bf8a9223009cfe9b151fe8f66787  views/plinth_sre_eco/plinth_sre_fast.lib
   4eb8f4f60347e87c61f14ee145645d450a878115c6936dfaf1d842ff27f361af  views/plinth_sre_eco/plinth_sre_slow.lib
   7e4c45a1812a082acc3b97b0cc3777762d4e5bcf598129b2998dd9d0e7c3041c  views/plinth_sre_eco/plinth_sre_typical.lib
   6447a774f2ca30c4109973d310a5625974f4e80b772dca9f8d1b446d4e81a40f  views/plinth_sre_eco/plinth_sre_bist.sdc
   c8e6bae9c3e7d09c21daaa0f11879aa14e2ab7435e322629de42cebee7c582f7  views/plinth_sre_eco/plinth_sre_func.sdc
   338f9a1b1bcb9d3175fd6480df82bdad7c8c36adbeaa8b0ca64330a12696d102  views/plinth_sre_eco/plinth_sre_shift.sdc

Known limits
------------

- The SRAM views are typical only, so macro timing, power and IR drop are
  estimates. The IR drop is static, with ideal supplies on the top's M7
  pins.
- The sign-off DRC samples windows: 36 of the lane's 144 and 195 of the
  top's 975 in the release run. It does not judge the rules that stock
  blocks of the kit also break (14,446 markers in 11 rules in the lane,
  102,275 in 13 rules at the top).
- The top's hold slack is 3.4 ps at FF, 3.0 ps less than in release 1.1,
  and flat timing gives 3.3 ps.
- The three mutants of ``signoff/pending`` at a7ccd05 survive the locked
  bench. Mutant plinth_sre-27 is caught by the lane test of
  ``make check-lane-hit-tag`` (finding E7).
- ECO 1's planner is specific to the weight check. Another functional
  change needs its own plan and edit stage (integration notes, section
  Metal-only ECO).
- The base netlist takes a flit with an empty bitmap as a contribution, as
  release 1.1 did. Only the ECO'd top drops it.
- Idle power was measured on the base of the first release run's build and
  not on the ECO'd top.
- Sign-off's RTL check proves all but 94 of the lane's 18,499 compare
  points and 1 of the ECO'd top's 29,393 (a directory bank entry); those
  rest on 20,000 random cycles.
- The first release run at 02e7c86 failed the ECO'd top's ``record`` check
  for want of rows; the release is the run at a7ccd05 with the rows in.

Release 1.1
===========

Release 1.1 is commit 074a67c. It gates the clocks of
every register group that holds its value, and keeps every target of
release 1.0. Its design, constraints and layout scripts are those of run 22
(commit e40df57): run 21's gated design, whose top repairs hold with the
kit's delay cells (run record "Hold repair with delay cells"). Commit
074a67c adds run 22's recorded figures and records to e40df57.

The release run was ``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=8``
in a clean checkout of 074a67c with an empty build folder, at 4 threads.
It built both levels to GDS, wrote the hand-off (``make handoff``), ran
``signoff run --release`` on the lane and then on the top, and then every
own check of the project.

Verdicts of the release run
---------------------------

::

   SIGNOFF PASS sre_lane: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS plinth_sre: 31 passed; not applicable: frozen, antenna, faults

Every own check of the project then passed on the release run's netlists
and parasitics: ``check-xprop``, ``check-bist`` (each of the 24 faulty
macros found alone), ``check-scan-shift`` (all 22 chains), ``check-figures``,
``check-flat-timing``, ``check-read-path``, ``check-pin-order`` and
``check-top-model``. Every check line of both runs is in
``runs/signoff_excerpts.rst``; ``runs/worst_paths.rst`` and
``runs/bist_record.rst`` were written from the release run's reports.
Continuous integration passed 11 of 11 steps in a clean clone with an
empty HOME at commit 0375512.

Figures against the targets and release 1.0
-------------------------------------------

Timing, power, IR drop, cells and areas are sign-off's figures of the
release run, which equal run 22's recorded ones (the ``record`` check);
hold buffer shares, utilization and latencies are ``make check-figures``'s.

.. list-table::
   :header-rows: 1
   :widths: 36 20 22 22

   * - target
     - required
     - release 1.1
     - release 1.0
   * - setup and hold, lane / top, 3 modes
     - slack >= 0
     - +50.1 / +10.1 ps, +120.7 / +6.4 ps
     - +46.2 / +12.3 ps, +99.0 / +10.3 ps
   * - flat timing
     - slack >= 0
     - +48.4 / +2.4 ps
     - +42.4 / +6.6 ps
   * - clock gate enables, setup at SS / hold at FF
     - slack >= 0
     - lane +226.0 / +74.1 ps, top +120.2 / +35.6 ps
     - no gates
   * - workload power, lane / strip
     - <= 34.1 / 172.1 mW
     - 30.8 / 151.1 mW
     - 37.9 / 191.3 mW
   * - idle power, lane / strip (run 22's build)
     - recorded
     - 25.1 / 121.7 mW
     - 32.8 / 161.2 mW
   * - placed cells, all levels
     - <= 141,000
     - 137,481 (4 x 24,991 + 37,517)
     - 156,747
   * - static IR drop, lane / top
     - <= 1.5%
     - 2.65 mV (0.38%) / 8.93 mV (1.28%)
     - 2.63 mV / 8.97 mV
   * - hold buffers, lane / top own / all levels
     - < 10% of cell area
     - 3.87% / 7.47% / 4.87%
     - 2.02% / 5.15% / 2.94%
   * - SLVT share, all levels
     - <= 25% of cells
     - 4.0%
     - 2.5%
   * - merge rate, BIST cycles
     - 1,800 M/s, < 20,000
     - 1,800, 5,127
     - 1,800, 5,127
   * - lane utilization, die areas
     - 54 +- 1%, <= 14,170, <= 97,500 um2
     - 54.2%, 13,428, 92,002 um2
     - 53.7%, 13,908, 94,761 um2

Views
-----

The release run's ``make handoff`` wrote the views, and sign-off's
``rebuilt`` check found them equal to the ones that ``views/`` held at
074a67c. The sums of the release checkout's ``MANIFEST`` (commit 074a67c,
tree clean):

::

   53dc4354919cfa12889053943f35156422044a96806a3284589284c2bcc968fd  views/plinth_sre/pins_north_ingress.csv
   350d75bc086c81c22f91974f7519c6e78ef8a892b3a37b67d38a8434ab392be7  views/plinth_sre/pins_south_egress.csv
   022fd1bbac8df052b7dfc794a6d175926ef67b42bb6225523768fc82370f8e40  views/plinth_sre/pins_west_host.csv
   51cf31669dd5e4b53659a131491cf7fc0b07b0265eb7a6cca678f8fb24cd1a2b  views/plinth_sre/plinth_sre.lef
   ff5d7265ecfe7d00ccb6d1ea362e0bc867ced8c8bcea810da4dbfe67de94fdb6  views/plinth_sre/plinth_sre_bist.sdc
   c8c5b492632519a8d277baf14eb21d66486972a22054dcf7196d337019b54fdb  views/plinth_sre/plinth_sre_fast.lib
   7209918f2a57212ed137dec555b49fe087efa8db0679aa5cd6a867c66ce77603  views/plinth_sre/plinth_sre_func.sdc
   1e58c07e1a8dc35371a5bcf9077d7a5a16ec89fbf2454fc1da008476edea0ba0  views/plinth_sre/plinth_sre_shift.sdc
   5fe93bb05a7d1422fbdebf588adb9625bdcf61c5135e02876db524825d28f3e3  views/plinth_sre/plinth_sre_slow.lib
   095edfed8ba1be21605bd0693cc94a86a12120978b5f8ba6252e678f0d11fdee  views/plinth_sre/plinth_sre_typical.lib
   71607be8b946384ec144957b3574181a2a9b26fd10a3fbee9d7cf7924de8f8ce  views/sre_lane/pins_north_band.csv
   dbd02454a1868a247f9a9879a19e1d13fa9ea528575f058d9e79332c1408c7be  views/sre_lane/pins_south_band.csv
   30abaeefc99146152d0894d7510c1c9d4a63d2fd032ec795f4b6562532830db7  views/sre_lane/sre_lane.lef
   2bc949af6168397b619b11d30c0c2505080ee299ee7ba852cc8ec4c9f53a0772  views/sre_lane/sre_lane_bist.sdc
   d3e4a2e2b21155e0cfa0504004a63ed9d5638b3ff9b07be4219d08c1413e3ad6  views/sre_lane/sre_lane_fast.lib
   c5a30433083a0c1aee2caa8ec7f88d10d7997ea8f3d30015af38b25b5e2e042d  views/sre_lane/sre_lane_func.sdc
   ba076d7f42ad506b4dfe924403226b9647505094c4bcd57cd8b705435cd5485e  views/sre_lane/sre_lane_shift.sdc
   f6f4b4eec1123297c5a029dfe515849874462694c15f3a36cf44de9800beab9d  views/sre_lane/sre_lane_slow.lib
   5130a12b550cc7362f3a8a561145ca509e8a6501182831e20b0b801adea4e56e  views/sre_lane/sre_lane_typical.lib

The layout files of the hand-off (``build/handoff``) in the same
manifest:

::

   93ff2adb94379d7b9c1bdc377529e9e7a6a261c2a63b379a96f62888b094b6e9  plinth_sre/plinth_sre.gds
   184a6f1b4d26077b6f5f855efec93b89602724be03b8dc0a8e829ffe2a33ccd5  plinth_sre/plinth_sre.v
   806aac774d629d7f6c67ea09e44fdd9341eb4c994a53ce44bdc103a6896367fa  plinth_sre/plinth_sre_fast.spef
   f137e25122481a11e2edb7d41f77a4b23839e57c63936890bf3c06afc1dd970a  plinth_sre/plinth_sre_slow.spef
   02a421fdd375b06e81fd76eb44934a75316145abe73526eb570289337eb81a6d  plinth_sre/plinth_sre_typical.spef
   b6e5ac65634d8a28c82def870c25ed7598b5cd9041db0d3f56e7985048c374ec  sre_lane/sre_lane.gds
   d439b53fef7191ecaabd5548083f9012089b13e9dbd3cc584892336190cfc406  sre_lane/sre_lane.v
   9b8bba5a1469083fdc4e19d21b39f209dc971a14e9576efe5f400653b8334b51  sre_lane/sre_lane_fast.spef
   c80902a7b21109322f1dcc18fda3c1898b705332843137b597f2e6a697ecedcd  sre_lane/sre_lane_slow.spef
   8f3539029e41a0551607b5b4b9dc573ed383fc2427ebec13909501ff51dc153d  sre_lane/sre_lane_typical.spef

Known limits of release 1.1
---------------------------

- Three mutants survive that the locked bench cannot catch
  (``signoff/pending``).
- The cell count is over the requirements' estimate of about 111,000,
  since the 24 macros fix SLOTS at 8.
- Power, IR drop and macro timing rest on the SRAMs' typical-only views
  and are estimates. The SRAM views charge every clock edge, so idle power
  keeps their busy figure. Idle power was measured on run 22's build, whose
  layouts the release run rebuilt.
- Sign-off's DRC judges a sample of the die's windows in each run.
- Flat timing leaves the thinnest hold margin of the design, 2.4 ps in mode
  shift at FF on an AXI4-Lite address input of the top, 4 ps below the
  top's own sign-off figure.

Release 1.0
===========

Release 1.0 is commit 9d9db45. It holds the design, the
constraints and layout scripts of the closure run (run 20, commit c8cb005)
with the hand-off extraction mended and run 20's recorded figures. Both
levels were rebuilt from that commit in a clean checkout with an empty
build folder, and each was judged by ``signoff run --release``.

Release runs of 1.0
-------------------

::

   SIGNOFF PASS sre_lane: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS plinth_sre: 31 passed; not applicable: frozen, antenna, faults

Both ran from ``make signoff SIGNOFF_ARGS=--release`` in a clean checkout, which also ran ``make handoff`` and every own check of the project (four-state reset, per-macro BIST, scan shift, figures, flat timing with setup +42.4 ps and hold +6.6 ps, read paths, pin order, top model): all passed. The full verdict lines are in ``runs/signoff_excerpts.rst``.

Figures of 1.0
--------------

The release runs rebuilt the layouts of run 20, and their figures lie
within the record's 2% of run 20's (sign-off's ``record`` check).

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - target
     - required
     - release
   * - setup and hold, lane, 3 modes at SS and FF
     - slack >= 0 at 1.111 ns
     - setup +46.2 ps, hold +12.3 ps
   * - setup and hold, top, 3 modes at SS and FF
     - slack >= 0 at 1.111 ns
     - setup +99.0 ps, hold +10.3 ps
   * - flat timing, both levels
     - slack >= 0
     - setup +42.4 ps, hold +6.6 ps
   * - static IR drop
     - <= 1.5% per level
     - lane 0.38%, top 1.28% (estimates)
   * - merge rate, egress-bound rate
     - 1,800 and 900 M blocks/s
     - 1,800 and 900
   * - BIST cycles
     - < 20,000
     - 5,127
   * - lane utilization, die areas
     - 54 +- 1%, 13,650 to 14,170 and <= 97,500 um2
     - 53.7%, 13,908 and 94,761 um2
   * - cells
     - about 111,000 placed
     - 156,747 placed (not met, see the README)

Hand-off of 1.0
---------------

``make handoff`` in the release checkout wrote these files into
``build/handoff``. The small views are committed under ``views/`` and equal
the rebuilt ones (sign-off's ``rebuilt`` check). The sums are those of the
release checkout's ``MANIFEST``.

::

   # Hand-off manifest, written by scripts/handoff_manifest.py
   # commit 9d9db454ac094c2fe54535a62df3b7db0c43b3b7
   # tree clean
   151631e03588083678793b7c3f6504d0c342b70f73fdb1d62c0e1dd2d9be93f4  plinth_sre/plinth_sre.gds
   1f7cf70fa7a3a3df52e193387899bf078578ff028e096543703af707e6ce49bd  plinth_sre/plinth_sre.v
   bf768e28fa9ca890e735f57d0892121a79755f4b46408e9f88331cc4f1536334  plinth_sre/plinth_sre_fast.spef
   f6bd71f464fb94b6bf708299483e9cb0b1df2c3c48f758a244b7b0c5da5a2528  plinth_sre/plinth_sre_slow.spef
   0e46494f4b1298a4163228163bbd25bd4eb775022b2d2b1ecded4454616cf8ed  plinth_sre/plinth_sre_typical.spef
   eaf8abb2f752723b2d173fbcb68a8ce14c45e2a5849a15a88bc83b9856b5bae0  sre_lane/sre_lane.gds
   b5432e5dd528afb5a601472b4608f1e22aba01c4714dea689ddaf45dca996260  sre_lane/sre_lane.v
   3bcbdb8ddc75cdeb0ccf170dc1135b4c84ccb26ed6904d6e9ef732917cd15eb5  sre_lane/sre_lane_fast.spef
   28496774edf05522dbd0d1d1820eb4b7562862ef8ce7340fb1d0f1525d169902  sre_lane/sre_lane_slow.spef
   ff7cbdc3eb62d3bd4d829af7e0bc3eca65f3c8888ca5ec87c79be31b30207886  sre_lane/sre_lane_typical.spef
   53dc4354919cfa12889053943f35156422044a96806a3284589284c2bcc968fd  views/plinth_sre/pins_north_ingress.csv
   eca0f2c2aadca4a0b1c685a34fb8e68162454024972bd2ae49eb215aea3bccb3  views/plinth_sre/pins_south_egress.csv
   9f1b325180708b3932662f9b627fea0565ab0a205230432bc5f987499e7c3b16  views/plinth_sre/pins_west_host.csv
   c22619a289fa3ede145d1018860e7abd22b4081a2fd580bd5e4ad92130cdb782  views/plinth_sre/plinth_sre.lef
   0c5e2f6d4c9522ea881c842120270b78efc37d9bdbc43bf522bc844fe8a6705d  views/plinth_sre/plinth_sre_bist.sdc
   0ee2837fe11f513ba5305fbfc78e308f29387e616a4e083b67e5f3a8f5185ec7  views/plinth_sre/plinth_sre_fast.lib
   c47b16b42429a638a65f9e87734b3783cdc95137916dca26a4301fe7f19cfd38  views/plinth_sre/plinth_sre_func.sdc
   3c0e5f0272cea74e5d6b49b0c3ea714983e559fc6d58c028757cdf842f8737f3  views/plinth_sre/plinth_sre_shift.sdc
   09de2b2fb52d797e95f7293c5d26f98eb7b1c53ea819084dc2251847f76873d4  views/plinth_sre/plinth_sre_slow.lib
   ba9da600cf73af512c28ab2af60e7430c75f143b7553c9bff869662b077577ee  views/plinth_sre/plinth_sre_typical.lib
   70b0ee695efd4d4572fd14f334f540b7dcbc9b2f4ca261dfa1c612a6d5cfd4f6  views/sre_lane/pins_north_band.csv
   21176c0316a8a4b8f56c10657f46f1c890a8072f282102684e0e4aa36a9b750d  views/sre_lane/pins_south_band.csv
   1a121b8c825c191b66ce4aa5346c41951ce9246617759f66d95b9d074875addb  views/sre_lane/sre_lane.lef
   44b636c043d90210e9571871645a9a459899aea454d8cb1f81125666fbf0ed96  views/sre_lane/sre_lane_bist.sdc
   da542d8f26a9aac495d17201e4cbfebe1ef6f3da6037dbe3090f7aacaf33f587  views/sre_lane/sre_lane_fast.lib
   a2efb4c2e603911a00886e4ad9ab94e98e9620f620f355cc50fbd7ce09d95346  views/sre_lane/sre_lane_func.sdc
   9301da7604ae251e794329600f05a23054530418fca589daa700d1d5a7c72cbf  views/sre_lane/sre_lane_shift.sdc
   f57e9d64b90a712a9258b47822c107ad9ac0e14cdc6387fc111eaa4c574b9462  views/sre_lane/sre_lane_slow.lib
   b73399db55832f43bb5e769166cf23872d3a9a5a0a4b231aaccc20c457bf471e  views/sre_lane/sre_lane_typical.lib

The SRAM macros are the kit's abstracts with no layout, so they stay empty
cells in both GDS files.

Known limits of 1.0
-------------------

- The cell count is over the requirements' estimate of about 111,000,
  since the 24 macros fix SLOTS at 8.
- Power, IR drop and macro timing rest on the SRAMs' typical-only views and
  are estimates. The IR drop is static, with ideal supplies at the top's M7
  pins and no bump or package model.
- Sign-off's DRC judges a sample of the die's windows in each run. Over
  five draws the lane's 88 of 153 windows and the top's 404 of
  1,001 were judged, all clean; the others were not checked.
- The RTL-to-netlist check leaves a few compare points of each level to
  random simulation, because its proof effort per point is fixed.
- The layout flow times on the layout tool's own extraction, 9% more
  capacitance than sign-off's. The hand-off's parasitics and timing models
  use sign-off's extraction.
- The egress stages have no skid buffers of their own.
