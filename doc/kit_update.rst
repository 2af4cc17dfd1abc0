Kit update: timing cost
=======================

A kit release that followed the first closure bans every SLVT flip-flop and
the smallest XOR2, XNOR2 and clock-gate cells (``xp5`` and ``ICGx1``) in the
R, L and SL flavours, and raises wire capacitance by 8% on M1 to M3 and by 5%
on M4 to M7. The ECO (``make eco``) applies it to the signed-off layout of the
block and leaves the outline, pins, macros and power grid as they were. This
note gives what the update cost. The ECO's steps are described in
``eco/ECO.rst`` and the setup from the kit in ``eco/README.rst``.

The closed block held no SLVT flip-flop and no ``ICGx1``, so every banned
instance was an ``xp5`` gate:

==========================  =========  =========================
banned master               instances  swapped for
==========================  =========  =========================
XOR2xp5_ASAP7_75t_L         2,569      XOR2x1_ASAP7_75t_L
XNOR2xp5_ASAP7_75t_L        2,186      XNOR2x1_ASAP7_75t_L
XOR2xp5_ASAP7_75t_SL        152        XOR2x1_ASAP7_75t_SL
XNOR2xp5_ASAP7_75t_SL       143        XNOR2x1_ASAP7_75t_SL
==========================  =========  =========================

The ``x1`` cells are 0.648 um wide against 0.486 um, and their inputs load
their drivers more. Legalization moved 2,988 of the 5,050 wider cells and no
other cell. 11,727 nets were routed again after the swap and 54 after the
repair.

Before and after
----------------

Figures at the slow corner for setup and at the fast one for hold, in ps.
The block's own sign-off extracts with the kit's original rules, and the ECO's
with the scaled ones. The ECO's report extracts both the closed block and the
ECO with the scaled rules, which isolates the cost of the cells from that of
the wires.

===================================  ===========  ===========  ===========  ===========
figure                               block,       block,       ECO,         ECO,
                                     sign-off     ECO report   ECO report   sign-off
===================================  ===========  ===========  ===========  ===========
extraction rules                     kit's        scaled       scaled       scaled
setup WNS, function mode             +54.6        +30.1        +15.7        +34.2
setup TNS, function mode             0            0            0            0
hold WNS, function mode              +11.0        +12.4        +12.4        +11.1
setup WNS, shift mode                +925.3       +910.9       +910.9       +922.7
hold WNS, shift mode                 +11.0        +12.4        +12.4        +11.1
banned instances                     5,050        5,050        0            0
cells swapped, resized, added        -            -            5,050/4/23   -
SLVT share of cells                  11.6%        11.57%       11.56%       11.6%
leakage at SS                        -            3.09 mW      3.12 mW      -
power at TT on the workload          86.06 mW     -            -            86.82 mW
===================================  ===========  ===========  ===========  ===========

The sign-off command extracts the ECO with the same scaled rules as the ECO's
report, and reads setup about 18 ps better, as it read the block 13 ps better
than the flow's final report (+54.6 against +41.8 ps).

Which paths paid
----------------

Every path within 30 ps of the worst before the update is in the color
history's least search (``group_least`` and ``best_pixels`` of ``u_ich``),
where chains of XOR2 and XNOR2 gates compare candidate errors. The wire change
alone took the worst of them from +54.6 ps at sign-off to
+30.1 ps under the scaled rules, and the wider gates then took
``group_least[261]`` from +40.4 to +15.7 ps. The repair on the extracted
wires resized 4 cells and added 23 buffers on those paths. Hold and the shift
mode did not change: their worst paths are scan steps, which hold no XOR2 or
XNOR2 gate.

The 40 ps that review R11 set aside at the first closure covered the update:
the ECO ended at +15.7 ps by its own report and +34.2 ps at
sign-off.

Runs
----

Every figure comes from run r10, a ``make signoff`` of commit 95d2951 on a
clean checkout, which built the block, then the ECO, and ran both sign-offs.
The ECO's own figures are from ``build/eco/reports/eco_summary.txt`` of that
run. Run r09, the same commit built in the working tree, gave the same layout
and the same ECO figures.
