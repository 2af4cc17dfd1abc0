Run r07: scan chains in clock-tree order
========================================

Run r07 rebuilt the frozen RTL's layout (the netlist of cb83fee) from the
floorplan with one change: after the clock tree is built, each chain's run of
core-clock flops is put in the order of the flops' clock paths
(``flow/scan_reorder.tcl``, called from the tree stage's hook). The first and
last flop of each run, the lockup latches and the link-clock block keep their
places in the chains. The layout reached GDS with 6 threads in about 12
minutes, and the sign-off command timed it with ``--only
slack,electrical,clocks``.

Cause
-----

Hold repair added 9,798 buffers in r05, 8.4% of the core cells. The report of
the routed block by class (``make hold-report``) put 8,440 of them on scan
links between core-clock flops. The chains were stitched by location after
global placement, before the tree existed, so 64% of neighbours hung on
different clock nets and 4,648 links parted three or more stages up the tree.
There the derate of 5% on a clock latency of about 260 ps leaves a skew of 14 ps
on average, while the direct link from QN to SI takes about 32 ps at the fast
corner and must cover the hold time, the 8 ps of uncertainty and the repair
margin. Ordered by clock path, 12,445 of the links sit on one clock net, which
gives back the full reconvergence credit.

Result
------

========================================  ================  ================
figure                                    r05 (location)    r07 (clock path)
========================================  ================  ================
links on one clock net                    5,011             12,445
links parted three or more stages up      4,647             372
scan wire, centre to centre               81,110 um         84,460 um
hold buffers, after the tree / at route   4,108 / 5,690     261 / 1,942
hold buffers, all                         9,798             2,203
hold buffers on scan links                8,529             1,212
hold buffers' area                        785.5 um2         172.0 um2
hold buffers' leakage at TT               15.6 uW           3.3 uW
core cells                                117,839           110,237
setup at SS, sign-off                     +44.3 ps          +37.0 ps
hold at FF, sign-off                      +7.3 ps           +10.0 ps
========================================  ================  ================

Leakage is the mean over each buffer's Liberty states at TT, as the report
computes it. The chain order costs 4% more scan wire.

The largest class left is still scan links (1,125 buffers), followed by
functional data between core-clock flops (698, mostly where the capture clock
arrives 25 ps after the launch) and the input ports (272, paths from the ports
with a minimum budget of 0 ps). The port class is inherent: the constraints
keep a hold check on every port with no external delay. The functional class
follows the spread of arrivals over all registers (47 ps of skew in r05) and
was left as it is.

Setup at sign-off fell from +44.3 to +37.0 ps, under the 40 ps that review R11
keeps for the kit update. The worst paths are in the color history
(``group_least`` to ``best_pixels``), which the flow's final report read at
+26.7 ps, and which needed no repair at global route with a margin of 0 ps. The
next run repairs at global route to 35 ps.

Shift mode
----------

The shift constraints now time the chain's steps between the clocks with setup
and hold (constraints/README.rst, Exceptions). ``make shift-crossing`` on r07
gave, at FF for hold and SS for setup::

    PASS hold into scan_lockup_0: 24.4 ps, u_link_fifo.u_rd_ptr_sync.sync[3]$_DFF_P_/QN to scan_lockup_0/D
    PASS hold out_of scan_lockup_0: 5121.5 ps, scan_lockup_0/Q to u_link_fifo.u_wr_ptr_sync.sync[3]$_DFF_P_/SI
    PASS hold into scan_lockup_1: 39.3 ps, u_link_out.word_q[114]$_DFFE_PP_/QN to scan_lockup_1/D
    PASS hold out_of scan_lockup_1: 4868.4 ps, scan_lockup_1/Q to u_engine[0].u_slice.u_rate_buffer.fifo[2][0]$_DFFE_PP_/SI

The sign-off command passed slack (39 of 39), electrical (13 of 13) and
clocks (16 of 16) on r07, with worst hold +10.0 ps at FF in both modes. Its
other checks were not run on r07.

Run r08: repair at global route to 35 ps
----------------------------------------

Run r08 (commit 8ecb135) repeated r07 with the global-route repair aimed at
35 ps of setup instead of 0, to win back the 40 ps of review R11. Its netlist
was still that of cb83fee, because the flow's copy of the netlist was not
renewed when synthesis changed (fixed since: the layout now starts again from
synthesis when the netlist's content changes). The repair resized and buffered
on estimates, 3,454 more repair cells than r07, and the incremental route then
changed the wires under it:

==========================  ==========  ==========
flow figure (slow corner)   r07         r08
==========================  ==========  ==========
setup at global route       +26.7 ps    +18.3 ps
setup at the final report   +26.7 ps    +24.8 ps
hold at the final report    +12.4 ps    +11.9 ps
core cells                  110,237     113,899
==========================  ==========  ==========

The margin went back to 0 ps. The sign-off command was not run on r08.
