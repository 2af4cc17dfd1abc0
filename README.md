# Leech-DSC

Leech-DSC is a display stream compression (DSC 1.2) encoder for the HDMI 2.1
transmit path of an 8K television SoC. It codes YCbCr 4:2:2 and 4:2:0
natively at 8 and 10 bits a component, for an 800 MHz core clock and a
400 MHz link clock, in ASAP7. The same RTL builds with one or two slice
engines:

| level | engines | throughput | macros (`fakeram_256x64`) |
|---|---|---|---|
| `leech_dsc` | 1 | 2.4 Gpixel/s, 8K60 | 11: ten line-buffer banks, a rate buffer |
| `leech_dsc_eco` | 1 | the same | `leech_dsc` taken through the kit update by ECO |
| `leech_dsc_8k120` | 2 | 4.8 Gpixel/s, 8K120 | 12: five banks and a rate buffer an engine |

![Floorplans of the block and the 8K120 derivative at one scale](doc/images/readme_floorplans.png)

The block (left) and the derivative (right) at one scale, drawn from the
routed layouts of run r24 (commit 71ba6a2). Layout notes explains the
pictures and their colours.

## Targets and results

Run r24 (commit 71ba6a2), the whole sign-off of the RTL with the buffer
model's output limit. Timing is after sign-off's extraction with 5% on-chip
variation, setup at SS and hold at FF; the ECO and the derivative are
extracted with the kit update's rules. No level is signed off: each misses
the size that the specification plans, and its size check stands in
`signoff/pending`.

| target | required | `leech_dsc` | `leech_dsc_eco` | `leech_dsc_8k120` |
|---|---|---|---|---|
| verdict | SIGNOFF PASS | OPEN, 27 checks passed, size open | OPEN, 28 checks passed, size open | OPEN, 27 checks passed, size open |
| size | 30,000 / 54,000 cells planned, 1.5 times at most | **missed**: 94,513 | **missed**: the same netlist | **missed**: 179,963 |
| `clk`, 1.25 ns | setup and hold met | +61.9 ps, +11.4 ps | +36.3 ps, +11.1 ps | +26.8 ps, +10.8 ps |
| `link_clk`, 2.5 ns | met | met | met | met |
| scan shift, 100 MHz | 8 chains flushed | setup +952.4 ps, lockup hold +23.3 ps | setup +949.6 ps, lockup hold +23.5 ps | setup +931.1 ps, lockup hold +21.2 ps |
| kit-update margin | 40 ps setup at first closure | +61.9 ps | spent, +36.3 ps left | built on the update |
| throughput | 2,970 / 5,940 pixels a kilocycle, also with one-line slices of noise | 3,000; 3,000 | 3,000 | 6,000; 6,000 |
| die | 54,411 / 86,467 um2 at most | 54,410.2 um2 | the same, frozen | 86,466.6 um2 |
| SLVT share | 15% / 25% at most | 8.3% | 8.3% | 8.6% |
| banned cells of the update | none after the ECO | 4,738 `xp5` | 0 | 0 |
| clock gating | 85% of registers | 88.7% | 88.7% | 87.6% |
| power at TT | from the workload | 86.5 mW | 87.3 mW | 118.3 mW |
| static IR drop | 3% | 0.92%, 0.86% | 0.93%, 0.87% | 1.05%, 1.20% |
| routing, DRC, LVS | clean | pass | pass, `frozen` pass | pass |
| equivalence | routed = synthesized = RTL | pass | pass | pass |
| bench, coverage, mutants | all runs, 90% lines and branches, 85% | pass, 99.36% / 98.49%, 28 of 30 | the same RTL | pass, 99.36% / 98.80%, 29 of 30 |
| hand-off views | written and checked | not written for r24 | not written for r24 | not written for r24 |

The throughput row gives the locked testbench's workload, and for the block
also the input-rate testbench's one-line slices of noise (Input rate
testbench). The macros' SS, FF and power figures rest on a typical-only
view. The integration notes give the ports, clocks, power and views of
release 2.0; Runs gives every run's record.

## Status

| release | levels | commit | run |
|---|---|---|---|
| 1.0 | `leech_dsc`, `leech_dsc_eco` | e4ad722 | r13 |
| 1.1 | `leech_dsc`, `leech_dsc_eco` | 749f8c8 | r15 |
| 2.0 | adds `leech_dsc_8k120` | b17c743 | r23 (Run r23: release 2.0) |

