==========================
Sign-off report excerpts
==========================

Verdict lines of the whole sign-off runs, each with ``--record``. The lane ran
on commit 561568f and the top on 1c3f9c6, which differs from it only by a
removed byte-code file.

Lane, ``signoff run -j 4 signoff/sre_lane.toml --record``::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  structure    7 of 7 items passed, 17 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 60 s
   PASS  lvs          7 of 7 items passed, 69 s
   PASS  rtl          7 of 7 items passed, 256 s
   PASS  equiv        6 of 6 items passed, 304 s
   PASS  grid         7 of 7 items passed, 311 s
   PASS  coverage     3 of 3 items passed, 314 s
   PASS  crossings    4 of 4 items passed, 372 s
   PASS  bench        15 of 15 items passed, 379 s
   PASS  electrical   19 of 19 items passed, 438 s
   PASS  parasitics   3 of 3 items passed, 439 s
   PASS  slack        54 of 54 items passed, 440 s
   PASS  corners      14 of 14 items passed, 440 s
   PASS  power        3 of 3 items passed, 531 s
   PASS  macros       11 of 11 items passed, 533 s
   PASS  routing      6 of 6 items passed, 574 s
   PASS  exceptions   3 of 3 items passed, 733 s
   PASS  constrained  26 of 26 items passed, 733 s
   PASS  clocks       15 of 15 items passed, 733 s
   PASS  sdc          29 of 29 items passed, 733 s
   PASS  ir           2 of 2 items passed, 746 s
   PASS  gatesim      24 of 24 items passed, 911 s
   PASS  drc          3 of 3 items passed, 936 s
   PASS  mutants      2 of 2 items passed, 985 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sre_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Top, ``signoff run -j 8 signoff/plinth_sre.toml --record``::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 34 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 49 s
   PASS  placement    4 of 4 items passed, 50 s
   PASS  structure    7 of 7 items passed, 53 s
   PASS  grid         7 of 7 items passed, 87 s
   PASS  coverage     3 of 3 items passed, 111 s
   PASS  crossings    6 of 6 items passed, 112 s
   PASS  equiv        6 of 6 items passed, 325 s
   PASS  macros       11 of 11 items passed, 368 s
   PASS  parasitics   3 of 3 items passed, 530 s
   PASS  electrical   19 of 19 items passed, 531 s
   PASS  slack        54 of 54 items passed, 533 s
   PASS  corners      14 of 14 items passed, 533 s
   PASS  lvs          7 of 7 items passed, 535 s
   PASS  rtl          7 of 7 items passed, 584 s
   PASS  routing      6 of 6 items passed, 616 s
   PASS  gatesim      24 of 24 items passed, 948 s
   PASS  power        4 of 4 items passed, 948 s
   PASS  ir           2 of 2 items passed, 1341 s
   PASS  mutants      2 of 2 items passed, 2568 s
   PASS  drc          3 of 3 items passed, 2635 s
   PASS  exceptions   3 of 3 items passed, 3442 s
   PASS  clocks       21 of 21 items passed, 3443 s
   PASS  constrained  26 of 26 items passed, 3443 s
   PASS  sdc          30 of 30 items passed, 3444 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS plinth_sre: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Notes the top's run printed beside its verdicts, in part::

   note: paths that touch fakeram7_256x34 are estimates: the timing views are typical only
   note: timed by the project's Liberty views as given, not flat: sre_lane
   note: not a full proof: 13 of 29364 compare points rest on 20000 random cycles (g_bank[0].u_bank.entries[314], g_bank[0].u_bank.entries[318], g_bank[0].u_bank.entries[327] and 10 more)
   note: activity comes from a run without cell delays, so glitch power is left out
   note: the power of fakeram7_256x34 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   note: static, with ideal supplies: VDD over its 69 pin shapes on M7; VSS over its 69 pin shapes on M7
   note: the deck ran on 195 of the die's 975 windows; --seed draws others
   note: 103638 markers lie in 13 rules that stock blocks break too, and are not judged

Figures of the top's run (``runs/signoff.csv``): setup slack 41.3 ps (func
and bist at SS), hold slack 9.6 ps (FF), 46,096 placed cells of the top's
own, 191.2 mW on the workload (168.9 mW of it in the macros, from their
typical-only views, so an estimate), static IR drop 1.28% against 1.5%,
clock skew 45 ps and port skew 26 ps at the top's registers.
