# Leech-DSC

Leech-DSC is a display stream compression encoder for the HDMI 2.1 transmit
path of an 8K television SoC. It codes YCbCr 4:2:2 and 4:2:0 natively at 8 and
10 bits a component, with MMAP, block and midpoint prediction, a 32-entry
indexed color history, delta size unit coding into substreams, and a buffer
model that sets the quantizer. It is built in ASAP7 for an 800 MHz core clock
and a 400 MHz link clock. The specification is in `doc/spec.rst`, the ports in
`doc/interface.rst`, and the plan's review in `doc/design_review.rst`.

This build has one slice engine (`NUM_ENGINES` = 1), the engine count whose
cell count comes nearest the specification's 54,000: about 100,000 cells and 11
`fakeram_256x64` macros (ten line-buffer banks and one rate buffer). Two
engines give 184,000 cells.

![Placed layout](doc/images/placement.png)

The picture is run r04's placed DEF at commit 4f1efd3, drawn by
`flow/image.py`: the L outline with the notch at the northeast, line-buffer
banks along the north and south edges, the rate buffer under the notch edge,
and the color history's region in the middle.

## Targets and results

The design is **not signed off**. The figures below are from the runs in
`runs/`.

| target | required | measured | run, commit |
|---|---|---|---|
| core clock | 1.25 ns at SS, 0.63 V, 100 C | placed WNS 0.0 ps (worst path +50.4 ps) after the placement stage's setup repair, -188.0 ps before it (ideal clocks, estimated wires); routed and extracted +24.6 ps | r04, 4f1efd3 |
| link clock | 2.5 ns | placed slack +987.1 ps | r04, 4f1efd3 |
| throughput | 5,940 source pixels a kilocycle | 3,000 with one engine (open) | bench `test=workload` |
| size | about 54,000 cells | 100,262 synthesized cells | r01, r02 C |
| utilization | 52% at the floorplan | 52.1% over the L core (292.0 x 182.5 um) | r04, 4f1efd3 |
| SLVT share | at most 25%, 15% at the first closure | 13.8% placed, 10.2% routed | r04, 4f1efd3 |
| scan | 8 chains | 8 chains of 1,790 or 1,791 flops, shifted through in simulation | r04, 4f1efd3 |
| setup uncertainty, hold | 35 ps core, 70 ps link, 8 ps hold | in `constraints/` | |
| static IR drop | 3% on VDD and VSS | sign-off not run; the flow's own estimate reads 13.6% on VDD | r04, 4f1efd3 |
| clock tree | skew and clock-pin slew within the sign-off bars | skew 53.7 ps, port skew 17.5 ps, clock-pin slew 48.4 ps at TT (sign-off `clocks` passes) | r03, b8b4a71 |
| routed timing | setup at SS, hold at FF, both modes | func, flow's extracted figures: setup +24.6 ps, hold +4.1 ps (r04, 4f1efd3); sign-off on r03's layout: setup +12.7 ps, hold +9.8 ps, and in shift `scan_out[7]` misses by 0.907 ns | r03 b8b4a71, r04 4f1efd3 |
| routing | no router violation, signals on M1 to M7 | 0 router violations (r04); r03 had 405 at the notch-edge pins and no global-route overflow on the real tracks | r03 b8b4a71, r04 4f1efd3 |
| DRC, LVS, antenna, power | sign-off | not run | |

## What is closed and what is open

Closed: the full-size RTL passes every run of the block testbench against the
reference model, and the mutants run in CI; the synthesized and the placed
netlists are proved equivalent to the RTL; the placed design meets the core
clock at the slow corner after the placement stage's repair; the four-state
reset check and the scan shift simulation of the placed netlist pass.

Open, each listed in `signoff/pending` or in the run records:

- the throughput goal, which one engine cannot reach;
- the locked planned size of 108,000 cells, twice the specification's;
- a reset race left in the link FIFO's handshake when both resets fall within
  a few cycles of each other;
- three surviving mutants that no test reaches (`tb/README.rst`);
- the route reaches GDS with no router violation (run r04), but sign-off on
  the first route (r03) found `scan_out[7]` late in shift and `out_ready`
  without a port buffer, and the flow's own IR estimate reads 13.6% against
  3%, not yet examined;
- the full sign-off in both modes, DRC, LVS, power and IR drop.

## Building and testing

The project needs the sign-off command `signoff`, which judges every check,
and the team's synthesis, place and route, simulation and equivalence tools,
which `tools/README.rst` names with their versions and steps. Verilator,
OpenROAD-flow-scripts with the ASAP7 platform, KLayout and Python 3.11 are used
as installed.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks; the flow
through detailed placement (synthesis, floorplan, scan, placement), which stops
on an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply; the equivalence check of the placed netlist
against the RTL; `signoff run --early` on the placed DEF; and the floorplan
check.

Other targets: `make model` writes the cases, `make bench` runs the testbench
through the sign-off command, `make bench-two` runs the two-engine build,
`make synth`, `make place`, `make image` and `make signoff`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | the RTL, one module a file |
| `tb/` | the block testbench and simulation models of the macro and the clock gate |
| `model/` | the reference model and the case generator |
| `tests/` | generated cases, unit benches, the floorplan check's bad input |
| `constraints/` | one SDC for each mode |
| `flow/` | the layout flow's settings and hook scripts |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review |
| `runs/` | the table of runs and their records |
