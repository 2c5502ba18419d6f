==========================
Sign-off report excerpts
==========================

Verdict lines of the whole sign-off runs of run 19, each with ``--record``,
at commit 101231e, whose design files, constraints and layout scripts equal
those of 061b8b3 (the make rules since order the two runs).

Lane, ``signoff run -j 4 signoff/sre_lane.toml --record``::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 21 s
   PASS  structure    7 of 7 items passed, 22 s
   PASS  lvs          7 of 7 items passed, 98 s
   N/A   antenna      the kit has no antenna rules
   PASS  routing      6 of 6 items passed, 245 s
   PASS  grid         7 of 7 items passed, 329 s
   PASS  placement    4 of 4 items passed, 331 s
   PASS  crossings    4 of 4 items passed, 481 s
   PASS  equiv        6 of 6 items passed, 520 s
   PASS  bench        15 of 15 items passed, 559 s
   PASS  macros       11 of 11 items passed, 580 s
   PASS  electrical   19 of 19 items passed, 625 s
   PASS  parasitics   3 of 3 items passed, 625 s
   PASS  corners      14 of 14 items passed, 626 s
   PASS  slack        54 of 54 items passed, 627 s
   PASS  coverage     3 of 3 items passed, 629 s
   PASS  power        3 of 3 items passed, 676 s
   PASS  rtl          7 of 7 items passed, 743 s
   PASS  ir           2 of 2 items passed, 916 s
   PASS  exceptions   3 of 3 items passed, 938 s
   PASS  constrained  26 of 26 items passed, 939 s
   PASS  clocks       15 of 15 items passed, 939 s
   PASS  sdc          29 of 29 items passed, 939 s
   PASS  gatesim      24 of 24 items passed, 1047 s
   PASS  drc          3 of 3 items passed, 1128 s
   PASS  mutants      2 of 2 items passed, 1199 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sre_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Top, ``signoff run -j 8 signoff/plinth_sre.toml --record``::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 31 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 44 s
   PASS  placement    4 of 4 items passed, 47 s
   PASS  structure    7 of 7 items passed, 49 s
   PASS  grid         7 of 7 items passed, 74 s
   PASS  crossings    6 of 6 items passed, 90 s
   PASS  coverage     3 of 3 items passed, 90 s
   PASS  equiv        6 of 6 items passed, 317 s
   PASS  parasitics   3 of 3 items passed, 454 s
   PASS  electrical   19 of 19 items passed, 454 s
   PASS  slack        54 of 54 items passed, 456 s
   PASS  corners      14 of 14 items passed, 456 s
   PASS  macros       11 of 11 items passed, 511 s
   PASS  lvs          7 of 7 items passed, 540 s
   PASS  power        4 of 4 items passed, 607 s
   PASS  routing      6 of 6 items passed, 618 s
   PASS  rtl          7 of 7 items passed, 737 s
   PASS  gatesim      24 of 24 items passed, 835 s
   PASS  ir           2 of 2 items passed, 859 s
   PASS  mutants      2 of 2 items passed, 2556 s
   PASS  drc          3 of 3 items passed, 2670 s
   PASS  exceptions   3 of 3 items passed, 3567 s
   PASS  clocks       21 of 21 items passed, 3567 s
   PASS  constrained  26 of 26 items passed, 3567 s
   PASS  sdc          30 of 30 items passed, 3570 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS plinth_sre: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Notes the top's run printed beside its verdicts, in part::

   note: paths that touch fakeram7_256x34 are estimates: the timing views are typical only
   note: timed by the project's Liberty views as given, not flat: sre_lane
   note: activity comes from a run without cell delays, so glitch power is left out
   note: the power of fakeram7_256x34 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   note: not a full proof: 10 of 29364 compare points rest on 20000 random cycles (g_bank[1].u_bank.entries[396], g_bank[1].u_bank.entries[397], g_bank[1].u_bank.entries[455] and 7 more)
   note: static, with ideal supplies: VDD over its 69 pin shapes on M7; VSS over its 69 pin shapes on M7
   note: the deck ran on 195 of the die's 975 windows; --seed draws others
   note: 98805 markers lie in 12 rules that stock blocks break too, and are not judged

Figures of the top's run (``runs/signoff.csv``): setup slack 46.9 ps (func
and bist at SS), hold slack 9.8 ps (FF), 47,114 placed cells of the top's
own, 191.4 mW on the workload (169.0 mW of it in the macros, from their
typical-only views, so an estimate), static IR drop 1.28% against 1.5%,
clock skew 47 ps and port skew 14 ps at the top's registers.

The same runs on the top with seven scan chains (run 18, commit 1c3f9c6)
also passed whole: setup 41.3 ps, hold 9.6 ps, 46,096 placed cells.
