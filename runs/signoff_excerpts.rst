==========================
Sign-off report excerpts
==========================

Release runs of 1.1
===================

The release runs of commit 074a67c, from ``make signoff
SIGNOFF_ARGS=--release SIGNOFF_JOBS=8`` in a clean checkout with an empty
build folder, where the lock check found the locked files. Both levels were
built to GDS in that checkout before the runs.

Lane, ``signoff run -j 8 signoff/sre_lane.toml --release``::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 19 s
   PASS  size         2 of 2 items passed, 24 s
   PASS  structure    7 of 7 items passed, 25 s
   PASS  grid         7 of 7 items passed, 43 s
   PASS  lvs          7 of 7 items passed, 72 s
   PASS  equiv        6 of 6 items passed, 92 s
   PASS  crossings    4 of 4 items passed, 140 s
   PASS  bench        15 of 15 items passed, 156 s
   PASS  parasitics   3 of 3 items passed, 172 s
   PASS  electrical   19 of 19 items passed, 172 s
   PASS  slack        54 of 54 items passed, 173 s
   PASS  corners      14 of 14 items passed, 173 s
   PASS  routing      6 of 6 items passed, 191 s
   PASS  coverage     3 of 3 items passed, 241 s
   PASS  macros       11 of 11 items passed, 322 s
   PASS  exceptions   3 of 3 items passed, 429 s
   PASS  clocks       15 of 15 items passed, 429 s
   PASS  constrained  26 of 26 items passed, 429 s
   PASS  sdc          29 of 29 items passed, 430 s
   PASS  gatesim      24 of 24 items passed, 487 s
   PASS  drc          3 of 3 items passed, 504 s
   PASS  power        3 of 3 items passed, 550 s
   PASS  rtl          7 of 7 items passed, 600 s
   PASS  ir           2 of 2 items passed, 628 s
   PASS  mutants      2 of 2 items passed, 632 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sre_lane: 30 passed; not applicable: frozen, antenna, levels, faults

Notes of that run on the DRC sample, the RTL check and the mutants::

   note: the deck ran on 36 of the die's 144 windows; --seed draws others
   note: 14214 markers lie in 11 rules that stock blocks break too, and are not judged
   note: not a full proof: 102 of 18480 compare points rest on 20000 random cycles
   note: survivor 34 (all): rtl/sre_popcount_prefix.sv:28
   note: survivor 95 (control): rtl/sre_lane.sv:669

Top, ``signoff run -j 8 signoff/plinth_sre.toml --release``::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      10 of 10 items passed, 3 s
   PASS  design       14 of 14 items passed, 4 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 32 s
   PASS  bench        16 of 16 items passed, 32 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  placement    4 of 4 items passed, 47 s
   PASS  grid         7 of 7 items passed, 68 s
   PASS  crossings    6 of 6 items passed, 73 s
   PASS  coverage     3 of 3 items passed, 83 s
   PASS  equiv        6 of 6 items passed, 271 s
   PASS  parasitics   3 of 3 items passed, 351 s
   PASS  macros       11 of 11 items passed, 351 s
   PASS  electrical   19 of 19 items passed, 353 s
   PASS  slack        54 of 54 items passed, 357 s
   PASS  corners      14 of 14 items passed, 357 s
   PASS  lvs          7 of 7 items passed, 470 s
   PASS  rtl          6 of 6 items passed, 506 s
   PASS  routing      6 of 6 items passed, 555 s
   PASS  power        4 of 4 items passed, 761 s
   PASS  gatesim      24 of 24 items passed, 826 s
   PASS  ir           2 of 2 items passed, 950 s
   PASS  drc          3 of 3 items passed, 2446 s
   PASS  mutants      2 of 2 items passed, 2481 s
   PASS  exceptions   3 of 3 items passed, 2744 s
   PASS  clocks       21 of 21 items passed, 2744 s
   PASS  constrained  26 of 26 items passed, 2745 s
   PASS  sdc          30 of 30 items passed, 2746 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS plinth_sre: 31 passed; not applicable: frozen, antenna, faults

