===========================
Extraction against sign-off
===========================

Sign-off extracts each routed level in OpenROAD from its DEF with the
kit's rules and the platform's via resistances. Up to release 1.0 the
layout flow timed its routed wires on the layout tool's own extraction
instead, and repaired and balanced clocks on that. This record compares
the two, and the placement and global-route estimates, on the routed
layouts of release 1.0 (commit 9d9db45, built from a clean checkout), and
gives the change that followed.

You repeat the comparison with::

   make rc-correlation RC_BUILD=<build folder with both levels routed>

For each level it extracts ``7_final.def`` as sign-off does, then gets in
a layout session of its own each of the flow's sources: the finish
stage's extraction of ``7_final``, the clock tree stage's placement
estimate of the same netlist, and the global-route stage's estimate of
``5_grt``. It compares total and per-net wire capacitance, resistance, the
worst slack of every scene, the mean clock arrival at SS and FF, and the
20 worst setup paths at SS and hold paths at FF. The report lies in
``build/rc_correlation/LEVEL/report.txt``.

Tolerance
=========

The flow's routed extraction must give, against sign-off's:

.. list-table::
   :header-rows: 1

   * - figure
     - tolerance
   * - total wire capacitance and resistance
     - 2%
   * - capacitance of each net over 0.1 fF, 1st to 99th percentile
     - 5%
   * - worst setup slack at SS, hold slack at FF, each scene
     - 5 ps
   * - mean clock arrival, each clock at SS and FF
     - 5 ps
   * - each of the 20 worst paths of sign-off, found and within
     - 5 ps

Estimates are marked against 5% and 15 ps, and fail the target only with
``RC_JUDGE_ESTIMATES=1``, because the top's estimates are not fitted yet
(see below). The target fails when an input is missing, as with
``RC_BUILD=/nonexistent``::

   rc-correlation: no /nonexistent/lane_flow/sre_lane/5_grt.odb
   make: *** [scripts/rc_correlation.mk:50: rc-correlation-lane] Error 1

Cause
=====

Both tools read the same rules file, which holds one model, so corner and
rules file play no part. The layout tool's extraction options
(``-cc_model``, ``-context_depth``, ``-coupling_threshold``, ``-exact``)
changed no figure, and its older engines still gave 5.3% more on the
lane. Grounding the couplings for timing keeps the total. The gap was
taken apart by extracting the lane and the top again from DEF with
altered abstracts, and wires drawn by hand:

* Cell obstructions. With the OBS shapes cut from the cell LEFs the layout
  tool's total fell by 4.2 points on the lane and 2.4 on the top, while
  OpenROAD's did not move. The layout tool takes the cells' M1
  obstructions for grounded metal under M2 wires, and OpenROAD leaves
  them out. Macro obstructions changed nothing in either tool.
* Pattern pricing. Lone wires and wires between two neighbours agreed
  within 0.1% on M2 to M5, but short wires crossed by one on the next
  layer got 17 to 20% more, and M6 and M7 neighbours at the least pitch
  6% less. On the lane without obstructions this gives 5 to 8% more per
  micron on M2 to M5 and 5% less on M6.
* Resistance. Fitted over the lane's nets, the layout tool put 17.1 ohm
  on a V1 to V3 via where OpenROAD put 17.7, which left the totals 1.9%
  (lane) and 1.5% (top) low.

No option closes this inside the layout tool, so the finish and route
stages now extract exactly as sign-off does: the layout tool hook writes
the session's DEF and LEF, OpenROAD extracts them with the hand-off's own
script, and the timer reads that SPEF. A call takes 10 to 13 s on the
lane and about a minute on the top.

Before and after
================

"Before" is the hook of commit 35007f9, "after" that of commit fffc19d,
both timed by ``scripts/rc_correlation.tcl`` at commit 39a21cf on the same
layouts. Differences are the flow's figure less sign-off's.

