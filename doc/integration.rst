=============================
Plinth-SRE integration notes
=============================

Plinth-SRE (top ``plinth_sre``) is a strip of 747.252 x 123.12 um in ASAP7
that sits between the switch's ingress pipes to the north and its egress
pipes to the south. It contains four copies of the hardened lane
``sre_lane`` (155.412 x 86.4 um, one GDS), four directory SRAMs and the top's
own logic, and it runs on the switch core clock. These notes tell you how to
place it in the chip and bring it up. The behaviour at the ports is
specified in the Plinth-SRE interface document, and the design with its
floorplan and budgets in the Plinth-SRE specification.

This is release 2.2 (commit f095b9d). It is one layout of both levels,
closed at a ``core_clk`` period of 1.0 ns, and that one layout is signed off
at two grades: 1 GHz (``core_clk`` 1.0 ns) and 900 MHz (``core_clk``
1.111 ns). ``axi_clk`` runs at twice the core period in both. ECO 1 of
release 1.2, which drops a flit whose bitmap has no bit set, is part of the
RTL. Release 1.2 (commit a7ccd05) stays the 900 MHz release with ECO 1 as a
metal-only change, and it builds from its own commit. Against release 2.1
(76f8ca0) the lane's RTL and layout are unchanged. The top differs in one
line of RTL, which raises STATUS.ingress_open at the edge at which a clear
or a drain ends, and it was laid out again (Plinth-SRE releases, section
Release 2.2).

Figures below come from the integration run of 2.2 unless they name
another run. The top's GDS of that run is byte for byte the release run's,
and the lane's GDS of both runs is release 2.1's, so every figure below is
a figure of the release layout:

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - run
     - commit
     - what it ran
   * - integration run of 2.2
     - 63db463
     - A copy of the release build of 2.1 in which the top was laid out
       again from synthesis at 1.0 ns and 4 threads. The lane's stages were
       not run again. The views were renewed from this build (40c4612). At a9db445
       ``signoff run --record`` ran on ``plinth_sre`` and
       ``plinth_sre_1g``, limited to the checks that give the recorded
       figures (design, bench, size, placement, routing, power, slack,
       constrained and exceptions), and its rows are commit f095b9d. On the
       same build ``make check-flat-timing check-top-model`` and ``make
       idle-power`` ran at both grades, and ``make check-figures``, ``make
       clock-tree``, ``make spare-cells``, ``make spare-reach``, ``make
       hold-buffers``, ``make readme-picture`` and ``make west-picture``
       once.
   * - release run of 2.2
     - f095b9d
     - A clean clone whose empty build folder ``make signoff-views``
       filled at 63db463 (4 threads). The clone moved to a9db445 with no
       stage built again and ran ``make -j2 lane-signoff lane-signoff-1g
       SIGNOFF_ARGS=--release SIGNOFF_JOBS=3``. It then moved to f095b9d,
       again with no stage built, and ran ``signoff run
       signoff/plinth_sre.toml --release -j 5`` and the same for
       ``plinth_sre_1g``, then the project's own checks and ``make
       handoff``.

The section Sign-off lists what was measured and what was not checked.


Hand-off views
==============

``make handoff`` collects in ``build/handoff`` what you need for both levels
from the routed layouts, and stops if a layout is missing. ``sre_lane/`` and
``plinth_sre/`` hold each level's GDS, its netlist with the scan chains
stitched, and its SPEF at the slow, typical and fast corners. Extraction
uses one set of RC rules at every corner, so the three SPEF files of a
level are equal.
``views/LEVEL/`` holds the LEF abstract, the Liberty models at the three
corners, the SDC files and the pin order files. Layout, netlists, SPEF, LEF
and Liberty serve both grades. The SDC files are written for each mode and
grade, as ``LEVEL_MODE_GRADE.sdc`` with the grade ``1g`` or ``900m``
(``plinth_sre_func_1g.sdc``, ``plinth_sre_func_900m.sdc``,
``sre_lane_bist_1g.sdc`` and so on), so take the set of the grade that your
chip runs at. The two sets differ only in the periods of ``core_clk`` and
``axi_clk`` and, at the top, in the bound on the reset ports, which is one
core period. The ``shift`` files of the two grades differ only in their
title line.

The top's GDS contains the lane's layout at all four lanes. The SRAMs are
the kit's abstracts without a layout, so they stay empty cells, and you
must merge the macro layouts of your own library. The SDC files need only
the kit's and the SRAMs' Liberty, the lane's model and the netlist. Their
port budgets count from the clock at one of the block's registers
(``-reference_pin``), so time them with propagated clocks.

``MANIFEST`` gives the commit and the sums that ``sha256sum -c`` checks.
GDS and SPEF files are written without dates, so two builds of one commit
give equal sums (run record "Reproducible layout files"). The top's GDS of
the integration and release runs of 2.2 have equal sums, and the lane's GDS
equals release 2.1's. Release 1.2's ECO'd top had hand-off folders of its
own, which belong to that release (commit a7ccd05). Release 2.2 has no
ECO'd top.

If you took the views of release 2.1 or earlier, take the top's again. The
lane's views are unchanged. The top's LEF differs in the pins ``axi_clk`` and
``axi_rst_n`` alone (section Pin order), and its Liberty models are new.
Its SDC files differ only in the register that their port budgets name as
``-reference_pin``. That register is picked on each layout as the one
nearest the mean clock arrival of its clock, so it changes with the layout
while the budgets stay the same.


Pin order
=========

The pin order toward each neighbour is given in five CSV files under
``views/``, three for the top and two for the lane. Each file holds the
pins of one edge that face one neighbour, one row for each pin, in order
along the edge. North and south edges run from west to east, and the west
edge from south to north. Every signal port of a level is in exactly one
file. The supply pins VDD and VSS are not listed, because they are straps of
the power grid.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - column
     - content
   * - ``pin``
     - Port name, with the bit in brackets for a bus.
   * - ``direction``
     - ``input`` or ``output``, as seen from the block.
   * - ``edge``
     - ``north``, ``south`` or ``west``.
   * - ``layer``
     - Metal layer of the pin shape.
   * - ``position``
     - Centre of the pin along the edge, in um from the block's south-west
       corner.
   * - ``width``
     - Extent of the pin along the edge, in um (0.024 for every pin).

The top's files in ``views/`` were written from the routed layout of the
integration run of 2.2 with ``make renew-views``. The lane's files are
those of release 2.1, because its layout did not change. The pin figures
below are read from these files. Since release 1.2 only ``axi_clk`` and
``axi_rst_n`` have moved, on the west edge, and every other pin of both
levels stands where it stood. The pitch is the step between neighbouring
pins of a group. Where a supply strap stands in the way, or a pin is moved
to the nearest track, the step changes, so a pitch is given as its usual
value followed by the smallest and largest step in parentheses.

Top pins
--------

``views/plinth_sre/pins_north_ingress.csv`` holds the 520 pins toward the
ingress pipes, on M5 over the west end. Each stream puts its valid and ready
ahead of its data, lowest bit first. Note that the data pins contain 14
steps of one M5 track (0.048 um), about every 37 pins, each followed by a
step of 0.288 or 0.336 um.

