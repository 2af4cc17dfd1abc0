# Leech-DSC

Leech-DSC is a display stream compression encoder for the HDMI 2.1 transmit
path of an 8K television SoC. It codes YCbCr 4:2:2 and 4:2:0 natively at 8 and
10 bits a component, with MMAP, block and midpoint prediction, a 32-entry
indexed color history, delta size unit coding into substreams, and a buffer
model that sets the quantizer. It is built in ASAP7 for an 800 MHz core clock
and a 400 MHz link clock. The one RTL builds with one or two slice engines:

| level | engines | throughput | synthesized cells | macros | state |
|---|---|---|---|---|---|
| `leech_dsc` | 1 | 2.4 Gpixel/s, 8K60 | 95,040 | 11 `fakeram_256x64` (ten line-buffer banks, one rate buffer) | released (1.1) |
| `leech_dsc_eco` | 1 | the same | the same netlist | the same | released (1.1): `leech_dsc` after the kit update, by ECO |
| `leech_dsc_8k120` | 2 | 4.8 Gpixel/s, 8K120 | 183,032 | 12 (five banks and a rate buffer an engine) | release 2.0 in progress, on the updated kit from synthesis on |

The specification is in `doc/spec.rst`, the ports in `doc/interface.rst`, the
integration notes in `doc/integration.rst`, and the cost of the kit update in
`doc/kit_update.rst`.

![Floorplan of the routed block](doc/images/floorplan.png)

Run r15's routed block at commit 749f8c8, drawn by `flow/floorplan_image.py`
(`make picture-floorplan`; the same picture as r13's, whose layout r15 built
again): the L outline with the notch at the northeast, the line-buffer banks
(lb0 to lb9) along the north and south edges, the rate buffer (rb) on the east
edge, the color history in the middle, and the output logic under the notch
edge, where the output pins are. Prediction and the line-buffer control sit
west of the history beside the banks and the input pins. The quantizer lies
in the north band and the rate control beside the entropy coder in the south,
so their loop crosses the history; it meets the clock. The output path runs
from the rate buffer through the output muxer, the link FIFO and the output
stage straight up to the pins on the notch edge, with no turn round the notch
corner. The input formatter (brown) and the PPS decode sit east of the
history, beside the output muxer, about 210 um from the input pins: the
formatter's PPS store feeds the muxer through 1,010 nets, and the placer lets
the 128 input nets cross the block instead. Run r14 put the formatter at its
pins with placement regions, and each attempt lost setup or hold, so this
layout was kept (see What is open, and `runs/r14_input_side.rst` for the
attempts and their picture).

![Floorplan of the routed 8K120 derivative](doc/images/floorplan_8k120.png)

Run r17's routed derivative at commit f53eaf0, drawn by the same script from
`build/leech_dsc_8k120/flow/results/asap7/leech_dsc/base/6_final.def`. Engine
0 holds the north band, its five banks (e0) along the north edge and its color
history in a region west of centre; engine 1 holds the south band, its banks
(e1) along the south edge and its history in a region east of centre. The
rate control and the PPS decode sit between the two histories. Both rate
buffers stand on the east edge under the notch, and the output muxer, link
FIFO and output stage lie below the `out_*` pins. Engine 1's entropy coder
and rate-buffer logic lie round its macro in the southeast corner. Engine 0's
sit at the north centre beside its entropy coder, with their centre about
120 um west and 80 um north of their macro, and their paths to it meet the
clock. As in the block, the input formatter sits beside the output muxer, far
from its pins.

## Status

Release 1.1 (commit 749f8c8) is the released block. One `make signoff JOBS=8
SIGNOFF_ARGS=--record` on a clean checkout of it (run r15,
`runs/r15_release.rst`, 1 h 32 min) built the block, ended `SIGNOFF PASS
leech_dsc: 28 passed` and passed the project's checks of the routed block,
then built the kit-update ECO on that block, ended `SIGNOFF PASS
leech_dsc_eco: 29 passed` and passed the ECO's checks. The release runs of the
sign-off command passed on that build (`SIGNOFF PASS leech_dsc: 29 passed`
and `SIGNOFF PASS leech_dsc_eco: 30 passed`, record 17 of 17 each), and `make
views` wrote and checked the hand-off views of both levels.

