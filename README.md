# Leech-DSC

Leech-DSC is a display stream compression encoder for the HDMI 2.1 transmit
path of an 8K television SoC. It codes YCbCr 4:2:2 and 4:2:0 natively at 8 and
10 bits a component, with MMAP, block and midpoint prediction, a 32-entry
indexed color history, delta size unit coding into substreams, and a buffer
model that sets the quantizer. It is built in ASAP7 for an 800 MHz core clock
and a 400 MHz link clock. This build has one slice engine, which takes six
source pixels every two cycles (2.4 Gpixel/s, enough for 8K at 60 frames a
second), 95,110 synthesized cells and 11 `fakeram_256x64` macros (ten
line-buffer banks and one rate buffer). The specification is in
`doc/spec.rst`, the ports in `doc/interface.rst`, the integration notes in
`doc/integration.rst`, and the cost of the kit update in `doc/kit_update.rst`.

![Floorplan of the routed block](doc/images/floorplan.png)

Run r10's routed block at commit 95d2951, drawn by `flow/floorplan_image.py`
(`make picture-floorplan`): the L outline with the notch at the northeast, the
line-buffer banks (lb0 to lb9) along the north and south edges, the rate
buffer (rb) on the east edge, the color history in the middle, and the output
logic under the notch edge, where the output pins are. Prediction and the
line-buffer control sit west of the history beside the banks and the input
pins. The quantizer lies in the north band and the rate control beside the
entropy coder in the south, so their loop crosses the history; it meets the
clock. The output path runs from the rate buffer through the output muxer,
the link FIFO and the output stage straight up to the pins on the notch edge,
with no turn round the notch corner. The input formatter sits east, far from
the input pins (see What is open).

## Status

Release 1.0 is not made yet. The block `leech_dsc` is signed off: `make
signoff` on a clean checkout of commit 95d2951 (run r10) ended with `SIGNOFF
PASS leech_dsc: 28 passed`, and the project's checks of the routed block
passed. The kit-update level `leech_dsc_eco` is signed off by the same run
(`SIGNOFF PASS leech_dsc_eco: 29 passed`), and its own checks pass (no banned
cell, macros and power grid equal to the frozen layout, SLVT 11.6%). After
r10 recorded its figures, `signoff run signoff/leech_dsc.toml --release` on
the same build passed (`SIGNOFF PASS leech_dsc: 29 passed`, record 17 of 17,
55 minutes). The release run of `leech_dsc_eco` has not been run, so the
release is not declared.

Two levels are signed off. `leech_dsc` is the block as closed on the kit as
first released. `leech_dsc_eco` is the same layout after the kit update, made
by a scripted ECO (`make eco`) that swaps the banned cells, repairs timing on
wires extracted with the scaled rules and routes again only the changed nets;
the outline, pins, macros and power grid are those of `leech_dsc`.

## Targets and results

All figures come from run r10 (`runs/r10_release_candidate.rst`): `make
signoff JOBS=8 SIGNOFF_ARGS=--record` on a clean checkout of commit 95d2951,
which built the block, ran its sign-off and the project's checks, then built
the ECO and ran its sign-off and checks. Timing is after extraction with 5% of
on-chip variation, setup at SS and hold at FF.