.. list-table::
   :header-rows: 1
   :widths: 34 10 24 10 22

   * - pins
     - count
     - position (um)
     - layer
     - pitch (um)
   * - ``ing0_valid``, ``ing0_ready``
     - 2
     - 1.020 to 1.164
     - M5
     - 0.144
   * - ``ing0_data[0]`` to ``[127]``
     - 128
     - 1.308 to 19.836
     - M5
     - 0.144 (0.048 to 0.336)
   * - ``ing1_valid``, ``ing1_ready``
     - 2
     - 19.980 to 20.124
     - M5
     - 0.144
   * - ``ing1_data[0]`` to ``[127]``
     - 128
     - 20.268 to 38.844
     - M5
     - 0.144 (0.048 to 0.336)
   * - ``ing2_valid``, ``ing2_ready``
     - 2
     - 38.988 to 39.132
     - M5
     - 0.144
   * - ``ing2_data[0]`` to ``[127]``
     - 128
     - 39.276 to 57.756
     - M5
     - 0.144 (0.048 to 0.336)
   * - ``ing3_valid``, ``ing3_ready``
     - 2
     - 57.900 to 58.044
     - M5
     - 0.144
   * - ``ing3_data[0]`` to ``[127]``
     - 128
     - 58.188 to 76.764
     - M5
     - 0.144 (0.048 to 0.336)

``views/plinth_sre/pins_south_egress.csv`` holds the 194 pins toward the
egress pipes, on M5, centred on the channel between lanes 1 and 2.

.. list-table::
   :header-rows: 1
   :widths: 34 10 24 10 22

   * - pins
     - count
     - position (um)
     - layer
     - pitch (um)
   * - ``egr_valid``, ``egr_ready``
     - 2
     - 390.828 to 391.116
     - M5
     - 0.288
   * - ``egr_data[0]`` to ``[191]``
     - 192
     - 391.404 to 445.836
     - M5
     - 0.288 (0.192 to 0.384)

``views/plinth_sre/pins_west_host.csv`` holds the 156 pins of the west
edge, on M4: AXI4-Lite, clocks, resets and test. The ``s_axi_*`` ports stand
in the sorted order of their names (``araddr``, ``arready``, ``arvalid``,
``awaddr``, ``awready``, ``awvalid``, ``bready``, ``bresp``, ``bvalid``,
``rdata``, ``rready``, ``rresp``, ``rvalid``, ``wdata``, ``wready``,
``wstrb``, ``wvalid``), each bus lowest bit first. ``axi_clk`` and
``axi_rst_n`` stand at 61.068 and 65.100 um. Release 2.1 had them at 63.276
and 65.868 um, release 2.0 at 61.452 and 64.812 um, and release 1.2 at
61.740 and 65.388 um. Move their wires if you reuse an older floorplan.

.. list-table::
   :header-rows: 1
   :widths: 34 10 24 10 22

   * - pins
     - count
     - position (um)
     - layer
     - pitch (um)
   * - ``s_axi_*``
     - 106
     - 49.836 to 59.916
     - M4
     - 0.096
   * - ``axi_clk``, ``axi_rst_n``, ``core_rst_n``
     - 3
     - 61.068 to 65.964
     - M4
     - 4.032 and 0.864
   * - ``test_mode``, ``scan_en``
     - 2
     - 98.988 to 99.084
     - M4
     - 0.096
   * - ``scan_in[0]`` to ``[21]``
     - 22
     - 99.180 to 101.196
     - M4
     - 0.096
   * - ``scan_out[0]`` to ``[21]``
     - 22
     - 101.292 to 103.308
     - M4
     - 0.096
   * - ``core_clk``
     - 1
     - 111.372
     - M4
     - none

Lane pins
---------

``views/sre_lane/pins_north_band.csv`` holds the 186 pins toward the top's
north band, on M5. The op bus, credits and reset lie west of ``core_clk``,
and the BIST and scan ports east of it. Each bus runs lowest bit first.

.. list-table::
   :header-rows: 1
   :widths: 34 10 24 10 22

   * - pins
     - count
     - position (um)
     - layer
     - pitch (um)
   * - ``op_valid``, ``op_kind[0:1]``, ``op_final``
     - 4
     - 21.420 to 22.812
     - M5
     - 0.336 (0.336 to 0.720)
   * - ``op_bitmap[0]`` to ``[31]``
     - 32
     - 23.148 to 34.284
     - M5
     - 0.336 (0.288 to 0.720)
   * - ``op_value[0]`` to ``[63]``
     - 64
     - 34.620 to 57.228
     - M5
     - 0.336 (0.288 to 0.720)
   * - ``op_row[0]`` to ``[7]``
     - 8
     - 57.564 to 60.252
     - M5
     - 0.336 (0.288 to 0.720)
   * - ``op_tag[0]`` to ``[13]``
     - 14
     - 60.588 to 64.956
     - M5
     - 0.336
   * - ``op_job[0]`` to ``[7]``
     - 8
     - 65.532 to 68.220
     - M5
     - 0.336 (0.288 to 0.720)
   * - ``op_evict_tag[0]`` to ``[13]``
     - 14
     - 68.556 to 73.404
     - M5
     - 0.336 (0.288 to 0.528)
   * - ``op_evict_job[0]`` to ``[7]``
     - 8
     - 73.740 to 76.380
     - M5
     - 0.336 (0.336 to 0.624)
   * - ``op_credit``, ``op_idle``, ``rst_n``
     - 3
     - 76.716 to 77.388
     - M5
     - 0.336
   * - ``core_clk``
     - 1
     - 77.724
     - M5
     - none
   * - ``bist_en``, ``bist_ce``, ``bist_we``, ``bist_addr[0:7]``,
       ``bist_pattern[0:1]``, ``bist_check``, ``bist_clear``,
       ``bist_fail[0:4]``
     - 20
     - 78.060 to 84.636
     - M5
     - 0.336 (0.336 to 0.528)
   * - ``scan_en``, ``test_mode``, ``scan_in[0:3]``, ``scan_out[0:3]``
     - 10
     - 84.972 to 88.380
     - M5
     - 0.336 (0.336 to 0.720)

``views/sre_lane/pins_south_band.csv`` holds the 194 pins toward the top's
south band, on M5, centred on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 34 10 24 10 22

   * - pins
     - count
     - position (um)
     - layer
     - pitch (um)
   * - ``fl_valid``
     - 1
     - 45.132
     - M5
     - none
   * - ``fl_data[0]`` to ``[191]``
     - 192
     - 45.468 to 114.684
     - M5
     - 0.336 (0.288 to 0.720)
   * - ``fl_credit``
     - 1
     - 115.020
     - M5
     - none

The lanes stand in one orientation (R0), so you see the same order at every
lane, shifted by the lane's origin in the top.

Writing and checking the files
------------------------------

``make pin-order`` writes the five files from the routed layouts to
``build/handoff/views/plinth_sre`` and ``build/handoff/views/sre_lane``.
It reads ``build/top_flow/7_final.def`` and
``build/lane_flow/sre_lane/7_final.def``, or sign-off's ``final.def`` of a
level whose flow file is missing. You can point it at other layouts with
``PIN_TOP_DEF`` and ``PIN_LANE_DEF``, and at another folder with
``PIN_ORDER_OUT``. The script stops on a line of the pin section that it
can't read, on a pin that lies on no edge or on the wrong one, and on a port
that belongs to no file or to more than one.

