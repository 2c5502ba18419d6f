==========================
Sign-off report excerpts
==========================

Verdict lines of the whole sign-off runs at commit 0b95c48 (the configuration entries added after it are not in these runs).

Lane, ``signoff run -j 4 signoff/sre_lane.toml --record``::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 17 s
   PASS  structure    7 of 7 items passed, 17 s
   PASS  placement    4 of 4 items passed, 26 s
   PASS  equiv        6 of 6 items passed, 84 s
   PASS  crossings    4 of 4 items passed, 143 s
   PASS  grid         7 of 7 items passed, 157 s
   PASS  lvs          7 of 7 items passed, 279 s
   PASS  macros       11 of 11 items passed, 368 s
   PASS  routing      6 of 6 items passed, 473 s
   PASS  bench        15 of 15 items passed, 473 s
   PASS  parasitics   3 of 3 items passed, 493 s
   PASS  electrical   19 of 19 items passed, 494 s
   PASS  corners      14 of 14 items passed, 494 s
   PASS  slack        54 of 54 items passed, 494 s
   PASS  coverage     3 of 3 items passed, 606 s
   PASS  rtl          7 of 7 items passed, 670 s
   PASS  power        3 of 3 items passed, 673 s
   PASS  constrained  26 of 26 items passed, 748 s
   PASS  clocks       15 of 15 items passed, 748 s
   PASS  exceptions   3 of 3 items passed, 748 s
   PASS  sdc          29 of 29 items passed, 748 s
   PASS  ir           2 of 2 items passed, 806 s
   FAIL  gatesim      0 of 24 items passed, 848 s
   PASS  drc          3 of 3 items passed, 1001 s
   PASS  mutants      2 of 2 items passed, 1049 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL sre_lane (not signed off): 26 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Top, ``signoff run -j 4 signoff/plinth_sre.toml``, as far as it had run when the pass ended::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 25 s
   FAIL  structure    3 of 6 items passed, 27 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 58 s
   PASS  grid         7 of 7 items passed, 87 s
   FAIL  crossings    2 of 4 items passed, 405 s
   PASS  equiv        6 of 6 items passed, 467 s
   ERROR power        0 of 1 items passed, 514 s
   ERROR ir           0 of 1 items passed, 514 s
   PASS  lvs          7 of 7 items passed, 600 s
   PASS  macros       11 of 11 items passed, 670 s
   PASS  bench        16 of 16 items passed, 709 s
   PASS  rtl          7 of 7 items passed, 730 s
   PASS  coverage     3 of 3 items passed, 828 s
   PASS  routing      6 of 6 items passed, 861 s
   PASS  parasitics   3 of 3 items passed, 865 s
   FAIL  electrical   18 of 19 items passed, 865 s
   PASS  slack        54 of 54 items passed, 867 s
   PASS  corners      14 of 14 items passed, 867 s

Failing items, top::

   fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_0
   fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": s_axi_bresp[0], s_axi_rresp[0]
   fail unlisted/func: 24 crossings with no [[crossing]] entry: axi_rst_n (asynchronous) to u_axi_reset_sync.stage[0] (core_clk), core_rst_n (asynchronous) to u_core_reset_sync.stage[0] (core_clk
   error run: the workload test=workload fails on the final netlist: BENCH FAIL at cycle 3097: workload: macro 5 (u_lane0.g_sum[0].u_sum_sram.g_macro.u_macro) read 0 times for 1010 ops of its lan
   error run: the workload test=workload fails on the final netlist: BENCH FAIL at cycle 3097: workload: macro 5 (u_lane0.g_sum[0].u_sum_sram.g_macro.u_macro) read 0 times for 1010 ops of its lan
   fail port_buffers: 144 ports meet logic with no buffer or pad between: egr_ready, ing0_data[106], ing0_data[113], ing0_data[119], ing0_data[124] and 139 more
