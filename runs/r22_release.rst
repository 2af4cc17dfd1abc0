Run r22: release 2.0
====================

Run r22 is ``make signoff JOBS=8 SIGNOFF_CORES=10 SIGNOFF_ARGS=--record`` on a
clean worktree of commit b17c743 with an empty build folder, 17:38 to 20:09
UTC on 2026-12-22 (2 h 31 min), with no failure: it built the block, ran its
whole sign-off and the project's checks of it, wrote the kit update, built
the ECO on that block and ran its sign-off and checks, then ran the
derivative's sign-off and checks. The derivative's synthesis and layout were
built in the same worktree and build folder by ``make layout
LEVEL=leech_dsc_8k120 JOBS=8``, started a few seconds after ``make signoff``
and ended at 17:56; ``make signoff`` found that layout standing (its inputs'
content unchanged) when it reached the derivative. The release runs and the
views followed on that build. The machine was replaced while the
derivative's release run was in its last checks, and the build, the logs and
that run's result were lost with it. Run r23 built release 2.0 again from
commit b17c743 on the new machine and completed it (Run r23: release 2.0).
The figures and excerpts below were read from r22's logs while they stood.

The worktree stood outside the project's usual folder, so for the block's
sign-off the locked folder was not beside it and ``lock`` was not
applicable; it was made reachable before the ECO's sign-off began, and
``lock`` passed (3 of 3 items) in the ECO's and the derivative's sign-off and
in all three release runs.

Against release 1.1 (749f8c8), b17c743 adds the 8K120 derivative
(``leech_dsc_8k120``), its flow, checks and views, the test-mode reset bench,
the review runs, the mutant proofs and the CI lanes. The one-engine levels'
RTL and flow give the same netlist and figures as r15 (as r18 found at
9080a31).

leech_dsc
---------

Synthesis and layout took 11 minutes, with r15's figures at every stage:
setup +82.4 ps after the tree, +33.5 ps at global route and +44.3 ps at the
final report, hold +11.8 ps, 111,897 cells with 1,907 hold buffers. The
sign-off took 29 minutes (10 cores)::

    PASS  drc          3 of 3 items passed, 1701 s
    PASS  mutants      2 of 2 items passed, 1754 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_pixels_per_kcycle=3000 bench_cycles=15848 synth_cells=95040 die_area_um2=54410
      core_area_um2=52360 cell_area_um2=16049 wire_length_um=1.1021e+06 power_mw=86.077 period_ns=1.25
      setup_slack_ns=0.054719 hold_slack_ns=0.008755 ...
    SIGNOFF PASS leech_dsc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The figures equal r15's, so ``--record`` left ``runs/signoff.csv`` as it was.
Static drop 0.85% on VDD and 0.78% on VSS; mutants 28 of 30 caught, one
proved equivalent and one set aside; coverage 99.35% of lines and 98.75% of
branches. The project's checks of the routed block passed:
``SCAN PASS: 8 chains, 14324 scan flops``, ``XCHECK PASS``, the final checks
(gating 88.0% against 85%, SLVT 11.9% against 15%, clock skew 50.8 ps at SS),
the hold report (1,907 buffers), the shift crossing check (hold into
``scan_lockup_0`` +21.7 ps, into ``scan_lockup_1`` +21.6 ps) with its bad
input refused, and the routed netlist's equivalence with its bad input::

    PASS placed.json: exit 0, verdict EQUIVALENT, 962 compare points, 0 differences, expected equivalent
    PASS placed.json: exit 1, verdict NOT-EQUIVALENT, 962 compare points, 1 differences, expected different

leech_dsc_eco
-------------

The kit update and its check passed, and ``make eco`` built the ECO on this
run's block with r15's result (``build/eco/reports/eco_summary.txt``): 3,263
banned cells swapped, 12 resized, 38 added, 2,012 moved, 8,155 nets routed
again with 0 router violations; setup under the scaled rules +34.8 ps before
and +14.8 ps after (the ECO's own extraction). The sign-off took 27 minutes::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 451 s
    PASS  drc          3 of 3 items passed, 1630 s
    figures: ... cell_area_um2=16195 wire_length_um=1.1031e+06 power_mw=86.698 period_ns=1.25
      setup_slack_ns=0.026816 hold_slack_ns=0.008302 ...
    SIGNOFF PASS leech_dsc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO's own checks passed, each refusing its bad inputs (banned masters 0
of 35; macros 11 of 11 as frozen; the power grid's wires and vias equal, VDD
56,701 and VSS 56,920), and so did the scan shift of its routed netlist
(14,324 scan flops), its final checks (gating 88.0%, SLVT 11.9%, utilization
55.7%), its shift crossing check (hold into ``scan_lockup_0`` +21.9 ps, into
``scan_lockup_1`` +22.0 ps) and the equivalence of its routed netlist.

