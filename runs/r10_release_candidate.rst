Run r10: release candidate, both levels from a clean checkout
=============================================================

Run r10 is ``make signoff JOBS=8 SIGNOFF_ARGS=--record`` on a clean clone of
commit 95d2951, with an empty build folder. It synthesized the RTL with the
link FIFO's reset fix, laid out the block to GDS with the scan chains in clock
order, ran the block's whole sign-off and the project's checks of it, then
wrote the kit update, built the ECO on the routed block, ran the ECO's whole
sign-off and its checks. Run r09, the same commit built in the working tree,
gave the same flow figures and the same ECO figures.

leech_dsc
---------

The layout took about 10 minutes on 8 threads and the sign-off 52 minutes
(the last checks, sdc, clocks, constrained and exceptions, ended at 3,090 s).
The verdict::

    PASS  slack        39 of 39 items passed, 1504 s
    PASS  power        4 of 4 items passed, 2315 s
    PASS  rtl          7 of 7 items passed, 2578 s
    PASS  drc          3 of 3 items passed, 2630 s
    PASS  ir           2 of 2 items passed, 2712 s
    PASS  clocks       16 of 16 items passed, 3089 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_pixels_per_kcycle=3000 bench_cycles=15848 synth_cells=95110 die_area_um2=54410
      core_area_um2=52360 cell_area_um2=15667 wire_length_um=1.1e+06 power_mw=86.057 period_ns=1.25
      setup_slack_ns=0.054647 hold_slack_ns=0.011002 timed_endpoints=60553 exceptions=18
      excepted_endpoints=610 max_delays_ns=3.75
    SIGNOFF PASS leech_dsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record was written by this run, so it was not compared. The mutant check
