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

::

   SIGNOFF PASS sre_lane: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS plinth_sre: 31 passed; not applicable: frozen, antenna, faults

Both ran from ``make signoff SIGNOFF_ARGS=--release`` in a clean checkout, which also ran ``make handoff`` and every own check of the project (four-state reset, per-macro BIST, scan shift, figures, flat timing with setup +42.4 ps and hold +6.6 ps, read paths, pin order, top model): all passed. The full verdict lines are in ``runs/signoff_excerpts.rst``.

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

Hand-off
========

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
