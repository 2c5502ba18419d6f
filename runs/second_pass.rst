==========================
Second pass, both levels
==========================

This pass took the open items of the first whole sign-off runs: the gate-level
runs of both levels, the top's port buffers, power and crossings, and flat
timing across the hierarchy.

Gate-level runs
===============

Sign-off simulates each level's netlists from three random starts and from
all ones. The RTL assertions fired in the first cycles, before the reset had
passed the synchronizer: the top's drain-done check in the lane's runs, and
the lane's flush FIFO bound in the top's. Each module with assertions now
keeps an assertion-only flag that arms its checks. Arming at the first reset
cycle was not enough: on the top's synthesized netlist the lane's own reset
register started high, armed the checks at the first edge and fell again
before the port reset arrived (workload, seeds 1 and 3). The checks now arm
after 8 consecutive reset cycles, since the power-up values in the reset
chain clear within five cycles and every reset lasts at least 12. Nothing
reads the flag, so synthesis drops it and the netlists are unchanged.

The drain and BIST runs' per-macro read counts missed lane 0's bitmap macro
on the lane netlist, whose flattened name is ``u_u_bitmap_sram``. The fault
package takes every ``u_`` prefix off a path component since the first
pass, and the lane's runs pass with it.

Top ports, reset bypass and mutants
===================================

``electrical`` found 144 top ports that met logic with no buffer
(``egr_ready`` and ingress data bits among them). Placement now runs
``buffer_ports`` on every switching port ahead of repair, and the test ports,
which are under case analysis there, are buffered by repair.

``crossings`` found ``core_rst_n`` reaching ``lane_rst_n``, ``rst_n`` and
``rst_n_early`` as a first stage in func and bist, though ``test_mode`` is
held at 0 there. Synthesis had mapped the bypass mux into an OA222 with a
consensus term, so the port still had a live arc to the output. Both arms of
the bypass are now kept nets (an AND, a NOR and an OR), and case analysis
blocks the port.

The top's last surviving mutant changed bit 8 of the BIST_CYCLES read decode,
which shows only while the count has bit 8 set. The interface now states that
BIST_CYCLES counts during a run, and the bench reads it in every poll of a
BIST run and checks that it rises within the cycles seen. Top mutants: 30 of
30 and 20 of 20.

Flat timing
===========

``make check-flat-timing`` reads both levels' sign-off netlists and
parasitics (each lane's SPEF with ``-path``) and times func, bist and shift
at SS and FF. On the top of run 17 it failed hold at FF by 10.0 ps (TNS
-2,420 ps), all from ingress data ports::

   Startpoint: ing0_data[98] (input port clocked by core_clk)
   Endpoint: g_ingress[0].u_ingress.skid_data[98]$_DFFE_PP_
    340.7  340.7   clock network delay (propagated)
    416.0  416.0   clock network delay (propagated)
           -10.0   slack (VIOLATED)

Register to register it met setup by 40.9 ps and hold by 4.6 ps (lane 2's
flush data into the egress buffers). The port budgets count from the mean
register arrival, and flat that mean includes the lanes' 23,936 registers,
which arrived early:

.. list-table::
   :header-rows: 1

   * - registers
     - mean arrival SS (ps)
     - mean arrival FF (ps)
   * - top's own (4,960)
     - 648
     - 388
   * - egress (3,338)
     - 673
     - 401
   * - lane 0 / 1 / 2 / 3
     - 614 / 612 / 594 / 639
     - 360 / 358 / 343 / 384

The tree builder feeds each lane's pin early by the clock tree paths of the
lane's view, but lane 2 still ended 54 ps early at SS. Estimates before
routing were no guide: at placement the gaps read 20 ps smaller, and on
global routes 25 to 60 ps larger, than on extracted wires. The route stage
now measures each lane's gap on extracted wires, from the lane's mean
register latency that its views write (196.0 ps SS, 105.0 ps FF), and puts
BUFx2 stages in front of the lane's clock pin, routing only the changed nets,
in two rounds. A stage adds about 31 ps at SS and 15 ps at FF, twice as much
at the slow corner, while the gaps differ by less than half, so the counts
are chosen for FF, where hold is decided.

.. list-table::
   :header-rows: 1

   * - lane
     - gap before SS / FF (ps)
     - stages
     - gap after SS / FF (ps)
   * - 0
     - 43.4 / 31.4
     - 2
     - -10.4 / 4.9
   * - 1
     - 48.6 / 36.1
     - 2
     - -6.6 / 9.0
   * - 2
     - 59.6 / 45.9
     - 3
     - -20.6 / 6.4
   * - 3
     - 21.3 / 9.9
     - 1
     - -12.4 / -6.4

Gaps are the top's mean arrival less the lane's, on the flow's extraction,
from the trial build of the route stage. The sign-off record of the
rebuilt top is in ``signoff_excerpts.rst``.

Scan chain lengths
==================

``make check-figures`` on the signed-off netlists of run 18 measured the
top's seven chains at 1,344 to 1,345 flops against the lanes' 1,494 to
1,495, 10.1% apart against the 10% target. The top's 9,414 flops now form
six chains of 1,569, 4.8% longer than the lanes'. The change is the package
constant TOP_SCAN_CHAINS (22 scan ports in place of 23), so both levels were
rebuilt and run again whole (run 19).

Results
=======

The whole runs pass on run 19: ``SIGNOFF PASS sre_lane`` with 27 checks
and ``SIGNOFF PASS plinth_sre`` with 29 (``signoff_excerpts.rst``), as they
did on run 18 with seven chains. Flat timing on sign-off netlists and
parasitics:

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS SS (ps)
     - hold WNS FF (ps)
   * - 17, before the lane clock ECO
     - +40.9
     - -10.0
   * - 18, lane clock ECO
     - +40.9
     - +9.4
   * - 19, six top chains
     - +44.1
     - +7.9

Each run gives the same figures in func, bist and shift, except for setup in
shift, where the scan clock's period leaves over 4.5 ns. In run 19 the ECO
put 1, 1, 2 and 0 stages in front of lanes 0 to 3, which left them -16 to
+13 ps off the top's registers at SS and -5 to +7 ps at FF.

The project's own checks on run 19's signed-off netlists: the scan shift
through all 16 lane chains and 6 top chains, BIST per macro on the netlists
(clean and with each macro faulty), and the four-state reset check pass.
``make check-figures`` meets every target but the final lane utilization
(56.2% against 54 +- 1), which stays in ``signoff/pending``.

Not checked here: DRC outside the windows that sign-off draws (195 of 975
at the top), IR drop with a bump or package model, and power with SRAM
views other than typical.