Notes of that run on the DRC sample and the mutants::

   note: the deck ran on 195 of the die's 975 windows; --seed draws others
   note: 104000 markers lie in 12 rules that stock blocks break too, and are not judged
   note: survivor 27 (all): rtl/sre_lane.sv:275

Run 22's recording of the top (commit e40df57, clean checkout) first ran
whole with ``--record`` while the lane's report was missing, since the
lane's run in that checkout had been started with ``--release --record``
and stopped with ``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``. Its power, ir and levels checks
then failed with ``there is no file build/signoff/sre_lane/report.json``
and the rest passed. After a lane run (``SIGNOFF PASS sre_lane``), ``signoff
run signoff/plinth_sre.toml --only power,ir,levels,goals --record`` passed
power, ir and levels and wrote ``power_mw`` (151.118) to the record; its
goals check failed only on the figures that the other groups measure.

Release 1.0 and run 20
======================

Verdict lines of the whole sign-off runs of run 20, each with ``--record``,
from a clean checkout at commit c8cb005 (``make signoff SIGNOFF_ARGS=--record``).
The checkout had no lock at hand, so the lock check had nothing to compare
with and reads N/A here (its line named the missing lock folder, whose path
is left out below); the release runs below ran it.

Lane, ``signoff run -j 4 signoff/sre_lane.toml --record``::

   N/A   lock         there is no [lock folder], so nothing was compared
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 25 s
   PASS  structure    7 of 7 items passed, 26 s
   PASS  placement    4 of 4 items passed, 46 s
   PASS  lvs          7 of 7 items passed, 87 s
   PASS  crossings    4 of 4 items passed, 109 s
   PASS  grid         7 of 7 items passed, 155 s
   PASS  equiv        6 of 6 items passed, 209 s
   PASS  routing      6 of 6 items passed, 245 s
   PASS  coverage     3 of 3 items passed, 429 s
   PASS  macros       11 of 11 items passed, 459 s
   PASS  parasitics   3 of 3 items passed, 510 s
   PASS  electrical   19 of 19 items passed, 511 s
   PASS  slack        54 of 54 items passed, 511 s
   PASS  corners      14 of 14 items passed, 511 s
   PASS  power        3 of 3 items passed, 558 s
   PASS  bench        15 of 15 items passed, 585 s
   PASS  ir           2 of 2 items passed, 691 s
   PASS  rtl          7 of 7 items passed, 698 s
   PASS  exceptions   3 of 3 items passed, 798 s
   PASS  constrained  26 of 26 items passed, 798 s
   PASS  clocks       15 of 15 items passed, 798 s
   PASS  sdc          29 of 29 items passed, 798 s
   PASS  drc          3 of 3 items passed, 848 s
   PASS  gatesim      24 of 24 items passed, 859 s
   PASS  mutants      2 of 2 items passed, 923 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sre_lane: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Top, ``signoff run -j 4 signoff/plinth_sre.toml --record``::

   N/A   lock         there is no [lock folder], so nothing was compared
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      10 of 10 items passed, 2 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 25 s
   PASS  structure    7 of 7 items passed, 26 s
   PASS  crossings    6 of 6 items passed, 55 s
   PASS  equiv        6 of 6 items passed, 104 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 304 s
   PASS  grid         7 of 7 items passed, 356 s
   PASS  bench        16 of 16 items passed, 510 s
   PASS  coverage     3 of 3 items passed, 527 s
   PASS  rtl          7 of 7 items passed, 576 s
   PASS  parasitics   3 of 3 items passed, 642 s
   PASS  electrical   19 of 19 items passed, 643 s
   PASS  slack        54 of 54 items passed, 644 s
   PASS  corners      14 of 14 items passed, 645 s
   PASS  power        4 of 4 items passed, 683 s
   PASS  macros       11 of 11 items passed, 714 s
   PASS  lvs          7 of 7 items passed, 722 s
   PASS  routing      6 of 6 items passed, 990 s
   PASS  ir           2 of 2 items passed, 1276 s
   PASS  gatesim      24 of 24 items passed, 1812 s
   PASS  mutants      2 of 2 items passed, 4688 s
   PASS  drc          3 of 3 items passed, 4694 s
   PASS  exceptions   3 of 3 items passed, 5605 s
   PASS  clocks       21 of 21 items passed, 5605 s
   PASS  constrained  26 of 26 items passed, 5606 s
   PASS  sdc          30 of 30 items passed, 5606 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS plinth_sre: 29 passed; not applicable: lock, frozen, antenna, faults, record

