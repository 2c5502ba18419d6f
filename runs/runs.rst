====
Runs
====

One row for each run that decided something. Lane 3 and top 13 to 14 are at commit 0b95c48 or its parent flow state; lane 4 and top 15 to 19 are recorded in ``second_pass.rst``; run 19 is at commit 101231e, run 20 at c8cb005 (``third_pass.rst``); run 21 at fbd7c46 (``gating_pass.rst``); trial 22a in the working tree and run 22 at e40df57 from a clean checkout (``hold_cells.rst``); the release run of 1.1 at 074a67c; lane 23, top 23, ECO 1, the release runs of 1.2 and 2.0, the recordings, the read-path trial, the second release run of 2.0, the ingress-check forms and the runs of 2.1 at the commits that their rows name. Timing is the flow's own at SS
(setup) and FF (hold) with 5% derates and the specification's uncertainty,
unless the row says sign-off. Figures that depend on the SRAM views rest on
typical-only Liberty derated by 10% and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 18 14 10 9 9 10 10 8 12

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - lane 1, first synthesis
     - placement
     - +31.5
     - 0
     - -7.6 (no tree)
     - not routed
     - not run
     - 24,578
     - 6,673 incl. macros
   * - lane 2, outline 154.71 x 86.4 um
     - GDS
     - +30.9
     - 0
     - +13.9
     - 0
     - 0
     - 27,432 placed
     - 4,256 cells
   * - lane 3, sign-off (`lane-signoff`)
     - sign-off
     - +67.3
     - 0
     - +14.1
     - 0
     - 0
     - 27,902 placed
     - see record
   * - top 1, first placement
     - placement
     - +86.0
     - 0
     - +12.4 (ideal)
     - 1,329 edges
     - not run
     - 41,471
     - 6,850
   * - top 2, fenced egress, wider bands
     - global route
     - +56.9
     - 0
     - +29.1
     - 17 tracks
     - not run
     - 
     - 
   * - top 13, balanced trees
     - GDS
     - +98.2
     - 0
     - +9.8 (shift FF)
     - 31 tracks
     - 0
     - 44,683
     - 6,923
   * - top 14, test_mode buffered
     - GDS
     - +6.5
     - 0
     - +2.7
     - not read
     - 0
     - 
     - 
   * - top 15, every port buffered
     - GDS
     - +38.0
     - 0
     - +11.5
     - not read
     - 0
     - 
     - 
   * - top 17, reset bypass kept apart
     - GDS
     - +29.5
     - 0
     - +10.1
     - 59 tracks
     - 0
     - 
     - 
   * - top 17, flat timing on sign-off parasitics
     - flat timing
     - +40.9
     - 0
     - -10.0 (ingress ports, TNS -2,420)
     - 
     - 
     - 
     - 
   * - top 18, lane clock pins delayed by ECO
     - GDS
     - +29.5
     - 0
     - +10.1
     - 59 tracks
     - 0 (router)
     - 
     - 
   * - lane 4, sign-off (whole, PASS)
     - sign-off
     - +67.3
     - 0
     - +14.1
     - 0
     - 0
     - 27,902 placed
     - 4,314 cells
   * - top 18, sign-off (whole, PASS)
     - sign-off
     - +41.3
     - 0
     - +9.6
     - 0
     - 0
     - 46,096 placed
     - 6,972 cells
   * - top 18, flat timing on sign-off parasitics
     - flat timing
     - +40.9
     - 0
     - +9.4
     - 
     - 
     - 
     - 
   * - top 19, six scan chains, flow
     - GDS
     - +32.3
     - 0
     - +11.1
     - 
     - 0 (router)
     - 
     - 
   * - lane 5 and top 19, sign-off (whole, PASS)
     - sign-off
     - +46.9
     - 0
     - +9.8
     - 0
     - 0
     - 47,114 placed
     - 7,041 cells
   * - top 19, flat timing on sign-off parasitics
     - flat timing
     - +44.1
     - 0
     - +7.9
     - 
     - 
     - 
     - 

   * - lane 6, widened to 160.974 um, flow
     - GDS
     - +35.7
     - 0
     - +12.5
     - 0
     - 0
     - 27,417 placed
     - 4,270 cells
   * - top 20a, collar selects timed, builder's lane views, flow
     - GDS
     - +5.0
     - 0
     - +10.9
     - 0
     - 0
     - 
     - 
   * - top 20a, sign-off slack only
     - sign-off
     - +23.1
     - 0
     - +10.0
     - 
     - 
     - 
     - 
   * - top 20, BIST latency 6, 20 ps setup kept on global routes, flow
     - GDS
     - +85.7
     - 0
     - +10.5
     - 0
     - 0
     - 
     - 
   * - lane 6 and top 20, sign-off (whole, PASS)
     - sign-off
     - +46.2 lane, +98.9 top
     - 0
     - +12.3 lane, +10.3 top
     - 0
     - 0
     - 27,417 and 47,079 placed
     - 4,270 and 7,102 cells
   * - top 20, flat timing on sign-off parasitics
     - flat timing
     - +42.4
     - 0
     - +6.6
     - 
     - 
     - 
     - 

   * - lane 7, clock gates of up to 8 flops, release 1.0 outline, flow
     - GDS
     - +27.0
     - 0
     - +13.1
     - 0
     - 0
     - 27,303 placed
     - 7,632 (55%)
   * - lane 8, gates of up to 32 flops, gate groups stitched together, flow
     - GDS
     - +38.2
     - 0
     - +10.5
     - 0
     - 0
     - 24,654 placed
     - 7,251 (52%)
   * - lane 21, 155.412 um outline, port buffers at gate enables, sign-off (whole, PASS)
     - sign-off
     - +50.1
     - 0
     - +10.1
     - 0
     - 0
     - 24,991 placed
     - 7,280 (54.2%)
   * - top 21a, first gated strip on lane 21, sign-off groups
     - sign-off groups
     - +51.6 (flow)
     - 0
     - +6.4 (flow)
     - 0
     - 0
     - 40,352 placed
     - SRAM clocks gated, 301 slew pins
   * - top 21b, electrical repair on global routes, flow
     - GDS
     - +51.6
     - 0
     - -3.1
     - 0
     - 0
     - 54,241 placed
     - 13,097 buffers added, dropped
   * - top 21, slew ECO in the route stage, sign-off (whole, PASS)
     - sign-off
     - +101.4
     - 0
     - +6.9
     - 0
     - 0
     - 40,353 placed
     - 6,482 cells
   * - run 21, flat timing on sign-off parasitics
     - flat timing
     - +48.4
     - 0
     - +6.9
     - 
     - 
     - 
     - 
   * - top 22a, hold repair with delay cells (``hold_cells.rst``), flow and sign-off groups
     - GDS
     - +120.2
     - 0
     - +6.4
     - 0
     - 0
     - 37,517 placed
     - 6,234 cells; hold buffers 7.47%
   * - top 22, clean checkout of e40df57, sign-off whole with ``--record``
     - sign-off
     - +120.7
     - 0
     - +6.4
     - 0
     - 0
     - 37,517 placed
     - 6,234 cells; power, ir, levels and goals could not run (no lane report) and were run again with ``--only``
   * - run 22, flat timing on sign-off parasitics
     - flat timing
     - +48.4
     - 0
     - +2.4
     - 
     - 
     - 
     - 
   * - release 1.1, clean checkout of 074a67c, sign-off ``--release``, both levels (PASS)
     - sign-off
     - +50.1 lane, +120.7 top
     - 0
     - +10.1 lane, +6.4 top
     - 0
     - 0
     - 137,481 placed, all levels
     - 6,234 cells (top); flat +48.4 / +2.4
   * - lane 23, spare groups in, working tree at 1b793d6, sign-off with ``--record``
     - sign-off
     - +47.3
     - 0
     - +9.8
     - 0
     - 0
     - 25,200 placed, 247 spares
     - 4,099 cells
   * - top 23, spare groups and weight check margin, flow at 6e639d2
     - GDS
     - +116.3
     - 0
     - +3.3
     - 0
     - 0
     - 37,663 placed, 377 spares
     - 6,147 cells
   * - ECO 1 on top 23, flow stages at 58e0eff (``eco1.rst``)
     - GDS
     - +48.2
     - 0
     - +3.3
     - 0
     - 0
     - 37,663 placed, 11 spares used
     - 33 nets routed again
   * - release 1.2, clean checkout of 02e7c86, sign-off ``--release``, lane and top base (PASS)
     - sign-off
     - +47.3 lane, +116.9 top
     - 0
     - +9.8 lane, +3.4 top
     - 0
     - 0
     - 138,463 placed, all levels
     - 6,147 cells (top); flat +47.1 / +3.3
   * - release 1.2, ECO 1 sign-off ``--release``
     - sign-off
     - +53.6
     - 0
     - +3.4
     - 0
     - 0
     - 37,663 placed (top)
     - FAIL on ``record`` alone (no row yet), 31 checks passed; frozen 0 changes, 33 nets rerouted
   * - release 1.2, ECO 1 sign-off with ``--record`` on the release build of 02e7c86 (PASS)
     - sign-off
     - +53.6
     - 0
     - +3.4
     - 0
     - 0
     - 37,663 placed (top)
     - wrote the ECO's rows of ``signoff.csv``
   * - release 1.2, top base sign-off with ``--record`` on the release build of 02e7c86 (PASS)
     - sign-off
     - +116.9
     - 0
     - +3.4
     - 0
     - 0
     - 37,663 placed (top)
     - wrote the top's rows of ``signoff.csv`` in place of release 1.1's
   * - release 1.2, clean checkout of a7ccd05, ``make -k signoff SIGNOFF_ARGS=--release``, lane, top base and ECO 1 (PASS, PASS, PASS)
     - sign-off
     - +47.3 lane, +116.9 top, +53.6 ECO
     - 0
     - +9.8 lane, +3.4 top and ECO
     - 0
     - 0
     - 138,463 placed, all levels
     - figures of 02e7c86's run again; ECO ``record`` and ``frozen`` pass; every own check passes on base and ECO
   * - release 2.0, integration run of 36af278, sign-off ``--record`` of sre_lane, plinth_sre, sre_lane_1g, plinth_sre_1g (PASS, PASS, PASS, PASS)
     - sign-off
     - 1 GHz: +72.2 lane, +41.6 top, flat +36.1; 900 MHz: +183.2, +152.6, flat +147.1
     - 0
     - +9.2 lane, +8.1 top, flat +8.2
     - 0
     - 0
     - 139,282 placed, all levels
     - wrote the rows of all four configurations; own checks pass but ``check-read-path``
   * - read-path trial, 6b49cdb with ``runs/read_path_fix.patch``, lane sign-off at 1 GHz (FAIL on ``rebuilt`` and ``record`` only)
     - sign-off
     - +38.3 lane
     - 0
     - +10.7 lane
     - 0
     - 0
     - 25,296 placed (lane)
     - counts from the L4 registers: ``check-read-path`` passes on the flow's netlists, pick +43.8 ps
   * - read-path fix, integration run on the trial build, branch ``read-path-trial`` (8d2ca42, views 17f18c7), sign-off ``--record`` of all four configurations (PASS, PASS, PASS, PASS)
     - sign-off
     - 1 GHz: +38.3 lane, +67.2 top, flat +33.9; 900 MHz: +149.3, +178.2
     - 0
     - +10.7 lane, +2.1 top, flat -1.1 in shift
     - 0
     - 0
     - 139,226 placed, all levels
     - ``check-read-path`` passes; ``check-flat-timing`` fails on two CSR hold paths in shift at FF; rows in 3e9f9b3
   * - release 2.0, clean checkout of 6b49cdb, ``make -j2 signoff SIGNOFF_ARGS=--release``, four configurations (PASS, PASS, PASS, PASS)
     - sign-off
     - 1 GHz: +72.2 lane, +41.6 top, flat +36.1; 900 MHz: +183.2, +152.6, flat +147.1
     - 0
     - +9.2 lane, +8.1 top, flat +8.2
     - 0
     - 0
     - 139,282 placed, all levels
     - the integration run's figures again, on a layout equal to it; every own check passes but ``check-read-path``; a second build of 6b49cdb gave equal hand-off files
   * - read-path fix with the top's hold stage after routing (67bda08), top ``signoff run --only parasitics,slack`` at both grades and ``make check-flat-timing``
     - sign-off
     - 1 GHz: +67.2 top, flat +33.9; 900 MHz: +178.2, flat +144.9
     - 0
     - +9.3 top, flat +7.3 in shift
     - 0
     - 0
     - 139,244 placed, all levels
     - 18 delay cells after routing; flat timing passes at both grades
   * - release 2.0, clean checkout of ff2c912, ``make -j2 signoff SIGNOFF_ARGS=--release``, four configurations (PASS, PASS, PASS, PASS)
     - sign-off
     - 1 GHz: +38.3 lane, +67.2 top, flat +33.9; 900 MHz: +149.3, +178.2, flat +144.9
     - 0
     - +10.7 lane, +9.3 top, flat +7.3
     - 0
     - 0
     - 139,244 placed, all levels
     - every own check passes, ``check-read-path`` included; a second build of ff2c912 gave equal hand-off files
   * - ingress checks, form 1 (78854e2 to 361c77e), top flow at 4 threads
     - detailed route
     - +56.2 place, +6.1 tree, +12.4 global route, +11.9 routed
     - 0
     - +10.3
     - 0
     - not run
     - 
     - stopped; checks at the port with the match's priority chain and the port valid on the check paths
   * - ingress checks, form 2, working tree
     - global route
     - +70.6 place, +3.3 tree, +15.2
     - 0
     - +8.1
     - 0
     - not run
     - 
     - stopped; full-adder weight count limits after the tree
   * - ingress checks, form 3, working tree
     - global route
     - +77.3 place, +2.9 tree, -66.4
     - -528.7
     - +10.6
     - 0
     - not run
     - 
     - stopped; a transport path from bank 3 to lane 3 at global route, not traced
   * - ingress checks, form 4 (87d021c), clean clone of 5338c18
     - GDS
     - +55.4 place, +8.6 tree, +13.9 global route, +18.9 routed
     - 0
     - +8.4
     - 0
     - 0
     - 40,786 placed (top)
     - the build of the integration run below
   * - release 2.1, integration run on the build of 5338c18 with views 957f31f, sign-off ``--record`` of all four configurations (PASS, PASS, PASS, PASS)
     - sign-off
     - 1 GHz: +38.3 lane, +22.3 top, flat +15.3; 900 MHz: +149.3, +133.3, flat +126.3
     - 0
     - +10.7 lane, +8.3 top, flat +8.4
     - 0
     - 0
     - 141,970 placed, all levels
     - every own check passes; rows in 28d4ace
   * - release 2.1, clean clone built at 5338c18 and moved to 76f8ca0, ``make -j2 signoff SIGNOFF_ARGS=--release``, four configurations (PASS, PASS, PASS, PASS)
     - sign-off
     - the integration run's figures
     - 0
     - +10.7 lane, +8.3 top, flat +8.4
     - 0
     - 0
     - 141,970 placed, all levels
     - every own check passes; its 35 hand-off files equal the integration run's
   * - release 2.2, first build in a clean clone of b5b197c (STATUS.ingress_open rises with the streams)
     - hold stage after routing
     - +51.2 global route (flow)
     - 0
     - +9.0 global route (flow)
     - 0
     - 0
     - 40,476 placed (top)
     - stopped: the hold stage took the output port ``s_axi_rdata[19]`` (+5.9 ps) for a register input; the same in the build below
   * - release 2.2, integration build (2.1's release build, top laid out again at 63db463), sign-off ``--record`` of both tops limited to the recorded checks (9 of 9 passed at each grade)
     - sign-off
     - 1 GHz: +38.3 lane (2.1), +45.5 top, flat +33.9; 900 MHz: +149.3, +156.5, flat +144.9
     - 0
     - +10.7 lane, +8.2 top, flat +5.5
     - 0
     - 0
     - 141,660 placed, all levels
     - hold stage adds no cell; rows in f095b9d
   * - release 2.2, clean clone built at 63db463, lanes at a9db445 and tops at f095b9d with ``--release``
     - sign-off
     - the integration run's figures
     - 0
     - +10.7 lane, +8.2 top, flat +5.5
     - 0
     - 0
     - 141,660 placed, all levels
     - every own check passes; its 35 hand-off files equal the integration run's

Records: `lane_first_pass.rst`, `top_first_pass.rst`, `bench_and_mutants.rst`, `second_pass.rst`,
`third_pass.rst`, `extraction.rst`, `gating_pass.rst`, `hold_cells.rst`, `idle_power.rst`, `signoff_excerpts.rst`, `bist_record.rst`, `read_path.rst`, `worst_paths.rst`, `eco1.rst`,
and for release 2.0 `lane_1g_rtl.rst`, `top_1g_rtl.rst`, `top_grid_1g.rst`, `eco_spare_reuse.rst`, `reproducible_layout.rst` and `read_path_fix.rst`, for release 2.1 `ingress_checks.rst`, and for release 2.2 `status_open.rst`.
