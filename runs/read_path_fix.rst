===============================
Read data into the group counts
===============================

``make check-read-path`` fails on release 2.0: the 32 ``rd_out`` bits of
the lane's bitmap macro reach the L3 group counts of the slot pick through
the forwarding select (an AO32 cell) and the count logic, besides their
own register ``s4_rd_bitmap``. The requirements ask that no BIST gate lies
between SRAM read data and its first functional register, shown from the
timing reports, and the plan's L4 row says the same. The select is
functional, not a BIST gate, but in the netlist it is a two-way mux on the
read data, the very shape of the collar mux that review finding C4 guards
against, so the check cannot tell the two apart. The rule of the check
(buffers and inverters only) stays, and the RTL has to meet it.

This record measures the fix on a trial build, then in a recorded
integration run, and then with a hold ECO stage on the routed top that
closes what that run left open. The first release run of 2.0 (6b49cdb)
had started when the trial was made, so it does not hold the fix.

Change
======

The change is commit 8d2ca42, on ``rtl/sre_lane.sv`` alone:

* The half counts of the stored bitmap (``sre_popcount``, a thermometer
  prefix over four groups of four) take the stored bits of L4, the output
  of the four-copy select between ``s4_rd_bitmap`` and ``s4_fwd_bits``,
  instead of the L3 select between the macro's read data and the
  forwarded bitmap.
* The 58 count registers ``s4_span_one`` to ``s4_span_four`` go; the pick
  reads the counts combinationally in L4, with the same bits kept. The
  assertion ``a_span`` still checks each count bit against
  ``$countones`` of the stored bitmap of L4.
* The read data now reaches ``s4_rd_bitmap`` alone, so ``rd_out`` of every
  macro drives only its register.

This is trial 1 of the run record "Lane RTL for the 1 GHz grade" (one
group prefix shared by the four values, counted in L4), which that record
gives as 82.6 ps at placement against 109.2 ps for the count begun in L3.

Runs
====

The trial ran in a working tree of 6b49cdb with the change applied and a
build folder of its own, at 4 threads, beside release 2.0's release run:
``make lane-grt``, then ``make signoff-views`` (both levels to GDS and the
hand-off), then ``CORE_PERIOD_PS=1000 signoff run
signoff/sre_lane_1g.toml -j 3``. The bench alone had passed before the
layout (``--only lock,design,bench``: 15 of 15, 2,000 M blocks/s, BIST
5,127 cycles).

``make check-read-path`` reads sign-off's layout netlists, which the
trial's top had not made, so it was given the flow's final netlists of
both levels with the cells that have no pins (fill, tap and decap cells,
which the check's Liberty set does not hold) taken out by ``grep``:
``READ_PATH PASS``, 24 macros, no failing bit, every read bit driving its
register directly (depth 0). On the same inputs as sign-off the check was
not run.

Figures
=======

Lane at 1 GHz, sign-off's figures (trial) against release 2.0's release
run (6b49cdb):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - trial
     - release 2.0
   * - setup slack at SS, worst
     - +38.3 ps (adder, ``l7_total`` to ``l8_exp_norm``)
     - +72.2 ps (adder, ``l6_distance`` to ``l7_total``)
   * - setup slack into ``s5_pick_in`` / ``s5_pick_stored``
     - +43.8 / +47.3 ps, from ``s4_rd_bitmap``
     - +144.4 / +144.5 ps
   * - hold slack at FF
     - +10.7 ps
     - +9.2 ps
   * - flow, worst setup at place / CTS / GRT / final
     - 67.1 / 32.3 / 21.4 / 33.9 ps
     - 75.5 / 41.8 / 59.7 / 67.1 ps
   * - synthesis cells / registers
     - 21,773 / 5,982
     - 21,811 / 6,040
   * - placed cells
     - 25,296
     - 25,514
   * - workload power
     - 32.97 mW
     - 33.2 mW
   * - static drop
     - 1.96 mV (0.28% of 0.7 V)
     - 2.15 mV
   * - mutants, all / control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - ``make check-read-path``
     - pass (flow netlists, above)
     - fail, 32 bits of the bitmap macro

The trial's verdict: ``SIGNOFF FAIL sre_lane_1g (not signed off): 28
passed; failed: rebuilt, record; not applicable: frozen, antenna, levels,
faults``. Both failures follow from a changed layout and were expected:
``rebuilt`` finds the lane's Liberty views and its 1 GHz SDC files unlike
the committed ones, and ``record`` finds the setup slack (38.3 ps) outside
2% of the period from the recorded 72.2 ps. Every other check passed,
among them slack, clocks, sdc, gatesim, equiv, rtl, drc, power, ir and
mutants.

Reading
=======

The count in L4 costs the pick about 100 ps (144 to 44 ps at sign-off),
four times what placement showed, because the count now follows the
stored-bits select with its fanout of 8 on every bit. The lane still
closes at 1 GHz with 38 ps, and its worst path is an adder path that the
change does not touch and that moved with the placement. The fix saves
218 placed cells a lane and 0.2 mW.

Integration run of the fix
==========================

The change was then committed on the branch ``read-path-trial`` (8d2ca42),
the trial build's views were copied in with ``make renew-views`` (17f18c7),
and ``signoff run --record`` ran on all four configurations over that
build, the 900 MHz pair in the trial's tree and the 1 GHz pair in a clone
of it, 5 jobs each. The recorded rows are commit 3e9f9b3 on that branch.
Then the project's own checks ran on the build (``make -k -j3`` of every
check that ``make signoff`` runs):

