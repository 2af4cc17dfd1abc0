Run r23: release 2.0
====================

Run r23 builds release 2.0 (commit b17c743) again on a new machine, after
run r22's build and logs were lost with the machine it ran on, before the
derivative's release run had ended (Run r22: release 2.0). It repeats r22's
commands on a clean worktree of b17c743 with an empty build folder, with the
locked folder reachable from the first sign-off on:

- ``make signoff JOBS=8 SIGNOFF_CORES=10 SIGNOFF_ARGS=--record``, 21:44 on
  2026-12-22 to 00:16 on 2026-12-23 UTC (2 h 31 min), exit 0. The
  derivative's synthesis and layout were built beside it by ``make layout
  LEVEL=leech_dsc_8k120 JOBS=8`` (21:44 to 21:57), and ``make signoff``
  found that layout standing when it reached the derivative.
- ``signoff run signoff/LEVEL.toml --release --out build/release/LEVEL``
  for the three levels, one after another (-j 11 for the block and the
  derivative, -j 14 for the ECO).
- ``make views-8k120 JOBS=4`` beside the block's release run and ``make
  views-block JOBS=4`` beside the derivative's.

Every figure of the three sign-offs equals r22's, as r22's equalled r15's
(the block and the ECO) and r20's (the derivative), so ``--record`` left
``runs/signoff.csv`` as it was and the worktree stayed clean. Synthesis and
layout ran faster than in r22 (4 minutes for the block against 11), with the
same results; r23 ran on another machine.

Sign-off
--------

::

    SIGNOFF PASS leech_dsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS leech_dsc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS leech_dsc_8k120: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``lock`` passed at all three levels (3 of 3 items). The longest checks were
``mutants`` at 1,305 s (block), ``mutants`` at 1,457 s (ECO) and ``routing``
at 4,621 s (derivative), with 10 cores. The figures lines::

    leech_dsc        synth_cells=95040 die_area_um2=54410 cell_area_um2=16049 power_mw=86.077
                     setup_slack_ns=0.054719 hold_slack_ns=0.008755 bench_pixels_per_kcycle=3000
    leech_dsc_eco    cell_area_um2=16195 power_mw=86.698 setup_slack_ns=0.026816 hold_slack_ns=0.008302
    leech_dsc_8k120  synth_cells=1.8302e+05 die_area_um2=86467 cell_area_um2=31333 power_mw=118.31
                     setup_slack_ns=0.039078 hold_slack_ns=0.013908 bench_pixels_per_kcycle=6000

The ECO's summary equals r15's (3,263 banned cells swapped, 12 resized, 38
added, 2,012 moved, 8,155 nets routed again, 0 router violations; setup
under the scaled rules +34.8 ps before, +14.8 ps after).

Every project check of the three routed levels passed, with the figures of
r22: the scan shift (8 chains; 14,324 scan flops in the block and the ECO,
24,785 in the derivative), the four-state reset check, the final checks
(gating 88.0%, 88.0% and 87.8%), the shift crossing check (hold into
``scan_lockup_0`` +21.7, +21.9 and +23.7 ps), the routed netlists'
equivalence (962, 962 and 1,040 compare points) with their bad inputs, the
ECO's checks, and the derivative's floorplan check, banned cells (0 of 35
masters, SLVT 8.2%), review runs (all 3 as expected, and the 4 runs of the
write-queue probe, peak 4 of a depth of 6), test-mode reset runs and hold report (4,703 buffers: 1,153 from the
repair after the tree, 3,550 from global route), each with its bad inputs.

Release runs
------------

The release runs ran one after the other on r23's build, in the worktree of
b17c743, whose ``runs/signoff.csv`` holds these figures. Each passed, with
``record`` 17 of 17 and only the design's own locked testbench counted::

    leech_dsc        -j 11, 1,533 s  PASS  rtl 7 of 7, 1509 s;  PASS  record 17 of 17
                     SIGNOFF PASS leech_dsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    leech_dsc_eco    -j 14, 1,433 s  PASS  frozen 7 of 7, 497 s;  PASS  rtl 7 of 7, 1407 s;  PASS  record 17 of 17
                     SIGNOFF PASS leech_dsc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    leech_dsc_8k120  -j 11, 3,890 s  PASS  routing 5 of 5, 3853 s;  PASS  record 17 of 17
                     SIGNOFF PASS leech_dsc_8k120: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

By the locked testbench alone, the derivative's release run read mutants 29
of 30 (96.7%, at least 85%) with the survivor ``push_count > 3'd3`` stuck at
1, which CI's mutant proofs prove equivalent, and control mutants 19 of 20
(95%, at least 70%) with the survivor engine 0's packer reset stuck at 1.
The test-mode reset testbench catches that mutant in the sign-off run
(control 20 of 20), but an extra testbench does not count at a release.
Coverage by the locked testbench alone was 99.35% of lines and 98.76% of
branches. The block's and the ECO's release runs read mutants 28 of 30 and
control 20 of 20, as in r15. Nothing falls short of a limit, so
``signoff/pending`` stays empty.

CI alone
--------

After the release runs, with nothing else running, ``.ci/run`` ran on a
clean clone of commit 8ffca35 with an empty HOME, 02:10 to 02:20 UTC, and
passed: ``ci: all 559 s``, least memory available 31,811 MB. The README's CI
table gives its steps.

Views and top-level trial
-------------------------

``make views-8k120 JOBS=4`` (2 minutes) and ``make views-block JOBS=4`` (2
minutes, the block and the ECO) wrote the views from the standing layouts,
each corner's timing model in a session of its own, and each views check
passed and refused its two bad inputs (a model written with the slow corner
loaded, and a missing TT SPEF)::

    views .../build/flow/views: 142 outputs compared across ss, tt, ff; SPEF nets 120251; PASS
    views .../build/eco/views: 142 outputs compared across ss, tt, ff; SPEF nets 120289; PASS
    views .../build/leech_dsc_8k120/flow/views: 142 outputs compared across ss, tt, ff; SPEF nets 237936; PASS

The top-level trial, the channel scan and the merged design rule check, with
their bad inputs, ran on these views and the routed DEFs with the scripts of
commit 21e2f02, beside the release runs (2 threads). All passed, and every
bad input was refused::

    top-trial leech_dsc: 15 passed, 0 failed, 1 s
    top-trial leech_dsc_eco: 15 passed, 0 failed, 1 s
    top-trial leech_dsc_8k120: 15 passed, 0 failed, 2 s
    PASS top-channels leech_dsc: 135 channels, 1 shape of other nets inside, the closest 0.024 um from a top wire's column
    PASS top-channels leech_dsc_8k120: 135 channels, 0 shapes of other nets inside
    PASS merged-drc: 3 windows, 5997.2 um2, 287 top shapes near the block; markers merged 106, block alone 106;
      none new with the top's metal, 0 of the block's gone                          (leech_dsc, leech_dsc_eco)
    PASS merged-drc: 3 windows, 6619.0 um2, 285 top shapes near the block; markers merged 93, block alone 93;
      none new with the top's metal, 0 of the block's gone                          (leech_dsc_8k120)

The trial's slacks and arrivals equal those of r22's views. The derivative's
merged check read 93 markers of the block's own in both runs, where r22's
read 15 in the same windows; r22's files were lost, and the cause was not
traced. The integration notes (Top-level trial) give the figures.
