Run r17: first full pass of the 8K120 derivative
================================================

Run r17 took the derivative from its synthesized netlist (run r16) to GDS on
the updated kit and ran its whole sign-off and the project's checks of the
routed layout. The layout is that of commit f53eaf0 (``make layout
LEVEL=leech_dsc_8k120 JOBS=8``, built in a second flow folder while attempt A
was still being judged, then moved into ``build/leech_dsc_8k120/flow``), and
the sign-off ran as ``make signoff-level LEVEL=leech_dsc_8k120
SIGNOFF_CORES=5`` at commit 5d0c0a3, whose flow inputs are the same.

Attempt A: banned cells
-----------------------

The first layout, at commit 54f32ce, reached GDS in 15 minutes with setup
+27.2 ps and hold +2.6 ps at the flow's final report, but the project's
banned-cell check found 8,640 instances of the kit update's banned masters::

    FAIL banned masters: 8,640 instances of the 35 banned masters: SDFHx4_ASAP7_75t_SL 6,
      XNOR2xp5_ASAP7_75t_L 4,241, XNOR2xp5_ASAP7_75t_SL 40, XOR2xp5_ASAP7_75t_L 4,318, XOR2xp5_ASAP7_75t_SL 35

The synthesized netlist had none. Counting the masters in each stage's
database showed that the xp5 cells came from the setup repair in the
detailed placement hook, and the SLVT scan flops from the stock floorplan
step's own setup repair, which swaps thresholds. Neither session loads the
flow's bars, so both repairs used cells that ``DONT_USE_CELLS`` names. The
hooks now set the bars before those repairs (``HOOK_DONT_USE``, on for the
derivative only, with the LVT scan flops let through at placement so that the
repair can still size them). The released block keeps its layout, whose xp5
cells were legal on the kit it was signed off on and which the ECO swaps. A
sign-off of attempt A was started and stopped once the fixed layout was ready;
its first six checks had passed.

The layout
----------

============================  ===========================  ======================
stage                         setup at SS                  hold at FF
============================  ===========================  ======================
placement, before repair      -95.7 ps (TNS -11,404 ps)    -
placement, after repair       met (margin 20 ps)           -
clock tree, before repair     -95.9 ps (452 ends)          -16.5 ps (147 ends)
clock tree, after repair      +33.5 ps                     +10.0 ps
global route                  -3.4 ps (1 end)              +15.0 ps
final report (extracted)      +24.2 ps                     +7.2 ps
============================  ===========================  ======================

The final layout has 222,067 cells, 8.2% SLVT, 4,069 hold buffers and a
clock tree of 2,012 buffers. The worst setup path at the final report is in
engine 0's color history (``group_least[160]`` to ``best_pixels[65]``,
+24.2 ps), the same loop that leads the released block; the worst hold end
is engine 0's rate-buffer write into its macro (+7.2 ps). Global route ended
with no overflow against the real tracks: 2,250 gcell edges over the adjusted
capacity by 2,327 tracks, all with free tracks, and usage of 37.1% over M2
to M7 (M4 50.3%, M6 50.1%)::

    M4             1640768        825429           50.31%             2 /  0 / 454
    M6             1113765        558429           50.14%             1 /  0 / 262
    Total          9306885       3448378           37.05%             4 /  3 / 858

The router left no violation. From floorplan to GDS the layout took 13
minutes at 8 threads.

The picture (``runs/r17_floorplan.png``, drawn from the routed DEF)
shows the floorplan that the specification plans: engine 0 in the north band
with its banks on the north edge and its history west of centre, engine 1 in
the south band with its banks on the south edge and its history east of
centre, the rate control and the PPS decode between the histories, both rate
buffers on the east edge under the notch, and the output chain below the
``out_*`` pins. Engine 0's entropy coder and rate-buffer logic sit at the
north centre, with their centre about 120 um west and 80 um north of their
macro. The input formatter sits beside the output muxer, as in the block.

Sign-off
--------