| target | required | leech_dsc | leech_dsc_eco |
|---|---|---|---|
| verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks |
| core clock | 1.25 ns at SS, hold at FF | setup +54.6 ps, hold +11.0 ps | setup +34.2 ps, hold +11.1 ps |
| link clock | 2.5 ns | met (`slack` passes) | met |
| scan shift | 100 MHz, 8 chains | shift setup +925.3 ps, hold +11.0 ps; steps between the clocks through the lockup latches, hold +23.5 ps at the worst; 8 chains flushed through the routed netlist | shift setup +922.7 ps, hold +11.1 ps; lockup-latch steps hold +23.8 ps at the worst; 8 chains flushed |
| margin for the kit update | 40 ps of setup at the first closure (review R11) | +54.6 ps | (spent: +34.2 ps left) |
| throughput | at least 2,970 source pixels a kilocycle | 3,000 | 3,000 |
| die | at most 54,411 um2 | 54,410.2 um2 (293.76 x 185.22 um) | the same, frozen |
| size | about 54,000 cells planned at 108,000 | 95,110 synthesized cells | the same netlist |
| utilization | 52% at the floorplan | 52.1% over the L core, 54.5% routed | 55.0% routed |
| SLVT share | at most 25%, 15% at the first closure | 11.6% of cells (9.3% of area) | 11.6% of cells, against 25% |
| banned cells of the kit update | none after the ECO | 5,050 (`xp5` XOR2 and XNOR2) | 0 |
| clock gating | at least 85% of registers | 86.1% of flip-flops | 86.1% |
| clock tree | skew and clock-pin slew within the sign-off bars | skew 45.3 ps at SS, port skew 14.5 ps, clock-pin slew 42.6 ps | skew 45.8 ps at SS, port skew 14.6 ps, clock-pin slew 43.7 ps |
| hold buffers | (issue 8) | 1,691, 1.6% of cells (9,798 in r05) | the block's, and 23 added by the ECO |
| power | from the workload | 86.1 mW at TT | 86.8 mW at TT |
| static IR drop | 3% on VDD and VSS | 0.87% VDD, 0.91% VSS, fed at the M9 pins | 0.88% VDD, 0.92% VSS |
| routing | no violation, signals on M1 to M7 | 0 violations, opens or shorts | 0 violations, opens or shorts; 12,871 nets rerouted |
| DRC, LVS | no class of error beyond a stock block's | pass | pass |
| equivalence | final netlist equal to the synthesized netlist and the RTL | `equiv` and `rtl` pass (1,128 of 43,937 points on random cycles) | `equiv` and `rtl` pass (1,125 points on random cycles) |
| frozen parts | outline, pins, pin order, M8, V8, M9 as signed off | - | `frozen` passes: logic, pins, pin order, outline, M8, V8 and M9 unchanged; own checks: macros and every grid shape equal, 0 banned cells |
| crossings | every crossing listed with its scheme | pass | pass |
| coverage, mutants | 90% of lines and branches; 85% of mutants | 99.3% lines, 98.8% branches; 28 of 30 mutants | the same RTL |

## What is open

- The release run (`signoff run --release`) of `leech_dsc_eco`, and with it
  release 1.0.
- The rtl check proves 42,809 of 43,937 compare points; the other 1,128 (the
  color history's `best_index`) rest on 64 random runs of 20,000 cycles.
- The state search of the link FIFO proves the reset handshake, but its checks
  of the words and of the restart bounds are bounded (30 and 160 steps), not
  proved (`tests/fifo/README.rst`).
- The crossing entry for the resets' asynchronous assertion (scheme other) is
  taken by the sign-off command on its reason, not verified.
- Two drawn mutants survive: bit 9 of the MMAP slope, which no legal PPS
  reaches (argued with the figures), and `kept_b[22]` inverted, proved
  equivalent (`tb/README.rst`, Mutants).
- The input formatter sits about 210 um east of the input pins, because it
  also forwards each frame's PPS words to the output muxer, so each input net
  crosses much of the block. Timing is met, and the placement was left as it
  is.
- The SRAM macro has a typical Liberty view only, so its timing at SS and FF
  and its power are estimates.
- The bench's own windows (12 link cycles for words after a core reset, 19
  link cycles for the restart seen at the ports) are its choices, not the
  specification's.

## Building and testing

The project needs the sign-off command `signoff`, which judges every check,
and the team's synthesis, place and route, simulation and equivalence tools,
which `tools/README.rst` names with their versions and steps. Verilator,
OpenROAD-flow-scripts with the ASAP7 platform, KLayout, SymbiYosys and
Python 3.11 are used as installed.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks;
the four-state reset check; the state search of the link FIFO's reset
handshake; the proofs behind the equivalent mutants; the kit update's setup
and its check against the kit; the flow through detailed placement
(synthesis, floorplan, scan, placement), which stops on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply; the equivalence check of the placed netlist against the
RTL; `signoff run --early` on the placed DEF; the floorplan check; and the
scan shift simulation of the placed netlist. Each own check also runs once on
a bad input that it must refuse.

`make signoff` builds the layout to GDS and runs the block's whole sign-off
(`signoff run signoff/leech_dsc.toml`) and the project's checks of the routed
block (`scan-shift-final`, `final-checks`, `xcheck`, `hold-report`,
`shift-crossing` and its bad input). It then writes the kit update
(`kit-update`, `kit-check`), builds the ECO (`make eco`), runs the ECO's
sign-off (`signoff run signoff/leech_dsc_eco.toml`) and its checks
(`eco-checks` with their bad inputs, and the scan shift, final checks and shift
crossing of the ECO's layout). `SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`. `make views` writes the hand-off views (GDS, LEF, Liberty
at SS, TT and FF each from a session of its own, netlists, SPEF, SDC per mode)
into `build/flow/views` and `build/eco/views`.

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
