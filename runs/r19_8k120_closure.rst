Run r19: the 8K120 derivative's closure
=======================================

Run r19 took the derivative from run r17's netlist through one new stage of
the flow and one fix of the scan stitch, tried one change of the floorplan,
and then ran its whole sign-off with ``--record``. The new stage repairs hold
after detailed routing on sign-off's extraction, because the router's own
extraction had read hold 4.5 ps better than sign-off at r17. The floorplan
change put engine 0's rate buffer beside its entropy coder; it lost at
sign-off's extraction and was not kept. The stitch fix came from the first
sign-off of the moved layout (attempt A), which failed its crossings check.
The final layout is r17's placement with both fixes, built from the
floorplan at commit 704050a with engine 0's rate buffer in its r17 place
(``make -C flow finish ... RATE_BUFFER_NORTH=0`` in a second flow folder,
then moved into ``build/leech_dsc_8k120/flow``). Commit 98c80f1 makes that
placement the derivative's setting again, and the sign-off ran as ``signoff
run signoff/leech_dsc_8k120.toml -j 7 --record`` on a clean checkout of
98c80f1, whose flow inputs are those of the layout. The project's checks of
the routed layout ran beside it on the same checkout. Layout stages ran at
8 threads.

Engine 0's rate buffer
----------------------

In r17 both rate buffers stood under the notch edge against the east edge.
Engine 0's coder and rate-buffer logic were drawn to the north centre, 110 to
130 um west and 90 to 100 um north of their macro, and r17's worst hold end at
the flow's report was that rate buffer's write. The north edge had about
100 um free between bank lb4 of engine 0 and the notch's west wall. The
macro script now takes ``RATE_BUFFER_NORTH`` (set for the derivative only):
engine 0's rate buffer is placed on the north edge with its east side on the
notch's west wall, both found from the outline, with its pins facing west to
the coder and the keep-out channel on that side, as for the banks. The
figures below are from the flow's stage reports and from the routed DEF
(``u_engine[0].u_slice.u_rate_buffer.u_ram.u_macro``; wire is the sum of the
half-perimeters of the nets on the macro's pins)::

    r17        macro at (319.1, 85.9)   input nets 74 hpwl 5431 um  output nets 64 hpwl 2066 um
               entropy_enc centre 129 um W, 89 um N of the macro; rate_buffer 110 um W, 104 um N
    r19        macro at (205.2, 189.0)  input nets 74 hpwl 2290 um  output nets 64 hpwl 2051 um
               entropy_enc centre 25 um W, 5 um S of the macro; rate_buffer 15 um W, level

=============================  ===============  ===============  ===============  ===============
figure                         r17              attempt A        attempt B        r19 (final)
=============================  ===============  ===============  ===============  ===============
rate buffer of engine 0        east edge        north edge       north edge       east edge
scan stitch fix                no               no               yes              yes
hold repair after routing      no               yes              yes              yes
placement, before repair       -95.7 ps         -127.9 ps        -108.8 ps        -95.7 ps
clock tree, after repair       +33.5 ps         +67.8 ps         +57.1 ps         +33.5 ps
global route, setup            -3.4 ps (1 end)  +33.4 ps         +28.6 ps         -3.4 ps (1 end)
global route, hold             +15.0 ps         +15.0 ps         +15.0 ps         +15.0 ps
hold buffers at global route   4,069            3,280            4,517            4,069
SLVT                           8.2%             6.1%             7.0%             8.2%
global route overflow          none left        none left        none left        none left
coder to macro wire            5,431 um         2,262 um         2,290 um         as r17
macro to output muxer wire     2,066 um         1,968 um         2,051 um         as r17
history cells outside regions  7                21,148           19,924           7
routed, sign-off extraction:
setup before the hold repair   +38.7 ps (1)     +65.5 ps         +29.6 ps         +37.2 ps
hold before the hold repair    +2.7 ps (1)      -0.7 ps          -3.9 ps          +3.0 ps
setup after the hold repair    -                +65.5 ps         +29.6 ps         +37.2 ps
hold after the hold repair     -                +14.0 ps         +10.3 ps         +13.5 ps
hold buffers, final            4,069            3,782            4,993            4,625
cells, final                   222,067          221,503          225,750          222,623
detailed route violations      0                0                0                0
=============================  ===============  ===============  ===============  ===============

(1) r17 at sign-off itself; the others are the flow's figures on sign-off's
extraction (``6_final_signoff``), which read r17's layout within 1.5 ps of
setup and 0.3 ps of hold of r17's sign-off.

The coder-to-macro wire fell by 58% with the macro moved, and the read path
to the output muxer, which lies below the notch edge, did not grow. Setup at
global route was 32 to 37 ps better than r17's, and the move did not lose
at placement or global route, so it went on to routing and sign-off. The
two layouts with the move differ only by one pair of flops swapped in one
scan chain (see `Attempt A: a synchronizer before a lockup latch`_), yet
they ended 36 ps apart in setup and with 1,211 hold buffers apart, so a
single layout says little about the move. In both, the router's repair after
the clock tree placed every cell again (``DPL-9527 The cells were placed
again``), and a third to a quarter of each history's cells left its region;
with r17's placement it put them back. The worst setup ends of attempt B
are in engine 1's prediction and engine 0's history, away from the rate
buffers.

Attempt A was signed off as far as its crossings check (below). Attempt B
was then signed off, and its sign-off was stopped after 8 checks had passed,
when r17's placement, built beside it with the same two fixes, read better
on sign-off's extraction in setup (+37.2 against +29.6 ps), hold (+13.5
against +10.3 ps), hold buffers (4,625 against 4,993) and cells. The move
did not win, so engine 0's rate buffer keeps its r17 place. The macro script
keeps the option (``RATE_BUFFER_NORTH``, off by default). The engine 0 logic
stays about 110 um west and 100 um north of its macro, and meets the clock.

