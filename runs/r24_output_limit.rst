Run r24: the buffer model's output limit
========================================

Run r24 lays out and signs off every level again on the RTL whose buffer
model holds each slice to 60 bits a group (specification, Rate control),
against the locked limits that now hold the specification's sizes. It is one
``make signoff JOBS=8 SIGNOFF_CORES=10 SIGNOFF_ARGS=--record`` on a clean
worktree of commit 71ba6a2 with an empty build folder, 12:09 to 14:44 UTC on
2026-12-23. It exits 1, as it must while a verdict is OPEN. The commits after 71ba6a2 up to this record change documents,
pictures and ``signoff/pending``'s wording alone.

Cause and fix
-------------

The input-rate testbench (commit d875e78) took slices of 96 x 1 in noise at
10 bits a pixel at 1,921 source pixels a kilocycle with one engine, and
slices of 3,840 x 1 at 5,775 with two, with every output word correct.
Every slice started with an empty buffer model and coded at the least q, 98
bits a group, above the rate buffer macro's 64 bits a group (one access a
cycle, writes first) and, with two engines, above the output's one mux word
a ``clk`` cycle. The model now also keeps an excess, which raises q for each
64 bits spent above 60 bits a group, and a balance, which forces q = bpc - 1
when the rest of the slice would no longer fit (commit e1b1c04). The same
runs then give 3,000 and 6,000 on every frame.

Trial A: the block's first layout
---------------------------------

The block's first layout of the new RTL, with the flow unchanged (repair
after the tree aiming at 40 ps), ended far below r23:

====================  =====================  =====================
stage                 r24 A (margin 40)      r24 (margin 60)
====================  =====================  =====================
after the tree        +59.8 ps               +70.4 ps
global route          +7.0 ps                +31.5 ps
final report          +18.6 ps               +45.8 ps
sign-off, setup       +32.2 ps               +61.9 ps
sign-off, hold at FF  +8.8 ps                +11.4 ps
ECO, setup            -4.4 ps (flow's, on    +25.0 ps (flow's);
                      the update's rules)    +36.3 ps at sign-off
====================  =====================  =====================

Sign-off's worst path in A ran from ``u_ich.group_least`` to
``u_ich.best_pixels``, 1.14 ns of logic in about 30 cells, the colour
history's least search as in r12. Global route took 53 ps of the tree's
slack and added 1,298 hold buffers. At +32.2 ps the block kept less than
the 40 ps that the kit update needs, and the ECO on it missed setup by
4.4 ps. Commit 2f0deb4 makes the block's repair after the tree aim at 60 ps
and leaves the derivative's at 40.

Sign-off
--------

::

    SIGNOFF OPEN leech_dsc (not signed off): 27 passed; open: size; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN leech_dsc_eco (not signed off): 28 passed; open: size; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN leech_dsc_8k120 (not signed off): 27 passed; open: size; not applicable: frozen, antenna, rebuilt, levels, faults, record

The size check fails at every level against the specification's sizes, and
its rows in ``signoff/pending`` give the figures and the cause::

    fail cells: 94513 cells (at most 45000), buffers and ties aside; 30000 planned
    fail cells: 1.7996e+05 cells (at most 81000), buffers and ties aside; 54000 planned

=========================  ===============  ============  ============
figure                     leech_dsc        ECO           derivative
=========================  ===============  ============  ============
setup at SS                +61.9 ps         +36.3 ps      +26.8 ps
hold at FF                 +11.4 ps         +11.1 ps      +10.8 ps
power at TT                86.5 mW          87.3 mW       118.3 mW
IR drop, VDD               0.92%            0.93%         1.05%
cell area                  16,080 um2       16,289 um2    31,181 um2
lines, branches covered    99.36%, 98.49%   the same      99.36%, 98.80%
mutants, all and control   28/30, 20/20     28/30, 20/20  29/30, 20/20
=========================  ===============  ============  ============

The block's mutant survivors are the MMAP slope bit 9 and ``kept_b[22]``
(Block testbench, Mutants). The ECO swapped 4,738 banned cells, resized 6 and
added 19, moved 2,830 and routed 11,365 nets again with no router violation;
under the update's rules its setup went from +35.9 ps to +25.0 ps in the
flow's report. ``--record`` renewed ``runs/signoff.csv``.

Every project check of the routed levels passed with its bad inputs: the scan
shift (8 chains, 14,372 scan flops in the block), the four-state reset check,
the final checks (gating 88.7%, SLVT 8.3% in the block), the shift crossing
check (hold into ``scan_lockup_0`` +23.3 ps in the block, +23.5 ps in the
ECO), the routed netlists' equivalence (962 compare points in the block), the
ECO's checks, and for the derivative the scan shift (24,881 scan flops),
the final checks (gating 87.6%, SLVT 8.6%), hold into ``scan_lockup_0``
+21.2 ps, equivalence (1,040 compare points), the floorplan check, banned
cells (0), the review runs and the write-queue probe, the test-mode reset
runs and the hold report (4,764 hold buffers: 1,218 from the repair after the
tree, 3,546 from global route).

Not run: the release runs and ``make views``, so no hand-off view was
written from these layouts.
