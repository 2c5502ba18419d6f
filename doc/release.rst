=========================
Plinth-SRE release 1.0
=========================

Release 1.0 is commit 9d9db45 (tag ``v1.0``). It holds the design, the
constraints and layout scripts of the closure run (run 20, commit c8cb005)
with the hand-off extraction mended and run 20's recorded figures. Both
levels were rebuilt from that commit in a clean checkout with an empty
build folder, and each was judged by ``signoff run --release``.

Release runs
============

RELEASE_LINES

Figures
=======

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
     - REL_LANE_TIMING
   * - setup and hold, top, 3 modes at SS and FF
     - slack >= 0 at 1.111 ns
     - REL_TOP_TIMING
   * - flat timing, both levels
     - slack >= 0
     - REL_FLAT
   * - static IR drop
     - <= 1.5% per level
     - REL_IR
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

Hand-off
========

``make handoff`` in the release checkout wrote these files into
``build/handoff``. The small views are committed under ``views/`` and equal
the rebuilt ones (sign-off's ``rebuilt`` check). The sums are those of the
release checkout's ``MANIFEST``.

REL_MANIFEST

The SRAM macros are the kit's abstracts with no layout, so they stay empty
cells in both GDS files.

Known limits
============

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
