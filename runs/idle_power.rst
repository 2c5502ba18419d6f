==========
Idle power
==========

Sign-off measures power on the bench's busy workload only. This record gives
the power of the engine at rest: both clocks running, the ingress enabled and
no traffic, after configuration. It is measured with the same timer, corner
and views as sign-off's power check, so that release 1.1's clock gating can be
judged against release 1.0 on equal terms.

How it was run
==============

``make idle-power IDLE_BUILD=FOLDER`` runs the idle testbench
(``tests/idle_tb.sv``) on the top's final netlist with four copies of the
lane's final netlist, in four states with the kit's cell models and no cell
delays. The testbench releases both resets at their minimum lengths (12 core
and 6 AXI cycles), waits for the directory clear, writes JOB[0], JOB[5] and
CTRL as the workload does, waits for STATUS.idle and STATUS.ingress_open and
then holds the ingress valid signals low and ``egr_ready`` high for 2,000
core cycles. Activity is dumped for that window alone. The run fails if
``egr_valid`` rises, an ingress ready falls or any top or lane control
output is unknown in the window.

The script then extracts both levels from their routed layouts with the
kit's rules, as sign-off does, and sums the power in the timer (OpenSTA) at
the typical corner of all three thresholds. The SRAM views take the
combinational read arc of sign-off's power views, and the clocks are removed
before the sum, so that every pin keeps its simulated activity. The groups
follow the timer's order: SRAMs, then the clock network, then registers,
then the rest. The specification's SRAM power (2.5 mW per 256x64 and 1.5 mW
per smaller macro, from its section Power) is added to Liberty's as sign-off
adds it, and is shown apart. The report lands in
``build/checks/idle_power/NAME/report.txt``.

Release 1.0
===========

The run was ``make idle-power IDLE_BUILD=/var/cache/plinth/v10`` at commit
ac371e2, on the build of release 1.0 (commit 9d9db45, built from a clean
checkout). Its window ran from 408.493 to 2630.493 ns (cycles 368 to 2368).
The simulation gave IDLE PASS, and the report reads:

.. code-block:: text

   activity 645888 of 645888 pins (100.00%), register clock pins 33331 of 33331 (100.00%)
   parasitics 87 drivers without, none with a load, 1508 partially annotated

The lane row is ``u_lane0`` of the flat run. The four lanes gave the same
figures to the microwatt, since they hold the same netlist and the same idle
state.

.. list-table::
   :header-rows: 1

   * - level
     - release
     - total (mW)
     - Liberty (mW)
     - SRAM added (mW)
     - clock
     - sequential
     - combinational
     - SRAM
   * - lane
     - 1.0
     - 32.757
     - 21.257
     - 11.5
     - 2.818 (8.6%)
     - 5.676 (17.3%)
     - 0.012 (0.0%)
     - 24.251 (74.0%)
   * - strip
     - 1.0
     - 161.207
     - 109.207
     - 52.0
     - 16.282 (10.1%)
     - 31.641 (19.6%)
     - 0.081 (0.1%)
     - 113.203 (70.2%)
   * - lane
     - 1.1
     - 25.127
     - 13.627
     - 11.5
     - 0.797 (3.2%)
     - 0.066 (0.3%)
     - 0.013 (0.1%)
     - 24.251 (96.5%)
   * - strip
     - 1.1
     - 121.382
     - 69.382
     - 52.0
     - 5.737 (4.7%)
     - 2.355 (1.9%)
     - 0.087 (0.1%)
     - 113.203 (93.3%)
   * - strip
     - 1.1, run 22
     - 121.653
     - 69.653
     - 52.0
     - 6.012 (4.9%)
     - 2.350 (1.9%)
     - 0.087 (0.1%)
     - 113.203 (93.1%)
   * - lane
     - 1.2
     - 25.216
     - 13.716
     - 11.5
     - 0.868 (3.4%)
     - 0.086 (0.3%)
     - 0.011 (0.0%)
     - 24.251 (96.2%)
   * - strip
     - 1.2
     - 121.552
     - 69.552
     - 52.0
     - 5.864 (4.8%)
     - 2.418 (2.0%)
     - 0.067 (0.1%)
     - 113.203 (93.1%)

