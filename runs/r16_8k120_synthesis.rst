Run r16: first synthesis of the 8K120 derivative
================================================

Run r16 is ``make synth LEVEL=leech_dsc_8k120`` on the sources of commit
54f32ce (4 threads, about 2 minutes): the one RTL with ``LEECH_DSC_ENGINES=2``,
the slow corner with LVT and SLVT, registers kept, clock gates inferred, and
the kit update's 35 banned masters added to the synthesis bars. The netlist
is ``build/leech_dsc_8k120/synth/leech_dsc.v``.

Cells by unit
-------------

From ``cells_by_unit.txt`` of the run, against the released one-engine
netlist (same script, same RTL, one engine) and run r01's two-engine count (at
the RTL of commit 9cdb536):

============================  ===========  ==========  ===========
unit                          r16 (each)   one engine  r01 (each)
============================  ===========  ==========  ===========
color history                 50,474       49,401      49,883
rate buffer                   8,795        8,463       8,523
quantizer and reconstruction  7,262        7,266       6,748
prediction                    6,941        6,959       6,724
entropy coder                 4,753        4,741       4,756
mode decision                 4,040        4,032       3,771
engine glue                   2,080        1,750       2,124
line buffer                   1,914        2,243       1,902
input formatter               3,812        3,686       3,745
link FIFO                     2,564        2,566       6,522
output muxer                  1,375        1,217       1,513
output stage                  1,320        1,290       1,456
PPS decode                    749          762         752
rate control                  288          140         363
top and synchronizers         406          535         525
total                         183,032      95,051      183,738
============================  ===========  ==========  ===========

Registers are 24,789, the cell area 33,864.3 um2 and SLVT 2.6% of the cells.
Each engine is 86,259 cells, against 84,855 in the one-engine build, and the
shared units grow by 318 cells, mostly in the output muxer and the rate
control, which serve two slices. The derivative is 0.4% below r01's two-engine count, mostly because the link
FIFO is 4,000 cells smaller than at r01 in both builds. Sign-off's size check
later counted 182,348 cells, against a ceiling of 368,000.

Synthesis's own estimate misses the clock by 14 ps (1.1%), on a path from the
quantizer's ``round_up`` into mode decision's ``rc_bits``; ``report_checks``
on the unplaced netlist gives -74.4 ps in the color history
(``match_copy[94]`` to ``group_least[230]``), the path that also leads the
one-engine netlist. The layout met both (run r17), so the RTL was not changed.

The one-engine netlist
----------------------

``make synth`` of the one-engine level with the same synthesis script gives a
netlist whose sha256 is 8c9697b2...e80df, equal to that of the netlist
synthesized from a clean worktree of commit 749f8c8 (release 1.1). The define
and the script's new inputs leave the released block unchanged.

Outline
-------

The floorplan script applied the specification's rule to this netlist with the
outline left open: cells after scan 27,415.5 um2, macros 8,426.9 um2, core
366.336 x 228.960 um, notch from (219.780, 125.820) um, L core 68,760.5 um2 at
52.1%. These values were frozen in ``flow/config_8k120.mk``; the die is
370.656 x 233.28 um, 86,466.6 um2, against the plan's estimate of about
372 x 234 um and 87,000 um2. The specification (Two-engine derivative) gives
the derivation.