``make check-pin-order`` compares the files in ``views/`` (or
``PIN_ORDER_VIEWS``) with the routed layouts. It prints every moved,
missing or extra pin and every missing or extra file, and fails on any of
them. ``make check-pin-order-demo`` shows the check failing: it moves
``ing1_ready`` 1 um east and removes ``egr_ready`` in a copy of the top's
layout, then removes one file, and passes only when the check reports
exactly those differences.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 16 46

   * - clock
     - 1 GHz
     - 900 MHz
     - modes
     - port and source
   * - ``core_clk``
     - 1.0 ns
     - 1.111 ns
     - ``func``, ``bist``
     - ``core_clk``, the switch core clock.
   * - ``axi_clk``
     - 2.0 ns
     - 2.222 ns
     - ``func``, ``bist``
     - ``axi_clk``, divided by two outside from the source of
       ``core_clk``.
   * - ``scan_clk``
     - 10 ns
     - 10 ns
     - ``shift``
     - One tester source that drives both ``core_clk`` and ``axi_clk``.

You must divide ``axi_clk`` from the same source as ``core_clk``, so that
every rising edge of ``axi_clk`` falls on a rising edge of ``core_clk``, and
keep that phase for as long as the block runs. The block has no
synchronizer between the two clocks. Every path between them is timed as a
synchronous path of one core period, so an ``axi_clk`` that drifts against
``core_clk`` or rises on a falling edge of it breaks those paths.

The skew between the two clock ports must stay within 20 ps in every mode.
In modes ``func`` and ``bist`` the constraints add these 20 ps to the
uncertainty of every path between the clocks, 53 ps for setup and 28 ps for
hold against 33 ps and 8 ps within a clock. In mode ``shift`` both ports
carry ``scan_clk``, and the single place where a scan chain passes from
``axi_clk`` flops to ``core_clk`` flops has a lock-up latch, which gives
that step half a shift period of hold margin. Port budgets count from the
mean clock arrival at the port registers, so the block's insertion delay is
not charged to them. The top's clock tree delays the ``axi_clk`` tree to
the mean arrival of the ``core_clk`` tree at both corners.

Both levels gate their own clocks. Every register group of 8 bits or more
that holds its value is clocked through one of the kit's ``ICGx1`` gates,
whose enable latch is open while the clock is low. The lane has 199 gates
over 5,927 of its 6,001 flops, and the top 339 gates over 9,101 of its
9,774 flops, spare flops included. The test enable of every gate is
``scan_en``, so in mode ``shift`` every gate is open and every flop takes
each shift clock, and for capture the gates follow their enables. You need
nothing outside for this, but hold ``scan_en`` high for the whole of a
shift. The lane's views carry its gated insertion delay, so your tree need
not know about the gates.

``make clock-tree`` gives the clock arrival at every register, clock gate
and SRAM of each level from the level's own clock ports, on the routed
layout extracted as sign-off does. In the integration run of 2.2 it gave
(ps):

.. list-table::
   :header-rows: 1
   :widths: 14 8 18 18 10 20 12

   * - level
     - corner
     - flops, min to max
     - mean, free and gated flops
     - spread
     - clock gates, mean (min to max)
     - SRAMs, mean
   * - ``sre_lane``
     - SS
     - 278.7 to 302.0
     - 285.4 and 290.6
     - 23.3
     - 203.2 (163.4 to 232.6)
     - 291.3
   * - ``sre_lane``
     - FF
     - 142.8 to 159.6
     - 150.2 and 151.6
     - 16.8
     - 107.4 (85.9 to 121.8)
     - 151.4
   * - ``plinth_sre``
     - SS
     - 770.9 to 851.1
     - 792.7 and 798.3
     - 80.2
     - 706.1 (507.8 to 730.4)
     - 813.2
   * - ``plinth_sre``
     - FF
     - 438.5 to 494.8
     - 451.6 and 455.6
     - 56.3
     - 408.5 (306.4 to 427.5)
     - 460.1

The lane's rows equal release 2.1's, whose lane layout this release keeps.
The top's rows cover its own registers, gates and directory banks, not the
lanes' registers. The top's gated flops are reached about 67 ps later at SS
than on release 2.1's layout, whose mean was 731.0 ps. The clock tree paths
of the top's Liberty models changed with them, so balance your tree on the
views of release 2.2.

A gate's clock pin is reached about 90 ps at SS before the flops behind it
(87 ps in the lane, 92 ps in the top, taken between the means), so a gate's enable has that
much less of the cycle than a flop's data. ``make check-flat-timing``
times every enable on both levels' sign-off netlists and parasitics. In
the integration run of 2.2 every enable was met at both grades, and at
1 GHz in mode ``func`` the enables kept:

.. list-table::
   :header-rows: 1
   :widths: 34 16 25 25

   * - level
     - gates
     - setup at SS (ps)
     - hold at FF (ps)
   * - ``sre_lane``, four lanes
     - 796
     - +202.3
     - +73.0
   * - ``plinth_sre``
     - 339
     - +106.2
     - +27.5

The worst setup path of the flat timing at 1 GHz is not an enable. It keeps
+33.9 ps, in modes ``func`` and ``bist``.


Resets
======

Both resets are active low and pass through three-flop synchronizers
inside, so you can assert and release them at any time, without regard to
the clock, alone or together. Each must be held for its minimum length:

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - reset
     - minimum length
     - what it clears
   * - ``core_rst_n``
     - 12 core cycles
     - The whole core domain, lanes included: buffers, registers, job
       table and counters. Flits in the engine are lost. A directory clear
       of 256 cycles follows, with the ingress streams closed.
   * - ``axi_rst_n``
     - 6 AXI cycles
     - The AXI4-Lite slave alone. Traffic and registers are kept. A
       transaction that it cuts gets no response, and its register access
       is performed once or not at all, so reset the master with the slave.

No port takes a transfer while the logic behind it is in reset. The ingress
ready signals stay low during the core reset and the directory clear after
it, and rise within 270 cycles of the release if CTRL.ingress_enable is 1.
The AXI4-Lite ready outputs stay low while either domain is in reset. An
access that waits at the release of the later of the two resets is taken
within 6 AXI cycles of it. A transfer that you offer in the first cycle
after a reset waits for its ready signal and then completes normally. No
reset clears the SRAMs. The testbench's reset test (``+test=reset``) applies
each reset at its minimum length, alone and together, from a random state,
in mid-traffic and in each cycle of an AXI4-Lite transfer. It passed on the
RTL and on the synthesized and final netlists in the top's sign-off at both
grades in the integration run of 2.2, and in the lane's sign-off at both
grades in the release run.

The constraints bound the wire from each reset port to its synchronizer to
one core period and check no hold on it. With ``test_mode`` high each
synchronizer passes its reset pin straight through, and the core reset then
passes the top's and the lanes' reset registers as in mode ``func``, so the
tester controls reset during scan.