::

   SIGNOFF PASS sre_lane: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS sre_lane_1g: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS plinth_sre: 30 passed; not applicable: frozen, antenna, faults, record
   SIGNOFF PASS plinth_sre_1g: 30 passed; not applicable: frozen, antenna, faults, record

   READ_PATH PASS
   flat: failed: shift fast: setup WNS 4667.0 ps, hold WNS -1.1 ps
   FLAT FAIL                                    (at both grades)

Every other own check passed: xprop, BIST, scan shift, figures, pin order,
the lane benches of the HIT tag and the slot pick, and the top model at
both grades. Flat timing fails on hold in mode ``shift`` at FF, on two
paths of the top's own logic: ``s_axi_bready`` through its hold buffer and
three gates into ``u_csr.write_response`` (-1.1 ps) and
``u_csr.read_response`` (-0.6 ps). The top re-ran its flow on the new lane
views, so its placement and hold repair changed, and its own sign-off
hold fell from +8.1 ps to +2.1 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - fix
     - release 2.0 (6b49cdb)
   * - setup, lane 1 GHz / 900 MHz
     - +38.3 / +149.3 ps
     - +72.2 / +183.2 ps
   * - setup, top 1 GHz / 900 MHz
     - +67.2 / +178.2 ps
     - +41.6 / +152.6 ps
   * - hold, lane / top
     - +10.7 / +2.1 ps
     - +9.2 / +8.1 ps
   * - flat, 1 GHz: setup / hold in func / hold in shift
     - +33.9 / +6.7 / -1.1 ps
     - +36.1 / +8.2 / +8.2 ps
   * - clock gate enables at 1 GHz, setup: lane / top
     - +174.3 / +98.5 ps
     - +123.7 / +36.1 ps
   * - workload power at 1 GHz, lane / strip
     - 32.97 / 162.3 mW
     - 33.2 / 162.6 mW
   * - placed cells, all levels
     - 139,226 (4 x 25,296 + 38,042)
     - 139,282 (4 x 25,514 + 37,226)
   * - hold buffers, top own / all levels
     - 6.53% / 4.20% of cell area
     - 6.18% / 4.13%
   * - mutants, top (all)
     - 29 of 30: survivor 25, the HIT partial's tag
     - 30 of 30 (25 proved equivalent)
   * - top pin ``axi_rst_n``, west edge
     - 64.812 um
     - 65.484 um

Top mutant 25 is the one that ``make check-lane-hit-tag`` catches in a lane
bench (pending row ``mutant-plinth_sre-27`` of release 1.2); sign-off proved
it equivalent in 6b49cdb's run and let it survive in this one.

Hold ECO on the routed top
==========================

The two CSR paths start at AXI4-Lite inputs whose budget counts from the
clock arrival of a reference register on the core tree. Flat timing put
that register 2.7 ps earlier than the top's own run against the lane's
views, because the lanes' loads sit on the same tree, so every input path
into the CSR registers read about 3 ps worse flat. The top's flow already
repairs hold on global routes with a 5 ps margin, but its extraction of
the routed top read the two paths at 0.0 ps, and nothing ran after
detailed routing to lift them.

A new stage between detailed routing and fill (``flow/plinth_sre/hold_eco.tcl``,
``make top-hold``) reads the routed top in all three modes on extracted
wires and puts one delay cell (HB1xp67) in front of each register input
below 8 ps of hold at FF, placed beside its register with every other cell
held, and routes only the changed nets again. It skips an input with less
than 60 ps of setup at SS and runs a second round for any input still
short. On the fix's layout it found 18 inputs (16 CSR register inputs behind the AXI4-Lite
ports, one ingress register and one scan input in the egress) and needed
one round:

::

   hold_eco: round 1, u_csr.write_response$_DFFE_PP_/D hold -0.0 ps at FF, setup 414.3 ps at SS
   hold_eco: 18 delay cells, 0 inputs below 8 ps
   scenes: shift_fast   setup wns   4667.0 ps  tns        0.0 ps  hold wns      8.4 ps

The detailed router ended with no violation. ``signoff run --only
parasitics,slack`` of both tops on that build and ``make check-flat-timing``
at both grades then gave:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - with the hold ECO
     - before it
   * - top hold at FF (sign-off), both grades
     - +9.3 ps
     - +2.1 ps
   * - top setup at SS (sign-off), 1 GHz / 900 MHz
     - +67.2 / +178.2 ps
     - +67.2 / +178.2 ps
   * - flat hold in func / shift, both grades
     - +9.3 / +7.3 ps
     - +6.7 / -1.1 ps
   * - flat setup, 1 GHz / 900 MHz
     - +33.9 / +144.9 ps
     - +33.9 / +144.9 ps
   * - ``make check-flat-timing``, both grades
     - FLAT PASS
     - FLAT FAIL

Setup is unchanged, since every delayed input had over 130 ps of setup.

Release run
===========

The fix and the hold stage are in release 2.0's commit ff2c912. Its
release run, from a clean checkout with an empty build folder, gave SIGNOFF
PASS for all four configurations and passed every own check,
``check-read-path`` and ``check-flat-timing`` at both grades included
(``READ_PATH PASS``, ``FLAT PASS``). Its figures equal those above: the
lane +38.3 ps at 1 GHz, the top +67.2 ps and +9.3 ps, flat timing +33.9 ps
and +7.3 ps. Top mutant 25 survived there too, and has its rows in the
pending list.

What was not done
=================

The fix's branch was not run again in full after the hold stage was added,
since the release run of ff2c912 covers the same build. The hold stage's
margin of 8 ps was set from the one pair of failing paths and was not
swept.
