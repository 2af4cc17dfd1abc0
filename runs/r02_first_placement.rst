First placements at 800 MHz
===========================

Runs: ``make place`` (synthesis, floorplan, scan swap, global placement,
chain stitching, detailed placement) with one engine, slow corner, func
constraints (35 ps setup uncertainty, 5% derates, port budgets), ideal clocks
and wires estimated from placement.

Run A, at commit dbcf4d1
------------------------

Placed WNS -114.8 ps, TNS -4,621 ps, before any timing repair. The ten worst
endpoints were all stage 1 of the engine (``u_quant_recon.recon_p`` and
``error_p``), from the left-neighbour register ``u_mode_decide.recon``::

    u_mode_decide.recon[1]/QN (SDFHx1)    168.4 ps   22.4 fF
    rebuffer2387/Y (INVx1)                140.2 ps
    ... 21 more cells ...
    u_quant_recon.recon_p[80]/D         arrival 1302.2  required 1187.5

A weak scan flop drove the left neighbour to twelve predictors and the block
prediction candidates, and 308 ps went by before the first gate of the loop.
An earlier trial with two engines (183,738 cells) showed the same kind of
cause in the colour history: 358 ps of buffer tree from the match-pixel
register to 38 error units, -144.3 ps.

Timing repair by sizes, buffers and threshold swaps closed run A to 0 ps, but
took SLVT from 3% to 20% of the instances, above the 15% kept for the kit
update. The same repair without threshold swaps also closed it, at 8.1%
SLVT.

Fixes
-----

- The ICH registers its match pixels in four copies a cycle earlier
  (9cdb536), so no register drives more than 10 error units.
- Stage 1 has one left-neighbour copy for each pixel and one for block
  prediction, a precomputed slope, and a reconstruction without a carry chain
  after the residual (b0b768c).
- Rate control answers the cycle after a group's bits, and the engine
  registers the next group's quantizer in stage 0 (c09f56f), so stage 1 no
  longer starts behind a bypass that drove 146 loads.
- The placement stage repairs setup by sizes and buffers only
  (``PLACE_REPAIR_ARGS = -skip_vt_swap``).

Run B, at commit c2b6196
------------------------

========================  ==============  ==============
figure                    run A           run B
========================  ==============  ==============
synthesized cells         97,227          99,132
WNS before repair         -114.8 ps       -88.1 ps
TNS before repair         -4,621 ps       -468 ps
WNS after repair          0.0 ps          0.0 ps
worst clk path after      n/a             +85.4 ps
SLVT share after repair   20.4%           13.2%
core (L)                                  291.6 x 182.25 um,
                                          43,570 um2
utilization at floorplan  52.1%           52.0%
scan                      8 chains        8 chains of 1,790 or
                                          1,791 flops, 1 lockup latch
========================  ==============  ==============

Run B's worst clk path after repair runs inside the ICH, from
``u_ich.match_copy[162]`` to ``u_ich.group_least[141]``, with 85 ps to
spare. The placed hold figures are on ideal clocks and say nothing yet.

Run C, at commit cb10197
------------------------

The CI run on a clean clone after the link FIFO and output-stage reset fixes
gave 100,262 synthesized cells, -72.2 ps and -551 ps before the placement
repair, 0.0 after it with +70.2 ps on the worst clk path, 12.4% SLVT, and a
core of 292.0 x 182.5 um at 52.1%.

Run B's placed database, timed again by group at the slow corner (ideal
clocks, placement parasitics):

=====================================  ==========
endpoints                              worst slack
=====================================  ==========
macro inputs (address, data, enables)  +268.8 ps
registers after the macros' read data  +526.1 ps
stage 1 (``u_quant_recon``)            +109.3 ps
stage 2 (``u_mode_decide``)            +106.6 ps
color history (``u_ich``)              +85.4 ps
=====================================  ==========

The macro inputs keep 269 ps for the hold buffers that the channels must take
later (design review R14 counts about 150 ps), and both loop stages keep over
100 ps (R3).

Not checked here: clock tree, routing, extraction, hold, and the fast corner.