The whole sign-off took about 2 h 20 min at 5 cores. Every check ran, and all but
one passed; the record check failed because ``runs/signoff.csv`` has no row
for the derivative yet, which needs a whole run with ``--record``. That row
is on the pending list with its cause::

    PASS  slack        39 of 39 items passed, 3911 s
    PASS  ir           2 of 2 items passed, 4552 s
    PASS  drc          3 of 3 items passed, 7874 s
    PASS  mutants      2 of 2 items passed, 7955 s
    FAIL  record       0 of 1 items passed
            error run: runs/signoff.csv has no row for leech_dsc_8k120: run once with --record, and commit it
    figures: bench_pixels_per_kcycle=6000 bench_cycles=8177 synth_cells=1.8302e+05 die_area_um2=86467
      core_area_um2=83876 cell_area_um2=31286 wire_length_um=1.9815e+06 power_mw=118.25 period_ns=1.25
      setup_slack_ns=0.038699 hold_slack_ns=0.00272 ...
    SIGNOFF FAIL leech_dsc_8k120 (not signed off): 28 passed; failed: record; not applicable: frozen,
      antenna, rebuilt, levels, faults

With the record row pending, the verdict of the same run is SIGNOFF OPEN.

=========================  ===============================  =========================================
figure                     r17                              bar
=========================  ===============================  =========================================
setup, func, SS            +38.7 ps                         0, with the kit update's RC and rules
hold, func, FF             +2.7 ps                          0
setup, shift, SS           +904.0 ps                        0
throughput                 6,000 pixels a kilocycle         at least 5,940
power at TT (workload)     118.25 mW, 63.66 mW in macros    -
static IR drop             1.05% VDD, 1.20% VSS             3%
clock tree                 skew 49.8 ps, port skew 27.7 ps  the sign-off command's clocks check
                           clock-pin slew 47.4 ps
coverage                   99.3% lines, 98.8% branches      90%
mutants                    29 of 30, control 19 of 20       85%, 70%
die                        86,466.6 um2                     the frozen outline
wire                       1.98 m, 2,390,700 vias           -
=========================  ===============================  =========================================

The worst setup path is in engine 0's color history
(``group_least[171]`` to ``best_pixels[65]``, +38.7 ps at SS). The worst
hold is +2.7 ps at FF, 4.5 ps less than at the flow's final report
(+7.2 ps); it is the thinnest figure of the run. The workload's power is 37% above the block's
86.1 mW; 63.66 mW of it is in the twelve macros.

Two mutants survived: ``push_count > 3'd3`` stuck at 1 in a rate buffer's
request logic (``rtl/rate_buffer.v``, line 124), and ``late_valid`` of
engine 1's entropy coder without its reset (``rtl/entropy_enc.v``, line 46).
The sign-off report names the second by the reset net
``u_engine[0].u_slice.u_entropy_enc.u_packer0.rst_n``, which is one name of
the core reset that both engines share; the flop that it mutates is engine
1's, as its fan-out shows. This record first called it the reset of engine
0's first packer. Run r19 gives the proofs and the test that followed.

Project checks
--------------

The project's checks of the routed layout ran after the sign-off, at the
same commit (``make signoff-level``), and passed, each own check with its bad
input refused::

    SCAN PASS: 8 chains, 24785 scan flops
    XCHECK PASS: 117 core and 51 link cycles after reset, no unknown control output
    clock_gating_pct 87.8 >=85 PASS
    slvt_count_pct 8.2 <=25 PASS
    hold buffers: 4069 (1153 from the repair after the tree, 2916 from global route), 1.8% of 222067 core cells
    PASS hold into scan_lockup_0: 12.8 ps, u_link_fifo.wr_ack$_DFF_P_/QN to scan_lockup_0/D
    PASS placed.json: exit 0, verdict EQUIVALENT, 1040 compare points, 0 differences, expected equivalent
    PASS placed.json: exit 1, verdict NOT-EQUIVALENT, 1040 compare points, 1 differences, expected different
    floorplan check: PASS
    PASS banned masters: 0 instances of the 35 banned masters
    PASS SLVT share: 18,304 of 223,562 standard cells (8.2%), limit 25%

The bad input of the banned-cell check renamed a plain flip-flop, which the
routed DEF no longer holds after the scan swap, so the check passed on it and
the target failed. The bad input now renames a scan flop and fails if there
is none to rename; it was refused on the same DEF (``FAIL banned masters: 1
instances ... SDFHx1_ASAP7_75t_SL 1``). Because the level's checks stopped at
that target, the floorplan check on the routed DEF, the banned-cell bad
input and the review runs (``review-bench`` with its 12 bad inputs,
``review-queue`` with its 2) were run again on their own on the same layout, and
passed. The level's checks now run on after a failure (``make -k``).