Port budgets
============

The top's external delays hold in both directions in modes ``func`` and
``bist`` at both grades, counted from the mean clock arrival at the port
registers. At 1 GHz the block therefore keeps 111 ps less of each port path
than at 900 MHz, and 222 ps less of each AXI4-Lite path.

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
   * - ``core_rst_n``, ``axi_rst_n``
     - one core period (1.0 or 1.111 ns) to the synchronizer, no hold
       check
     -
     - asynchronous
   * - ``scan_in``, ``scan_out``
     - 10 ns, no hold check
     -
     - quiet outside mode ``shift``
   * - every port in mode ``shift``
     - 2.0 ns
     - 0
     - ``scan_clk``

The constraints assume that a BUFx2 cell drives each input and that each
output sees 2 fF. Give the block's constraints the drivers and loads of
your own floorplan when you time it in place.

Hold at the ports
-----------------

The minimum input delays are zero and count from the clock arrival at the
reference register, so an input path holds only by the delay that the top
adds after that edge. The reference register's arrival moves with the loads
on the core tree. Flat timing, which sees the lanes' own loads on the tree,
reads the top's input paths a few picoseconds apart from the top's run
against the lane's views, and your tree can move the arrival again.

The top's flow therefore ends with a hold stage after detailed routing
(``make top-hold``). Every register input with less than 8 ps of hold at
FF in any mode gets one HB1xp67 delay cell beside its register, and only
the changed nets are routed again (run record "Read data into the group
counts"). Output ports below the 8 ps margin are listed in the stage's log
and left to sign-off. On the release layout the stage added no cell. Its
only endpoint below the margin was the output port ``s_axi_rdata[19]``,
with +5.9 ps at FF in mode ``shift``.

Flat timing keeps +8.2 ps of hold in modes ``func`` and ``bist`` and
+5.5 ps in mode ``shift``, at FF and at both grades, and the top's own
sign-off keeps +8.2 ps. These margins move with the clock tree and the
input drivers, so time the inputs for hold with your own tree and drivers
in place.

Lane budgets
------------

Each lane is signed off alone against port budgets that count from the
mean clock arrival at its own registers, and every lane port is registered
inside the lane. An input budget is the external delay that the lane's
constraints allow, so it is the part of the cycle left to the top. Your top
must bring each lane input to its pin within that time of the lane's mean
clock arrival, and the lane keeps the rest of the cycle (1.0 ns at 1 GHz,
1.111 ns at 900 MHz) for the path from the pin to its first register. An
output budget is the time left to the top from the lane pin to the register
that captures it, and the lane keeps the rest to drive its pin. Each side
still takes the 33 ps setup uncertainty out of its own share. The minimum
delays are zero in every mode, so a lane input must not change before the
lane's mean clock arrival.

The budgets are set in the lane's constraints and are the same in all
three modes and at both grades, so the whole of the shorter cycle at 1 GHz
comes out of the lane's part. Both lane configurations hold them to at
least 0.60 ns on inputs and 0.55 ns on outputs.

.. list-table::
   :header-rows: 1
   :widths: 14 24 8 12 11 11 10 10

   * - interface
     - lane pins
     - budget (ps)
     - lane keeps, 1 GHz and 900 MHz (ps)
     - worst setup at SS, 1 GHz (ps)
     - worst setup at SS, 900 MHz (ps)
     - worst hold at FF (ps)
     - lane
   * - op
     - ``op_*`` inputs (152 pins)
     - 600
     - 400, 511
     - +150.9
     - +261.9
     - +47.2
     - 3, 0
   * - credit and idle
     - ``op_credit``, ``op_idle``
     - 550
     - 450, 561
     - +107.8
     - +218.8
     - +132.0
     - 3, 0
   * - flush in
     - ``fl_credit``
     - 600
     - 400, 511
     - +306.4
     - +417.4
     - +81.7
     - 1, 0
   * - flush out
     - ``fl_valid``, ``fl_data``
     - 550
     - 450, 561
     - +165.9
     - +276.9
     - +21.6
     - 0, 2
   * - BIST in
     - ``bist_en``, ``bist_ce``, ``bist_we``, ``bist_addr``,
       ``bist_pattern``, ``bist_check``, ``bist_clear``
     - 600
     - 400, 511
     - +171.2
     - +282.2
     - +30.7
     - 3, 0
   * - BIST out
     - ``bist_fail``
     - 550
     - 450, 561
     - +194.8
     - +305.8
     - +43.1
     - 3, 0
   * - reset
     - ``rst_n``
     - 600
     - 400, 511
     - +357.6
     - +468.6
     - +68.6
     - 3, 0
   * - scan in
     - ``scan_in``, ``scan_en``, ``test_mode``
     - 600
     - 9,400
     - +7,173.4
     - +7,173.4
     - +89.1
     - 3, 0
   * - scan out
     - ``scan_out``
     - 550
     - 9,450
     - +6,970.9
     - +6,970.9
     - +142.0
     - 2, 0

The slacks come from the flat timing of both levels with their extracted
parasitics in the integration run of 2.2, at each grade on that grade's
sign-off netlists and parasitics (``make check-flat-timing GRADE=1g`` and
``GRADE=900m``). Each is the worst over the four lanes of the paths that
pass a pin of the interface on a lane instance, and the last column names
the lane of the worst setup and the worst hold path. Hold does not change
with the grade. The rows give mode ``func``, and mode ``bist`` gives the
same figures. The scan pins carry data only in mode ``shift``, so their
rows give that mode, at the 10 ns shift period of both grades. In ``func``
the top bounds its scan ports to one shift period and checks no hold on
them, and ``scan_en`` and ``test_mode`` are held constant in every mode, so
no path passes them. At 1 GHz the credit and idle outputs keep the least
setup slack, +107.8 ps on lane 3.

``make check-flat-timing`` prints this table for every mode and writes it,
with the start and end of each worst path, to
``build/checks/GRADE/flat/interfaces.csv`` (``GRADE`` is ``1g`` or
``900m``). It reads the budgets from the lane's constraints as the timer
takes them, and it fails if a port delay there has a form that it cannot
read, such as separate rise and fall values.


Power
=====

The top's supply pins are straps on M7, 138 for VDD and 138 for VSS, 0.544
um wide, running north to south over the whole strip. The straps of each
net are at a 5.4 um pitch (10.8 um in release 1.2), the VSS straps from
x = 2.000 um and the VDD straps from x = 3.504 um. M7 is the top's highest
layer, so you reach them from M8 or above: run horizontal M8 straps across
the strip and drop vias onto every M7 strap that they cross. Inside, the M7
straps land on the lanes' M6 straps (16 for each net, at a 5.4 um pitch
across each lane, the lane's own supply pins) and on the top's own M6 and
M5 straps. Over each directory bank a grid of its own puts M5 straps at
2.7 um on the bank's M4 supply bars and M6 straps at 5.4 um up to the M7
straps over the bank, because release 1.2's drop peaked on the banks (run
record "Top grid for 1 GHz").

