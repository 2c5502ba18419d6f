==================================================
STATUS.ingress_open at the end of a clear or drain
==================================================

The top testbench's runs ``drain`` and ``reset`` check the first STATUS
read after the end of a drain, with ``ingress_enable`` written 1 during
the drain, and after the end of the directory clear, with CTRL at its
reset value. Both must show ``ingress_open`` (interface, section Ingress
streams). On the RTL of release 2.1 both fail at both grades
(``signoff run --only design,bench`` at daba54d with the testbench of
b5b197c)::

   fail run/test=drain: BENCH FAIL at cycle 33247: drain end: STATUS 00000044 in the first read without drain_busy, with ingress_enable written 1 during the drain: expected drain_done and ingress_open
   fail run/test=reset: BENCH FAIL at cycle 30759: clear end: STATUS 00000000 in the first read without clear_busy, with CTRL at its reset value: expected ingress_open

Cause and fix
=============

STATUS bit 7 was a register behind the engine's ``ingress_open``, so it
rose one core cycle after ``clear_busy`` or ``drain_busy`` cleared. A read
that sampled STATUS in that cycle showed no clear, drain or BIST, with the
streams closed.

Bit 7 is now ``ingress_open`` or its registered copy (commit b5b197c). It
rises with ``ingress_open``, at the edge at which the clear or the drain
ends, and falls one edge after it, as before. The two forms differ only in
the first cycle after the streams open, so every fall is unchanged. At a
drain start the write clears CTRL.ingress_enable at the edge that performs
it, the drain's state follows one edge later, and bit 7 falls at that
second edge with ``drain_busy`` rising. A STATUS read cannot sample the
cycle between those edges, because the CSR performs one access at a time
and the next access reaches the core at least eight core cycles after the
write.

No other STATUS bit is registered behind the state that it reports.
``clear_busy``, ``drain_busy``, ``bist_busy`` and ``idle`` are read from
the engine's state, ``drain_done`` and ``bist_done`` set at the edge at
which ``drain_busy`` and ``bist_busy`` clear, and ``bist_refused`` follows
a start within three core cycles, which no read can sample.

After the fix the bench passes 12 of 12 runs at both grades.

Layout
======

The top was laid out again from synthesis at 1.0 ns and 4 threads; the
lane's layout is release 2.0's and was not built again. The hold stage
after routing found no register input below its 8 ps margin. Its only
endpoint below the margin was the output port ``s_axi_rdata[19]``
(+5.9 ps at FF in mode ``shift``), which the stage took for a register
input and stopped on. It now reports output ports and leaves them to
sign-off (commit 63db463), and on this layout adds no delay cell.

Figures of the new top against release 2.1, from sign-off's recorded
rows at 1 GHz and ``make check-flat-timing``, ``make check-figures`` and
``make spare-reach`` on the integration build of 63db463:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.1 (76f8ca0)
     - this layout
   * - top setup / hold, sign-off, 1 GHz
     - +22.3 / +8.3 ps
     - +45.5 / +8.2 ps
   * - flat setup / hold, 1 GHz
     - +15.3 / +8.4 ps
     - +33.9 / +5.5 ps
   * - top placed cells
     - 40,786
     - 40,476
   * - hold stage after routing
     - 1 delay cell
     - none
   * - ingress paths, nine in ten keep (flow, SS)
     - 44.6 ps
     - 114.0 ps

Flat hold is now set by the output port ``s_axi_rdata[19]`` in mode
``shift`` (+5.5 ps against the scan clock), the endpoint that the hold
stage now leaves alone. It is positive at both grades, so no delay cell
was forced in front of it.

Not run
=======

The drain start was not simulated against release 2.1's RTL cycle for
cycle; the statement that every fall of bit 7 is unchanged rests on the
form of the logic above.
