=============
Closure pass
=============

Run 20 rebuilt both levels on the widened lane from a clean checkout at
commit c8cb005 with ``make signoff SIGNOFF_ARGS=--record``, and both whole
sign-off runs passed. The release run followed at commit 9d9db45 (see the
release notes).

Lane outline
============

The final lane of run 19 stood at 56.2% against 54 +- 1, because the
outline had been sized from the synthesized scan netlist. The lane is now
sized from that final lane's content (7,512 um2) at 54%: 2,981 sites,
160.974 um. The first rebuild read 7,505 um2 (54.0%), so the width was not
derived again. Removing 21 cells left without a reader after scan
stitching then brought the final lane to 7,475 um2, 53.7%. The strip became
769.662 x 123.12 um (94,761 um2, under the 97,500 um2 goal) with 11.826 um
channels.

Top setup
=========

With the collar selects timed in mode func, the first top on the widened
lane ended the flow at +5.0 ps at SS:

::

   Startpoint: g_ingress[3].u_ingress.head_data[10]$_DFFE_PP_
   Endpoint: g_ingress[3].u_ingress.head_data[26]$_DFFE_PP_
       1612.5 v _50160_/Y (AO32x1_ASAP7_75t_R)
       1654.5 v hold52458/Y (BUFx4_ASAP7_75t_R)
       1684.5 v hold57169/Y (BUFx2_ASAP7_75t_R)
                             5.0   slack (MET)

Two hold buffers for the ingress ports' hold sat at the D pin, on the path
from the neighbouring head register. A sign-off slack run of that layout
read +23.1 ps. The global-route repairs now keep 20 ps of setup, hold
repair included, and the next top ended the flow at +85.7 ps. Sign-off read
+98.9 ps.

Lane clock pins
===============

The route stage's log of run 20, on extracted wires:

.. list-table::
   :header-rows: 1

   * - lane
     - ahead before, SS / FF (ps)
     - stages
     - ahead after, SS / FF (ps)
   * - ``u_lane0``
     - 15.5 / 7.0
     - 0
     - 15.5 / 7.0
   * - ``u_lane1``
     - 13.7 / 5.1
     - 0
     - 13.7 / 5.1
   * - ``u_lane2``
     - 41.3 / 28.2
     - 1
     - 2.9 / 9.9
   * - ``u_lane3``
     - 22.2 / 9.4
     - 0
     - 22.2 / 9.4

On one placement, clock trees built with the lane views and with the
builder's copies (clock tree paths at the mean latency) put the lane pins
at 427.1, 433.5, 448.5 and 451.3 ps against 451.8, 452.7, 445.4 and
463.9 ps at SS, on placement estimates. The copies stay, and the ECO takes
what the estimates leave.

DRC draws
=========

Each level's sign-off DRC was run with four further seeds on the layouts of
run 20, each with its own output folder. Every run passed.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - verdict
     - windows of the die
   * - ``sre_lane``
     - run 20, and seeds 11 to 14
     - ``PASS  drc  3 of 3 items passed`` in all five
     - 36 of 153 each, 88 distinct
   * - ``plinth_sre``
     - run 20, and seeds 11 to 14
     - ``PASS  drc  3 of 3 items passed`` in all five
     - 201 of 1,001 each, 404 distinct

The distinct windows were counted by ``scripts/drc_windows.py`` from the
window layouts of each run. The other windows of both dies were not
checked by any run.

Hand-off timing model
=====================

``make check-top-model`` failed in run 20: the top's model, written on the
layout tool's own extraction, read the clock 25 to 30 ps early against flat
timing (ingress data setup -39.8 ps, egress data +31.4 ps). That extraction
puts 126.1 pF on the top's nets where sign-off's puts 115.7 pF. The
hand-off now extracts both levels in OpenROAD from the routed DEF, which
gives sign-off's capacitance and resistance exactly, and writes the lane
and top models on that. On the layouts of run 20 the top model then agrees
with flat timing within 3.5 ps (setup) and 0.8 ps (hold) over 868 ports.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - run 19
     - run 20
   * - lane die (um)
     - 154.71 x 86.4
     - 160.974 x 86.4
   * - lane utilization, final
     - 56.2%
     - 53.7%
   * - strip (um)
     - 743.958 x 123.12
     - 769.662 x 123.12
   * - lane setup / hold (ps)
     - +67.3 / +14.1
     - +46.2 / +12.3
   * - top setup / hold (ps)
     - +46.9 / +9.8
     - +98.9 / +10.3
   * - flat setup / hold (ps)
     - +44.1 / +7.9
     - +42.4 / +6.6
   * - placed cells, all levels
     - 158,722
     - 156,747
   * - BIST cycles
     - 5,126
     - 5,127
   * - top IR drop, power
     - 1.28%, 191.4 mW
     - 1.28%, 191.3 mW

Power, IR and macro timing rest on the SRAMs' typical-only views and are
estimates. The own checks of run 20 passed but ``check-top-model``, which
the hand-off change mends; it was run again on the same layouts and passed.