Static IR drop is limited to 3% of 0.63 V per rail, split into 1.5%
(9.45 mV) inside the lane and 1.5% in the top, from the M7 pins to the
lanes' pins and to the top's cells. Nothing of the 3% is left for your
grid, so budget its drop to the M7 pins at chip level. Sign-off computes
the drop at its typical corner, whose supply is 0.7 V, on the workload at
the grade's clock, and the top counts each lane at the power of the lane's
own run at the same grade. The top's power comes from its sign-off in the
integration run of 2.2 and its IR drop from the release run of 2.2. The
lane's figures come from its sign-off in the release run of 2.2 and equal
release 2.1's, whose lane layout this release keeps. All of them are estimates, because the SRAM views are typical only.

.. list-table::
   :header-rows: 1
   :widths: 24 14 20 18 24

   * - level
     - grade
     - power on the workload
     - static IR drop
     - share of 0.7 V and of 0.63 V
   * - ``sre_lane``
     - 1 GHz
     - 33.0 mW
     - 1.96 mV
     - 0.28% and 0.31%
   * - ``sre_lane``
     - 900 MHz
     - 30.9 mW
     - 1.77 mV
     - 0.25% and 0.28%
   * - whole strip, lanes by their own run
     - 1 GHz
     - 162.6 mW
     - 3.56 mV in the top
     - 0.51% and 0.57%
   * - whole strip, lanes by their own run
     - 900 MHz
     - 151.9 mW
     - 3.34 mV in the top
     - 0.48% and 0.53%

The two levels' drops add to 5.52 mV at 1 GHz, 0.88% of 0.63 V. In the
lane the worst drop lies at a leaf clock buffer at (62.32, 65.07) um. In
the top it lies at the lanes' supply pins, for VDD in lane 0 at (167.99,
56.52) um and for VSS in lane 3 at (669.55, 56.13) um. Release 2.1's top
peaked in the west end at 5.04 mV.

