# Leech-DSC

Leech-DSC is a display stream compression encoder for the HDMI 2.1 transmit
path of an 8K television SoC. It codes YCbCr 4:2:2 and 4:2:0 natively at 8 and
10 bits a component, with MMAP, block and midpoint prediction, a 32-entry
indexed color history, delta size unit coding into substreams, and a buffer
model that sets the quantizer. It is built in ASAP7 for an 800 MHz core clock
and a 400 MHz link clock. This build has one slice engine, which takes six
source pixels every two cycles (2.4 Gpixel/s, enough for 8K at 60 frames a
second), 95,040 synthesized cells and 11 `fakeram_256x64` macros (ten
line-buffer banks and one rate buffer). The specification is in
`doc/spec.rst`, the ports in `doc/interface.rst`, the integration notes in
`doc/integration.rst`, and the cost of the kit update in `doc/kit_update.rst`.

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

## Status

Release 1.1 is commit 749f8c8. One `make signoff JOBS=8
SIGNOFF_ARGS=--record` on a clean checkout of it (run r15,
`runs/r15_release.rst`, 1 h 32 min) built the block, ended `SIGNOFF PASS
leech_dsc: 28 passed` and passed the project's checks of the routed block,
then built the kit-update ECO on that block, ended `SIGNOFF PASS
leech_dsc_eco: 29 passed` and passed the ECO's checks. Its figures equal
those of release 1.0 (run r13), so the record in `runs/signoff.csv` is
unchanged. The release runs of the sign-off command passed on that build:
`signoff run signoff/leech_dsc.toml --release` ended `SIGNOFF PASS
leech_dsc: 29 passed` (record 17 of 17, 37 minutes), and `signoff run
signoff/leech_dsc_eco.toml --release` ended `SIGNOFF PASS leech_dsc_eco: 30
passed` (record 17 of 17, 39 minutes). The hand-off views of both levels were written from
that build by `make views`, and their checks passed. Commits after 749f8c8
change documents only.

Against release 1.0 (commit e4ad722), release 1.1 builds both levels in one
clean run (1.0's ECO half ran again at 3e5d001 after its repair gained a slew
margin), runs CI in three lanes side by side (11 min 37 s, against 31 to 34
minutes), records the input-side attempts of run r14 and adds `make
path-report`. The RTL, the constraints and the layout are unchanged.

Two levels are signed off. `leech_dsc` is the block as closed on the kit as
first released. `leech_dsc_eco` is the same layout after the kit update, made
by a scripted ECO (`make eco`) that swaps the banned cells, repairs timing on
wires extracted with the scaled rules and routes again only the changed nets;
the outline, pins, macros and power grid are those of `leech_dsc`.

Since r10 the link FIFO takes each reset through one register of its own
domain, because a formal check found that an asynchronous reset assertion
sampled at different edges by two of its registers could rewrite an unread
word (`runs/r12_reset_registers.rst`).

## Targets and results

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
- `make views` reaches the views through the layout target, whose stock
  finish step merges the GDS again each time it runs, so it rewrites the
  block's `6_final.gds` (with the same content) even on a finished build. In
  run r15 that happened half a minute into the first release run, whose GDS
  checks passed; a views run beside a sign-off can race with it.

## Building and testing

The project needs the sign-off command `signoff`, which judges every check,
and the team's synthesis, place and route, simulation and equivalence tools,
which `tools/README.rst` names with their versions and steps. Verilator,
OpenROAD-flow-scripts with the ASAP7 platform, KLayout, SymbiYosys and
Python 3.11 are used as installed.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs three lanes side by side, each running its steps in a row with a fixed
thread count, so that every result repeats and the whole stays within 15
cores; a lane runs all its steps even after one fails, and fails at its end.
Each own check also runs once on a bad input that it must refuse. The times
are from `.ci/run` on a clean clone of commit d95945a with an empty home
folder, with nothing else running: 697 s (11 min 37 s) in all.

| lane | step | what it runs | seconds |
|---|---|---|---|
| function | `signoff-function` | the sign-off command's lock, design, bench, coverage and mutant checks (6 cores) | 470 |
| layout | `place` | synthesis, floorplan, scan, placement (8 threads); stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply | 185 |
| layout | `equiv-placed` | the placed netlist proved equal to the RTL | 118 |
| layout | `early` | `signoff run --early` on the placed DEF (6 cores) | 366 |
| layout | `check-floorplan` | the floorplan check, with its bad inputs | 10 |
| layout | `scan-shift`, `scan-shift-bad` | the scan shift simulation of the placed netlist | 8, 10 |
| checks | `xcheck`, `xcheck-bad` | the four-state reset check | 0, 0 |
| checks | `reset-formal`, `reset-formal-bad` | the synchronizer's proof, the FIFO under split reset sampling, the FIFO's reset drivers | 88, 54 |
| checks | `fifo-formal`, `fifo-formal-bad` | the link FIFO's reset handshake, words and restart bounds | 70, 65 |
| checks | `mutant-proofs`, `mutant-proofs-bad` | the proofs behind the equivalent mutants | 7, 10 |
| checks | `kit-update`, `kit-check`, `kit-check-bad` | the kit update's setup and its check against the kit | 2, 3, 19 |

`make signoff` builds the layout to GDS and runs the block's whole sign-off
(`signoff run signoff/leech_dsc.toml`) and the project's checks of the routed
block (`scan-shift-final`, `final-checks`, `xcheck`, `hold-report`,
`shift-crossing` and `equiv-final`, the latter two with their bad inputs). It then writes the kit update
(`kit-update`, `kit-check`), builds the ECO (`make eco`), runs the ECO's
sign-off (`signoff run signoff/leech_dsc_eco.toml`) and its checks
(`eco-checks` with their bad inputs, and the scan shift, final checks, shift
crossing and routed-netlist equivalence of the ECO's layout). `SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`. `make views` writes the hand-off views (GDS, LEF, Liberty
and SPEF at SS, TT and FF, each corner from a session of its own, netlists,
SDC per mode) into `build/flow/views` and `build/eco/views`, and checks them.

Other targets: `make model` writes the cases, `make bench` runs the testbench
through the sign-off command, `make bench-two` runs the two-engine build,
`make synth`, `make place`, `make layout`, `make eco`, `make image`, `make
picture`, `make picture-routed` and `make picture-floorplan`.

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
