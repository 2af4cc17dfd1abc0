Runs r11 and r12: the link FIFO's reset registers
================================================

Run r11 was ``make signoff JOBS=8`` on a clean clone of commit 7c3b8d1, the
release candidate after r10 with per-corner SPEF in the hand-off views. It was
stopped during the block's sign-off, because a formal check written beside it
found a fault in the RTL that r10 had signed off.

Cause
-----

Each reset synchronizer's output falls as soon as its reset pin does, and the
registers behind it take that fall as a synchronous reset. The fall can come at
any time in a clock cycle, so at the first edge after it, registers with a
short reset path see the reset and those with a long one do not. Everywhere
else the next edge clears both kinds, but the link FIFO keeps its pointers,
array and handshake across a reset of one side.

The reset check (``tests/reset``) gives each register of ``link_fifo`` its own
copy of its side's reset, free to be one edge late at the fall. Its words
property fails at step 23 on the RTL of r10::

    step 22: rst_n falls; late: wr_req, wr_gray; on time: wr_pend, wr_ptr; events: push, write
    step 23: write to slot 0 while slot 0 is held unread

``wr_gray`` misses the fall and publishes slot 0, ``wr_ptr`` sees it and stays
at slot 0, and the array's write enable, which has no reset term, writes slot
0 again with whatever ``wr_data`` holds. The link side may read that slot in
the three link edges after the reset, as the interface specification allows
for the words written before it, and it then reads a corrupt word, whose tag
bits can be wrong too. With each always block sampling as one, the handshake
is still proved, so the fault needs two registers of one block to disagree.

Fix
---

Commit 7a47f18 passes each of the FIFO's resets through one register of its
own domain (``rst_fifo_core_n``, ``rst_fifo_link_n``) in ``leech_dsc``. A
register's output changes only at a clock edge, so every register of a side
sees the assertion at the same edge, which is the model of ``tests/fifo``. The
FIFO sees each reset one edge later than the rest of its domain, and its
restart bounds now count from the third edge after a reset pin rises. The bench
(16 runs, restarts within its window of 19 link cycles), coverage, the
four-state reset check and the mutant check (28 of 30, the same two survivors)
passed on the new RTL, and the structural part of ``make reset-formal`` finds
each FIFO reset driven by one such register.

Run r12: the layout of the fix
------------------------------

``make layout JOBS=8`` on a clean clone of 5b5bdac (the fix, with the flow of
r10) reached GDS in about 10 minutes with setup far below r10's:

=========================  =====================  =====================
stage (flow's figures)     r10 (95d2951)          r12 (5b5bdac)
=========================  =====================  =====================
tree, before repair        -45.4 ps (47 ends)     -144.5 ps (375 ends)
tree, after repair         +56.4 ps               +45.8 ps
global route               +31.2 ps               +18.2 ps
final report               +41.8 ps               +5.6 ps
hold at FF, final          +12.2 ps               +12.7 ps
hold buffers               1,691                  2,124
cells                      108,865                110,483
=========================  =====================  =====================

Sign-off reads setup about 13 ps better than the flow's final report, so r12
would have signed off near +19 ps, short of the 40 ps that the review's
finding R11 keeps for the kit update, and the ECO costs about 20 ps.

Of the 59 endpoints under 45 ps at the final report, 24 had hold buffers on
the path, all on the colour history's ``best_pixels`` inputs. The worst path
(``group_least[145]`` to ``best_pixels[47]``, +5.6 ps) passed two of them,
``hold42492`` and ``hold43000``, for 53 ps. Global route's repair had put them
there, and on the extracted wires the hold slack through them was +93.9 ps at
FF. The repair at global route runs setup and hold together with no setup
margin, so its hold buffers may take setup down to 0 on estimates.

Three changes were tried on r12's netlist, each from the stage that it
changes:

=====  ==================================================  =========  =========  =========
trial  change                                              tree       global     final
                                                                      route
=====  ==================================================  =========  =========  =========
A      setup repair after the tree to 40 ps (from 15)      +82.4 ps   +33.5 ps   +44.3 ps
C      setup repair to 40 ps at placement and after the    stopped    stopped    stopped
       tree
D      repair at global route split, hold repair keeping   +45.8 ps   +6.4 ps    -11.1 ps
       30 ps of setup
=====  ==================================================  =========  =========  =========

Trial C was stopped once the hold buffers were found to be the cause. Trial
D's hold repair still found 1,123 ends below its margin and added 1,379
buffers, and its own setup repair at global route rebuilt 12,612 cells, so the
split was undone. Trial A ended with hold +11.8 ps at FF, 111,897 cells,
1,907 hold buffers and 11.9% SLVT, at 2.4% more cell area than r10. Commit
7e664c4 keeps A's margin in the flow, and run r13 builds it from a clean
checkout (``r13_release.rst``).

Not run in r11 and r12: any sign-off of the fix's layout. The trials ran in
clones of 5b5bdac with the changed variable given to make, and were not kept.