The hold gap
------------

At r17 the flow's final report read hold +7.2 ps at FF and sign-off +2.7 ps.
Sign-off's timing was reproduced in OpenSTA on sign-off's own database,
libraries, SPEF and constraints, and then one input was exchanged at a time
(worst hold at FF, function mode):

=============================================  ==========
session                                        worst hold
=============================================  ==========
sign-off's libraries, sign-off's SPEF          +2.72 ps
the flow's libraries, sign-off's SPEF          +2.72 ps
sign-off's libraries, the flow's SPEF          +6.77 ps
=============================================  ==========

The libraries differ only in the clock gates' timing conditions and change
nothing. The constraints, the clock-tree derates and the macro's typical-only
view with its own derate are the same in both sessions, so they are not the
cause either. The extraction is. Both extract with the same rules, but the
router's extractor reads 8.6% more wire capacitance than sign-off's (408.6
against 376.1 pF summed over the 237,296 nets of r17), with nearly the same
resistance (the leaf clock net of the worst end: 1,799.6 against 1,806.0
ohm). The released block shows the same ratio (217.2 against 200.3 pF on
r15's layout), where it went unseen because the block's hold repair had kept
more margin. The worst hold ends are writes into the macros: a NAND2x2 drives
25 to 46 fF of wire to the macros' ``wd_in`` pins, and the macro's clock,
behind a buffer of its own, arrives about 40 ps after the launching flop's.
The router's heavier wire slows these data paths by 4 to 5 ps, so hold reads
better in the flow than at sign-off. Between global route (+15.0 ps on
estimates) and the router's extraction (+7.2 ps), detailed routing took
another 8 ps.

The flow cannot change its router's extractor, so the derivative's flow
extracts the routed design a second time, as sign-off does, with the open
extractor (``flow/signoff_extract.tcl``: the level's rules, and the via
resistances of the layer RC file, which the technology LEF lacks). A hook
after detailed routing (``flow/hold_eco.tcl``) reads that extraction for
both corners, repairs hold to a margin of 10 ps within the flow's bars and a
setup margin of 20 ps, legalizes the new and resized cells with the others
locked, routes again the nets that the repair touched, and extracts once
more. The final report gives the figures on both extractions. On attempt A::

    5_2_route_signoff: setup slow WNS 65.5 ps, hold fast WNS -0.7 ps (2 ends), 221001 cells, buffers: hold 3280
    hold repair on sign-off's extraction: 512 cells added or resized, 972 nets routed again
    5_2_route_hold:    setup slow WNS 65.5 ps, hold fast WNS 14.0 ps (0 ends), 221503 cells, buffers: hold 3782

and on r19's final layout::

    5_2_route_signoff: setup slow WNS 37.2 ps, hold fast WNS 3.0 ps (0 ends), 222067 cells, buffers: hold 4069
    hold repair on sign-off's extraction: 571 cells added or resized, 1091 nets routed again
    5_2_route_hold:    setup slow WNS 37.2 ps, hold fast WNS 13.5 ps (0 ends), 222623 cells, buffers: hold 4625
    6_final:           setup slow WNS 24.2 ps, hold fast WNS 14.0 ps (the router's extraction)
    6_final_signoff:   setup slow WNS 37.2 ps, hold fast WNS 13.5 ps (sign-off's extraction)

Before its repair, r19's final layout is r17's, and the open extractor read
it at +37.2 and +3.0 ps where r17's sign-off read +38.7 and +2.7 ps. Without
the new stage, both layouts with the macro moved would have failed sign-off's
hold, by 0.7 and 3.9 ps, on writes into the line-buffer macros. On r19 the
repair cost 556 hold buffers and 41.6 um2, and the routing of 1,091 nets left
no violation and no antenna fault. The router's extraction reads setup
13.0 ps worse and hold 0.5 ps better than sign-off's on the final layout.

Attempt A: a synchronizer before a lockup latch
-----------------------------------------------

The first sign-off of the moved layout (commit 92a4697, started at 02:46)
failed its crossings check::

    FAIL  crossings    7 of 8 items passed, 897 s
            fail synchroniser/u_link_fifo.rd_ack: u_link_fifo.rd_ack to u_link_fifo.u_rd_ack_sync.meta:
              stage 1 of 2 (u_link_fifo.u_rd_ack_sync.meta) must feed one flip-flop of its own clock and
              nothing else, and feeds scan_lockup_0, u_link_fifo.u_rd_ack_sync.sync

The link clock's scan flops go into a chain as one block, with a lockup
latch at each change of clock. With the new placement the core-clock flop
just before that block was the first stage of the ``rd_ack`` synchronizer,
so the latch became a second load of it. The stitch already kept first
stages off the chains' ends, but it looked for the driving flop of D
directly, and synthesis puts an inverter between the launching flop's QN and
the synchronizer, so it found none. The stitch now follows D through
inverters and buffers, and moves a first stage that stands before a change
of clock to the place of the nearest earlier flop of its run that is none
(commit 2c4d219). On the derivative it moved
``u_link_fifo.u_rd_ack_sync.meta`` in chain 3. The one-engine block's
stitch was run again to global placement with the fix: no flop moved, and
every chain ended on the same flop as in r15. The derivative's layout was
built again from the floorplan with the fix (attempt B), and the first
sign-off was stopped once that layout was ready, after 9 of its checks had
passed and crossings had failed. With r17's placement the stitch moved no
flop, and its chains are r17's.

Sign-off
--------

The whole sign-off of r19's final layout (``signoff run
signoff/leech_dsc_8k120.toml -j 7 --record`` on a clean checkout of
98c80f1) ran every check. All passed but ``electrical``, which found one pin
1.7 ps over the slew limit at SS in both modes::

    PASS  slack        39 of 39 items passed, 4362 s
    FAIL  electrical   11 of 13 items passed, 4337 s
            fail slew/func/SS: 1 pins over; worst hold117555/A 0.3217 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst hold117555/A 0.3217 ns (at most 0.32)
    PASS  crossings    8 of 8 items passed, 3908 s
    PASS  mutants      2 of 2 items passed, 4065 s
            note: survivor 29 (all): rtl/rate_buffer.v:124: 'push_count > 3'd3' stuck at 1, ...
    PASS  ir           2 of 2 items passed, 5123 s
    PASS  drc          3 of 3 items passed, 5366 s

The run ended::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row leech_dsc_8k120:record: remove the row
            note: 15 figures were written to runs/signoff.csv, not compared
    figures: bench_pixels_per_kcycle=6000 bench_cycles=8177 synth_cells=1.8302e+05 die_area_um2=86467
      cell_area_um2=31327 wire_length_um=1.9819e+06 power_mw=118.3 setup_slack_ns=0.038691 hold_slack_ns=0.013059 ...
    SIGNOFF FAIL leech_dsc_8k120 (not signed off): 26 passed; failed: electrical, record; not applicable: lock,
      frozen, antenna, rebuilt, levels, faults

It took 2 h 11 min at 7 cores, with 28.7 GB at its peak. The record check
failed only because its pending row was still listed: the run wrote the
derivative's row into ``runs/signoff.csv``, which is committed, and the row
``leech_dsc_8k120:record`` is gone from ``signoff/pending``. The electrical
miss takes its place there with its figure and cause.

=========================  ===============================  ===============================
figure                     r17                              r19
=========================  ===============================  ===============================
setup, func, SS            +38.7 ps                         +38.7 ps
hold, func, FF             +2.7 ps                          +13.1 ps
setup, shift, SS           +904.0 ps                        +904.1 ps
flow's prediction          +24.2 / +7.2 ps (router's        +37.2 / +13.5 ps (sign-off's
(setup / hold)             extraction)                      extraction)
slew at SS                 within the limits                one pin 1.7 ps over
static IR drop             1.05% VDD, 1.20% VSS             1.05% VDD, 1.20% VSS
mutants                    29 of 30, control 19 of 20       29 of 30 (the survivor proved
                                                            equivalent)
hold buffers               4,069                            4,625
cells after routing        222,067                          222,623
=========================  ===============================  ===============================

The flow's report on sign-off's extraction now predicts sign-off within
1.5 ps of setup and 0.4 ps of hold. Hold at FF is +13.1 ps, above the
released block's +8.8 ps. The late_valid mutant of r17 is now killed, by the
test-mode reset testbench, and the one survivor is proved equivalent (``make
mutant-proofs``).

The slew miss is the cost of the new hold repair. Its buffer ``hold117555``
sits on a line-buffer write bus of engine 1: a NAND2x2 drives ``wd_in[5]`` of
four banks along the south edge and, now, the hold buffer 20 um up. The bus's
loads had been macro pins alone, which carry no slew limit, so the net had
none until the buffer's input brought one, and it read 321.7 ps against 320.
The hold stage now repairs slew and capacitance with a margin of 20% after
its hold repair, and hold once more after that (``flow/hold_eco.tcl``,
``SIGNOFF_HOLD_DRV_MARGIN``, commit of this record). Repairing slew first
instead (a trial on this layout) left the same net at 322.6 ps, since the
limit comes only with the buffer. With the fix, the stage rerun on the same
global route gave::

    hold repair on sign-off's extraction: 671 cells added or resized, 1261 nets routed again
    5_2_route_hold:    setup slow WNS 37.5 ps, hold fast WNS 13.9 ps (0 ends), 222707 cells, buffers: hold 4703
    6_final_signoff:   setup slow WNS 37.5 ps, hold fast WNS 13.9 ps (0 ends), no slew or capacitance violation

with no router violation. The whole sign-off of that layout was not run in
this session, so the derivative is not signed off; it is the next whole
run's, the release run of 2.0.

The project's checks of the routed layout ran beside the sign-off on the
same checkout (``make -k`` of the level's checks) and all passed, each own
check with its bad input refused::

    SCAN PASS: 8 chains, 24785 scan flops
    XCHECK PASS: 117 core and 51 link cycles after reset, no unknown control output
    hold buffers: 4625 (1153 from the repair after the tree, 3472 from global route), 2.1% of 222623 core cells
    PASS hold into scan_lockup_0: 23.7 ps, u_link_fifo.wr_ack$_DFF_P_/QN to scan_lockup_0/D
    PASS placed.json: exit 0, verdict EQUIVALENT, 1040 compare points, 0 differences, expected equivalent
    floorplan check: PASS
    PASS banned masters: 0 instances of the 35 banned masters
    test_reset: every bad input was refused

The hold report counts the 556 buffers of the repair after routing among
those of global route, because both name their buffers alike.
