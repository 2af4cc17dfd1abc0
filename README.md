# Leech-DSC

Leech-DSC is a display stream compression encoder for the HDMI 2.1 transmit
path of an 8K television SoC. It codes YCbCr 4:2:2 and 4:2:0 natively at 8 and
10 bits a component, with MMAP, block and midpoint prediction, a 32-entry
indexed color history, delta size unit coding into substreams, and a buffer
model that sets the quantizer. It is built in ASAP7 for an 800 MHz core clock
and a 400 MHz link clock. The same RTL builds with one or two slice engines:

| level | engines | throughput | synthesized cells | macros (`fakeram_256x64`) |
|---|---|---|---|---|
| `leech_dsc` | 1 | 2.4 Gpixel/s, 8K60 | 95,040 (r15) | 11: ten line-buffer banks and a rate buffer |
| `leech_dsc_eco` | 1 | the same | the same netlist | the same; `leech_dsc` after the kit update, by ECO |
| `leech_dsc_8k120` | 2 | 4.8 Gpixel/s, 8K120 | 183,032 (r16) | 12: five banks and a rate buffer an engine |

![Floorplans of the block and the 8K120 derivative at one scale](doc/images/readme_floorplans.png)

Left, the block of run r15 at commit 749f8c8 (the layout of r13). Right, the
derivative of run r19 (the layout of commit 98c80f1). Layout notes reads both.
Cells by unit: history red, prediction blue, quantizer light blue, mode
decision navy, line buffer green, entropy coder purple, rate buffer lilac, input
formatter brown, PPS decode tan, output muxer cyan, link FIFO teal, output
stage pink, engine pipeline yellow, rate control orange.

## Status

| release | levels | commit | run | state |
|---|---|---|---|---|
| 1.0 | `leech_dsc`, `leech_dsc_eco` | e4ad722 | r13 | released |
| 1.1 | `leech_dsc`, `leech_dsc_eco` | 749f8c8 | r15 | released, current |
| 2.0 | adds `leech_dsc_8k120` | not yet | r19 closure, r20 and r21 sign-off | in progress: the derivative signed off (r21), release runs not made |

