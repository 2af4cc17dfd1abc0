Run r14: the input side of the floorplan
=========================================

Run r13's floorplan picture shows the input formatter (``u_in_format``) and
the PPS decode east of the color history, beside the output logic, about
210 um from the ``in_*`` pins on the west edge, and its worst setup path at
sign-off is an input: ``in_valid`` to ``u_in_format.grp_data[47]``, +54.7 ps.
Run r14 measured why the formatter sits there and tried three placement
regions that put it beside its pins, each judged at global route or after
routing, and the best of them at sign-off's timing. None was kept: each lost
setup or hold against the layout with no region, as the table shows. The
flow keeps the regions as options (``INPUT_FORMATTER_REGION``,
``OUTPUT_CHAIN_REGION`` in ``flow/config.mk``, default none), so each attempt
can be built again.

All layouts below are ``make layout JOBS=8`` from commit 2aaa4bb's flow, with
the attempt's region (commit d95945a holds them as options). The layout with
no region, built again at 2aaa4bb, gave r13's figures at every stage (cells,
hold buffers, slacks), and the options of d95945a, left at none, give the same
database after the macro stage (the same checksum), so r13's sign-off figures
stand for it.

What pulls the formatter east
-----------------------------

``scripts/unit_nets.py`` reads the routed DEF and groups each connection of a
unit by the unit at its other end, following the buffers that the layout
added; positions are cell centres, and "span" is the Manhattan distance from
a driver to its farthest load. On r13's layout (``make path-report``):

- the formatter's 3,746 cells have their centre at (210.9, 63.6) um, 211 um
  east of the input pins' centre (0.0, 74.2); the PPS decode's centre is at
  (206.3, 74.0);
- the 128 ``in_data`` nets run from the pins to the formatter and the PPS
  decode with spans of 230 to 267 um (34,300 um of wire in all): 83 to the
  formatter and to cells outside the units, 24 to the formatter alone, 21
  to the formatter and the PPS decode;
- the formatter's PPS store (eight words of 128 bits, 1,024 flip-flops, more
  than half of its cell area) drives 1,010 nets into the output muxer, where
  synthesis put the store's read multiplexer (``pps_data`` is
  ``pps_words[send_index]``, and the muxer's ``wr_data`` register takes it):
  mean span 4.2 um;
- ``grp_data`` and the group controls reach the engine pipeline (``u_slice``)
  in 107 nets of 5.7 um mean span, because the engine's input registers sat
  beside the formatter.

So the store's 1,024 read nets tie the formatter to the output muxer, and the
muxer to the link FIFO and the output pins under the notch; against them
stand 128 input nets. The placer shortens the 1,024 and lets the 128 cross
the block. The worst input path pays for it: ``in_valid`` reaches
``grp_data[47]``, whose register is 50.7 um from the pin, through the
formatter's control logic in the east, 338 um along its pins (the flow's
report: +52.8 ps).

Attempts
--------

A. The whole formatter in a region on the west edge, twice as tall as wide,
   centred on the input pins, sized from its cell area at 60%
   (``INPUT_FORMATTER_REGION=whole``): {2.2 51.0 25.6 97.8} um for 3,756
   cells. The store's read path then pulled the output muxer, the link FIFO
   and the output stage 150 um west, away from their pins on the notch edge
   (the placement picture showed them in the north band). Global route
   stopped on congestion (GRT-0232: 7% of the die over what detailed routing
   can fill, 144% at (176.7, 99.2) um, among prediction's and the quantizer's
   nets, which the formatter had pushed south-east). Stopped there.

B. As A, and the link FIFO and output stage in a square region under the
   output pins, its north side on the notch edge, east of the history's region
   (``OUTPUT_CHAIN_REGION=1``): {197.5 59.6 239.4 101.5} um for 4,011 cells.
   It routed, but setup was -15.6 ps at global route and +25.6 ps at the
   flow's final report (a quantizer to history path, 137 um along its pins),
   with 2,963 hold buffers. Not taken further.