Release runs of 1.0
===================

The release runs of commit 9d9db45, from a clean checkout with the lock at
hand (``make signoff SIGNOFF_ARGS=--release``).

Lane, ``signoff run -j 4 signoff/sre_lane.toml --release``::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  structure    7 of 7 items passed, 18 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 57 s
   PASS  equiv        6 of 6 items passed, 58 s
   PASS  crossings    4 of 4 items passed, 60 s
   PASS  lvs          7 of 7 items passed, 78 s
   PASS  grid         7 of 7 items passed, 89 s
   PASS  bench        15 of 15 items passed, 202 s
   PASS  power        3 of 3 items passed, 347 s
   PASS  macros       11 of 11 items passed, 393 s
   PASS  rtl          7 of 7 items passed, 447 s
   PASS  routing      6 of 6 items passed, 448 s
   PASS  coverage     3 of 3 items passed, 449 s
   PASS  parasitics   3 of 3 items passed, 501 s
   PASS  electrical   19 of 19 items passed, 502 s
   PASS  slack        54 of 54 items passed, 502 s
   PASS  corners      14 of 14 items passed, 502 s
   PASS  ir           2 of 2 items passed, 505 s
   PASS  constrained  26 of 26 items passed, 722 s
   PASS  exceptions   3 of 3 items passed, 722 s
   PASS  clocks       15 of 15 items passed, 722 s
   PASS  sdc          29 of 29 items passed, 722 s
   PASS  drc          3 of 3 items passed, 748 s
   PASS  gatesim      24 of 24 items passed, 768 s
   PASS  mutants      2 of 2 items passed, 824 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS sre_lane: 30 passed; not applicable: frozen, antenna, levels, faults

Top, ``signoff run -j 4 signoff/plinth_sre.toml --release``::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      10 of 10 items passed, 2 s
   PASS  design       14 of 14 items passed, 3 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 33 s
   PASS  structure    7 of 7 items passed, 35 s
   PASS  grid         7 of 7 items passed, 94 s
   PASS  placement    4 of 4 items passed, 276 s
   PASS  crossings    6 of 6 items passed, 277 s
   PASS  equiv        6 of 6 items passed, 282 s
   PASS  bench        16 of 16 items passed, 502 s
   PASS  lvs          7 of 7 items passed, 534 s
   PASS  rtl          7 of 7 items passed, 820 s
   PASS  electrical   19 of 19 items passed, 912 s
   PASS  parasitics   3 of 3 items passed, 913 s
   PASS  macros       11 of 11 items passed, 913 s
   PASS  slack        54 of 54 items passed, 916 s
   PASS  corners      14 of 14 items passed, 916 s
   PASS  coverage     3 of 3 items passed, 918 s
   PASS  routing      6 of 6 items passed, 1084 s
   PASS  power        4 of 4 items passed, 1538 s
   PASS  ir           2 of 2 items passed, 1717 s
   PASS  gatesim      24 of 24 items passed, 1903 s
   PASS  mutants      2 of 2 items passed, 4728 s
   PASS  drc          3 of 3 items passed, 4768 s
   PASS  exceptions   3 of 3 items passed, 5860 s
   PASS  clocks       21 of 21 items passed, 5860 s
   PASS  constrained  26 of 26 items passed, 5860 s
   PASS  sdc          30 of 30 items passed, 5861 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS plinth_sre: 31 passed; not applicable: frozen, antenna, faults

