============================
Hold repair with delay cells
============================

Run 21 met every target of release 1.1 but one: ``make check-figures``
found the top's hold buffers at 11.95% of its own cell area (774 of
6,482 um2), against the specification's limit of under 10%. This record
gives the diagnosis, the fix and the figures before and after.

Where the hold buffers were
===========================

The top's flow was built again in the working tree at commit 8e4bda1,
whose design and scripts are those of run 21, and gave run 21's figures
again: 9,320 hold buffers of 774.3 um2. They were grouped by the pins that
each chain of buffers delays, with an earlier form of
``scripts/hold_buffers.tcl`` (same grouping, ``make hold-buffers`` now
runs it). The largest groups, in buffers and um2:

.. list-table::
   :header-rows: 1
   :widths: 55 15 15

   * - pins delayed
     - buffers
     - um2
   * - ingress skid registers, D
     - 1,461
     - 120.6
   * - ingress input buffers ``inputN``, A
     - 1,190
     - 101.5
   * - ingress head registers, D
     - 1,014
     - 89.0
   * - bank FIFO entries, SI (mode shift)
     - 547
     - 45.0
   * - flush buffer entries, D
     - 473
     - 40.5
   * - bank op value registers, D
     - 407
     - 31.9
   * - ingress skid register and its multiplexer together
     - 186
     - 14.7

The ingress data ports alone took 3,851 buffers (326 um2, 42% of the
hold buffer area), and the ports ``ingN_data`` and their input buffers
drove 3,130 chains. The lanes' ``fl_data`` into the flush buffer entries,
which the pending row of run 21 named first, took 473 (5%).

Diagnosis
=========

The ingress inputs have a minimum input delay of 0 from the mean clock
arrival of the top's registers, which is the bound that the sign-off
limits allow for the ingress ports (at most 0 ns). A skid or head register
then needs the hold uncertainty of 8 ps, its own hold time and the early
and late derates of its clock path as data delay from the port. In
release 1.0 the hold multiplexer in front of each of these registers gave
part of that; clock gating removed it, and hold repair made up the rest
with BUFx2 cells of 14 ps each at FF.

The stages bar every fractional size of the kit, as the platform does, and
that bar also keeps out the kit's hold cells HB1xp67 to HB4xp67. At FF and
about 1 fF, HB4xp67 delays 36 ps in 0.102 um2 and BUFx2 14 ps in
0.073 um2: a delay cell gives about twice the hold delay for its area.

Two other causes were weighed and left:

- A later minimum input delay would shorten the padding, but the limits
  fix it at 0 for the ingress ports.
- Clocking the ingress registers early would do the same, but sign-off
  holds registers on port paths within 30 ps of the mean arrival, and the
  skid and head registers are those registers.

Fix
===

The top's clock tree and global route stages free the RVT delay cells for
hold repair alone (``repair_hold`` in ``flow/plinth_sre/setup.tcl``), and
bar them again after it, so that setup and electrical repair never take
them as drivers. The lane keeps buffers, since its share is 3.87%.

Figures
=======

Trial 22a is the top's flow built with the fix in the working tree on the
scripts of commit 03dd92c (an earlier wording of the new comment in
``flow/plinth_sre/setup.tcl``), beside run 21's lane:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - run 21
     - trial 22a
   * - hold buffers of the top
     - 9,320
     - 6,485
   * - their area
     - 774.3 um2
     - 465.8 um2
   * - cells used for hold
     - BUFx2 and larger buffers
     - HB1xp67 3,378, HB2xp67 717, HB3xp67 1,306, HB4xp67 775, BUFx2 286,
       BUFx4 23
   * - share of the top's cell area (``make check-figures``)
     - 11.95% (774 of 6,482 um2)
     - 7.47% (466 of 6,234 um2)
   * - share of all levels' cell area
     - 6.17%
     - 4.87%
   * - placed cells of all levels
     - 140,317
     - 137,481
   * - top, flow's timing on its extraction of the routed strip, worst
       setup at SS and hold at FF over the three modes
     - not kept
     - +120.2 ps, +6.4 ps
   * - top, detailed route DRC
     - 0
     - 0

Run 22 is the build of commit e40df57 from a clean checkout, whose top
repeats trial 22a cell for cell (``make hold-buffers
HOLD_BUILD=/work/rel/build``: 6,485 buffers, 465.8 um2, the same cells).
Its clock tree (``make clock-tree``) moved a little, since the delay cells
legalise differently before the tree is evened out on global routes:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - top, corner
     - flops, run 21: mean gated, free (spread)
     - flops, run 22: mean gated, free (spread)
   * - SS
     - 732.1, 737.7 (75.6) ps
     - 734.5, 733.9 (85.8) ps
   * - FF
     - 430.1, 434.2 (70.5) ps
     - 437.9, 439.6 (73.8) ps

The lane's tree is run 21's to the tenth of a picosecond.

On trial 22a's routed strip, ``signoff run --only
slack,electrical,corners,routing,placement`` passed every item of those
groups (54 slack items, 19 electrical). The whole sign-off of the change
is the release run of 1.1 (see the release notes and ``runs.rst``).
