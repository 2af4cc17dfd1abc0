Run r13: release 1.0
====================

Run r13 is ``make signoff JOBS=8 SIGNOFF_ARGS=--record`` on a clean clone of
commit 7e664c4, with an empty build folder: the link FIFO's reset registers
(7a47f18) and the setup repair after the tree at 40 ps (7e664c4). It built the
block, ran its whole sign-off and the project's checks of it, wrote the kit
update and started the ECO, which stopped on its own check. Commit 3e5d001
fixed that, and the ECO half of ``make signoff`` ran again on the same build
at 3e5d001, with the same make targets. The release runs followed on that
build.

leech_dsc
---------

The layout took about 8 minutes and the block's sign-off 50 minutes. The flow's
figures equal those of trial A in ``r12_reset_registers.rst``: setup +82.4 ps
after the tree, +33.5 ps at global route and +44.3 ps at the final report,
hold +11.8 ps. The verdict::

    PASS  slack        39 of 39 items passed, 1174 s
    PASS  power        4 of 4 items passed, 1744 s
    PASS  rtl          7 of 7 items passed, 2095 s
    PASS  clocks       16 of 16 items passed, 2587 s
    figures: bench_pixels_per_kcycle=3000 bench_cycles=15848 synth_cells=95040 die_area_um2=54410
      core_area_um2=52360 cell_area_um2=16049 wire_length_um=1.1021e+06 power_mw=86.077 period_ns=1.25
      setup_slack_ns=0.054719 hold_slack_ns=0.008755 timed_endpoints=60597 exceptions=18
      excepted_endpoints=610 max_delays_ns=3.75
    SIGNOFF PASS leech_dsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  ================  ================
figure                                 r10 (95d2951)     r13 (7e664c4)
=====================================  ================  ================
setup at SS, function mode             +54.6 ps          +54.7 ps
hold at FF                             +11.0 ps          +8.8 ps
shift setup at SS                      +925.3 ps         +950.0 ps
synthesized cells                      95,110            95,040
core cells, routed                     108,865           111,897
hold buffers                           1,691             1,907
cell area                              15,666.8 um2      16,049.5 um2
power at TT on the workload            86.1 mW           86.1 mW
static IR drop, VDD and VSS            0.87%, 0.91%      0.85%, 0.78%
clock skew at SS, all registers        45.3 ps           46.0 ps
port skew at SS                        14.5 ps           24.7 ps
clock-pin slew at TT                   42.6 ps           47.9 ps
SLVT share of cells                    11.6%             11.9%
clock-gated flip-flops                 86.1%             88.0%
utilization over the L core, routed    54.5%             55.4%
rtl compare points on random cycles    1,128 of 43,937   735 of 43,943
=====================================  ================  ================

The worst setup path is now an input, ``in_valid`` to
``u_in_format.grp_data[47]``, which crosses the block to the input formatter
(see the README, What is open). The worst internal path is in the colour
history, at +44.3 ps by the flow's report. The worst hold path is a scan link
in the prediction unit, ``s1_n[36]`` to ``s1_diff_b[45]``.

The project's checks of the routed block passed: the scan shift through the
routed netlist (``SCAN PASS: 8 chains, 14324 scan flops``), the four-state
reset check (``XCHECK PASS: 117 core and 51 link cycles after reset``), the
final checks (gating 88.0% against 85%, SLVT 11.9% against 15%), the chain
steps between the clocks in the shift mode (hold into ``scan_lockup_0``
+21.7 ps, into ``scan_lockup_1`` +21.6 ps) with their bad input refused, and
the equivalence of the routed netlist with the RTL and its bad input::

    PASS placed.json: exit 0, verdict EQUIVALENT, 962 compare points, 0 differences, expected equivalent
    PASS placed.json: exit 1, verdict NOT-EQUIVALENT, 962 compare points, 1 differences, expected different

The hold buffers by class (``make hold-report``)::

    hold buffers: 1907 (333 from the repair after the tree, 1574 from global route), 1.7% of 111897 core cells, 149.0 um2, 2902.6 nW at the typical corner
    class                                      buffers   cts   grt   ends      um2       nW
    scan input / shift / clk->clk                 1141   136  1005   1106     84.7   1582.1
    flop data / from port / clk->clk               327    90   237     52     28.1    584.6
    flop data / functional / clk->clk              300    59   241    201     24.8    504.1
    macro input / functional / clk->clk             90    28    62     44      7.5    152.9
    scan input / shift / link_clk->link_clk         30    12    18     30      2.2     41.3
    scan input / scan port / clk->clk               19     8    11      6      1.7     37.6