Release 2.0, the two-engine derivative for 8K120, is in progress. Its first
full pass is done (see The 8K120 derivative below). The one-engine levels
take the same RTL and flow: their synthesized netlist is unchanged (sha256
8c9697b2..., equal to that of commit 749f8c8's), and a clean checkout of
commit 9080a31 built the block again with r15's figures at every stage of
the layout and ended `SIGNOFF PASS leech_dsc: 28 passed`, record 17 of 17,
with the project's checks passing (run r18, `runs/r18_one_engine.rst`). The
ECO built on that block ended `SIGNOFF PASS leech_dsc_eco: 29 passed`, record
17 of 17, with r15's figures.

Two levels are released. `leech_dsc` is the block as closed on the kit as
first released. `leech_dsc_eco` is the same layout after the kit update, made
by a scripted ECO (`make eco`) that swaps the banned cells, repairs timing on
wires extracted with the scaled rules and routes again only the changed nets;
the outline, pins, macros and power grid are those of `leech_dsc`.

Since r10 the link FIFO takes each reset through one register of its own
domain, because a formal check found that an asynchronous reset assertion
sampled at different edges by two of its registers could rewrite an unread
word (`runs/r12_reset_registers.rst`).

## Targets and results of the released block

All figures come from run r15 (commit 749f8c8). Timing is after extraction with 5% of on-chip
variation, setup at SS and hold at FF.

| target | required | leech_dsc | leech_dsc_eco |
|---|---|---|---|
| verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks |
| core clock | 1.25 ns at SS, hold at FF | setup +54.7 ps, hold +8.8 ps | setup +26.8 ps, hold +8.3 ps |
| link clock | 2.5 ns | met (`slack` passes) | met |
| scan shift | 100 MHz, 8 chains | shift setup +950.0 ps, hold +8.8 ps; steps between the clocks through the lockup latches, hold +21.6 ps at the worst; 8 chains flushed through the routed netlist | shift setup +947.8 ps, hold +8.3 ps; lockup-latch steps hold +21.9 ps at the worst; 8 chains flushed |
| margin for the kit update | 40 ps of setup at the first closure (review R11) | +54.7 ps | (spent: +26.8 ps left) |
| throughput | at least 2,970 source pixels a kilocycle | 3,000 | 3,000 |
| die | at most 54,411 um2 | 54,410.2 um2 (293.76 x 185.22 um) | the same, frozen |
| size | about 54,000 cells was the first estimate; the specification corrected the planned size at the first synthesis (run r01) to one engine, about 95,000 cells; 108,000 is the ceiling of the limits | 95,040 synthesized cells | the same netlist |
| utilization | 52% at the floorplan | 52.1% over the L core, 55.4% routed | 55.7% routed |
| SLVT share | at most 25%, 15% at the first closure | 11.9% of cells (9.6% of area) | 11.9% of cells, against 25% |
| banned cells of the kit update | none after the ECO | 3,263 (`xp5` XOR2 and XNOR2) | 0 |
| clock gating | at least 85% of registers | 88.0% of flip-flops | 88.0% |
| clock tree | skew and clock-pin slew within the sign-off bars | skew 46.0 ps at SS, port skew 24.7 ps, clock-pin slew 47.9 ps | skew 47.3 ps at SS, port skew 25.7 ps, clock-pin slew 48.2 ps |
| hold buffers | (issue 8) | 1,907, 1.7% of cells | the block's, and the ECO's 38 added cells |
| power | from the workload | 86.1 mW at TT | 86.7 mW at TT |
| static IR drop | 3% on VDD and VSS | 0.85% VDD, 0.78% VSS, fed at the M9 pins | 0.85% VDD, 0.78% VSS |
| routing | no violation, signals on M1 to M7 | 0 violations, opens or shorts | 0 violations, opens or shorts; 9,917 nets rerouted |
| DRC, LVS | no class of error beyond a stock block's | pass | pass |
| equivalence | final netlist equal to the synthesized netlist and the RTL | `equiv` and `rtl` pass (735 of 43,943 points on random cycles); the project's `equiv-final` proves the routed netlist equal to the RTL | the same, and `equiv-final` passes |
| frozen parts | outline, pins, pin order, M8, V8, M9 as signed off | - | `frozen` passes: logic, pins, pin order, outline, M8, V8 and M9 unchanged; own checks: macros and every grid shape equal, 0 banned cells |
| crossings | every crossing listed with its scheme | pass | pass |
| coverage, mutants | 90% of lines and branches; 85% of mutants | 99.3% lines, 98.8% branches; 28 of 30 mutants | the same RTL |

## The 8K120 derivative (release 2.0, in progress)

`leech_dsc_8k120` is the RTL with `LEECH_DSC_ENGINES=2`, set by its design
file `designs/leech_dsc_8k120.json`, and built on the updated kit from
synthesis on (the specification, Two-engine derivative). Its first full pass
is run r17 (`runs/r17_8k120_first_pass.rst`): the layout at commit f53eaf0
and `signoff run signoff/leech_dsc_8k120.toml` whole, in both modes, at
commit 5d0c0a3. Every check but `record` passed, and `record` failed only
because `runs/signoff.csv` has no row for the level yet, which is on the
pending list: the command's verdict was `SIGNOFF FAIL leech_dsc_8k120: 28
passed; failed: record`, and with the row pending it is OPEN. Its first
synthesis is run r16 (`runs/r16_8k120_synthesis.rst`). Timing is after
extraction with the kit update's rules and 5% of on-chip variation.

| target | required | leech_dsc_8k120, run r17 |
|---|---|---|
| verdict | SIGNOFF PASS | 28 checks pass; `record` pending (no recorded figures yet) |
| core clock | 1.25 ns at SS, hold at FF, on the updated kit | setup +38.7 ps, hold +2.7 ps |
| link clock, scan shift | 2.5 ns; 100 MHz, 8 chains | met (`slack` passes); shift setup +904.0 ps; 8 chains of 3,098 or 3,099 flops (24,785 scan flops) flushed through the routed netlist; lockup-latch steps hold +12.8 ps at the worst |
| throughput | at least 5,940 source pixels a kilocycle | 6,000 (`FIGURE pixels_per_kcycle` of the workload) |
| testbench | every locked run on two-engine cases | all 12 pass; the extra bench's review runs (D1 to D3) pass |
| size | at most 368,000 cells | 183,032 synthesized (r16), 222,067 placed with buffers |
| outline | frozen from the first synthesis by the specification's rule | core 366.336 x 228.96 um, die 370.656 x 233.28 um = 86,466.6 um2 (plan: about 87,000) |
| utilization | 52% at the floorplan | 52.1% over the L core, 57.8% routed |
| banned cells of the kit update | none | 0, by `make banned-cells` (its bad input refused) |
| SLVT share | at most 25% | 8.2% of cells (6.4% of area) |
| clock gating | at least 85% of registers | 87.8% of flip-flops |
| clock tree | the sign-off bars | skew 49.8 ps at SS, port skew 27.7 ps, clock-pin slew 47.4 ps; insertion 352 ps mean at SS |
| power | from the workload | 118.25 mW at TT, 63.66 mW of it in the 12 macros (by their typical Liberty view) |
| static IR drop | 3% on VDD and VSS, with 3 mW for each macro | 1.05% VDD, 1.20% VSS, worst at engine 1's rate buffer |
| routing | no violation, signals on M1 to M7 | 0 violations; global route with no overflow against the real tracks |
| DRC, LVS | pass | pass |
| equivalence | final netlist equal to the synthesized netlist and the RTL | `equiv` and `rtl` pass; the project's `equiv-final` proves the routed netlist equal to the RTL (1,040 compare points) |
| coverage, mutants | 90% of lines and branches; 85% and 70% of mutants | 99.3% lines, 98.8% branches; 29 of 30, control 19 of 20 |
| four-state reset check | no unknown control output | passes at two engines |

## What is open

- Hold at FF is +8.8 ps on the block and +8.3 ps on the ECO, against +11.0 ps
  in r10. A top's flat timing can read a block's hold a few ps worse than the
  block alone.
- The sign-off command's rtl check rests 735 of 43,943 compare points (the
  color history's `best_index` and some of its `bank`) on 64 random runs of
  20,000 cycles. The project's own check proves the whole routed netlist of
  each level equal to the RTL at its ports and macro pins, with `scan_en` low
  (`make equiv-final`).
- The crossing entry for the resets' asynchronous assertion (scheme other) is
  printed by the sign-off command as not verified. The project's reset checks
  prove the synchronizers and how the link FIFO's resets are driven
  (`tests/reset/README.rst`); that the other registers of a domain, which can
  take the assertion an edge apart, are all cleared at the next edge is not
  modelled further. The FIFO check under per-block split sampling searches
  its words to 30 steps only.
- The link FIFO's restart bounds are proved for one reset of each domain at
  the nominal clocks with a fixed phase between them (`tests/fifo/README.rst`).
- Two drawn mutants survive: bit 9 of the MMAP slope, which no legal PPS
  reaches (argued with the figures), and `kept_b[22]` inverted, proved
  equivalent (`tb/README.rst`, Mutants).
- The input formatter sits about 210 um east of the input pins, beside the
  output muxer, because its PPS store (1,024 flip-flops) feeds the muxer's
  read multiplexer through 1,010 nets, against 128 input nets that then
  cross the block. Its input path (`in_valid` to `grp_data[47]`) is the
  block's worst setup path, at +54.7 ps. Run r14 tried three placement
  regions that put it beside its pins (`runs/r14_input_side.rst`): the whole
  formatter pulled the output chain west and failed global route; with a
  region for the output chain too, setup fell to +25.6 ps at the flow's
  report; the formatter without its store met sign-off's timing at +50.1 ps
  setup and +3.8 ps hold, against +54.7 and +8.8 ps with no region, with
  1,600 more hold buffers on the now short input paths and line-buffer
  writes. No region was kept.
- The SRAM macro has a typical Liberty view only, so its timing at SS and FF
  and its power are estimates.
- The bench's own windows (12 link cycles for words after a core reset, 19
  link cycles for the restart seen at the ports) are its choices, not the
  specification's.
- The hand-off views have not been tried in a top-level design.
- The released block's floorplan and placement repairs ran without the
  flow's bars (the stock floorplan step and the detailed placement hook load
  none), so its layout holds 3,263 `xp5` XOR2 and XNOR2 cells that the
  flow's own list excludes. They were legal on the kit that it was signed
  off on, and the ECO swaps them. The derivative's flow sets the bars there
  (`HOOK_DONT_USE`); the block keeps its signed-off layout.

The 8K120 derivative (release 2.0, part 2 closes these):

- The record row: `runs/signoff.csv` has no row for `leech_dsc_8k120`, so
  the sign-off command's `record` check fails. It is on `signoff/pending`
  until a whole run with `--record` at closure.
- Hold at FF is +2.7 ps at sign-off, 4.5 ps less than the flow's final
  report, and the thinnest figure of the derivative.
- Two drawn mutants survive on the derivative: `push_count > 3'd3` stuck
  at 1 in a rate buffer's request logic, and the reset of engine 0's first
  packer stuck inactive. Both were analysed after run r17. The first is
  equivalent: an induction proof on engine 1's request queue shows it never
  holds more than 250 entries, so the entry that the mutant writes is never
  waiting to be read. The second is equivalent while `test_mode` is low
  (four unit proofs, joined by argument) and shows only with `test_mode`
  high and a core reset one edge long, which no testbench drives. These
  proofs ran in a build folder and are not yet in the repository or in CI.
- The locked testbench alone does not catch an `in_ready` that consults one
  engine's rate buffer only, nor a PPS forwarded before the engines or the
  muxer are idle: its `store` cases fill both slices alike. The extra
  testbench of the review runs (`tests/review/leech_dsc_review_tb.sv`)
  catches them, and it should move into the locked testbench before the
  release. The sign-off command runs it with seed 1 only; its runs also
  passed with seeds 1 to 20 outside sign-off. Of its mutants, the one without the muxer-idle
  term is caught because a slow sink makes the race likely, not certain.
- Engine 0's entropy coder and rate-buffer logic sit about 120 um west and
  80 um north of its rate-buffer macro, and the input formatter sits far
  from the input pins, as in the block. Both meet the clock in r17.
- The derivative has no hand-off views yet.

## Building and testing

The project needs the sign-off command `signoff`, which judges every check,
and the team's synthesis, place and route, simulation and equivalence tools,
which `tools/README.rst` names with their versions and steps. Verilator,
OpenROAD-flow-scripts with the ASAP7 platform, KLayout, SymbiYosys and
Python 3.11 are used as installed.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs three lanes side by side, each running its steps in a row with a fixed
thread count, so that every result repeats and the whole stays near 15
cores; a lane runs all its steps even after one fails, and fails at its end.
Each own check also runs once on a bad input that it must refuse. Every level
gets the sign-off command's early check: the block on its placed DEF, the
ECO and the 8K120 derivative on their synthesized netlists. The times are
from `.ci/run` on a clean clone of commit 2e5286c with an empty home folder:
1,279 s (21 min 19 s) in all. The project's checks of the derivative's
routed layout (about 4 threads) ran on the same machine meanwhile, so the
times are upper bounds; later commits do not change what CI runs.

| lane | step | what it runs | seconds |
|---|---|---|---|
| function | `signoff-function` | the sign-off command's lock, design, bench, coverage and mutant checks of the block (6 cores) | 596 |
| function | `signoff-function-8k120` | the same checks of the 8K120 derivative: the locked testbench on the two-engine cases and the review runs' extra testbench (6 cores) | 683 |
| layout | `place` | synthesis, floorplan, scan, placement of the block (8 threads); stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply | 421 |
| layout | `equiv-placed` | the placed netlist proved equal to the RTL | 132 |
| layout | `early` | `signoff run --early` on the block's placed DEF (6 cores) | 396 |
| layout | `check-floorplan` | the floorplan check, with its bad inputs | 11 |
| layout | `scan-shift`, `scan-shift-bad` | the scan shift simulation of the placed netlist | 12, 11 |
| layout | `early-eco` | `signoff run --early` of the ECO level on the block's synthesized netlist (6 cores) | 202 |
| checks | `xcheck`, `xcheck-bad` | the four-state reset check | 0, 1 |
| checks | `reset-formal`, `reset-formal-bad` | the synchronizer's proof, the FIFO under split reset sampling, the FIFO's reset drivers | 148, 54 |
| checks | `fifo-formal`, `fifo-formal-bad` | the link FIFO's reset handshake, words and restart bounds | 120, 98 |
| checks | `mutant-proofs`, `mutant-proofs-bad` | the proofs behind the equivalent mutants | 9, 9 |
| checks | `kit-update`, `kit-check`, `kit-check-bad` | the kit update's setup and its check against the kit | 2, 4, 29 |
| checks | `review-bench`, `review-queue`, `review-queue-bad` | the derivative's review runs (D1 to D3) and the write-queue probe, with the probe's bad inputs (4 threads) | 93, 115, 98 |
| checks | `early-8k120` | the derivative's synthesis on the updated kit, then `signoff run --early` on its netlist (4 cores) | 473 |

`make signoff` builds and signs off the three levels one after another, each
with the project's checks of its routed layout, and fails if any of them
fails; `SIGNOFF_LEVELS` limits it to some of them (for example
`SIGNOFF_LEVELS=leech_dsc_8k120`), and `SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`:

| level | what `make signoff` runs |
|---|---|
| `leech_dsc` | the layout to GDS, `signoff run signoff/leech_dsc.toml`, and `scan-shift-final`, `final-checks`, `xcheck`, `hold-report`, `shift-crossing` and `equiv-final`, the latter two with their bad inputs |
| `leech_dsc_eco` | the kit update (`kit-update`, `kit-check`), the ECO on the block's layout (`make eco`), `signoff run signoff/leech_dsc_eco.toml`, `eco-checks` with their bad inputs, and the scan shift, final checks, shift crossing and routed-netlist equivalence of the ECO's layout |
| `leech_dsc_8k120` | the derivative's synthesis and layout to GDS on the kit update, `signoff run signoff/leech_dsc_8k120.toml`, the block's checks (the final checks with the derivative's 25% SLVT bar), the floorplan check on the routed DEF, `banned-cells` (no banned master, SLVT share) and the review runs (`review-bench`, `review-queue`), each with its bad inputs |

The level of a build step is the make variable `LEVEL` (`leech_dsc` by
default, or `leech_dsc_8k120`), and each level builds in its own folder
(`build/` and `build/leech_dsc_8k120/`), so both can stand side by side. A
finished layout stands as long as the content of its inputs (netlist, flow
scripts and settings, constraints, and the kit update for the derivative) is
unchanged, so a later `make views` or sign-off leaves its files alone.
`make views` writes the hand-off views (GDS, LEF, Liberty and SPEF at SS, TT
and FF, each corner from a session of its own, netlists, SDC per mode) of the
released levels into `build/flow/views` and `build/eco/views`, and checks
them.

Other targets: `make model` writes the cases, `make bench` runs the testbench
through the sign-off command, `make bench-two` runs it on the derivative,
`make review-bench` and `make review-queue` run the derivative's review runs,
`make synth`, `make place`, `make layout`, `make eco`, `make image`, `make
picture`, `make picture-routed` and `make picture-floorplan`, each with
`LEVEL` where it applies.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module a file |
| `tb/` | the block testbench and simulation models of the macro and the clock gate |
| `model/` | the reference model and the case generator |
| `tests/` | generated cases, unit benches, formal checks, and the own checks' bad inputs |
| `constraints/` | one SDC for each mode |
| `flow/` | the layout flow's settings and hook scripts |
| `eco/` | the kit update's settings and the ECO's scripts |
| `scripts/` | the project's own checks and helpers |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, integration notes, kit-update cost, design review |
| `runs/` | the table of runs and their records |