The `signoff` command is the project's sign-off; only its verdict SIGNOFF
PASS signs a level off. Release 2.0 signed all three levels off against the
size then planned (108,000 and 368,000 cells), and its RTL codes some
one-line slices above what the rate buffer and the output carry, so that
the input rate falls with the sink always ready. The RTL since then holds
every slice to 60 bits a group (specification, Rate control), and run r24
took every level through a new layout, the ECO and a whole `make signoff
JOBS=8 SIGNOFF_CORES=10 SIGNOFF_ARGS=--record` on a clean checkout (Run
r24). With the specification's sizes now locked (30,000 cells with one
engine, 54,000 with two), none of the three levels is signed off: the color
history alone is about 49,000 cells an engine (specification, Size). Every
other check passed. No release was made from r24, and its hand-off views
were not written.

## Building and testing

The project needs the `signoff` command and the team's synthesis, place and
route, simulation and equivalence tools, named with their versions in Team
tools (`tools/`). OpenROAD-flow-scripts with ASAP7, KLayout, Verilator,
SymbiYosys and Python 3.11 are used as installed. The test command, which CI
runs through `.ci/run`, is

    make ci JOBS=8

`make signoff` builds and signs off all three levels; `make views` writes the
hand-off views. Building and signing off gives every target.

CI ran `.ci/run` on a clean clone of commit 71ba6a2 with an empty HOME, at a
lower priority beside the start of run r24's sign-off: 660 s in all, every
step passed. Five lanes run side by side within 15 cores, and each of the
project's checks also runs on a bad input that it must refuse. Seconds per
step:

| lane | steps, in order (seconds) | lane total |
|---|---|---|
| prep | kit update, then both netlists side by side (19) | 19 |
| function | wait for prep (20), sign-off command's function checks of the block with the input-rate testbench, 4 cores (420), the ECO's early check (103) | 543 |
| function8k | wait for prep (20), function checks of the derivative with its extra testbenches, 5 cores (628) | 648 |
| layout | wait for prep (20), block placement, 4 threads (141), placed equivalence (56), early check (272), floorplan check (5), scan shift and its bad input (6, 6), the derivative's early check (154) | 660 |
| checks | four-state reset check and bad (0, 0), reset proofs and bad (38, 29), FIFO proofs and bad (38, 33), mutant proofs and bad (30, 23), test-mode reset bench and bad (1, 0), review runs, queue probe and bad (47, 71, 73), input-rate runs and bad (3, 11), kit check and bad (3, 20) | 400 |

## Open items

- Size: every level misses the specification's planned size by about three
  times (94,513 cells counted against 30,000 with one engine, 179,963
  against 54,000 with two), because the color history takes about 49,000
  cells an engine (specification, Size). The rows stand in
  `signoff/pending`, and no level is signed off.
- With the sink always ready, the regions' bound below the 52 words at
  which `in_ready` falls rests on runs: a slow substream's request wait and
  the buffer model's bursts each stay below it, their worst cases together
  do not (specification, Rate buffer). The highest region seen is 28 words.
- Hold at FF is +11.4 ps (block) and +11.1 ps (ECO), thin against the 4 to
  6 ps that a top's flat timing can take (Layout notes, Input side).
- Sign-off's `rtl` check rests 423 of 44,087 compare points of the block on
  random runs; `make equiv-final` proves each routed netlist with `scan_en`
  low.
- The resets' asynchronous assertion is printed as not verified by
  sign-off, and the link FIFO's restart bounds are proved at one reset phase
  (Reset checks, Link FIFO reset check).
- The SRAM has a typical view only, so its SS, FF and power figures are
  estimates.
- Surviving mutants: the block's MMAP slope bit 9, which the balance rule can
  now reach at q = 9 but for which no case was found and no proof exists
  (Block testbench, Mutants), and `kept_b[22]` (proved equivalent); the
  derivative's `push_count > 3'd3` stuck at 1 (proved equivalent, Mutant
  proofs).
- The locked testbench alone misses two derivative faults that the review
  runs catch (Review runs of the two-engine build).
- The input formatter sits about 210 um from its pins, and engine 0's rate
  buffer apart from its coder; the tried moves lost (Layout notes).
- The block holds 4,738 `xp5` cells that the update bans; the ECO swaps
  them.
- No hand-off views were written from r24's layouts, so the integration
  notes and the top-level trial give release 2.0's views (run r23).
- One M5 shape of another net stands at minimum spacing inside a pin channel
  of release 2.0's block and ECO abstract (integration notes, Top-level
  trial).
- The hold report counts the derivative's hold-stage buffers among global
  route's.
- The bench's windows (12 and 19 link cycles) are its own choices.