leech_dsc_eco
-------------

At 7e664c4 ``make eco`` ended on its own check, ``no max slew violation
FAIL``. The buffer that the repair on extracted wires had put on the net of
``u_ich.match_copy[35]`` and ``[155]`` (``load_slew49017``, a ``BUFx2``) drove
31 fF of routed wire::

    Pin u_engine[0].u_slice.u_ich.match_copy[35]$_DFFE_PP_/D ^ (corner slow)
    max slew  320.00
    slew      351.26

The repair judges a new buffer's net on an estimate, which read the slew under
the limit. Commit 3e5d001 repairs slew and capacitance with 20% margin. The
ECO's rounds at 3e5d001 (``build/eco/reports/eco_summary.txt``):

==========================  ==============================================  ===============
step                        what it did                                     setup after
==========================  ==============================================  ===============
before                      the closed block under the scaled rules         +34.8 ps
1_swap                      3,263 ``xp5`` gates to ``x1``, 2,012 moved      -0.3 ps (est.)
3_route                     8,065 nets routed again, 0 violations           +10.4 ps (ext.)
4_repair                    on the extracted wires: 12 resized, 38 added    +1.1 ps (est.)
5_route                     90 nets routed again, 0 violations              +14.8 ps (ext.)
==========================  ==============================================  ===============

The ECO's own checks passed, each refusing its bad input::

    PASS banned masters: 0 instances of the 35 banned masters
    PASS macros: 11 of 11 (11 fakeram_256x64) with the frozen master, status, location and orientation
    PASS power grid: wires and vias equal to the frozen layout's, VDD 56,701 of 56,701 ...; VSS 56,920 of 56,920 ...
    PASS SLVT share: 13,373 of 112,830 standard cells (11.9%), limit 25%
    PASS def_frozen_banned: the check fails as it must (FAIL banned masters: 3,263 instances ...)

So did the scan shift through the ECO's routed netlist (``SCAN PASS: 8 chains,
14324 scan flops``), its final checks (gating 88.0%, SLVT 11.9%, utilization
55.7%), its shift crossing check (hold into ``scan_lockup_0`` +21.9 ps at FF)
and the equivalence of its routed netlist with the RTL.

``signoff run signoff/leech_dsc_eco.toml --record`` took 44 minutes::

    PASS  frozen       7 of 7 items passed, 1021 s
    PASS  electrical   13 of 13 items passed, 1044 s
    PASS  slack        39 of 39 items passed, 1072 s
    PASS  power        4 of 4 items passed, 1667 s
    PASS  clocks       16 of 16 items passed, 2376 s
    figures: bench_pixels_per_kcycle=3000 bench_cycles=15848 synth_cells=95040 die_area_um2=54410
      core_area_um2=52360 cell_area_um2=16195 wire_length_um=1.1031e+06 power_mw=86.698 period_ns=1.25
      setup_slack_ns=0.026816 hold_slack_ns=0.008302 timed_endpoints=60597 exceptions=18
      excepted_endpoints=610 max_delays_ns=3.75
    SIGNOFF PASS leech_dsc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen table held: logic, pins, pin order, outline and the layers M8, V8
and M9 with 0 changes (cells_added=38, cells_resized=3,275, cells_moved=2,012,
nets_rerouted=9,917). Setup is +26.8 ps at SS (``match_copy[220]`` to
``cand_error[179]``), hold +8.3 ps at FF, static drop 0.85% on VDD and 0.78%
on VSS. ``doc/kit_update.rst`` gives the cost of the update.

Not run in r13: a single ``make signoff`` of 3e5d001 from a clean checkout.
The block half ran from a clean checkout at 7e664c4, and the ECO half at
3e5d001 on that build. Between the two commits only ``eco/repair.tcl`` and
``eco/eco.mk`` changed, and documents.

Hand-off views
--------------

The views of both levels were written from that build with the flow's views
target, as ``make views`` runs it after the layout and the ECO (about 6
minutes on 4 threads, beside the release runs). Each check passed and refused
its two bad inputs::

    views build/flow/views: 142 outputs compared across ss, tt, ff; SPEF nets 120251; PASS
    views build/eco/views: 142 outputs compared across ss, tt, ff; SPEF nets 120289; PASS

Release runs
------------

The release runs ran one after the other on the build of r13, in the clone
at commit e4ad722, which adds the record::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS leech_dsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS leech_dsc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The first took 45 minutes and the second 39. Release 1.0 is commit e4ad722.
