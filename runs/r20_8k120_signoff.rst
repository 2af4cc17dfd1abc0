Runs r20 and r21: the derivative signed off
===========================================

Both runs are of the derivative's layout rebuilt at commit f4c57cd on a clean
worktree (``make signoff SIGNOFF_LEVELS=leech_dsc_8k120 JOBS=8 SIGNOFF_CORES=7
SIGNOFF_ARGS=--record``): synthesis, the layout with the hold stage that
repairs slew and capacitance after the hold repair (commit 99b0859), the
whole sign-off with ``--record`` (r20), then the project's checks of the
routed layout.

r20 ended ``SIGNOFF FAIL leech_dsc_8k120 (not signed off): 26 passed; failed:
electrical``. The one failed item of ``electrical`` was the stale pending row
itself ("nothing fails under the pending row leech_dsc_8k120:electrical:
remove the row"); no slew, capacitance or fanout miss was found. Its figures
went to ``runs/signoff.csv`` (commit de0c480) and the row was removed (commit
babcb2f). Every project check of the routed layout passed (scan shift of the
routed netlist, final checks, four-state reset check, hold report, shift
crossing, equivalence of the routed netlist and its bad input, floorplan,
banned cells, review runs, test-mode reset runs).

r21 is ``signoff run signoff/leech_dsc_8k120.toml -j 7`` without
``--record`` on a worktree of commit de0c480, on the same build, 16:03 to
17:15 UTC. It ended::

    PASS  electrical ...
    PASS  record ...
    SIGNOFF PASS leech_dsc_8k120: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Figures of r20 (the csv)::

    setup_slack_ns=0.039078 hold_slack_ns=0.013908 power_mw=118.31
    die_area_um2=86467 cell_area_um2=31333 wire_length_um=1.9818e+06
    bench_pixels_per_kcycle=6000 timed_endpoints=1.0358e+05

The flow's report on sign-off's extraction gave hold +13.9 ps for this
layout, the same as sign-off. Hold buffers: 4,703 (hold report; the report
counts the hold stage's buffers under global route, an open item). Mutants:
29 of 30, the survivor (``push_count > 3'd3`` stuck at 1) proved in CI's
mutant proofs.

Not done in this session: the clean ``make signoff`` of all three levels and
the ``--release`` runs of release 2.0, and the views of this layout.