At rest, with the ingress enabled and no traffic, a lane draws 26.7 mW and
the strip 130.0 mW at 1 GHz, and 25.3 and 122.5 mW at 900 MHz, most of it
in the SRAMs, whose views charge every clock edge. These come from ``make
idle-power`` at each grade in the integration run of 2.2 (run record "Idle
power"). Release 2.1 drew the same, but for 129.9 mW in the strip at
1 GHz.


Scan
====

Every flop is on one of 22 scan chains between ``scan_in[k]`` and
``scan_out[k]``. Chains 0 to 15 are the lanes' own, bit 4l+c being chain c
of lane l, and chains 16 to 21 are the top's. In the 1 GHz sign-off
netlists of the integration run of 2.2 (``make check-figures``) each lane
chain holds 1,500 to 1,501 flops and each top chain 1,629, spare flops
included (19 in each lane, 39 in the top), so a full load takes 1,629
shifts, 16.29 us at 100 MHz. The spread is 7.9% of the longest chain.
Every scan flop's QN drives the next flop's SI, so each flop inverts the
shifted data, and your patterns must allow for that.

To shift, drive ``scan_clk`` at 100 MHz on both clock ports from one
source, and hold ``test_mode`` and ``scan_en`` high. For capture, lower
``scan_en`` and keep ``test_mode`` high. In modes ``func`` and ``bist`` both
pins must be low. The top's chains put their ``axi_clk`` flops first, so a
chain changes clock port at most once, and the one chain that does so
passes through a lock-up latch. The tester gets 2.0 ns of the 10 ns shift
period on every port, in and out, at both grades. ``make check-scan-shift``
shifted through all 22 chains of the 1 GHz sign-off netlists of the release
run of 2.2, with the clock gates in, and every chain gave its traced length
with no wrong bit.


Memory BIST
===========

One controller at the west end tests all 24 SRAM macros at speed with March
C- over two data backgrounds, and it reports a pass or fail per macro. You
run it over AXI4-Lite. These registers take part:

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - address
     - register
     - fields used for BIST
   * - 0x004
     - CTRL
     - ``ingress_enable`` (bit 0), ``drain_start`` (bit 1, write 1),
       ``drain_all`` (bit 2), ``bist_start`` (bit 16, write 1).
   * - 0x008
     - STATUS
     - ``drain_done`` (bit 2), ``bist_busy`` (bit 3), ``bist_done``
       (bit 4), ``bist_refused`` (bit 5), ``idle`` (bit 6), ``bist_pass``
       (bit 8).
   * - 0x00C
     - BIST_FAIL
     - One bit per macro, set if the macro failed in the last run.
   * - 0x010
     - BIST_CYCLES
     - Core cycles of the last run, from the accepted start to done.
       During a run a read returns exactly the cycles from the first edge
       at which the start write's ``s_axi_bvalid`` is high to the read's
       address transfer.

Run it as follows:

#. Write CTRL with ``ingress_enable`` 0 (0x00000000) to close the ingress
   streams, and poll STATUS until ``idle`` is set.
#. If blocks may still be live, write CTRL with ``drain_start`` and
   ``drain_all`` set (0x00000006), and poll STATUS until ``drain_done`` is
   set. Directly after the directory clear that follows a core reset, no
   drain is needed.
#. Write CTRL with ``bist_start`` set (0x00010000). A start with the
   ingress open, on a busy engine or with live blocks sets
   ``bist_refused``, and the rest of the write is stored as written. The
   traffic is not disturbed.
#. Poll STATUS until ``bist_done`` is set. ``bist_pass`` is 1 if every
   macro passed.
#. Read BIST_FAIL for the macros that failed and BIST_CYCLES for the length
   of the run.
#. Write CTRL with ``ingress_enable`` 1 to resume traffic.

A run takes 5,127 core cycles, 5.1 us at 1 GHz and 5.7 us at 900 MHz,
against a limit of 20,000. The testbench measured that length in the
top's sign-off at both grades in the integration run of 2.2
(``+test=bist``, read by ``make check-figures``), and ``make check-bist``
read the same value from BIST_CYCLES over AXI4-Lite on the 1 GHz sign-off
netlists of the release run.

While a run goes on, the ingress streams stay closed and no egress flit is
sent. A run leaves:

- every macro all zero, so the directory is empty and traffic can start
  again without a reset,
- BIST_FAIL with the result per macro and BIST_CYCLES at 5,127,
- STATUS with ``bist_done`` set, ``bist_busy`` clear and ``bist_pass`` as
  the result, 0x00000150 after a clean run on an idle engine,
- CTRL.ingress_enable at 0, whatever was written during the run,
- the job table and the counters as they were.

A core reset during a run abandons it, and STATUS returns to its reset
value. An AXI4-Lite reset during a run does not stop it, and you can read
the result once the slave is out of reset.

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

``make check-bist`` runs BIST over AXI4-Lite on the signed-off netlists
(the synthesized ones before sign-off), once with every macro clean and
then once for each macro with bit 5 of every row of that macro stuck at 0,
and prints the result per macro. ``BIST_FAULTS`` selects the faulty macros
by their BIST_FAIL bits (all by default, or a list such as 13). It passes
when the clean run passes every macro and each faulty run fails its own
macro alone.


Sign-off
========

The release run of 2.2 signs off the one layout in four configurations:
``sre_lane`` and ``plinth_sre`` at 900 MHz against the requirements'
limits, and ``sre_lane_1g`` and ``plinth_sre_1g`` at 1 GHz against the
grade's own limits. Each top configuration counts the lanes by the lane's
run at the same grade. The verdicts were::

   SIGNOFF PASS sre_lane: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS sre_lane_1g: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS plinth_sre: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS plinth_sre_1g: 31 passed; not applicable: frozen, antenna, faults

The integration run of 2.2 ran ``signoff run --record`` on the two top
configurations only, limited to the nine checks that give the recorded
figures, and all nine passed at each grade. The lane was not signed off
there, because its layout did not change. The figures of each
configuration were:

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - configuration
     - setup at SS, 3 modes
     - hold at FF, 3 modes
     - power
     - static IR drop
   * - ``sre_lane``
     - +149.3 ps
     - +10.7 ps
     - 30.9 mW
     - 1.77 mV
   * - ``sre_lane_1g``
     - +38.3 ps
     - +10.7 ps
     - 33.0 mW
     - 1.96 mV
   * - ``plinth_sre``
     - +156.5 ps
     - +8.2 ps
     - 151.9 mW
     - 3.34 mV
   * - ``plinth_sre_1g``
     - +45.5 ps
     - +8.2 ps
     - 162.6 mW
     - 3.56 mV

The lane's figures come from the release run and equal release 2.1's. Its
worst setup path lies in
the FP32 adder of slot 6 (L7 to L8, ``l7_total`` to ``l8_exp_norm``), and
its worst hold path runs from a row register of the flush FIFO to the scan
input of the next. The top's worst setup path runs from the port
``ing1_data[24]`` to a weight count register of stream 1
(``skid_weight_halves[9]``), and its worst hold path between two entry
registers of the egress flush buffer of lane 2. Against release 2.1 the top
keeps 23.2 ps more setup slack at both grades and 0.1 ps less hold. The
power and slack figures are the integration run's; the IR drop is the
release run's, on the same layout files.

The integration run also ran these of the project's own checks on its
build:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - check
     - result in the integration run of 2.2
   * - figure targets (``make check-figures``)
     - Pass on every row but the four of static IR drop, which failed
       because the limited sign-off run gave no IR figure. Placed cells of
       all levels 141,660 (4 x 25,296 + 40,476) against a ceiling of
       143,000. Hold buffers take 6.25% of the top's own cell area, 3.31%
       of the lane's and 4.15% of all levels'. SLVT cells are 3.1% of all
       levels' cells and 7.1% of the top's own. The final lane utilization
       is 54.6% with the spares in. Latency is 6 cycles from ingress port
       to lane port and 10 from lane port to write-back.
   * - flat timing of both levels (``make check-flat-timing GRADE=1g`` and
       ``GRADE=900m``)
     - Pass in all three modes at both grades. Setup +33.9 ps at 1 GHz and
       +144.9 ps at 900 MHz, hold +8.2 ps in modes ``func`` and ``bist``
       and +5.5 ps in mode ``shift``, and every clock gate enable met
       (section Clocks).
   * - top model (``make check-top-model``, both grades)
     - Pass at both grades. The top's Liberty model gives every port
       group's slack within 5 ps above and 10 ps below the flat timing.

The release run ran every own check on its build, and every one passed.
``make check-figures`` there also passed its four rows of static IR drop.
These ran only in the release run:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - check
     - result in the release run of 2.2
   * - four-state reset (``make check-xprop``)
     - Pass on the RTL and on the synthesized netlists, 928 cycles through
       power-on and each reset alone with no unknown sample of a control
       output.
   * - BIST per macro (``make check-bist``)
     - Pass, 5,127 cycles clean, and each of the 24 faulty macros failed
       alone.
   * - scan shift (``make check-scan-shift``)
     - Pass, all 22 chains.
   * - pin order (``make check-pin-order``)
     - Pass at both levels.
   * - lane benches of the HIT tag and the slot pick (``make
       check-lane-hit-tag``, ``make check-lane-pick``)
     - Pass on the lane RTL, and each fails on its mutants.
   * - job table bench (``make check-job-table``)
     - Pass on the table RTL, and it fails on its two mutants.
   * - SRAM read paths (``make check-read-path``)
     - Pass. Every read data bit of the 24 macros drives its first
       register with no cell between.

The top's hold buffers cover 412 um2 of its 6,602 um2 of own cell area,
against 496.4 um2 in release 2.1, and the lane's 1,666 buffers over
136.3 um2 are unchanged (``make hold-buffers``).

The thinnest margins of the release are these. At 1 GHz flat timing keeps
+33.9 ps of setup, the lane's own sign-off +38.3 ps on its adder path and
the top's +45.5 ps. Flat timing keeps +5.5 ps of hold in mode ``shift`` at
FF (section Port budgets).

These were not checked, and you must cover them at chip level where they
matter:

- The SRAM views are typical only. Sign-off derates the macros' delays by
  10%, and every figure of macro timing, power and IR drop is an estimate.
- The IR drop is static, with ideal supplies on the 138 M7 pin shapes of
  each net and no bump or package model. Dynamic drop was not analysed.
- The sign-off DRC draws sample windows of the die. Each configuration
  judged 36 of the lane's 144 windows and 195 of the top's 975, and the
  other windows were not checked. The DRC does not judge the rules whose
  markers stock blocks of the kit also show, 11 rules with 14,852 markers
  in the lane and 13 rules with 117,908 markers at the top. The SRAM
  macros are empty cells in the GDS.
- The kit has no antenna rules, so sign-off's antenna check did not apply.
- Power rests on activity from a simulation without cell delays, so glitch
  power is left out.


Metal-only ECO
==============

A metal-only ECO changes the top after its base layers are made: it keeps
every cell of the base's routed top where it is, with its size, reuses its
base layers and its M6 and M7 masks, and changes only the connections of a
few spare gates and the wiring of their nets. The lanes are not changed.
Release 1.2 made ECO 1 this way, which drops flits whose bitmap has no bit
set (run record "ECO 1, empty bitmaps dropped"). ECO 1 is now in the RTL,
so the build no longer makes it, and its patch, its sign-off configuration
and its make targets have left the build. Its scripts stay as the method
for the next metal-only ECO on the routed top of 2.2, driven by an edit
list (`Making an ECO`_). Because that top serves both grades, an ECO on it
must fit the setup slack at 1 GHz and be signed off at each grade that you
use.

Spare cells
-----------

A spare group is a row of 13 cells, a tie cell and the 12 cells that it
serves. Its instances are named ``spare_<region>_<group>_<cell>``, where the group is
numbered from 0 within its region (``spare_ingress_5_xor2``, for example).

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - cell
     - master
     - connections in the base
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_R``
     - Drives the net ``spare_<region>_<group>_tie_lo``.
   * - ``nand2``, ``nor2``
     - ``NAND2x1``, ``NOR2x1``
     - Every input on the tie net, output open.
   * - ``aoi22``, ``oai22``, ``ao22``
     - ``AOI22x1``, ``OAI22x1``, ``AO22x1``
     - As above. The kit has no mux, and AO22 stands in for one.
   * - ``nand4``, ``nor4``
     - ``NAND4xp75``, ``NOR4xp75``
     - As above.
   * - ``xor2``
     - ``XOR2x1``
     - As above.
   * - ``inv1``, ``inv2``, ``buf2``
     - ``INVx1``, ``INVx2``, ``BUFx2``
     - As above.
   * - ``flop``
     - ``SDFHx1``, RVT
     - D on the tie net, CLK on the core clock tree, SE on ``scan_en``, SI
       and QN on a scan chain.

The tie cell, its net and the combinational cells are kept from
optimization. The spare flop is not kept, because a kept flop stops the
tree builder. It is created before the scan stitch, so it is on a chain and
on the ``core_clk`` tree like every other flop.

The groups are spread over each region on a grid, each group at the place
of one of the region's own cells, so they stand where the logic is and
never on a macro or in an empty channel. The ingress region has as many
groups as keep its logic within the reach of a spare, 19 um at the 1.0 ns
core period (`Judging an ECO's paths`_). The place stage sizes that grid
from the box of the ingress cells, which gave 20 groups on the release
layout. The other regions keep release 1.2's counts (specification,
section Placement of the groups).

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 14 46

   * - level
     - region
     - groups
     - gate threshold
     - where
   * - ``plinth_sre``
     - ``ingress``
     - 20
     - SLVT
     - Among the ingress registers and checks (``g_ingress*``) in the west
       end.
   * - ``plinth_sre``
     - ``job_table``
     - 3
     - LVT
     - Among ``u_job_table`` in the west end.
   * - ``plinth_sre``
     - ``directory``
     - 3
     - LVT
     - Among the bank logic (``g_bank*``) in the west end.
   * - ``plinth_sre``
     - ``csr``
     - 3
     - LVT
     - Among ``u_csr`` and ``u_bist`` in the west end.
   * - ``plinth_sre``
     - ``north_band``
     - 6
     - LVT
     - Along the north band, north of the lanes.
   * - ``plinth_sre``
     - ``south_band``
     - 4
     - LVT
     - Along the south band, south of the lanes.
   * - ``sre_lane``
     - ``logic``
     - 19
     - LVT
     - Between the west and east columns of sums macros.

