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
XOR2xp5_ASAP7_75t_L         1,633      XOR2x1_ASAP7_75t_L
XNOR2xp5_ASAP7_75t_L        1,564      XNOR2x1_ASAP7_75t_L
XOR2xp5_ASAP7_75t_SL        32         XOR2x1_ASAP7_75t_SL
XNOR2xp5_ASAP7_75t_SL       34         XNOR2x1_ASAP7_75t_SL
==========================  =========  =========================

The ``x1`` cells are 0.648 um wide against 0.486 um, and their inputs load
their drivers more. Legalization moved 2,012 of the 3,263 wider cells and no
other cell. 8,065 nets were routed again after the swap and 90 after the
repair. The closed block holds fewer ``xp5`` gates than that of run r10
(5,050). The cause was not traced; the setup repair after the tree, which now
aims at 40 ps and sizes cells up, is the likely one.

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
setup WNS, function mode             +54.7        +34.8        +14.8        +26.8
setup TNS, function mode             0            0            0            0
hold WNS, function mode              +8.8         +11.8        +11.6        +8.3
setup WNS, shift mode                +950.0       +938.1       +938.1       +947.8
hold WNS, shift mode                 +8.8         +11.8        +11.6        +8.3
banned instances                     3,263        3,263        0            0
cells swapped, resized, added        -            -            3,263/12/38  -
SLVT share of cells                  11.9%        11.85%       11.85%       11.9%
leakage at SS                        -            3.19 mW      3.20 mW      -
power at TT on the workload          86.08 mW     -            -            86.70 mW
===================================  ===========  ===========  ===========  ===========

The sign-off command extracts the ECO with the same scaled rules as the ECO's
report, and reads setup about 12 ps better, as it read the block 10 ps better
than the flow's final report (+54.7 against +44.3 ps). It counts 3,275 cells
resized, because it takes each swapped gate for a resize.

Which paths paid
----------------

The worst paths before and after the update are in the colour history's least
search (``group_least``, ``cand_error`` and ``best_pixels`` of ``u_ich``),
where chains of XOR2 and XNOR2 gates compare candidate errors. At sign-off the
block's worst path is an input, ``in_valid`` to the input formatter, at
+54.7 ps, and the flow's final report put the history's worst at +44.3 ps.
The wire change alone
took the history's worst path (``bank[1161]`` to ``group_least[314]``) to
+34.8 ps under the scaled rules. After the swap, the routing again and the
repair, the ECO's report reads +14.8 ps (``match_copy[270]`` to
``group_least[70]``), and sign-off +26.8 ps (``match_copy[220]`` to
``cand_error[179]``). The worst path of the ECO's report holds no XOR2 or
XNOR2 gate, and its loss was not traced cell by cell. The repair on the
extracted wires resized 12 cells and added 38 buffers. Hold and the shift mode
changed by less than 3.2 ps: their worst paths are scan links, which hold no
XOR2 or XNOR2 gate.

The 40 ps that review R11 set aside at the first closure covered the update:
the block signed off at +54.7 ps and the ECO at +26.8 ps.

Runs
----

Every figure comes from run r15 (``runs/r15_release.rst``), release 1.1: one
``make signoff`` of commit 749f8c8 on a clean checkout built the block, ran
its sign-off, built the ECO on that block and ran the ECO's sign-off. The
ECO's own figures are from ``build/eco/reports/eco_summary.txt`` of that run.
They equal those of release 1.0 (run r13, whose ECO half ran at commit
3e5d001 on the block of 7e664c4), since the ECO's inputs are the same.
