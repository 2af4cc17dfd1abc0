Run r18: the one-engine levels on the derivative's RTL and flow
===============================================================

Run r18 is ``make layout JOBS=4`` and then ``make signoff
SIGNOFF_LEVELS="leech_dsc leech_dsc_eco" JOBS=8`` on a clean clone of commit
9080a31, with an empty build folder and without the locked files beside it
(so the sign-off command's lock check had nothing to judge). That commit
carries the engine-count define, the level variable of the flow and of
``make signoff``, the layout stamp and the derivative's flow settings, all of
which leave the one-engine levels as they were.

The synthesized netlist has sha256 8c9697b2...e80df, the same as that of a
netlist synthesized from a clean worktree of commit 749f8c8. The layout took
11 min 41 s at 4 threads, and its figures equal r15's at every stage: setup
+82.4 ps after the tree, +33.5 ps at global route and +44.3 ps at the final
report, hold +11.8 ps, 111,897 cells with 1,907 hold buffers. A second
``make layout`` on the finished build left ``6_final.gds`` untouched::

    layout of leech_dsc: inputs unchanged, the finished layout stands

The whole `make signoff` of both levels took 1 h 40 min. The block's sign-off took
38 minutes, and its figures equal the record::

    PASS  record       17 of 17 items passed, 0 s
    figures: bench_pixels_per_kcycle=3000 bench_cycles=15848 synth_cells=95040 die_area_um2=54410
      core_area_um2=52360 cell_area_um2=16049 wire_length_um=1.1021e+06 power_mw=86.077 period_ns=1.25
      setup_slack_ns=0.054719 hold_slack_ns=0.008755 ...
    SIGNOFF PASS leech_dsc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The project's checks of the routed block passed (``SCAN PASS: 8 chains,
14324 scan flops``, ``XCHECK PASS``, gating 88.0%, SLVT 11.9%, the shift
crossing check with its bad constraints refused, and ``equiv-final`` with
its bad input).

The kit update, its check and the ECO followed on that block, and the ECO's
sign-off took 41 minutes with r15's figures::

    PASS  record       17 of 17 items passed, 0 s
    figures: bench_pixels_per_kcycle=3000 bench_cycles=15848 synth_cells=95040 die_area_um2=54410
      core_area_um2=52360 cell_area_um2=16195 wire_length_um=1.1031e+06 power_mw=86.698 period_ns=1.25
      setup_slack_ns=0.026816 hold_slack_ns=0.008302 ...
    SIGNOFF PASS leech_dsc_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The ECO's own checks passed (``eco checks: 4 of 4 pass``, 0 banned masters,
macros and every grid shape equal to the frozen layout's), each bad layout
was refused, and the scan shift, final checks, shift crossing and
``equiv-final`` of the ECO's layout passed. ``make signoff`` exited 0.
