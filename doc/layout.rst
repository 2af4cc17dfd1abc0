Layout notes
============

Block floorplan
---------------

The block's floorplan picture is drawn from the routed DEF of run r24
(commit 71ba6a2), the layout of the RTL with the buffer model's output limit,
with the repair after the tree aiming at 60 ps. The outline is an L with the notch at the northeast. The line-buffer
banks (lb0 to lb9) stand along the north and south edges, and the rate buffer
(rb) stands on the east edge under the notch. The color history fills its
region in the middle of the lower band, and the output logic lies under the
notch edge, where the output pins are.

Prediction and the line-buffer control are placed west of the history,
beside the banks and the input pins. The quantizer lies in the north band and
the rate control beside the entropy coder in the south, so their loop crosses
the history. That loop meets the clock. The output path runs from the rate
buffer through the output muxer, the link FIFO and the output stage straight
up to the ``out_*`` pins, with no turn round the notch corner.

The input formatter (brown) and the PPS decode are placed east of the
history, beside the output muxer, about 210 um from the ``in_*`` pins on the
west edge. See `Input side`_.

Input side
----------

The input formatter holds the PPS store (eight words of 128 bits, 1,024
flip-flops), and synthesis puts the store's read multiplexer into the output
muxer. The store therefore drives 1,010 nets into the muxer, against 128
input nets from the west edge. The placer shortens the 1,010 nets and lets
the 128 cross the block. The formatter's input path (``in_valid`` to
``grp_data[47]``) is the block's worst setup path, +54.7 ps at sign-off in
r15.

Run r14 tried placement regions that put the formatter beside its pins. Each
lost setup or hold against the layout with no region:

=======  =====================================  ==========================================
attempt  region                                 result
=======  =====================================  ==========================================
A        the whole formatter                    the output chain was pulled 150 um west,
                                                and global route stopped on congestion
B        as A, and the output chain under its   setup +25.6 ps at the flow's final
         pins                                   report
C        the formatter without its PPS store    setup +50.1 ps and hold +3.8 ps at
                                                sign-off, against +54.7 and +8.8 ps,
                                                with 1,600 more hold buffers on the short
                                                input paths and the line-buffer writes
D        as C, with a hold margin of 20 ps      10,325 hold buffers at global route,
                                                stopped
=======  =====================================  ==========================================

No region was kept. Hold was the deciding figure, because a top's flat timing
can read a block's hold 4 to 6 ps worse than the block alone, which +8.8 ps
covers and +3.8 ps does not. The flow keeps the regions as options
(``INPUT_FORMATTER_REGION`` and ``OUTPUT_CHAIN_REGION``, both off by
default). The measurements, the table of both layouts and attempt C's picture
are in Run r14: the input side of the floorplan.

Derivative floorplan
--------------------

The derivative's floorplan picture is drawn from the routed DEF of run r24
(commit 71ba6a2), built by the flow of runs r20 and r21 (r19's, with the
hold stage's slew repair) on the RTL with the buffer model's output limit.
Its hold was repaired after routing on sign-off's extraction. Engine 0 holds the north band. Its five banks (e0)
stand along the north edge, and its color history in a region west of
centre. Engine 1 holds the south band, with its banks (e1) along the south
edge and its history in a region east of centre. Both rate buffers stand on
the east edge under the notch, engine 0's west of engine 1's.

Engine 1's entropy coder and rate-buffer logic lie in the southeast corner
beside its macro. Engine 0's lie at the north centre, about 110 um west and
100 um north of their macro, between engine 0's history and the notch. The
rate control sits east of engine 0's history, and the PPS decode just south
of that history, west of centre. The output muxer, the link FIFO and the
output stage lie under the notch edge beside the ``out_*`` pins. As in the
block, the input formatter sits beside the output muxer, about 240 um east of
the ``in_*`` pins. Every history cell but 2 of engine 0's and 5 of engine
1's stands inside its region.

Run r19 tried engine 0's rate buffer on the north edge against the notch's
west wall, beside its coder. The coder-to-macro wire fell by 58%, but the
layout lost to r17's placement at sign-off's extraction, and the histories
spilled out of their regions after the clock tree, where the router's repair
placed every cell again. Run r19: the 8K120 derivative's closure (Engine 0's
rate buffer) gives both layouts.

Pictures
--------

Each floorplan picture shows the placed cells coloured by unit, buffers
included, with the macros outlined and named and the pins marked by group.
The power mesh and the signal wires are left out. The legend stands on the
right of the full-size pictures.

The units' colours: history red, prediction blue, quantizer light blue, mode
decision navy, line buffer green, entropy coder purple, rate buffer lilac,
input formatter brown, PPS decode tan, output muxer cyan, link FIFO teal,
output stage pink, engine pipeline yellow, rate control orange.

=========================================  =========================  ==================================
picture                                    layout                     made by
=========================================  =========================  ==================================
``doc/images/floorplan.png``               r24                        ``make picture-floorplan``
``doc/images/floorplan_8k120.png``         r24                        ``make picture-floorplan
                                                                      LEVEL=leech_dsc_8k120``
``doc/images/readme_floorplans.png``       both of the above          ``make picture-readme``
``runs/r14_attempt_c.png``                 r14, attempt C             ``flow/floorplan_image.py``
=========================================  =========================  ==================================

The README's picture puts both floorplan pictures side by side at one scale
(0.91 um a pixel) without their legends. The script finds each die's outline
in its picture and checks it against the die size and the 50 um bar, and it
stops if they disagree. The pictures of r24 were drawn with the script
directly from the sign-off build's routed DEFs (``flow/floorplan_image.py
DEF PNG 1600``), which is what ``make picture-floorplan`` runs.