.. list-table::
   :header-rows: 1

   * - figure
     - lane before
     - lane after
     - top before
     - top after
   * - total wire C (sign-off 22.4 and 115.7 pF)
     - 24.7 pF, +10.3%
     - +0.0%
     - 126.1 pF, +9.0%
     - +0.0%
   * - total wire R
     - -1.9%
     - +0.0%
     - -1.5%
     - +0.0%
   * - C ratio per net, 1 / 10 / 50 / 90 / 99%
     - 0.99 / 1.06 / 1.14 / 1.30 / 1.60
     - 1.000 at each
     - 0.95 / 1.04 / 1.15 / 1.32 / 1.60
     - 1.000 at each
   * - setup WNS at SS (sign-off 45.9 and 98.7 ps)
     - -10.2 ps
     - 0.0
     - -12.9 ps
     - 0.0
   * - setup WNS at SS in mode shift (4444.0 ps)
     -
     -
     - -27.4 ps
     - 0.0
   * - hold WNS at FF (12.3 and 9.5 ps)
     - +0.3 ps
     - 0.0
     - +1.0 ps
     - 0.0
   * - core clock mean arrival, SS / FF
     - +1.0 / +0.2 ps
     - 0.0
     - -30.2 / -24.0 ps
     - 0.0
   * - AXI clock mean arrival, SS / FF
     -
     -
     - -8.0 / -7.6 ps
     - 0.0

The three worst setup paths at SS, slack on sign-off's extraction and the
flow's difference before the change (after it, 0.0 ps on all 20 paths of
each level and check):

.. list-table::
   :header-rows: 1

   * - endpoint
     - sign-off (ps)
     - flow before (ps)
   * - lane ``s5_pick_in[11]$_DFF_P_/D``
     - 45.9
     - -10.2
   * - lane ``s5_pick_in[15]$_DFF_P_/D``
     - 49.1
     - -9.9
   * - lane ``s5_pick_in[31]$_DFF_P_/D``
     - 49.5
     - -9.7
   * - top ``g_ingress[1].u_ingress.head_data[77]$_DFFE_PP_/D``
     - 98.7
     - -12.8
   * - top ``g_ingress[1].u_ingress.head_data[62]$_DFFE_PP_/D``
     - 98.8
     - -12.1
   * - top ``g_ingress[1].u_ingress.head_data[57]$_DFFE_PP_/D``
     - 99.6
     - -12.7

Hold paths moved by at most 1.2 ps before the change. The top's core clock
read 24 to 30 ps early on the old extraction, which is the error that the
top's timing model carried into flat timing in run 20. The route stage
measures the lanes' clock gaps on this extraction, so a rebuild may pick
other stage counts.

Estimates
=========

Both estimates put far more capacitance on the wires than sign-off's
extraction, with the kit's correlated values (``setRC.tcl``) on the lane
and the rules forecast of the layout tool on the top:

.. list-table::
   :header-rows: 1

   * - figure
     - lane placement
     - lane global route
     - top placement
     - top global route
   * - total wire C
     - +15.4%
     - +18.2%
     - +12.8%
     - +16.7%
   * - setup WNS at SS
     - -18.0 ps
     - -18.6 ps
     - -68.1 ps
     - -15.0 ps
   * - hold WNS at FF
     - +2.7 ps
     - +2.7 ps
     - +1.1 ps
     - +2.6 ps
   * - core clock mean arrival, SS
     - +22.1 ps
     - +20.4 ps
     - -106.4 ps
     - -33.6 ps

Per-layer capacitance was fitted by least squares to sign-off's per-net
capacitance against each net's global-route length per layer, then
scaled to sign-off's total. The lengths came from estimates with a unit
capacitance on one layer at a time. Layer resistance is the rules' value
for a wire of the least width, and the placement values are the old ones
scaled by sign-off's total over the estimate's. On the lane these values
put both estimates within tolerance, when ``RC_ESTIMATE_VALUES`` names a
file of them as ``set_layer_rc`` and ``set_wire_rc`` lines and
``RC_JUDGE_ESTIMATES=1`` is given:

.. list-table::
   :header-rows: 1

   * - layer or wire
     - C (fF/um), kit
     - C (fF/um), fitted
     - R (kohm/um), kit
     - R (kohm/um), fitted
   * - M2
     - 0.1845
     - 0.1633
     - 0.0462
     - 0.02971
   * - M3
     - 0.1540
     - 0.1298
     - 0.0363
     - 0.03129
   * - M4
     - 0.1894
     - 0.1562
     - 0.0203
     - 0.01804
   * - M5
     - 0.1716
     - 0.1384
     - 0.0193
     - 0.01899
   * - M6
     - 0.1761
     - 0.1557
     - 0.0119
     - 0.01188
   * - signal wire (placement)
     - 0.1733
     - 0.1508
     - 0.0323
     - 0.0402
   * - clock wire (placement, was M5's)
     - 0.1716
     - 0.1382
     - 0.0193
     - 0.0288

With them the lane's placement and global-route estimates read total C
+0.4% and -0.0%, setup WNS -6.8 and -6.4 ps, hold WNS +2.1 and +2.2 ps,
and the core clock +8.8 and +7.2 ps late at SS. The values are not yet in
the lane's stage scripts.

The top's own fit (0.1496, 0.1267, 0.1484, 0.1322, 0.1479 and 0.1218
fF/um on M2 to M7, a placement signal wire of 0.1771 fF/um and 0.0340
kohm/um, and a clock wire of 0.1524 and 0.0286) brings total C to +0.2% and +0.0% and the global-route
setup WNS to +2.5 ps, but moves the core clock to -72.6 ps (placement) and
+53.2 ps (global route), against -106.4 and -33.6 ps with the rules
forecast, and global-route hold at FF to -17.6 ps. Its clock trunks come
out 30% above sign-off's resistance on layer values, where the rules
forecast is within 1%. The top therefore keeps its estimates until its
clock wires have values of their own.

Margins
=======

.. list-table::
   :header-rows: 1

   * - margin
     - figure on release 1.0
     - verdict
   * - lane ``cts.tcl`` and ``grt.tcl``, ``-hold_margin 15``
     - placement and global-route hold read 2.7 ps high against sign-off
     - keep: extraction takes 3 ps of it, the rest covers flat timing,
       which this comparison does not measure
   * - lane ``grt.tcl``, ``repair_design -slew_margin 10``
     - 10% of nets get under 0.97 of sign-off's capacitance on global
       routes (under 0.82 with the fitted values)
     - keep
   * - top ``cts.tcl``, ``-hold_margin 8``
     - placement hold reads 1.1 ps high in mode func, 7.4 ps low in shift
     - may go to 3 ps
   * - top ``grt.tcl``, ``-hold_margin 12``
     - global-route hold reads 2.6 ps high in func and 1.7 ps in shift
       (the 12 ps of an earlier layout is not seen)
     - may go to 5 ps
   * - top ``grt.tcl``, ``-setup_margin 20`` (both repairs)
     - global-route setup reads 15.0 ps low in func and 12.5 ps in shift
     - may go to 5 ps, which still ends near 20 ps at sign-off
   * - top ``floorplan.tcl``, ``pair_margin 35.0``
     - placement fence, no wire figure
     - unaffected

The old extraction also kept an unstated margin: the flow's routed setup
read 10 to 27 ps below sign-off. That is gone, so the finish stage's
reports now equal sign-off's.

Not checked
===========

No level was rebuilt with the new extraction, so the route stage's lane
clock stages, the views and the hand-off constraints written on it are
untested beyond the sessions above. Per-net slew was not compared. The
obstruction test used altered copies of the cell LEFs outside the
repository, and the crossing figures come from wires drawn by hand. Flat
timing across both levels was not run.