``make spare-cells`` reports the spares of both routed levels (or of the
databases that ``SPARE_LANE_DB`` and ``SPARE_TOP_DB`` name) by cell and
region, lists the spares in use, stops if a spare flop is off the clock or
a chain, and gives for each ingress register of the top the distance to
the nearest spare of each cell, with the count of registers that have
every cell within the reach. In the integration run of 2.2 it gave:

.. list-table::
   :header-rows: 1
   :widths: 20 14 16 18 16 16

   * - level
     - groups
     - spare cells
     - share of placed cells
     - area (um2)
     - in use
   * - ``sre_lane``
     - 19
     - 247
     - 0.98% of 25,296
     - 33.52
     - 0
   * - ``plinth_sre`` own
     - 39
     - 507
     - 1.25% of 40,476
     - 68.83
     - 0

Every spare flop is on the clock and on a chain. Of the 1,232 ingress
registers, 1,231 have a spare of every cell within the reach of 19 um. The
other one, of stream 0, stands 19.4 um from its nearest spare flop. The
Manhattan distances from the ingress registers to the nearest spare of
each cell are:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - stream
     - medians over the 13 cells (um)
     - largest (um)
   * - 0
     - 5.2 to 8.8
     - 19.4
   * - 1
     - 4.9 to 6.2
     - 12.7
   * - 2
     - 6.0 to 6.6
     - 15.8
   * - 3
     - 5.4 to 5.9
     - 17.7

A spare is in use once an ECO has connected it, whatever that ECO named
its nets: a combinational spare when one of its inputs has left its
group's tie net or its output drives a load, and a spare flop when its D
pin has left the tie net. ``flow/lib/spare_use.tcl`` holds that rule, and
the edit stage never takes a spare in use. This lists the spares in use in
an OpenROAD session with the database read, each with its reasons:

.. code-block:: tcl

   source flow/lib/spare_use.tcl
   foreach entry [spares_in_use] {
     puts "[lindex $entry 0]: [join [lindex $entry 1] {; }]"
   }

Every output of the combinational spares is ``Y``. A spare flop's clock
and scan connections stay as they are, so the chains and the clock tree
need no change when you use it. Note that it has only the inverted output
QN, which also drives the next flop's scan input, so the edit stage does
not place spare flops: an edit that needs one connects it by hand.

Judging an ECO's paths
----------------------

No path of the base is derated for an ECO, so an ECO can spend only the
setup slack that its paths keep. Before you make one, time the nets that
it joins and the net that it drives on the base, and compare their worst
setup slack at SS with its cost. At the reach of 19 um an edit costs, at
SS (specification, section Reach of a spare):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - spares of the edit
     - 2 gates
     - 3 gates
     - 4 gates
   * - SLVT (ingress groups), one group
     - 100.9 ps
     - 127.1 ps
     - 152.2 ps
   * - SLVT, each gate in a group of its own
     - 119.6 ps
     - 162.5 ps
     - 208.8 ps
   * - LVT (other groups), one group
     - 123.9 ps
     - 153.6 ps
     - 186.0 ps
   * - LVT, each gate in a group of its own
     - 143.7 ps
     - 195.4 ps
     - 250.1 ps

The figures count the spares' own delays in full and take nothing off for
logic that the edit bypasses. An edit that takes over a net and drops its
old driver gains that driver's delay back. Release 1.2's ECO 1 cost 37.1
to 158.5 ps for two to four gates at 3.6 to 20.0 um. Spares beside the
logic cost less (two SLVT gates 61.7 ps), and a group has one cell of
each kind, so two gates of one cell take two groups. Spares outside the
ingress region may stand farther than the reach, so price them at their
own distance. Judge the paths at 1 GHz, which covers 900 MHz as well,
since every path keeps 111 ps more there.

The reach was set on the routed 1 GHz top of commit 0d0b9d3, where nine in
ten of the ingress paths kept at least 101.9 ps and the worst 67.5 ps (95.6
ps and 57.2 ps once routed again with the ingress groups of the reach), in
the run record "Spares in use, and the ECO method again". ``make
spare-reach`` in the integration run of 2.2 timed the 3,372 ingress
endpoints of the release layout that have less than 400 ps of setup slack
at SS. The worst of them keeps 44.9 ps, 99 in 100 keep at least 60.2 ps,
nine in ten keep at least 114.0 ps and half keep 262.0 ps.

Two SLVT spares in one group cost 61.7 ps beside their logic and 112.9 ps
at 24.0 um, so on the release layout their reach is 24.0 um. Two LVT spares
reach 15.5 um. The ingress groups stand for 19 um, which is within the SLVT
reach, so an edit of two spares from the ingress groups fits nine in ten of
the ingress paths. An edit of more gates, or on a path with less slack,
fits only where the path keeps its cost at its own distance (specification,
section Reach of a spare). The top's worst setup slack at 1 GHz is +45.5 ps
(``plinth_sre_1g`` sign-off), below the 61.7 ps of two spares beside their
logic, so no edit of two spares fits the worst paths. A fix whose paths
keep less than its cost needs nearer spares, fewer gates or a new base.

