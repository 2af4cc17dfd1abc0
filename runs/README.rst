Runs
====

One row for each run that decided something. Times are at the slow corner in
function mode; slack before the clock tree is on ideal clocks. Records of the
runs are beside this file.

======  =========  ==================  ==============  ===========  =========  ==========  =====  ==========
run     commit     stage reached       WNS (ps)        TNS (ps)     hold       overflow    DRC    area (um2)
======  =========  ==================  ==============  ===========  =========  ==========  =====  ==========
r01     9cdb536    synthesis           -78.6 ideal     -9,683       not run    not run     no     21,271
r02 A   dbcf4d1    detailed placement  -114.8 / 0.0    -4,621 / 0   not run    not run     no     23,331
r02 B   c2b6196    detailed placement  -88.1 / +85.4   -468 / 0     not run    not run     no     23,551
r02 C   cb10197    detailed placement  -72.2 / +70.2   -551 / 0     not run    not run     no     23,629
r03     b8b4a71    GDS                 +0.6 final      0            +11.2      0 (real)    405    24,778
r04     4f1efd3    GDS                 +24.6 final     0            +4.1       not read    0      24,791
r05     cb83fee    GDS, sign-off       +44.3 sign-off  0            +7.3       0 (real)    0      23,984
r06     fa03edb    clean sign-off      +44.3 sign-off  0            +7.3       0 (real)    0      23,984
r07     1c7ef04    GDS, part sign-off  +37.0 sign-off  0            +10.0      not read    0      23,598
r08     8ecb135    GDS                 +24.8 final     0            +11.9      not read    0      23,999
r09     95d2951    GDS, ECO            +41.8 final     0            +12.2      not read    0      23,531
r10     95d2951    clean sign-off      +54.6 sign-off  0            +11.0      0 (real)    0      23,531
r11     7c3b8d1    sign-off, stopped   not read        not read     not read   not read    -      -
r12     5b5bdac    GDS                 +5.6 final      0            +12.7      not read    0      23,673
r12 A   5b5bdac    GDS                 +44.3 final     0            +11.8      not read    0      23,913
r12 D   5b5bdac    GDS                 -11.1 final     -11.1        +13.1      not read    0      not read
r13     7e664c4    clean sign-off      +54.7 sign-off  0            +8.8       0 (real)    0      23,913
r14 A   d95945a    global route        stopped         -            -          7% of die   -      -
r14 B   d95945a    GDS                 +25.6 final     0            +9.2       not read    0      24,034
r14 C   d95945a    GDS, part sign-off  +50.1 sign-off  0            +3.8       not read    0      23,911
r14 D   d95945a    global route        stopped         -            -          not read    -      -
r15     749f8c8    clean sign-off      +54.7 sign-off  0            +8.8       0 (real)    0      23,913
r16     54f32ce    synthesis (8K120)   -74.4 ideal     -            not run    not run     no     33,864
r17 A   54f32ce    GDS (8K120)         +27.2 final     0            +2.6       not read    0      not read
r17     f53eaf0    GDS, sign-off       +38.7 sign-off  0            +2.7       0 (real)    0      39,926
r18     9080a31    clean sign-off      +54.7 sign-off  0            +8.8       0 (real)    0      23,913
r19 A   236911e    GDS, part sign-off  +65.5 so-extr.  0            +14.0      0 (real)    0      39,794
r19 B   2c4d219    GDS, part sign-off  +29.6 so-extr.  0            +10.3      0 (real)    0      40,035
r19     98c80f1    sign-off            +38.7 sign-off  0            +13.1      0 (real)    0      39,967
r20     f4c57cd    sign-off, record    +39.1 sign-off  0            +13.9      0 (real)    0      not read
r21     de0c480    clean sign-off      +39.1 sign-off  0            +13.9      0 (real)    0      not read
r22     b17c743    release, cut off    +54.7 sign-off  0            +8.8       0 (real)    0      not read
r23     b17c743    release 2.0         +54.7 sign-off  0            +8.8       0 (real)    0      not read
r24 A   e1b1c04    GDS, part sign-off  +32.2 sign-off  0            +8.8       0 (real)    0      not read
r24     71ba6a2    sign-off, record    +61.9 sign-off  0            +11.4      0 (real)    0      16,080
======  =========  ==================  ==============  ===========  =========  ==========  =====  ==========

Placement figures are before / after the placement stage's setup repair.
"so-extr." is the flow's final report on sign-off's extraction (r19 on).
Rows r22 to r24 give the block; in r22 and r23 the ECO read setup +26.8 ps
and hold +8.3 ps, and the derivative +39.1 ps and +13.9 ps, at sign-off. In
r24 the ECO read +36.3 ps and +11.1 ps, and the derivative +26.8 ps, +10.8 ps.
The r03 figures are after extraction at the final report (setup at the slow
corner, hold at the fast one); its overflow is against the real tracks, and
its DRC count is the router's.

- r01_first_synthesis.rst: cell count by unit, and the engine count.
- r02_first_placement.rst: the first placements, the loop fixes between them.
  Run C is the same flow in the CI run on a clean clone at cb10197, after the
  link FIFO and output-stage reset fixes.
- r03_first_route.rst: clock tree, routing and GDS, with what broke and the
  partial sign-off of the routed layout. Its netlist was synthesized from the
  RTL of c2b6196, before the output-stage and FIFO reset fixes.
- r04_clean_route.rst: the route after the pins and macros were put on their
  tracks, on the landing's RTL: no router violation.
