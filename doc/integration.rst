=============================
Plinth-SRE integration notes
=============================

Plinth-SRE (top ``plinth_sre``) is a strip of 743.958 x 123.12 um in ASAP7
that sits between the switch's ingress pipes to the north and its egress
pipes to the south. It contains four copies of the hardened lane
``sre_lane`` (154.71 x 86.4 um, one GDS), four directory SRAMs and the top's
own logic, and it runs on the switch core clock at 900 MHz. These notes tell
you how to place it in the chip: the views the build writes, where its pins
are, what its clocks, resets and supplies need, and how to run scan and
memory BIST. The behaviour at the ports is in the Plinth-SRE interface
document, and the design with its floorplan and budgets in the Plinth-SRE
specification.

The design is not signed off. Every figure below names the stage that
produced it, and the last section lists what is still open.


Hand-off views
==============

``make lane-handoff`` rebuilds the lane from its RTL to GDS, writes its
views and copies them to ``build/lane_flow/handoff``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``final.gds``
     - Lane layout. The SRAM macros are empty cells, because the kit
       gives them as abstracts only, so you must merge the macro layouts
       of your own library at chip level.
   * - ``sre_lane.lef``
     - Abstract with pins and obstructions, for the top's placement and
       routing.
   * - ``sre_lane_slow.lib``, ``sre_lane_fast.lib``, ``sre_lane_typical.lib``
     - Timing models at the SS, FF and TT corners, written without port
       drivers.
   * - ``final.v``
     - Netlist with scan chains stitched.
   * - ``final.spef``
     - Parasitics extracted from the routed lane.
   * - ``final.def``
     - Placed and routed design.
   * - ``sdc/func.sdc``, ``sdc/bist.sdc``, ``sdc/shift.sdc``, ``sdc/common.sdc``
     - Constraints per mode, each of which sources ``common.sdc`` with the
       port budgets.

For the top, ``make top-gds`` writes the merged layout with the lane's GDS
placed in it to ``build/top_flow/final.gds``, and ``make top-final`` writes
the netlist ``final.v`` and ``final.def`` beside it. The top's constraints
are ``constraints/plinth_sre/func.sdc``, ``bist.sdc`` and ``shift.sdc``. The
first two share ``mission.sdc``, and all three source ``common.sdc``. The
sign-off run (``make signoff``) extracts the parasitics of each level per
corner into ``build/signoff/LEVEL/parasitics/CORNER.spef``. The build has
no target yet that writes an abstract and timing models of the top, or
collects its views in one folder.


Pin order
=========

Lane pins
---------

Every lane pin is on M5, on a track that keeps one track clear of the
lane's M5 supply straps, at a pitch of at least 0.336 um. Buses run lowest
bit first from west to east.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - edge
     - pins from west to east
   * - north, west half
     - ``op_valid``, ``op_kind``, ``op_final``, ``op_bitmap``,
       ``op_value``, ``op_row``, ``op_tag``, ``op_job``, ``op_evict_tag``,
       ``op_evict_job``, ``op_credit``, ``op_idle``, ``rst_n``, ending one
       pitch west of the centre
   * - north, centre
     - ``core_clk`` at x = 77.34 um, the M5 track nearest the centre
   * - north, east half
     - ``bist_en``, ``bist_ce``, ``bist_we``, ``bist_addr``,
       ``bist_pattern``, ``bist_check``, ``bist_clear``, ``bist_fail``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, starting one
       pitch east of the centre
   * - south, centred
     - ``fl_valid``, ``fl_data``, ``fl_credit``

The lanes stand in one orientation (R0), so every lane shows the same pin
order to the top's bands.

