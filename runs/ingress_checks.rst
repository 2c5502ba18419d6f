=================================
Port rules at the ingress and CSR
=================================

The top testbench's runs ``drops``, ``drain`` and ``reset`` check three
rules of the interface document at the ports. On the RTL of release 2.0
all three fail, at both grades (``signoff run --only design,bench`` at
b4b1e2a with the testbench of 3361707)::

   fail run/test=drops: BENCH FAIL at cycle 5013: ACCEPTED with flits held (040) reads 0000001b, expected 0000001d
   fail run/test=drain: BENCH FAIL at cycle 10801: drain end: STATUS 00000040 shows neither drain_busy nor drain_done, 536 cycles after the drain start
   fail run/test=reset: BENCH FAIL at cycle 25905: JOB[0] 80003809 after a write of 80003809 to JOB[7] that a core reset held back and an AXI reset cut 1 cycles before the core reset's release: expected 0

Causes and fixes
================

Held flits (commit 78854e2, then 87d021c). ``sre_ingress`` judged the head
flit, so a flit that waited in the skid or head register behind a busy lane
was matched against the job table as it stood when it left, and
DROP_WEIGHT, DROP_JOB and ACCEPTED counted it then. The weight check and
the job match now take the flit at the port, at the edge that takes it, and
their results and the job's expected count travel with the flit through
the skid and head registers. The three counters count at that edge.

End of a drain (48e18a7). The done pulse was registered at the edge that
left the settle state, and the CSR's flag set one edge later. The pulse is
now the settle state's exit condition, so ``drain_busy`` clears and
``drain_done`` sets at one edge.

JOB write at a core reset's release (361f4e9). The job table's index, data
and strobes were wires from the AXI-domain request registers, read one core
edge after the edge that performs the write. An AXI reset acting at that
edge cleared the word address first, and the write went to JOB[0]. They are
now registered at the performing edge, as the read result is. No other
core-domain logic reads the request registers after that edge.

After the fixes, the bench passes 16 of 16 runs at both grades on the RTL,
and sign-off's coverage (100% lines and branches) and mutant runs pass at
both grades (``--only lock,design,bench,coverage,mutants``).

Checks on the ingress paths
===========================

With the checks at the port, the weight count and the job match end the
ingress input paths, whose external delay is 450 ps. After the clock tree
the port reference and the port registers stand about 95 ps apart under the
5% derates, and the ports' minimum delay of 0 needs hold delay at FF, so
these paths keep about 390 ps for logic and hold cells. Four forms were
built through global routing at 1.0 ns and 4 threads, each in a build of
its own; the figures are the flow's worst setup slack at SS.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 33

   * - form
     - place
     - tree
     - global route
     - worst path after the tree
   * - 1: counts and match at the port, ``drop_job`` gated by the port valid
     - +56.2
     - +6.1
     - +12.4 (+11.9 routed)
     - ``ing1_data[126]`` to ``drop_job``, job match, a 64 ps delay cell on the shared end
   * - 2: valid kept apart, weight and job results in separate registers, no priority chain in the match
     - +70.6
     - +3.3
     - +15.2
     - ``ing0_data[3]`` to ``taken_weight_ok``, a full-adder count, 74 ps of hold cells
   * - 3: weight counted in a tree of thermometer codes, its lower bound kept apart
     - +77.3
     - +2.9
     - -66.4
     - ``ing2_data[11]`` to ``head_weight_few``; at global route a transport path to lane 3
   * - 4: the two halves' counts registered and added behind the registers, each expected-count bit selected from the table alone
     - +55.4
     - +8.6
     - +13.9 (+18.9 routed)
     - ``ing1_data[7]`` to ``head_weight_halves[4]``

Form 1 repeated the match's priority chain and the weight's adder on every
port path and gated the results with the port valid, and hold repair put
delay cells where the short valid path joins the long ones. Form 2 took
the valid out and the priority chain out of the port paths (the table
marks, from its own registers, each entry that a lower live entry of the
same job hides), which left the full-adder count as the longest path. Form
3's thermometer tree was no shorter after the tree, and its global route
lost 66 ps on a transport path from bank 3 to lane 3, six weak buffers on
the north band, which the other builds did not show and which was not
traced further. Form 4 keeps one add and the final compare of the weight
behind the registers, on the head's request path, which no longer carries
the match. Its worst paths after routing are the plain ingress data
paths, with 280 ps of hold cells, and the check paths beside them, both at
about +19 ps in the flow (for example ``ing0_data[62]`` to ``head_data[62]``
at +21.3 ps).

Form 4 is commit 87d021c. Its cells and timing at sign-off are below.

Flow repair of the collar selects
=================================

``repair_design_with_held_pins`` lifted case analysis from ``test_mode``,
``scan_en`` and the collar select registers' QN pins and then held all of
them again, although mode ``func`` leaves the collar selects free. The
repair steps after placement and after the tree therefore did not see the
paths from the BIST enable registers through the collar muxes, which
sign-off times in ``func``. The procedure now sets again only what mode
``func`` sets, ``test_mode`` and ``scan_en`` at 0 (commit fae3612). The flow's reports of form 4 list
the worst paths of each group, and no collar select path is among them;
sign-off's slack check times them all.

Survivor of the new mutant draw
===============================

The changed RTL changes sign-off's mutant draw at the top. Mutant 14
survives the locked bench at both grades: bit 4 of the new expected count
inverted in the live flag's nonzero test (``sre_job_table.sv`` line 60),
which shows only for a valid entry with an expected count of 0 or 16. The
locked bench writes neither. ``make check-job-table`` tests the table
alone against a reference of the JOB rules, passes on the RTL and fails on
this mutant and on a second one that lets a lower entry that is not live
hide a higher one. The lane's HIT-tag change, release 2.0's survivor 25,
is mutant 26 in this draw, and sign-off's proof found it equivalent at the
top.