leech_dsc_8k120
---------------

The derivative's synthesis on the kit update and its layout took 18 minutes
beside the block's run (8 threads), with r20's figures: at the hold stage on
sign-off's extraction 556 and then 78 hold buffers, 4,703 in all, and the
flow's report on sign-off's extraction read setup +37.5 ps and hold +13.9 ps
(``6_final_signoff``), 222,707 cells, SLVT 8.2%. The sign-off took 67
minutes (10 cores)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        39 of 39 items passed, 2207 s
    PASS  clocks       16 of 16 items passed, 3344 s
    PASS  routing      5 of 5 items passed, 4049 s
    figures: bench_pixels_per_kcycle=6000 bench_cycles=8177 synth_cells=1.8302e+05 die_area_um2=86467
      core_area_um2=83876 cell_area_um2=31333 wire_length_um=1.9818e+06 power_mw=118.31 period_ns=1.25
      setup_slack_ns=0.039078 hold_slack_ns=0.013908 ...
    SIGNOFF PASS leech_dsc_8k120: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures equal r20's, so ``--record`` left ``runs/signoff.csv`` as it was.
The flow's hold figure on sign-off's extraction equals sign-off's, +13.9 ps.
Static drop 1.05% on VDD and 1.20% on VSS, at engine 1's rate buffer;
clock-pin slew 48.0 ps at TT; port skew 27.7 ps (``clk``, SS); mutants 29 of
30 (96.7% by the locked bench alone), the survivor ``push_count > 3'd3``
stuck at 1; coverage 99.35% of lines and 98.92% of branches (99.3% and 98.8%
by the locked bench alone). Sign-off's DRC ran on 183 of the die's 912
windows.

Every project check of the routed derivative passed: ``SCAN PASS: 8 chains,
24785 scan flops``, ``XCHECK PASS``, the final checks (gating 87.8%, SLVT
8.2% against 25%, utilization 57.8%), the hold report (4,703 buffers, 2.1% of
222,707 core cells), the shift crossing check (hold into ``scan_lockup_0``
+23.7 ps, into ``scan_lockup_1`` +35.5 ps), the routed netlist's equivalence
(1,040 compare points) and its bad input, the floorplan check of the routed
DEF, the banned cells (0 of 35 masters) and their bad input, the review runs
(all 4 runs as expected, the write queue's peak within its depth) and their
bad inputs, and the test-mode reset runs at both engine counts (8 one-edge
core resets with ``test_mode`` high) with their bad inputs.

Hand-off views and top-level trial
----------------------------------

``make views-8k120 JOBS=4`` ran beside the block's sign-off and ``make
views-block JOBS=4`` (the block and the ECO) beside the ECO's sign-off, each
corner's timing model in a session of its own. Neither built a layout again.
Each views check passed and refused its two bad inputs::

    views .../build/flow/views: 142 outputs compared across ss, tt, ff; SPEF nets 120251; PASS
    views .../build/eco/views: 142 outputs compared across ss, tt, ff; SPEF nets 120289; PASS
    views .../build/leech_dsc_8k120/flow/views: 142 outputs compared across ss, tt, ff; SPEF nets 237936; PASS

The top-level trial, the channel scan and the merged design rule check ran on
these views at commit 21e2f02 and passed at every level, and every bad input
was refused; the integration notes (Top-level trial) give the figures::

    top-trial leech_dsc: 15 passed, 0 failed, 1 s
    top-trial leech_dsc_eco: 15 passed, 0 failed, 1 s
    top-trial leech_dsc_8k120: 15 passed, 0 failed, 2 s
    PASS merged-drc: 3 windows, 6619.0 um2, 285 top shapes near the block; markers merged 15, block alone 15;
      none new with the top's metal, 0 of the block's gone                         (leech_dsc_8k120)

The floorplan pictures of the README and the layout notes were drawn from this
run's routed DEFs.

Release runs
------------

The release runs ran one after the other with 12 cores on the build of r22,
in the worktree of b17c743, whose ``runs/signoff.csv`` holds this run's
figures. The first started while the derivative's project checks were still
running (the review and reset runs, 2 to 4 threads)::

    PASS  drc          3 of 3 items passed, 1070 s
    PASS  rtl          7 of 7 items passed, 1235 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS leech_dsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO's release run took 21 minutes::

    PASS  frozen       7 of 7 items passed, 419 s
    PASS  drc          3 of 3 items passed, 1145 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS leech_dsc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The derivative's release run (``-j 12``) started at 20:45:56 UTC. By 21:34
it had passed ``mutants``, ``gatesim``, ``lvs``, ``power``, ``rtl`` and
``ir`` (the last at 2,200 s); the machine was replaced at about 21:50, before
its verdict, and the run's result is unknown. CI's run alone on a clean
clone, which was to follow, did not run. Run r23 made both.