Top pins
--------

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - edge
     - layer
     - pins and positions
   * - north
     - M5
     - Over the west end, from x = 1.0 um to 76.8 um at 0.144 um: for
       stream 0 to 3 in turn, ``ing<s>_valid``, ``ing<s>_ready`` and
       ``ing<s>_data`` lowest bit first.
   * - south
     - M5
     - Centred on the channel between lanes 1 and 2, from x = 389.2 um to
       444.1 um at 0.288 um: ``egr_valid``, ``egr_ready``, ``egr_data``
       lowest bit first.
   * - west
     - M4
     - From south to north: the ``s_axi_*`` ports in the sorted order of
       their names between y = 2 and 60 um, then ``axi_rst_n``,
       ``axi_clk`` and ``core_rst_n`` between 61 and 66 um, then
       ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` from 67 um,
       and ``core_clk`` at y = 112.3 um, level with the middle of the
       north band, where its spine runs.

The positions are those of the top floorplan of the current build. Because
the pins are placed by script from the die outline, a change of band height
moves the west edge's ``core_clk`` pin with the north band.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 12 18 56

   * - clock
     - period
     - modes
     - port and source
   * - ``core_clk``
     - 1.111 ns
     - ``func``, ``bist``
     - ``core_clk``, the switch core clock.
   * - ``axi_clk``
     - 2.222 ns
     - ``func``, ``bist``
     - ``axi_clk``, divided by two outside from the source of
       ``core_clk``, rising on every other rising edge of ``core_clk``.
   * - ``scan_clk``
     - 10 ns
     - ``shift``
     - One tester source that drives both ``core_clk`` and ``axi_clk``.

The two functional clocks are related with a fixed phase, and the block
has no synchronizer between them. You must deliver them to the two ports
with at most 20 ps of skew in every mode. The constraints add that skew to
the uncertainty of every path between the clocks (53 ps setup and 28 ps
hold, against 33 ps and 8 ps within a clock). Port budgets count from the
mean clock arrival at the port registers, so the block's insertion delay
is not charged to them. The top's clock tree delays the ``axi_clk`` tree to
the mean arrival of the ``core_clk`` tree at both corners.


Resets
======

Both resets are active low and pass through three-flop synchronizers
inside, so you can assert and release them at any time, without regard to
the clock. They must be held for their minimum length:

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - reset
     - minimum length
     - what it clears
   * - ``core_rst_n``
     - 12 core cycles
     - The whole core domain, lanes included. A directory clear of 256
       cycles follows, with the ingress streams closed.
   * - ``axi_rst_n``
     - 6 AXI cycles
     - The AXI4-Lite slave alone. Traffic and registers are kept.

The constraints bound the wire from each reset port to its synchronizer to
one core period and check no hold on it. With ``test_mode`` high the
synchronizers pass the reset pins straight through, so the tester controls
reset during scan.


Port budgets
============

The top's external delays hold in both directions in modes ``func`` and
``bist``, counted from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 30 16 14 40

   * - ports
     - max delay
     - min delay
     - clock
   * - ``ing*_valid``, ``ing*_data``, ``ing*_ready``
     - 450 ps
     - 0
     - ``core_clk``
   * - ``egr_valid``, ``egr_data``, ``egr_ready``
     - 400 ps
     - 0
     - ``core_clk``
   * - ``s_axi_*``
     - 1.2 ns
     - 0
     - ``axi_clk``
   * - ``scan_in``, ``scan_out``
     - bounded to 10 ns, no hold check
     -
     - quiet outside mode ``shift``
   * - every port in mode ``shift``
     - 2.0 ns
     - 0
     - ``scan_clk``

The constraints assume that a BUFx2 cell drives each input and that each
output sees 2 fF. Give the block's constraints the drivers and loads of
your own floorplan when you time it in place.

The lane's budgets are set by the block and are seen only by its own
levels: 0.60 ns on every lane input and 0.55 ns on every lane output, with
zero minimums, a BUFx4 driver on the inputs, and 10 fF with at most 100 ps
of transition on the outputs. The specification derives them.


Power
=====

The top's supply pins are VDD and VSS straps on M7, running north to south
over the whole strip at a 10.8 um pitch, 0.544 um wide. You must connect
your grid to them from M8 or above, since M7 is the top's highest layer.
Inside, they land on the lanes' M6 straps (at a 5.4 um pitch across each
lane, the lane's own supply pins) and on the top's own M6 and M5 straps.

Static IR drop is limited to 3% of 0.63 V per rail, split into 1.5%
(9.45 mV) inside the lane and 1.5% in the top, from the M7 pins to the
lanes' pins and to the top's cells. Your chip grid must keep its own drop
to the M7 pins outside this budget. Sign-off of an earlier lane build gave
0.39% inside the lane and 36.6 mW for one lane. Both are estimates, because
the SRAM views are typical only.


Scan
====

The block has 22 scan chains between ``scan_in[k]`` and ``scan_out[k]``.
Chains 0 to 15 are the lanes' own, bit 4l+c being chain c of lane l, and
chains 16 to 21 are the top's. Each chain holds 1,494 to 1,495 flops in the
lanes and about 1,569 in the top (top placement). Every
scan flop's QN drives the next flop's SI, so each flop inverts the shifted
data, and your patterns must allow for that.

To shift, drive ``scan_clk`` at 100 MHz on both clock ports from one
source, and hold ``test_mode`` and ``scan_en`` high. For capture, lower
``scan_en`` and keep ``test_mode`` high. In modes ``func`` and ``bist`` both
pins must be low. A chain that passes from ``axi_clk`` flops to
``core_clk`` flops does so once, through a lock-up latch.


Memory BIST
===========

One controller tests all 24 SRAM macros at speed with March C- over two
data backgrounds, and it reports a pass or fail per macro. You run it over
AXI4-Lite as follows:

#. Write CTRL (0x004) with ``ingress_enable`` 0 to close the ingress
   streams, and wait until STATUS (0x008) shows ``idle`` (bit 6).
#. If blocks may still be live, write CTRL with ``drain_start`` and
   ``drain_all`` set (0x00000006), and wait for ``drain_done`` (bit 2).
   Directly after the directory clear that follows a core reset, no drain
   is needed.
#. Write CTRL with ``bist_start`` set (0x00010000). A start on a busy
   engine, with ingress open or with live blocks sets ``bist_refused``
   (bit 5) and changes nothing else.
#. Wait for ``bist_done`` (bit 4). A run takes 5,126 core cycles, about
   5.7 us. ``bist_pass`` (bit 8) is 1 if every macro passed.
#. Read BIST_FAIL (0x00C) for the macros that failed and BIST_CYCLES
   (0x010) for the length of the run.
#. Write CTRL with ``ingress_enable`` 1 to resume traffic. The end of a
   run clears it, whatever was written during the run.

Every macro holds zero after a run, so the directory is empty and traffic
can start again without a reset.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - BIST_FAIL bit
     - macro
   * - 0 to 3
     - Directory bank 0 to 3 (``fakeram7_256x34``), in the west end.
   * - 4 + 5l
     - Bitmap macro of lane l (``fakeram7_256x32``).
   * - 5 + 5l + m
     - Sums macro m of lane l (``fakeram_256x64``), m = 0 to 3.


Status
======

The design is not signed off. The figures below come from the stages
named, and the sign-off command has not yet passed at either level.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - stage
     - result
   * - lane final layout, flow timing
     - Setup +30.9 ps at SS, hold +13.9 ps at FF. Hold buffers 1.84% of
       cell area.
   * - lane, partial sign-off
     - Placement, grid, macros, routing, DRC, LVS, equivalence, size,
       timing in 3 modes at 3 corners (setup +60.2 ps, hold +13.5 ps),
       clocks, electrical and constraint checks pass. The structure check
       failed on the unread ``test_mode`` port, which is listed as a known
       miss with its reason.
   * - lane mutants
     - 80% caught against 85% required, listed as pending.
   * - top final layout, flow timing
     - Setup +48.8 ps at SS, hold +10.7 ps at FF, from the first routed
       top. It has not been through sign-off.
   * - top sign-off, flat timing on extracted parasitics, top IR drop
     - Not run on the routed top yet.
   * - power and IR drop of the lane
     - Estimates on an earlier lane build (typical-only SRAM views).

The project's own checks (``check-xprop``, ``check-bist``,
``check-scan-shift``, ``check-flat-timing`` and ``check-figures``) have run
on earlier builds only, and flat timing only on estimated parasitics. The
per-macro BIST result from netlist simulation that the requirements ask
for comes from ``make check-bist``, which must be run again on the final
netlists before hand-off.