The SRAM column holds Liberty's SRAM power and the added figure together.
The release 1.1 rows come from ``make idle-power`` on the build of run 21
(commit fbd7c46, built in the working tree), over the same window of 2,000
cycles, with every pin annotated. At rest the lane draws 23% less than in
release 1.0 and the strip 25% less. The clock network and the registers
lose nearly all of their power, 2.818 to 0.797 mW and 5.676 to 0.066 mW in
the lane, because every gated register group is shut while no op flows.
The SRAMs keep their busy figure, so they hold 96.5% of the lane's idle
power.
The top's own share of the strip is 20.874 mW (the strip less its four
lanes), with 6.0 mW of it added for the directory banks. An earlier version
of this record gave 30.178 mW here, which the table does not bear out.

The row run 22 comes from ``make idle-power IDLE_BUILD=/work/rel/build
IDLE_NAME=run22`` at commit 7cc24dd, on the build of commit e40df57 from a
clean checkout, whose top repairs hold with delay cells (run record "Hold
repair with delay cells"). Its lanes gave run 21's figures to the
microwatt. The strip draws 0.271 mW more at rest than run 21's, all of it
in the top's clock network and hold cells (clock 5.737 to 6.012 mW), and
the top's own share is 21.143 mW, 6.0 mW of it added for the banks.

The release 1.2 rows come from ``make idle-power
IDLE_BUILD=/var/cache/plinth/release IDLE_NAME=rel12`` at commit 8571051,
on the build of the first release run of 1.2 (commit 02e7c86, clean
checkout, empty build folder, 4 threads), whose netlists and layouts the
release run at a7ccd05 built again unchanged, the base layers with their spare cells and no ECO. The
simulation passed (IDLE_POWER PASS) over the same window of 2,000 cycles,
from 408.493 to 2630.493 ns, and the report reads:

.. code-block:: text

   activity 555981 of 555981 pins (100.00%), register clock pins 33436 of 33436 (100.00%)
   parasitics 1246 drivers without, none with a load, 1508 partially annotated

The drivers without parasitics rose from 87 to 1,246: 1,155 of them are
outputs of combinational spares, which drive no net, and the other 91 are
unread input ports and unused adder outputs as before. None of them has a
load. The four
lanes again gave the same figures to the microwatt. At rest a lane draws
0.089 mW more than in release 1.1, in its clock network (0.797 to
0.868 mW) and registers (0.066 to 0.086 mW): its 19 spare flops are clocked
in every cycle, which the specification's section Spare cells puts at
0.025 mW at their clock pins, and the rest is the tree that feeds them. The
strip draws 0.101 mW less than run 22's build of 1.1: its clock network
fell from 6.012 to 5.864 mW, since the top's tree and hold repair came out
otherwise in the rebuilt layout, and its registers rose from 2.350 to
2.418 mW. The top's own share is 20.688 mW, 6.0 mW of it added for the
banks. The ECO'd top was not measured: ECO 1 changes only gates at the
weight checks, which are quiet without traffic.

On the workload, sign-off's power check of release 1.0's lane (``signoff
run signoff/sre_lane.toml --only power``) gave 37.923 mW: clock 2.818,
sequential 7.734, combinational 3.013 and SRAM 24.358 mW. At rest the lane
keeps 86% of that. The clock tree is unchanged, because nothing is gated in
1.0, and the registers lose only their data activity. The SRAM views charge
the same energy at every clock edge whether or not a macro is selected, so
their Liberty power at rest (2.550 mW per macro) is within 1% of the
workload's, and the specification's busy figure is added unchanged. The SRAM
shares are therefore estimates, and they hide most of what clock gating can
save.

A one-off timer session took the same steps on sign-off's own lane activity
and parasitics of that workload run, and gave clock, sequential and SRAM
power equal to sign-off's to the microwatt. Combinational power came out
0.028 mW lower, all of it in the buffers that drive the lane's output ports.
Sign-off reads the lane from its layout database and this script from the
netlist, and the difference was not traced further.

Checks and what was not covered
===============================

The check was seen to fail on bad inputs. With a top parasitics file that
does not exist (``IDLE_TOP_SPEF=build/checks/idle_power/v10_missing/plinth_sre.spef``)
it stopped before the simulation with ``missing ...`` and IDLE_POWER FAIL.
With the lane's parasitics cut at 60% of the file, the timer stopped on a
SPEF syntax error and the check failed. A copy of the testbench that forced
``u_lane1.op_idle`` unknown for 2 ns gave one error and exit 1.

These were not covered:

- Glitch power, since the simulation has no cell delays.
- Registers that hold an unknown value from power-on count as quiet. Their
  clock pins are annotated like every other.
- The 1,508 nets that cross into a lane are annotated in two parts, and the
  timer leaves the lane part out of the driver's network. At rest only the
  lanes' clock input toggles, whose wire inside the lane is 4.05 fF, about
  2 uW per lane.
- Release 1.1 was measured on run 21's build and on run 22's build from a
  clean checkout of e40df57, not on the release run's own build, whose
  layouts the release run's ``rebuilt`` and ``record`` checks compare.
  Release 1.2 was measured on the first release run's build at 02e7c86,
  whose netlists and DEFs equal those of the release run at a7ccd05.
- The ECO'd top of release 1.2 was not measured at rest.

Release 2.0, both grades
========================

The integration run of 2.0 gave 25.3 mW a lane and 121.7 mW the strip
for ``GRADE=1g``, within 0.1 mW of its 900 MHz figure. The cause was the
testbench: it clocked ``core_clk`` at 1.111 ns whatever the grade, while
the script took the grade's periods for the timer only, so the activity was
that of 900 MHz. Since commit 7013b96 the script passes the grade's core
period to the testbench (``+core_period_ps``) and fails a window whose
length is not its cycles at that period. With the old clocking kept
(``IDLE_ARGS=--fixed-period``) at 1 GHz it failed as it should::

   idle_power: failed: the window lasted 2222000 ps, not 2000 cycles of 1000 ps
   IDLE_POWER FAIL

``make idle-power GRADE=1g`` and ``GRADE=900m`` at 7013b96, on a second
clean build of 6b49cdb (``IDLE_BUILD``), whose layout equals release 2.0's
release build, mW:

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - grade, level
     - Liberty
     - SRAM figures added
     - total
     - clock network
     - registers
   * - 1 GHz, lane
     - 15.209
     - 11.5
     - 26.709
     - 1.005
     - 0.097
   * - 1 GHz, strip
     - 77.095
     - 52.0
     - 129.095
     - 6.662
     - 2.704
   * - 900 MHz, lane
     - 13.755
     - 11.5
     - 25.255
     - 0.905
     - 0.088
   * - 900 MHz, strip
     - 69.711
     - 52.0
     - 121.711
     - 5.996
     - 2.435

The 1 GHz window lasted 2,000 ns (367.700 to 2,367.700 ns). The SRAM
figures that the script adds come from the limits and are the same at both
grades. The 900 MHz figures equal the integration run's.

Release 2.0 at ff2c912
======================

The release commit ff2c912 counts the lane's stored bitmap from its L4
registers and adds the top's hold stage after routing. ``make idle-power
GRADE=1g`` and ``GRADE=900m`` ran on the second clean build of ff2c912,
whose routed DEFs and GDS equal the release build's, mW:

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - grade, level
     - Liberty
     - SRAM figures added
     - total
     - clock network
     - registers
   * - 1 GHz, lane
     - 15.244
     - 11.5
     - 26.744
     - 1.048
     - 0.093
   * - 1 GHz, strip
     - 77.559
     - 52.0
     - 129.559
     - 7.105
     - 2.737
   * - 900 MHz, lane
     - 13.786
     - 11.5
     - 25.286
     - 0.943
     - 0.084
   * - 900 MHz, strip
     - 70.127
     - 52.0
     - 122.127
     - 6.396
     - 2.465

The 1 GHz window lasted 2,000 ns (367.700 to 2,367.700 ns). Against 6b49cdb
the lane's idle power rises by 0.04 mW and the strip's by 0.5 mW at 1 GHz,
mostly in the clock network.
