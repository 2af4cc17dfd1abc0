Run r15: release 1.1
====================

Run r15 is ``make signoff JOBS=8 SIGNOFF_ARGS=--record`` on a clean clone of
commit 749f8c8, with an empty build folder. It built the block, ran its whole
sign-off and the project's checks of it, wrote the kit update, built the ECO
on that block, and ran the ECO's sign-off and checks, in one run: 5,540 s
(1 h 32 min), exit 0. The release runs and ``make views`` followed on that
build. Release 1.1 is commit 749f8c8.

Against release 1.0 (run r13), 749f8c8 adds the ECO repair's slew margin
(3e5d001, which r13 ran only in its ECO half), the CI lanes, the input-side
region options of the flow (off by default, run r14) and the reports of
``make path-report``. The RTL and the constraints are unchanged.

leech_dsc
---------

The layout took about 7 minutes, and its figures equal r13's at every stage:
setup +82.4 ps after the tree, +33.5 ps at global route and +44.3 ps at the
final report, hold +11.8 ps, 111,897 cells with 1,907 hold buffers. The
block's sign-off took 33 minutes::

    PASS  slack        39 of 39 items passed, 946 s
    PASS  power        4 of 4 items passed, 1368 s
    PASS  rtl          7 of 7 items passed, 1880 s
    PASS  clocks       16 of 16 items passed, 1992 s
    figures: bench_pixels_per_kcycle=3000 bench_cycles=15848 synth_cells=95040 die_area_um2=54410
      core_area_um2=52360 cell_area_um2=16049 wire_length_um=1.1021e+06 power_mw=86.077 period_ns=1.25
      setup_slack_ns=0.054719 hold_slack_ns=0.008755 ...
    SIGNOFF PASS leech_dsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equals r13's, so ``--record`` wrote ``runs/signoff.csv`` with the
same content, and the file did not change. The worst setup path is still the
input ``in_valid`` to ``u_in_format.grp_data[47]`` (+54.7 ps); the worst
internal path is in the color history, ``bank[1161]`` to
``group_least[314]``, +62.3 ps at SS (sign-off's report).

The project's checks of the routed block passed: the scan shift through the
routed netlist (``SCAN PASS: 8 chains, 14324 scan flops``), the four-state
reset check (``XCHECK PASS: 117 core and 51 link cycles after reset``), the
final checks (gating 88.0% against 85%, SLVT 11.9% against 15%, utilization
55.4%), the shift crossing check (hold into ``scan_lockup_0`` +21.7 ps and
into ``scan_lockup_1`` +21.6 ps at FF) with its bad input refused, the hold
report (1,907 buffers, 149.0 um2, 2.9 uW at TT), and the equivalence of the
routed netlist with the RTL with its bad input::

    PASS placed.json: exit 0, verdict EQUIVALENT, 962 compare points, 0 differences, expected equivalent
    PASS placed.json: exit 1, verdict NOT-EQUIVALENT, 962 compare points, 1 differences, expected different

leech_dsc_eco
-------------

The kit update and its check passed, and ``make eco`` built the ECO on the
block of this run. Its rounds gave what r13's ECO half gave at 3e5d001
(``build/eco/reports/eco_summary.txt``): 3,263 banned cells swapped, 12
resized, 38 added, 2,012 moved, 8,155 nets routed again with 0 router
violations; setup under the scaled rules +34.8 ps before and +14.8 ps after
(the ECO's own extraction), no slew, capacitance or fanout miss. The ECO's
sign-off took 38 minutes::

    PASS  frozen       7 of 7 items passed, 978 s
    PASS  slack        39 of 39 items passed, 1031 s
    PASS  power        4 of 4 items passed, 1732 s
    PASS  clocks       16 of 16 items passed, 2305 s
    figures: ... cell_area_um2=16195 wire_length_um=1.1031e+06 power_mw=86.698 period_ns=1.25
      setup_slack_ns=0.026816 hold_slack_ns=0.008302 ...
    SIGNOFF PASS leech_dsc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO's own checks passed, each refusing its bad input (banned masters 0 of
35; macros 11 of 11 as frozen; the power grid's wires and vias equal, VDD
56,701 and VSS 56,920; SLVT 11.9% against 25%), and so did the scan shift
through its routed netlist, its final checks (gating 88.0%, SLVT 11.9%,
utilization 55.7%), its shift crossing check (hold into ``scan_lockup_0``
+21.9 ps, into ``scan_lockup_1`` +22.0 ps) and the equivalence of its routed
netlist with the RTL.

This closes the open item of release 1.0: the release's build scripts now
rebuild both levels, and both sign-offs pass, in one ``make signoff`` from a
clean checkout.

Hand-off views
--------------

``make views JOBS=4`` on that build, beside the first release run, took 312 s.
Through its layout target it ran the stock flow's GDS merge again (27 s; the
finish target merges each time it runs), which rewrote the block's
``6_final.gds`` half a minute after the first release run had started; the
database, the netlists and the ECO were not rebuilt. Each views check passed
and refused its two bad inputs::

    views build/flow/views: 142 outputs compared across ss, tt, ff; SPEF nets 120251; PASS
    views build/eco/views: 142 outputs compared across ss, tt, ff; SPEF nets 120289; PASS

The floorplan picture drawn from this run's routed DEF by
``flow/floorplan_image.py`` is byte for byte the one of r13.

Release runs
------------

The release runs ran one after the other on the build of r15, in the clone at
commit 749f8c8, whose ``runs/signoff.csv`` holds the figures of this run::

    PASS  lvs          7 of 7 items passed, 969 s
    PASS  drc          3 of 3 items passed, 1905 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS leech_dsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  lvs          7 of 7 items passed, 1223 s
    PASS  drc          3 of 3 items passed, 2160 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS leech_dsc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The first took 37 minutes and the second 39. The first read the block's GDS
that ``make views`` had merged again (see Hand-off views), and its ``drc``
check, which also finds whether the GDS is the database's, passed.
Release 1.1 is commit 749f8c8.