C. The formatter without its PPS store (``INPUT_FORMATTER_REGION=logic``):
   {2.2 59.0 17.5 89.8} um for 2,732 cells. The store and the store's read
   multiplexer followed the formatter west by themselves, and the output
   chain stayed under its pins: the formatter's centre moved to (11.7, 76.9)
   um and the PPS decode's, by its own connections, to (20.6, 104.7). The
   ``in_data`` nets now span 26 to 54 um on average, and the store's 128-bit
   read path (``pps_data`` into ``wr_data``, 215 um along the worst) crosses
   the block instead. Placement
   met the clock before its repair. The flow's final report gave setup
   +35.0 ps and hold +5.8 ps; sign-off's ``slack`` check on this layout
   (``signoff run ... --only parasitics,slack``) gave setup +50.1 ps at SS
   and hold +3.8 ps at FF, both passing, and its ``power`` check 86.84 mW at
   TT on the workload (``--only power``).

D. C with the hold margin of the repair at global route raised from 15 to
   20 ps, against C's hold loss: 10,325 hold buffers at global route, against
   2,446 there in C. Stopped.

The figures of C against the layout with no region (sign-off's worst internal
path of that layout is from run r15, which built it again):

=====================================  ======================  ======================
figure                                 no region (r13)         attempt C
=====================================  ======================  ======================
setup at SS, sign-off                  +54.7 ps (input path)   +50.1 ps (history)
worst internal path at SS, sign-off    +62.3 ps (history)      +50.1 ps (history)
hold at FF, sign-off                   +8.8 ps                 +3.8 ps
worst input path, flow's report        +52.8 ps, 338 um along  +133.8 ps, 80 um along
                                       (in_valid to            (in_cfg to
                                       grp_data[47])           u_pps_decode.count[1])
worst internal path, flow's report     +44.3 ps, history,      +35.0 ps, history,
                                       77 um along             83 um along
PPS store to output muxer, flow        +884.6 ps, 34 um        +671.1 ps, 215 um
input to PPS decode, flow              +124.9 ps, 232 um       +133.8 ps, 80 um
PPS decode to any, flow                +142.6 ps               +155.0 ps
routed signal wire (flow's database)   1,058,133 um            1,110,886 um (+5.0%)
core cells, routed                     111,897                 114,431
hold buffers                           1,907                   3,507
power at TT on the workload            86.08 mW (r13)          86.84 mW
=====================================  ======================  ======================

The PPS paths met with hundreds of ps to spare in both, so no register stage
on the PPS path was called for, and the RTL is unchanged.

Why C lost: with the formatter at its pins, the input paths are short, and
the inputs' hold budget (minimum input delay 0 at the mean clock arrival)
needs delay on them: 1,001 hold buffers on port-to-flop paths (325 ends),
against 327 (52 ends) in r13. The engine's input side moved with it: the
line buffer's write queue now sits near the first banks, whose inputs need
50 ps of hold (the macro's view), and took 725 hold buffers against 90; the
worst hold paths at sign-off are that queue's bits into banks 0 to 2
(``queue_data[0][22]`` to bank 2, +3.8 ps). Prediction lost its place beside
the banks in the west and went north, beside the notch, and the history's
worst path lost 12.2 ps at sign-off (+62.3 to +50.1 ps), the block's worst
4.6 ps. The hold margin was the release's
concern: flat timing at a top can read a block's hold 4 to 6 ps worse than
the block alone, which +8.8 ps covers and +3.8 ps does not.

The layout picture of attempt C, drawn by ``flow/floorplan_image.py`` from
its routed DEF, is ``r14_attempt_c.png``.

So the formatter stays east, where its PPS store puts it. The input path keeps
its +54.7 ps at sign-off; Layout notes (Input side) gives the cause and these
attempts.