Held layers
-----------

The router's incremental mode on a routed database moves neighbouring nets
and clock trunks, whatever their wire type says. To hold M6, V6 and M7 and
every net that it does not change, the ECO routes outside the database:

#. The edit stage connects the spares on the base's routed database and
   removes the wires of every changed net. It stops if a changed net has a
   shape on M6, V6 or M7.
#. The route stage reads the edited DEF in a scratch session, makes every
   other routed net special, with its segments and vias as special wires,
   and routes the changed nets with the signal layers M2 to M5 (their pins
   are on M1).
#. ``scripts/def_wires.py`` writes the changed nets' wiring from the
   scratch DEF as path lines, and stops on any token that it can't read, so
   no wire is lost silently.
#. The final stage encodes that wiring into the edited database and stops
   on a path on M6, V6 or M7.

The scratch session is discarded. Because the wiring is encoded into the
edited database, and no spliced DEF is read, the database keeps the base's
object order, so the abstract and the pin files written from it equal the
base's.

Making an ECO
-------------

#. Find the fix in the base's routed netlist, ``build/top_flow/final.v``.
   Net names change with every synthesis, so find the nets by what they
   compute: ``scripts/eco_netlist.py`` reads the netlist with the cells'
   functions and evaluates a cone on many input words at once, as ECO 1
   did to find its weight checks.
#. Write the fix as an edit list, ``eco/NAME.json``. Each edit names the
   net whose value it changes and the spare gates that drive it anew,
   inputs first; ``scripts/eco_plan.py`` describes the form, and
   ``eco/spare_reuse_demo.json`` is an example with ECO 1's four edits::

      {"name": "eco2",
       "edits": [
        {"name": "ingress0",
         "replaced_net": "_12879_",
         "gates": [
          {"kind": "ao22", "pins": {"A1": "_12865_", "A2": "_12849_"}, "output": "@1"},
          {"kind": "xor2", "pins": {"A": "_12878_", "B": "@1"}, "output": "_12879_"}]}]}

   A pin names a net of the netlist, ``@k`` for the output of an earlier
   gate of the edit, or ``@old`` for the replaced net's old value. Pins
   that an edit leaves out stay on the tie net. Without ``"loads"`` the
   edit takes over the net and its old driver drives a net of its own (or
   none); with ``"loads": ["inst/pin", ...]`` only those loads move to the
   edit's output and the old driver keeps the rest. An edit may list
   ``"candidates"``, each of that form, and the edit stage keeps the one
   with the best setup slack.
#. Judge the paths (`Judging an ECO's paths`_).
#. Run ``make eco-gds ECO_EDITS=eco/NAME.json``, or stop after any step
   with its own target. Every file lands in ``build/eco``
   (``ECO=`` names another folder), and the base is this build's routed
   top unless ``ECO_BASE_DB`` and ``ECO_BASE_NETLIST`` name another. None
   of these targets is part of ``make all`` or ``make signoff``.

   .. list-table::
      :header-rows: 1
      :widths: 18 82

      * - target
        - step and output
      * - ``eco-plan``
        - Checks the edit list against the base's netlist and the spare
          cells (nets, drivers, loads, cells and pins) and writes
          ``plan.json`` and ``plan.tcl``.
      * - ``eco-edit``
        - Lists the spares in use (``spares_in_use.txt``), times each
          candidate on the placed spares with estimated wires, keeps the one
          with the best setup slack, and writes ``edit.odb``, ``edits.csv``
          (the spares used and their distances), ``edit_timing.rpt`` and
          ``changed_nets.txt``.
      * - ``eco-route``
        - Routes the changed nets in the scratch session and writes their
          wiring to ``wires.txt``.
      * - ``eco-final``
        - Writes ``7_final.odb``, its DEF and netlist, times every mode on
          extracted wires and gives the slack through each changed net in
          ``7_final.changed.rpt``.
      * - ``eco-gds``
        - Merges the GDS with the lanes' layout into ``final.gds``.
      * - ``handoff-eco``
        - Writes the hand-off files of the ECO'd top (`Hand-off of an
          ECO'd top`_).

#. Sign it off with a configuration of its own at each grade that you use,
   such as ``signoff/plinth_sre_NAME.toml`` and
   ``signoff/plinth_sre_NAME_1g.toml``: the grade's locked limits of the
   top, the design file of the changed RTL, the ECO's netlist, DEF and GDS, a ``[frozen]``
   table with the base's routed DEF as its start, keeping base layers,
   pins, pin order, outline and clock tree and the layers M6, V6 and M7,
   and goals of no cell added, removed, moved or resized and a bound on
   the rerouted nets (the replaced nets, the gates' inputs, the nets
   between them and the groups' tie nets). Run the project's own checks on
   the ECO's netlist and parasitics too. ECO 1's configuration and its
   ``eco-checks`` target at release 1.2 (commit a7ccd05) are a model of
   both.

``make eco-spare-reuse`` shows the edit stage on a database that already
carries an ECO: it makes ECO 1's edits again on release 1.2's ECO'd top
(``ECO_REUSE_FROM``, by default ``/var/cache/plinth/rel12``), passes when the
stage finds ECO 1's 11 spares in use and takes none of them, and fails its
check when the skip is turned off (``ECO_SKIP_USED=0``) (run record
"Spares in use, and the ECO method again").

The demo edit list (``eco/spare_reuse_demo.json``, ECO 1's four edits)
names nets of the top's netlist before release 2.1, so run the ECO targets
with it at commit b4b1e2a, the last commit on release 2.0's layout. There,
on release 2.0's base, ``make eco-gds`` chose its spares and then stopped,
because a net that the edits change (``_12820_``) is wired on M6 and M7,
which the method holds. Three of the four edits would also have missed
setup there (-137.9, -83.3 and -25.2 ps on estimated wires), since ECO 1
is already in the RTL and its old edits no longer fit the logic. An ECO on
a routed base must therefore change nets that stay below M6, or let its
route stage take those layers and drop M6 to M7 from ``[frozen]``.

Hand-off of an ECO'd top
------------------------

``make handoff-eco`` writes the ECO'd top's files beside the base's.
``build/handoff/plinth_sre_eco/`` holds its GDS, netlist and SPEF at the
three corners, and ``build/handoff/views/plinth_sre_eco/`` its LEF, Liberty
at the three corners, an SDC for each mode and grade
(``plinth_sre_MODE_GRADE.sdc``, as the base's) and the three pin order
files. Each SDC is checked at SS and FF on the ECO's netlist with the
grade's core period. The demo edit list cannot make an ECO'd top on release
2.0's base (above), so the rule was run there with the base's own routed
top standing in for one: its six SDC files equal the base's line for line.
The files have the same names as the base's, since the module is still
``plinth_sre``, so take one set or the other into the chip. The lane's
files are those of the base. The LEF and the pin files must stay equal to
the base's in ``views/plinth_sre``, because the ECO keeps outline, pins and
pin order, and the ECO's sign-off configuration should compare them, as ECO
1's did with ``[[rebuilt]]`` entries. The ECO'd top of ECO 1 and its
hand-off folders belong to release 1.2 (commit a7ccd05).
