====================
Top, first full pass
====================

The top was synthesized with the lanes as library cells from their views
and placed on the strip: setup +86 ps at SS, 70% utilization, but global
route overflowed on 1,329 edges at the west end and at the egress centre.

Fencing each egress stage alone made it far worse (147,986 tracks, wire
length up from 786k to 1,146k um): synthesis merges each flush buffer's
read mux into its merge stage's select, so four flit widths crossed the
fences. Fencing each lane pair with its stage, and the last stage with the
port at the centre, brought it to 117 tracks. Widening the north band from
19.44 to 21.6 um and the south band from 12.96 to 15.12 um (the flush
buffers sit in the south band, which the plan sized at 8 um) brought it to
17 tracks. The strip is now 743.958 x 123.12 um.

The first tree left hold at -79 ps in func and -775 ps in shift, because
each port budget's reference register was taken before wires were estimated
and the shift scenes were read too late. Defining the scenes, then
estimating, then reading each mode's constraints fixed both. The first
route had four shorts at the corners of the stacked directory banks, cured
by 2.16 um between the banks of a pair. Without the extraction rules,
global-route estimates put the core tree 130 ps later than extraction did
and the AXI tree ended 40 ps early. With the rules the two agree within
1.4 ps.

Run 13 met setup (+98.2 ps) and hold (+9.8 ps, shift FF) with 0 router
violations. Sign-off's timing group on it passed slack (54 of 54) and failed
``electrical``: ``test_mode`` was never buffered (2.8 ns slew against
0.32 ns), and ``lane_bist_en[*]/QN`` load 80 fF against 46 fF in shift,
where repair does not look because func and bist hold them constant. Run 14
buffers ``test_mode`` and repairs without the case analysis. It meets setup
by +6.5 ps and hold by +2.7 ps by the flow's timing; its sign-off is the run
recorded in the README.
