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
routed layouts of run r22 (commit b17c743). Layout notes explains the
pictures and their colours.

## Targets and results

Release 2.0, run r23 (commit b17c743). Timing is after sign-off's
extraction with 5% on-chip variation, setup at SS and hold at FF; the ECO and
the derivative are extracted with the kit update's rules.

| target | required | `leech_dsc` | `leech_dsc_eco` | `leech_dsc_8k120` |
|---|---|---|---|---|
| verdict | SIGNOFF PASS | PASS, 28 checks; release run 29 | PASS, 29 checks; release run 30 | PASS, 28 checks; release run 29 |
| `clk`, 1.25 ns | setup and hold met | +54.7 ps, +8.8 ps | +26.8 ps, +8.3 ps | +39.1 ps, +13.9 ps |
| `link_clk`, 2.5 ns | met | met | met | met |
| scan shift, 100 MHz | 8 chains flushed | setup +950.0 ps, lockup hold +21.6 ps | setup +947.8 ps, lockup hold +21.9 ps | setup +904.1 ps, lockup hold +23.7 ps |
| kit-update margin | 40 ps setup at first closure | +54.7 ps | spent, +26.8 ps left | built on the update |
| throughput | 2,970 / 5,940 pixels a kilocycle | 3,000 | 3,000 | 6,000 |
| die | 54,411 / 86,467 um2 at most | 54,410.2 um2 | the same, frozen | 86,466.6 um2 |
| size | 108,000 / 368,000 cells at most | 95,040 | the same netlist | 183,020 |
| SLVT share | 15% / 25% at most | 11.9% | 11.9% | 8.2% |
| banned cells of the update | none after the ECO | 3,263 `xp5` | 0 | 0 |
| clock gating | 85% of registers | 88.0% | 88.0% | 87.8% |
| power at TT | from the workload | 86.1 mW | 86.7 mW | 118.3 mW |
| static IR drop | 3% | 0.85% VDD, 0.78% VSS | 0.85%, 0.78% | 1.05%, 1.20% |
| routing, DRC, LVS | clean | pass | pass, `frozen` pass | pass |
| equivalence | routed = synthesized = RTL | pass | pass | pass |
| bench, coverage, mutants | all runs, 90% lines and branches, 85% | pass, 99.35% / 98.75%, 28 of 30 | the same RTL | pass, 99.35% / 98.92%, 29 of 30 |
| hand-off views | written and checked | pass | pass | pass |

The macros' SS, FF and power figures rest on a typical-only view. The
integration notes give the ports, clocks, power and views of each level;
Runs gives every run's record.

## Status

| release | levels | commit | run |
|---|---|---|---|
| 1.0 | `leech_dsc`, `leech_dsc_eco` | e4ad722 | r13 |
| 1.1 | `leech_dsc`, `leech_dsc_eco` | 749f8c8 | r15 |
| 2.0 | adds `leech_dsc_8k120` | b17c743 | r23 (Run r23: release 2.0) |

The `signoff` command is the project's sign-off; only its verdict SIGNOFF
PASS signs a level off. Release 2.0 is one `make signoff JOBS=8
SIGNOFF_ARGS=--record` of all three levels on a clean checkout, then
`signoff run --release` on each and `make views`. Run r23 did this and every
project check passed; run r22 had made the same build first, but its machine
was replaced before the derivative's release run ended (Run r22: release
2.0).

## Building and testing

The project needs the `signoff` command and the team's synthesis, place and
route, simulation and equivalence tools, named with their versions in Team
tools (`tools/`). OpenROAD-flow-scripts with ASAP7, KLayout, Verilator,
SymbiYosys and Python 3.11 are used as installed. The test command, which CI
runs through `.ci/run`, is

    make ci JOBS=8

`make signoff` builds and signs off all three levels; `make views` writes the
hand-off views. Building and signing off gives every target.

CI ran `.ci/run` on a clean clone of commit 8ffca35 with an empty HOME and
nothing else running, after run r23: 559 s in all, every step passed. Five
lanes run side by side within 15 cores, and each of the project's checks also
runs on a bad input that it must refuse. Seconds per step:

| lane | steps, in order (seconds) | lane total |
|---|---|---|
| prep | kit update, then both netlists side by side (17) | 17 |
| function | wait for prep (18), sign-off command's function checks of the block, 4 cores (369), the ECO's early check (102) | 489 |
| function8k | wait for prep (18), function checks of the derivative with its extra testbenches, 5 cores (528) | 546 |
| layout | wait for prep (18), block placement, 4 threads (90), placed equivalence (51), early check (209), floorplan check (6), scan shift and its bad input (4, 5), the derivative's early check (176) | 559 |
| checks | four-state reset check and bad (0, 0), reset proofs and bad (51, 23), FIFO proofs and bad (38, 30), mutant proofs and bad (23, 21), test-mode reset bench and bad (2, 1), review runs, queue probe and bad (52, 48, 49), kit check and bad (2, 13) | 353 |

## Open items

- Hold at FF is +8.8 ps (block) and +8.3 ps (ECO), thin against the 4 to
  6 ps that a top's flat timing can take (Layout notes, Input side).
- Sign-off's `rtl` check rests 735 of 43,943 compare points on random runs;
  `make equiv-final` proves each routed netlist with `scan_en` low.
- The resets' asynchronous assertion is printed as not verified by
  sign-off, and the link FIFO's restart bounds are proved at one reset phase
  (Reset checks, Link FIFO reset check).
- The SRAM has a typical view only, so its SS, FF and power figures are
  estimates.
- Surviving mutants: the block's MMAP slope bit 9 (no legal PPS reaches it)
  and `kept_b[22]` (proved equivalent); the derivative's `push_count > 3'd3`
  stuck at 1 (proved equivalent, Mutant proofs).
- The locked testbench alone misses two derivative faults that the review
  runs catch (Review runs of the two-engine build), and engine 0's
  packer-reset mutant, which the test-mode reset testbench catches: control
  mutants 19 of 20 in the release run, above the bar of 70% (Run r23).
- The input formatter sits about 210 um from its pins, and engine 0's rate
  buffer apart from its coder; the tried moves lost (Layout notes).
- The released block holds 3,263 `xp5` cells that the update bans; the ECO
  swaps them.
- One M5 shape of another net stands at minimum spacing inside a pin channel
  of the block's and the ECO's abstract (integration notes, Top-level trial).
- The hold report counts the hold stage's 634 buffers among global route's
  3,550 (of 4,703) in the derivative.
- The bench's windows (12 and 19 link cycles) are its own choices.