caught 28 of 30 drawn mutants: the ``wr_cleared`` mutant that survived r05 is
caught now by the restart check of ``reset_pairs``, and the two survivors are
the slope bit that no legal PPS reaches and ``kept_b[22]``, proved equivalent
(tb/README.rst, Mutants). The rtl check rests 1,128 of 43,937 compare points
(the color history's ``best_index``) on 64 random runs of 20,000 cycles with
no difference.

=====================================  ================  ================
figure                                 r05 (cb83fee)     r10 (95d2951)
=====================================  ================  ================
setup at SS, function mode             +44.3 ps          +54.6 ps
hold at FF                             +7.3 ps           +11.0 ps
shift setup at SS                      +907.9 ps         +925.3 ps
synthesized cells                      95,348            95,110
core cells, routed                     117,839           108,865
hold buffers                           9,798             1,691
cell area                              16,259.6 um2      15,666.8 um2
power at TT on the workload            86.6 mW           86.1 mW
static IR drop on VDD                  0.85%             0.87%
clock skew at SS, all registers        47.0 ps           45.3 ps
clock-pin slew at TT                   38.4 ps           42.6 ps
SLVT share of cells                    11.4%             11.6%
clock-gated flip-flops                 86.1%             86.1%
utilization over the L core, routed    55.9%             54.5%
=====================================  ================  ================

The project's checks of the routed block passed: the scan shift through the
routed netlist (``SCAN PASS: 8 chains, 14322 scan flops``, 3,646 cycles), the
four-state reset check (``XCHECK PASS: 117 core and 51 link cycles after
reset``), the final checks (gating 86.1% against 85%, SLVT 11.6% against 15%),
and the chain steps between the clocks in the shift mode, with their bad
input refused::

    PASS hold into scan_lockup_0: 23.5 ps, u_out_mux.wr_data[50]$_DFFE_PP_/QN to scan_lockup_0/D
    PASS hold out_of scan_lockup_0: 5118.1 ps, scan_lockup_0/Q to u_link_out.word_q[46]$_DFFE_PP_/SI
    PASS hold into scan_lockup_1: 38.6 ps, u_link_out.word_q[84]$_DFFE_PP_/QN to scan_lockup_1/D
    PASS hold out_of scan_lockup_1: 4862.7 ps, scan_lockup_1/Q to u_link_fifo.mem[4][52]$_DFFE_PP_/SI

The hold buffers by class (``make hold-report``)::

    hold buffers: 1691 (301 from the repair after the tree, 1390 from global route), 1.6% of 108865 core cells, 131.2 um2, 2543.4 nW at the typical corner
    class                                      buffers   cts   grt   ends      um2       nW
    scan input / shift / clk->clk                 1065   142   923   1031     79.2   1482.2
    flop data / functional / clk->clk              346   103   243    243     29.1    598.0
    macro input / functional / clk->clk             91    17    74     46      7.4    147.2
    flop data / from port / clk->clk                84    25    59     29      7.6    163.0
    scan input / shift / link_clk->link_clk         84     4    80     84      6.1    112.7
    scan input / scan port / clk->clk               21    10    11      7      1.9     40.2

The largest class is still scan links: the links that part three or more
stages up the tree, and those where the first and last flop of a run keep
their places. Setup gained 10 ps over r05 and hold 3.7 ps, with 7% fewer
cells.

leech_dsc_eco
-------------

``make kit-update kit-check eco`` then wrote the kit update from the installed
kit (35 banned masters, scaled rules on M1 to M7, the check passing 3 of 3)
and ran the ECO on the routed block in about 4 minutes on 6 threads. The ECO's
rounds, each a scripted step on the database before it
(``build/eco/reports/eco_summary.txt``):

==========================  ==============================================  ===============
step                        what it did                                     setup after
==========================  ==============================================  ===============
before                      the closed block under the scaled rules         +30.1 ps
1_swap                      5,050 ``xp5`` gates to ``x1``, 2,988 moved      +1.8 ps (est.)
3_route                     11,727 nets routed again, 0 violations          +13.7 ps (ext.)
4_repair                    on the extracted wires: 4 resized, 23 added     +1.8 ps (est.)
5_route                     54 nets routed again, 0 violations              +15.7 ps (ext.)
==========================  ==============================================  ===============

The sign-off of the ECO took 48 minutes::

    PASS  frozen       7 of 7 items passed, 1079 s
    PASS  slack        39 of 39 items passed, 1149 s
    PASS  power        4 of 4 items passed, 1919 s
    PASS  ir           2 of 2 items passed, 2440 s
    PASS  drc          3 of 3 items passed, 2521 s
    PASS  rtl          7 of 7 items passed, 2581 s
    figures: bench_pixels_per_kcycle=3000 bench_cycles=15848 synth_cells=95110 die_area_um2=54410
      core_area_um2=52360 cell_area_um2=15889 wire_length_um=1.101e+06 power_mw=86.82 period_ns=1.25
      setup_slack_ns=0.034192 hold_slack_ns=0.011105 timed_endpoints=60553 exceptions=18
      excepted_endpoints=610 max_delays_ns=3.75
    SIGNOFF PASS leech_dsc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen table held: logic, pins, pin order, outline and the layers M8, V8
and M9 with 0 changes (cells_added=23, cells_resized=5,054, cells_moved=2,988,
nets_rerouted=12,871). The ECO's own checks passed, and each refused its bad
input::

    PASS banned masters: 0 instances of the 35 banned masters
    PASS macros: 11 of 11 (11 fakeram_256x64) with the frozen master, status, location and orientation
    PASS power grid: wires and vias equal to the frozen layout's, VDD 56,701 of 56,701 ...; VSS 56,920 of 56,920 ...
    PASS SLVT share: 12,694 of 109,763 standard cells (11.6%), limit 25%
    PASS def_frozen_banned: the check fails as it must (FAIL banned masters: 5,050 instances ...)

The scan shift through the ECO's routed netlist, its final checks (gating
86.1%, SLVT 11.6%, utilization 55.0%) and its shift crossing check (hold into
``scan_lockup_0`` +23.8 ps at FF) passed. ``make signoff`` exited with 0 after
113 minutes. ``doc/kit_update.rst`` gives the cost of the update.

Not run in r10: the release runs of the sign-off command, which compare the
figures with the record that this run wrote.

Release run of leech_dsc
------------------------

After r10, ``signoff run signoff/leech_dsc.toml --release`` ran on the same
build, with the record that r10 wrote (55 minutes)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS leech_dsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run of leech_dsc_eco was not run.