The `signoff` command is the project's sign-off, and only its verdict SIGNOFF
PASS signs a level off. Run r15, one `make signoff JOBS=8 SIGNOFF_ARGS=--record`
on a clean checkout, ended `SIGNOFF PASS leech_dsc: 28 passed` and `SIGNOFF
PASS leech_dsc_eco: 29 passed` with every project check passing, and the
release runs passed (record 17 of 17 each). Run r18 built both again at 9080a31
with the same figures. The derivative's closure run r19 (layout of commit
98c80f1, `--record`) passed every check but `electrical`, where one hold
buffer of the new hold repair left a pin 1.7 ps over its slew limit. The flow
now repairs that (99b0859). Run r21, a whole sign-off of that layout (built at
f4c57cd) after r20's `--record`, ended `SIGNOFF PASS leech_dsc_8k120: 28
passed` with `record` passing (Runs r20 and r21: the derivative signed off).
Release 2.0 has not been made.

## Targets and results

Timing is after extraction with 5% of on-chip variation, setup at SS and hold
at FF. The ECO and the derivative are extracted with the kit update's rules.

| target | required | `leech_dsc` (r15) | `leech_dsc_eco` (r15) | `leech_dsc_8k120` (r19; verdict and clocks r20/r21) |
|---|---|---|---|---|
| verdict | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 28 checks (r21) |
| clocks | core 1.25 ns, link 2.5 ns | setup +54.7 ps, hold +8.8 ps, link met | setup +26.8 ps, hold +8.3 ps, link met | setup +39.1 ps, hold +13.9 ps, link met (r20) |
| scan shift | 100 MHz, 8 chains flushed through the routed netlist | setup +950.0 ps, hold +8.8 ps, lockup-latch hold +21.6 ps | setup +947.8 ps, hold +8.3 ps, lockup-latch hold +21.9 ps | setup +904.1 ps, lockup-latch hold +23.7 ps, 24,785 scan flops |
| margin for the kit update | 40 ps of setup at the first closure (review R11) | +54.7 ps | spent, +26.8 ps left | - |
| throughput | at least 2,970 (one engine) or 5,940 (two engines) source pixels a kilocycle | 3,000 | 3,000 | 6,000 |
| die | at most 54,411 (one engine) or 86,467 um2 (two engines) | 54,410.2 um2 (293.76 x 185.22 um) | the same, frozen | 86,466.6 um2 (370.656 x 233.28 um) |
| size | at most 108,000 (one engine) or 368,000 cells (two engines) | 95,040 synthesized | the same netlist | 183,032 synthesized (r16), 222,623 routed |
| utilization | 52% at the floorplan | 52.1% of the L core, 55.4% routed | 55.7% routed | 52.1% of the L core, 57.8% routed |
| SLVT share | at most 25%, 15% at the first closure | 11.9% of cells (9.6% of area) | 11.9% of cells | 8.2% of cells (6.4% of area) |
| banned cells of the kit update | none after the ECO | 3,263 (`xp5` XOR2 and XNOR2) | 0 | 0 (`make banned-cells`) |
| clock gating | at least 85% of registers | 88.0% | 88.0% | 87.8% |
| clock tree | the sign-off bars | skew 46.0 ps, port skew 24.7 ps, pin slew 47.9 ps | skew 47.3 ps, port skew 25.7 ps, pin slew 48.2 ps | the tree of r17, all 16 clock checks pass |
| hold buffers | (issue 8) | 1,907, 1.7% of cells | the block's, and 38 cells added | 4,625, 2.1% of cells (556 from the repair on sign-off's extraction) |
| power | from the workload | 86.1 mW at TT | 86.7 mW at TT | 118.3 mW at TT (the macros' share an estimate, 63.66 mW in r17) |
| static IR drop | 3% on VDD and VSS | 0.85% VDD, 0.78% VSS | 0.85% VDD, 0.78% VSS | 1.05% VDD, 1.20% VSS |
| routing | no violation, signals on M1 to M7 | 0 violations, opens or shorts | the same, 9,917 nets routed again | 0 violations, no overflow; no slew or capacitance miss (r21) |
| DRC, LVS, crossings | pass | pass | pass, and `frozen` (outline, pins, M8 to M9) | pass |
| equivalence | routed netlist equal to the synthesized netlist and the RTL | `equiv`, `rtl` and `equiv-final` pass | the same | the same |
| testbench, coverage, mutants | every locked run passes, 90% of lines and branches, 85% of mutants | pass, 99.3%, 98.8%, 28 of 30 | the same RTL | all 12 runs, the review runs and the test-mode reset run pass, 99.3%, 98.8%, 29 of 30, the survivor proved equivalent |
| four-state reset check | no unknown control output | pass | the same RTL | pass at two engines |

## Building and testing

The project needs the sign-off command `signoff` and the team's synthesis,
place and route, simulation and equivalence tools, which Team tools (in
`tools/`) names with their versions and steps. Verilator, OpenROAD-flow-scripts
with ASAP7, KLayout, SymbiYosys and Python 3.11 are used as installed. The test
command, which CI runs through `.ci/run`, is:

    make ci JOBS=8

It runs four lanes side by side within 15 cores, and each of the project's
checks also runs on a bad input that it must refuse. The times are from
`.ci/run` on a clean clone of commit 98c80f1 with an empty HOME and nothing
else running: 1,329 s in all, over the 20-minute aim (What is open).

| lane | step | what it runs | seconds |
|---|---|---|---|
| function | `signoff-function` | the sign-off command's lock, design, bench, coverage and mutant checks of the block (6 cores) | 586 |
| function | `signoff-function-8k120` | the same checks of the derivative, with its two extra testbenches (6 cores) | 743 |
| layout | `place` | synthesis, floorplan, scan and placement of the block (8 threads) | 334 |
| layout | `equiv-placed` | the placed netlist proved equal to the RTL | 159 |
| layout | `early` | `signoff run --early` on the block's placed DEF (6 cores) | 468 |
| layout | `check-floorplan` | the floorplan check | 15 |
| layout | `scan-shift`, `scan-shift-bad` | the scan shift simulation of the placed netlist | 13, 15 |
| layout | `early-eco` | the early check of the ECO level on the block's netlist (6 cores) | 233 |
| checks | `xcheck`, `xcheck-bad` | the four-state reset check | 1, 1 |
| checks | `reset-formal`, `reset-formal-bad` | the synchronizer, the link FIFO under split reset sampling, the FIFO's reset drivers | 102, 65 |
| checks | `fifo-formal`, `fifo-formal-bad` | the link FIFO's handshake, words and restart bounds | 132, 105 |
| checks | `mutant-proofs`, `mutant-proofs-bad` | the proofs behind the equivalent mutants of both builds | 75, 66 |
| checks | `kit-check`, `kit-check-bad` | the kit update checked against the kit | 8, 47 |
| checks | `test-reset-bench`, `test-reset-bench-bad` | the test-mode reset bench at both engine counts | 4, 3 |
| derivative | `kit-update` | the kit update, before any lane reads it | 3 |
| derivative | `review-bench`, `review-queue`, `review-queue-bad` | the derivative's review runs and the write-queue probe (4 threads) | 116, 144, 117 |
| derivative | `early-8k120` | the derivative's synthesis on the updated kit and its early check (4 cores) | 598 |

`make signoff` builds and signs off all three levels in a row, each with the
project's checks of its routed layout (Building and signing off, Sign-off).

| level | layout | sign-off and checks |
|---|---|---|
| `leech_dsc` | `make layout` | `make signoff SIGNOFF_LEVELS=leech_dsc` |
| `leech_dsc_eco` | `make kit-update kit-check eco`, on the block's layout | `make signoff SIGNOFF_LEVELS=leech_dsc_eco` |
| `leech_dsc_8k120` | `make layout LEVEL=leech_dsc_8k120` | `make signoff SIGNOFF_LEVELS=leech_dsc_8k120` |

## What is open

- Hold at FF is +8.8 ps (block) and +8.3 ps (ECO), against +11.0 ps in r10.
- Sign-off's `rtl` check rests 735 of 43,943 compare points on random runs.
  `make equiv-final` proves each whole routed netlist with `scan_en` low.
- Sign-off prints the resets' asynchronous assertion as not verified (Reset
  checks).
- The link FIFO's restart bounds are proved for one reset a domain at one phase.
- Two drawn mutants survive in the block: bit 9 of the MMAP slope, which no
  legal PPS reaches, and `kept_b[22]`, proved equivalent (Block testbench).
- The input formatter sits about 210 um from its pins, where its PPS store
  pulls it. Run r14's regions lost setup or hold (Layout notes, Input side).
- The SRAM macro has a typical Liberty view only, so its SS, FF and power
  figures are estimates.
- The bench's windows (12 and 19 link cycles) are its own choices (Block
  testbench, Limits).
- The released block holds 3,263 `xp5` XOR2 and XNOR2 cells from repairs that
  ran without the flow's bars. The ECO swaps them, and the derivative's flow
  sets the bars.
- The hand-off views pass the top-level trial against the abstract only. The
  top's metal has not been checked against the block's merged GDS, and one
  shape of another net stands at M5's minimum spacing inside a channel of the
  block's and the ECO's abstract (integration notes, Top-level trial).
- CI's last landed run failed; the lanes raced for the derivative's netlist.
  Commit a00d93f adds a prep lane and five lanes: 736 s on a clean clone with
  an empty HOME, beside run r20's sign-off (not alone); the table above is
  of the older four lanes at 98c80f1.
- Release 2.0 (one clean `make signoff` of all three levels and the release
  runs) has not been made.
- Engine 0's coder and rate-buffer logic stand about 110 um west and 100 um
  north of its rate buffer. Moving the macro beside them lost at sign-off's
  extraction in r19.
- The locked testbench alone misses an `in_ready` that consults one engine's
  rate buffer, and a PPS forwarded before the engines are idle. The review
  runs' testbench, locked as its own file, catches both, but a release counts
  the locked testbench alone (Review runs of the two-engine build).

Closed in r19: the derivative's hold is +13.1 ps at sign-off, and the flow's
report on sign-off's extraction predicts it within 0.4 ps; r17's two surviving
mutants have proofs in CI (Mutant proofs), and the test-mode reset testbench
kills the `late_valid` mutant; the derivative has hand-off views, and every
level's views passed the top-level trial.