- r05_first_signoff.rst: scan chains ending on the core clock, held port
  buffers and the link FIFO's array behind clock gates; the first whole
  sign-off run, with the project's own checks and the hand-off views.
- r06_clean_signoff.rst: ``make signoff`` from a clean checkout: the sign-off
  command's verdict is OPEN, with the throughput goal the only miss, and the
  project's checks pass.
- r07_scan_order.rst: scan chains put in clock-tree order after the tree, on
  the frozen netlist of cb83fee (hold buffers 2,203 against 9,798), and r08,
  a global-route repair to 35 ps that made setup worse and was undone.
- r09 is commit 95d2951 built in the working tree, with the ECO on it; it gave
  the same figures as r10.
- r10_release_candidate.rst: ``make signoff`` of both levels from a clean
  checkout of 95d2951, with ``--record``.
- r12_reset_registers.rst: r11, stopped when a formal check found the link
  FIFO's split reset sampling; r12, the layout of the fix, which lost setup
  to hold buffers on the colour history's ``best_pixels`` inputs; trials A, C
  (stopped) and D on its netlist, run in clones with the changed variable
  given to make.
- r13_release.rst: ``make signoff`` of the block from a clean checkout of
  7e664c4, the ECO half again at 3e5d001 on that build after the ECO's repair
  gained a slew margin, and the release runs of both levels.
- r14_input_side.rst: what pulls the input formatter 210 um from its pins,
  and three placement regions that put it there (A, B, C) and a hold margin
  on C (D), each losing setup or hold against r13's layout; run with the
  region options of d95945a given to make. None was kept.
- r15_release.rst: ``make signoff`` of both levels from a clean checkout of
  749f8c8 in one run, the views and the release runs: release 1.1.
- r16_8k120_synthesis.rst: the first synthesis of the two-engine derivative
  (level ``leech_dsc_8k120``) on the updated kit, counted by unit, and its
  frozen outline.
- r17_8k120_first_pass.rst: the derivative's first layout and whole
  sign-off (8K120, in both modes), with attempt A, whose repairs used banned
  cells, and the project's checks of the routed layout.
- r18_one_engine.rst: the one-engine levels built and signed off again from a
  clean checkout of 9080a31, with the derivative's RTL and flow changes in:
  the same netlist and figures as r15.
- r19_8k120_closure.rst: the derivative's hold stage on sign-off's extraction,
  the tried move of engine 0's rate buffer (attempts A and B, not kept), the
  scan stitch fix, and the closure sign-off with ``--record``: every check but
  ``electrical`` (one pin 1.7 ps over its slew limit) passed.
- r20_8k120_signoff.rst: runs r20 and r21, the derivative's layout rebuilt
  at f4c57cd with the hold stage's slew repair, its whole sign-off with
  ``--record`` (r20, failed only on the stale pending row) and the sign-off
  that passed (r21, SIGNOFF PASS, 28 checks).
- r22_release.rst: run r22, release 2.0's ``make signoff`` of all three
  levels at b17c743 and the block's and the ECO's release runs; the machine
  was replaced during the derivative's release run, whose result was lost.
- r23_release.rst: run r23, release 2.0 built again at b17c743 on the new
  machine: the three sign-offs, the three release runs, the views and the
  top-level trials.
- r24_output_limit.rst: run r24, every level laid out again and signed off with
  --record on the RTL whose buffer model holds each slice to 60 bits a group;
  trial A is the block's first layout of that RTL with the old repair margin.
  SIGNOFF OPEN at all three levels: the size check, against the
  specification's sizes, is pending.

Sign-off command, partial runs
------------------------------

At commit 5892e41, through ``.ci/run`` on a clean clone with an empty home
folder (18 min 17 s in all), the function checks::

    PASS  design       14 of 14 items passed, 12 s
    PASS  bench        15 of 15 items passed, 48 s
    PASS  mutants      2 of 2 items passed, 377 s
    figures: bench_pixels_per_kcycle=3000 bench_cycles=15848

and the early run on the placed DEF::

    PASS  placement    2 of 2 items passed, 32 s
    PASS  exceptions   3 of 3 items passed, 379 s
    PASS  constrained  19 of 19 items passed, 380 s
    PASS  sdc          21 of 21 items passed, 380 s

At commits c8f42dd and 4f1efd3 the same CI run on a clean clone took
20 min 35 s and 19 min 34 s, and passed: design, bench, mutants (three survivors, the ones listed in the
testbench notes), the four-state check and its bad input, placement, the
placed equivalence, the early run, the floorplan check, and the scan shift
simulation with its bad input.

The clones had no locked folder beside them, so ``lock`` was not applicable
there; in the working checkout it passed (2 of 2 items). The mutant check
caught 26 of 30 and 20 of 20 at that commit, and 27 of 30 and 20 of 20 at
a82ff99. The placed netlist was proved equivalent to the RTL with ``scan_en``
held low (exit 0).

At commit fa03edb, after RTL freeze, the same CI run on a clean clone with an
empty home folder took 18 min 47 s and passed, now with coverage (99.3% of
lines, 98.7% of branches) and the scan shift of the new chain order
(two lockup latches on chain 2); each own check refused its bad input.

Whole sign-off
--------------

Run r05 (``runs/r05_first_signoff.rst``) is the first whole run of the
sign-off command, on the layout of commit cb83fee in the working checkout. Its
figures are in ``signoff.csv``, which ``--record`` wrote. Run r06 is
``make signoff`` from a clean clone of fa03edb: SIGNOFF OPEN, 28 checks
passed, the throughput goal open, and ``record`` passed against r05's figures.

