Leech-DSC integration notes
===========================

Leech-DSC is delivered to the SoC as the hard block ``leech_dsc``, built in
ASAP7 with one slice engine and 11 ``fakeram_256x64`` SRAM macros. Its outline
is an L whose notch at the northeast corner holds the HDMI link-layer
controller. The block is signed off (release 1.1, commit 749f8c8). Run r15,
``make signoff`` on a clean checkout of commit 749f8c8, ended with ``SIGNOFF
PASS leech_dsc: 28 passed`` and ``SIGNOFF PASS leech_dsc_eco: 29 passed``, and
the project's checks of both levels passed. The throughput goal is
met (3,000 source pixels a kilocycle against at least 2,970). Every figure
below outside `8K120 derivative`_ is from run r15 (``runs/r15_release.rst``),
whose figures equal those of release 1.0's run r13. ``make views`` writes the
views from the routed database of that build. A second block, ``leech_dsc_eco``, is the same layout brought to
the updated kit (see `Kit-update ECO`_).

Outline
-------

Coordinates are in micrometres from the lower left corner of the die's
bounding box, which is the origin of the LEF macro and of the GDS cell. The
derivation of the sizes is in the specification, section Floorplan.

======================  ======================================================
quantity                value
======================  ======================================================
LEF size                293.76 x 185.22 um (54,410.2 um2), class BLOCK
die outline             (0, 0), (293.76, 0), (293.76, 103.68),
                        (177.984, 103.68), (177.984, 185.22), (0, 185.22)
notch                   x from 177.984 to 293.76, y from 103.68 to 185.22
                        (115.776 x 81.54 um)
die area of the L       44,969.9 um2
core                    the die less 2.16 um on every edge, 289.44 x 180.90 um
                        at (2.16, 2.16), L core 42,919.3 um2, 54.5% utilized
======================  ======================================================

The block's signals are routed on M2 to M7. M1 holds only the cells' own
shapes and the vias to their pins, and M8 and M9 carry the power mesh and no
signal. The abstract closes M1 to M7 over the whole L, and M8 and M9 only
around the straps of the mesh, so the top can route across the block on M8
and M9 between the straps. No obstruction of any layer reaches into the notch,
and each pin shape lies within the obstruction of its own layer. About 37,200
threshold-implant shapes (LVTN, LVTP, SLVTN, SLVTP) are obstructions too.

The pins of the notch edge stand 0.1 um inside the edge (see `Pins`_), so the
abstract leaves M5 open above each of them in a channel from y = 103.58 to
103.68. A channel is as wide as the pin plus 0.072 um, the wide-metal spacing
of M5, on each side (0.168 um), and the obstructions between two channels are
0.024 um wide. The top reaches each of these pins with one M5 wire on the
pin's own track, and must put no other metal in a channel, because the
abstract does not show the block's shapes there (see `Top-level trial`_).

Pins
----

Every signal pin is fixed and has one rectangle on one layer. Within an edge
the pins follow the order of the table, with bus bits in increasing order.
The input bus is on the west edge (x = 0), centred at 0.4 of the core height,
with shapes of 0.084 x 0.024 um. The output bus and the link clock and reset
are on the notch edge, the south-facing edge of the notch at y = 103.68, with
shapes of 0.024 x 0.2 um that run from y = 103.38 to 103.58. They stand
0.1 um inside the edge because pins that ended on the edge found no router
access in the block's own route. The core clock, the core reset and the test
ports are on the south edge (y = 0), with shapes of 0.024 x 0.084 um at a
nominal pitch of 1 um, snapped to the M5 tracks (steps of 0.96 or 1.008 um).
The table gives pin centres along the edge (y on the west edge, x on the
others), from the LEF and the final DEF, which agree.

======  =====  =====  =========================================  ====  =======  =======
edge    layer  pitch  ports, in order                            pins  first    last
======  =====  =====  =========================================  ====  =======  =======
west    M4     0.192  in_cfg                                     1     61.836
                      in_data[0] to in_data[127]                 128   62.028   86.412
                      in_error, in_ready, in_valid               3     86.604   86.988
notch   M5     0.192  out_cfg                                    1     196.044
                      out_data[0] to out_data[127]               128   196.236  220.620
                      out_last, out_ready, out_slice, out_valid  4     220.812  221.388
                      link_clk, link_rst_n                       2     221.580  221.772
south   M5     1      clk, rst_n, test_mode, scan_en             4     209.244  212.220
                      scan_in[0] to scan_in[7]                   8     213.228  220.236
                      scan_out[0] to scan_out[7]                 8     221.244  228.252
======  =====  =====  =========================================  ====  =======  =======

Supply
------

``VDD`` and ``VSS`` are pins on M9 only, 14 vertical straps each, 1.6 um wide
at a pitch of 21.6 um. The straps stand in pairs 1.6 um apart, with the left
edges of the VSS straps at x = 3.36 + 21.6 k um and those of the VDD straps at
x = 6.56 + 21.6 k um (k = 0 to 13). The eight pairs west of the notch run from
y = 2.151 to 183.069 um, and the six pairs from x = 176.16 um on end at
y = 102.68 um, 1 um below the notch edge. The top must feed every strap.

Sign-off found a static drop of 0.848% (5.94 mV) on VDD and 0.781% (5.46 mV) on
VSS, against a limit of 3%, worst at the line-buffer macros lb2 (60, 162) and
lb7 (60, 23). The analysis assumes an ideal supply at all 14
strap shapes of each net, so the drop in the top's grid adds to it. The
currents come from the workload's activity at TT (86.08 mW, 58.2 mW of it in
the macros at 3 mW each plus their Liberty figures), so the figure is an
estimate wherever the SRAMs' real current matters.

Clocks
------

``clk`` (800 MHz) and ``link_clk`` (400 MHz) are asynchronous to each other.
Each drives its own tree of ``BUFx12_ASAP7_75t_L`` cells from its port, and
every port of the block is timed against one clock alone. The insertion delay
below is the arrival at the register clock pins less the arrival at the port.
The mean is from sign-off's clock check, and the range and skew are from the
project's final checks, which count the SRAM clock pins among the registers of
``clk``.

==========  ======  ===================  ====================  ==========
clock       corner  mean insertion (ps)  range over registers  skew (ps)
==========  ======  ===================  ====================  ==========
clk         SS      301.5                282.8 to 333.6        50.8
clk         TT      226.4
clk         FF      183.7                170.4 to 210.2        39.7
link_clk    SS      151.5                147.0 to 153.7        6.7
link_clk    TT      108.3
link_clk    FF      84.2                 81.2 to 87.0          5.9
==========  ======  ===================  ====================  ==========

Sign-off measured 47.9 ps of slew at the register clock pins (TT). At every
corner the port registers of ``clk`` lie within 24.7 ps of their mean, and
those of ``link_clk`` within 3.7 ps. The block meets both clocks at every
corner after extraction with 5% on-chip variation, with +54.7 ps of setup at
SS and +8.8 ps of hold at FF.

Resets
------

``rst_n`` resets the core and ``link_rst_n`` the link side. Both are active
low and independent. Each is asserted asynchronously and released through a
two-stage reset synchronizer in its own clock domain, which ``test_mode``
bypasses. The interface specification, section Resets, gives what each reset,
alone or with the other, does at the ports and when each side works again.

Both clocks must run while either reset is asserted, because each side of the
link FIFO learns of the other side's reset through a synchronizer, and clears
its pointer only then. The two resets may come in either order, overlapping or
not, as a chip-wide reset does. The FIFO then runs one clearing round for both
and takes words again within 18 or 19 ``link_clk`` cycles (45.0 or 47.5 ns),
counted from the third edge of each domain's clock after its reset pin rises,
whichever is later. A further reset before the restart begins a new round,
which the bound does not cover. After a core reset, a word written before it
can still leave at the first three ``link_clk`` edges after the FIFO sees it.

The reset race of the frozen RTL is fixed at commit 95d2951, where the
pointer-clear acknowledges lost their reset. A search of the FIFO's states,
with every synchronized bit free to resolve a cycle late, proves the handshake,
the words and the restart bounds (Link FIFO reset check). Commit 7a47f18 fixes
a second fault, in which two registers of one side took an asynchronous reset
assertion at different edges and rewrote an unread word: each side's reset
now passes one register of its own before the FIFO (Reset checks).

Each reset is bounded from its pin to its synchronizer by one period of its
own clock (1,250 ps for ``rst_n``, 2,500 ps for ``link_rst_n``), with no hold
check. The timing models cannot carry that bound. They show plain setup and
hold checks on the two pins instead, and the asynchronous assertion as arcs
from ``rst_n`` to ``in_ready`` and from ``link_rst_n`` to ``out_valid``. The
top must constrain the reset pins as the block does.

Link FIFO
---------

The two clock domains meet only in the link FIFO. Its 16 entries of 131 bits
(the output word with ``out_cfg``, ``out_slice`` and ``out_last``) are
registers written on ``clk``, and the link side reads an entry only after the
synchronized write pointer has passed it. The pointers cross in Gray code and
the pointer-clear handshake as single bits, each through two flops. A word is
visible on the link side two to three ``link_clk`` edges after it is written,
and an entry freed by a read is seen on the core side two to three ``clk``
edges later. Inside the block every path between the clocks is bounded by
``set_max_delay`` of 1,250 ps with no hold check. A top that times the block
flat, from its netlist and parasitics, must apply these exceptions too.
Sign-off's crossing check found every crossing listed with its scheme.

The link layer cuts the coded stream into chunks by ``out_slice`` and
``out_last``, and the block does not count chunk_size. In this one-engine
build ``out_slice`` is low on every word.

Port timing
-----------

The budgets below are the time spent outside the block, counted from the mean
arrival of the clock at the block's registers (the table under `Clocks`_).
Every minimum budget is 0, which keeps the hold check of each port. The
constraints assume a ``BUFx2_ASAP7_75t_R`` driving each input, the clocks
included, and a load of 5 fF on each output.

=============================================  ==========  ======  ==========
ports                                          clock       mode    budget
=============================================  ==========  ======  ==========
in_data, in_cfg, in_valid, in_ready, in_error  clk         both    560 ps
out_data, out_cfg, out_slice, out_last,        link_clk    both    1,000 ps
out_valid, out_ready
scan_in, scan_out                              clk         func    560 ps
scan_in, scan_out                              clk         shift   2,000 ps
rst_n, link_rst_n                              none        func    see `Resets`_
=============================================  ==========  ======  ==========

Every input is sampled, and every output driven, by a register of the block.
The exceptions are ``out_ready``, which drives the output stage's load enable
and the FIFO's read directly, and the reset gating of ``in_ready`` and
``out_valid`` (see `Resets`_). The input formatter, which samples the input
bus, is placed well inside the block (see `Open items`_). The delivered
constraints take the mean clock arrival from the sign-off command's procedure
``at_mean_arrival``. A top-level timer that reads them without it must give
the port delays against the clock and add the mean insertion delay itself.

Scan
----

The block has 14,324 scan flops in 8 chains, each from ``scan_in[i]`` to
``scan_out[i]``. The scan flops have QN only, so data inverts at each flop.
Run r15 traced and flushed every chain of its routed netlist (Verification
checks, section Scan shift test).

==================  =========  ==============  ===============
chains              flops      polarity        lockup latches
==================  =========  ==============  ===============
0, 4, 6             1,790      non-inverting   none
2                   1,790      non-inverting   2
1, 3, 5, 7          1,791      inverting       none
==================  =========  ==============  ===============

Every chain starts and ends on a ``clk`` flop, so the scan ports are timed
against ``clk``. Chain 2 holds the ``link_clk`` flops as one block, which
it enters through a ``DLLx1`` lockup latch clocked by the ``clk`` flop before
it and leaves through a second latch clocked by the last ``link_clk`` flop.
Each latch is transparent on the low phase of its clock. The four flops of the
two reset synchronizers have no scan twin and are on no chain, and the macros
are not scanned. Clock gates whose test enable synthesis tied low are joined
to ``scan_en``, so every gated register takes the shift clock.

In shift both clocks come from the tester at 10 ns on the same edge,
``scan_en`` and ``test_mode`` are high, and both resets are held high. In the
functional mode ``scan_en`` and ``test_mode`` must be low. The shift
constraints time the two clocks as synchronous, so the chain's steps into and
out of each lockup latch keep their setup and hold checks. The functional
crossing paths end at data pins, which ``scan_en`` deselects, and keep their
bound of 1,250 ps. Run r15 gave +950.0 ps of setup at SS and +8.8 ps of hold
at FF in shift. The project's own check of the steps through the lockup
latches read a worst hold of +21.6 ps at FF and at least 4,674 ps of setup.
The shift SDC of the views holds these constraints.

Hand-off views
--------------

``make views`` builds the layout if needed and writes these views into
``build/flow/views``, the same files for the ECO into ``build/eco/views``,
and those of the derivative into ``build/leech_dsc_8k120/flow/views`` (see
`Hand-off views of the derivative`_).

======================  =======================================================
file                    view
======================  =======================================================
leech_dsc.gds           layout, the flow's merged GDS
leech_dsc.lef           abstract for placement and routing at the top
leech_dsc_ss.lib        timing model ``leech_dsc_ss``, SS, 0.63 V, 100 C
leech_dsc_tt.lib        timing model ``leech_dsc_tt``, TT, 0.70 V, 25 C
leech_dsc_ff.lib        timing model ``leech_dsc_ff``, FF, 0.77 V, 0 C
leech_dsc.v             netlist without tap, decap and filler cells
leech_dsc.pwr.v         netlist of every cell with its supply pins, for LVS
leech_dsc_ss.spef       parasitics for SS, extracted in the SS session
leech_dsc_tt.spef       parasitics for TT, extracted in the TT session
leech_dsc_ff.spef       parasitics for FF, extracted in the FF session
leech_dsc_func.sdc      constraints of the functional mode
leech_dsc_shift.sdc     constraints of scan shift
======================  =======================================================

Each timing model comes from a session of its own corner with the clocks
propagated, so every arc holds the block's clock insertion delay. The same
session extracts that corner's SPEF from the routed wires and times the model
on it. ASAP7 has one set of extraction rules for every corner, so the three
SPEF files of the block hold the same wire values, and those of the ECO are
extracted with the kit update's scaled rules. A fast model written in a session
with the slow corner loaded would carry the slow clock-to-output delays and
hide hold misses at the top. ``make views`` therefore checks that the
clock-to-output delay of every output falls from SS to TT to FF, and that the
check refuses a fast model copied from the slow one. The models
leave out the port delays, loads and derates, the board's driving cell and
every exception with ``-to`` or ``-through``. ``scan_en`` and ``test_mode``
have no arcs, so the models cover the functional mode only. The SDC files are
plain copies of the block's constraints (layout flow notes, section Hand-off
views).

The GDS holds ``fakeram_256x64`` as an empty cell, so the SRAM layout must be
supplied at the top, and sign-off's DRC and LVS took the macro as its pins.
The DRC deck ran on 114 of the die's 570 windows. ASAP7 has no LVS deck, so
the metal and vias were traced to the cells' pins, and it has no antenna
rules. The top's own checks with the SRAM layout must cover the block.

Kit-update ECO
--------------

A kit release that followed the first closure bans every SLVT flip-flop and
the smallest XOR2, XNOR2 and clock-gate cells, and raises wire capacitance by
8% on M1 to M3 and by 5% on M4 to M7. The ECO (``make eco``) swaps the banned
cells of the routed ``leech_dsc``, repairs timing on wires extracted with the
kit's scaled rules and routes only the changed nets again. The result is
delivered as ``leech_dsc_eco``.

The outline, pins, pin order, macros and power grid of ``leech_dsc_eco`` are
those of ``leech_dsc``. The frozen check of the ECO's sign-off and the ECO's
own layout checks verify this (Kit-update ECO, section Checks, and Kit update,
section Checks of the ECO's layout). The two abstracts as built differ only in
their threshold-implant shapes, so the top's floorplan serves both.

The ECO's netlists, GDS, parasitics (from the scaled rules) and timing models
differ from the block's. A SoC that takes the updated kit must use the views
in ``build/eco/views``, and the timing figures in these notes then do not
apply. Both sets use the same cell and library names, so a top reads one set
or the other. Kit update: timing cost gives what the update cost. For the
ECO's sign-off verdict and figures, see the README's targets table.

8K120 derivative
----------------

The two-engine derivative ``leech_dsc_8k120`` (release 2.0) is the same RTL
with two engines, for 8K at 120 frames a second. It keeps the cell name
``leech_dsc``, every port, the pin edges and the L shape with the notch at
the northeast, and has 12 macros. It was built on the updated kit from
synthesis on (the kit update's barred cells and scaled extraction rules), so
it has no ECO of its own and is delivered as one set of views. Run r22,
release 2.0's ``make signoff`` from a clean checkout of commit b17c743,
signed it off (SIGNOFF PASS, 28 checks), and run r23 built the same commit
again on a new machine with the same figures, signed it off again and ran
its release run (SIGNOFF PASS, 29 checks, on the locked testbench
alone). Every figure below is from r22's sign-off
reports, project checks and views, which r23's equal, unless another run is
named.

Outline of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

Coordinates are taken as for the block (see `Outline`_). The derivation of
the sizes is in the specification, section Two-engine derivative.

======================  ======================================================
quantity                value
======================  ======================================================
LEF size                370.656 x 233.28 um (86,466.6 um2), class BLOCK
die outline             (0, 0), (370.656, 0), (370.656, 130.14),
                        (224.1, 130.14), (224.1, 233.28), (0, 233.28)
notch                   x from 224.1 to 370.656, y from 130.14 to 233.28
                        (146.556 x 103.14 um)
die area of the L       71,350.8 um2
core                    the die less 2.16 um on every edge, 366.336 x 228.96
                        um at (2.16, 2.16), L core 68,760.5 um2, 57.8%
                        utilized after routing
======================  ======================================================

The abstract is built as the block's is. It closes M1 to M7 over the whole L
and M8 and M9 only around the straps of the mesh, and no obstruction of any
layer reaches into the notch. Its threshold-implant shapes are
obstructions too. M5 is open above each notch-edge pin in a channel from
y = 130.04 to 130.14, built as in the block (see `Outline`_).

Pins of the derivative
~~~~~~~~~~~~~~~~~~~~~~

The pins follow the block's rules (see `Pins`_): the same layers, shapes,
pitches and order, the input bus centred at 0.4 of the core height, and the
notch pins 0.1 um inside the notch edge, here from y = 129.84 to 130.04. The
table gives pin centres along the edge, read from the LEF of ``make views``
on r22's layout.

======  =====  =====  =========================================  ====  =======  =======
edge    layer  pitch  ports, in order                            pins  first    last
======  =====  =====  =========================================  ====  =======  =======
west    M4     0.192  in_cfg                                     1     81.084
                      in_data[0] to in_data[127]                 128   81.276   105.660
                      in_error, in_ready, in_valid               3     105.852  106.236
notch   M5     0.192  out_cfg                                    1     257.580
                      out_data[0] to out_data[127]               128   257.772  282.156
                      out_last, out_ready, out_slice, out_valid  4     282.348  282.924
                      link_clk, link_rst_n                       2     283.116  283.308
south   M5     1      clk, rst_n, test_mode, scan_en             4     266.892  269.916
                      scan_in[0] to scan_in[7]                   8     270.924  277.932
                      scan_out[0] to scan_out[7]                 8     278.892  285.900
======  =====  =====  =========================================  ====  =======  =======

``VDD`` and ``VSS`` are pins on M9 only, 17 vertical straps each, 1.6 um wide
at a pitch of 21.6 um. The left edges of the VSS straps are at x = 3.36 +
21.6 k um and those of the VDD straps at x = 6.56 + 21.6 k um (k = 0 to 16).
Every strap starts at y = 2.151 um. The straps west of the notch (VSS for k
up to 10, VDD for k up to 9) run to y = 231.129 um, and the others end at y =
129.14 um, 1 um below the notch edge. The top must feed every strap.

Ports of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

Port names, directions and widths, both clocks, the handshakes, the resets and
the link FIFO restart bounds are those of the block. The interface
description, section Two-engine build, gives what differs, and a top must
follow it:

- Input words alternate between the engines, word n going to engine n mod 2.
  ``in_ready`` is high only in the slots of the engine that the next word
  goes to, which alternate with every ``clk`` cycle. The first cycle with
  ``in_ready`` high after a core reset is a slot of engine 1.
- ``out_slice`` carries the engine index, which is the picture column (0 for
  the left half, 1 for the right). The words of the two columns interleave on
  the output in an order that depends on the content and on ``out_ready``,
  and ``out_last`` marks the last word of each slice of a column. The link
  layer must therefore cut the chunks by ``out_slice`` and ``out_last``.
- A PPS must give pic_width = 2 x slice_width, with slice_width from 96 to
  3,840. A PPS written for one engine is refused.

The derivative takes 6,000 source pixels a kilocycle (4.8 Gpixel/s at
800 MHz).

Timing of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off extracted the wires with the kit update's scaled rules and timed
them with 5% on-chip variation, as for the block. The constraints and the
port budgets are those of the block (see `Port timing`_).

=================================  =================================================
figure                             run r22
=================================  =================================================
setup, functional mode, SS         +39.1 ps
hold, functional mode, FF          +13.9 ps
setup, shift, SS                   +904.1 ps
hold into a lockup latch, FF       +23.7 ps (project check)
clock-pin slew, TT                 48.0 ps
power at TT on the workload        118.3 mW
power of the 12 macros             63.66 mW, an estimate (27.66 mW from the
                                   typical view and 3 mW a macro added)
static IR drop                     1.05% (7.34 mV) on VDD, 1.20% (8.39 mV) on VSS
hold buffers                       4,703, 2.1% of 222,707 core cells (project
                                   hold report)
=================================  =================================================

The clocks are built as in the block. The mean insertion delay is from
sign-off's clock check, and the range and skew are from the project's final
checks, which count the SRAM clock pins among the registers of ``clk``. The
last column is the largest distance of a port register's clock arrival
from the mean, from sign-off's clock check.

==========  ======  ===================  ====================  =========  ==============
clock       corner  mean insertion (ps)  range over registers  skew (ps)  port skew (ps)
==========  ======  ===================  ====================  =========  ==============
clk         SS      354.9                329.1 to 384.4        55.3       27.7
clk         TT      270.0                                                 21.7
clk         FF      221.6                199.4 to 247.5        48.1       18.3
link_clk    SS      109.6                100.0 to 117.8        17.8       10.4
link_clk    TT      80.8                                                  7.7
link_clk    FF      64.3                 58.4 to 68.6          10.2       6.2
==========  ======  ===================  ====================  =========  ==============

The worst slack of each port group in the functional mode, against the
block's budgets, is given below, taken from the endpoint slacks of r22's
sign-off timing check at SS and FF. The worst setup path to ``in_ready``
starts at the core reset synchronizer, and that to ``out_valid`` at the link
reset synchronizer (see `Resets`_).

==========================================  ========  ======  ===========  ==========
ports                                       clock     budget  setup at SS  hold at FF
==========================================  ========  ======  ===========  ==========
in_data, in_cfg, in_valid                   clk       560     +132.6       +25.3
in_ready, in_error                          clk       560     +173.5       +88.4
out_data, out_cfg, out_slice, out_last,     link_clk  1,000   +1,246.8     +40.8
out_valid
out_ready                                   link_clk  1,000   +1,166.6     +24.0
scan_in, scan_out                           clk       560     +243.3       +36.3
==========================================  ========  ======  ===========  ==========

Budgets and slacks are in ps.

The scan ports work as in the block (see `Scan`_). The derivative has 24,785
scan flops in 8 chains. Chains 0 to 6 have 3,098 flops each and do not
invert, and chain 7 has 3,099 flops and inverts. Run r22's scan shift check
traced and flushed every chain of the routed netlist.

Power and IR drop of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The power figure comes from the workload's activity at TT. The macros' share
is an estimate, because ``fakeram_256x64`` has a typical Liberty view only.
It holds 27.66 mW from that view and the 3 mW for each macro that the
sign-off limits add. The static IR drop was analysed with an ideal supply at
all 17 strap shapes of each net, with the same macro currents. Its worst is at
engine 1's rate-buffer macro, at (360.1, 107.0) um under the notch. The drop
in the top's grid adds to these figures.

Hand-off views of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` writes the derivative's views into
``build/leech_dsc_8k120/flow/views`` after those of the block and the ECO,
and ``make views LEVEL=leech_dsc_8k120`` (or ``make views-8k120``) writes
them alone. The layout is taken as it stands while the content of its inputs
is unchanged, and is built first otherwise. The files, their names and the
library names are those of the block (see `Hand-off views`_), so a top reads
one set or the other. As for the ECO, the three SPEF files are extracted with
the kit update's scaled rules, and so are the parasitics behind each timing
model. On r22's layout, ``make views-8k120 JOBS=4`` compared the
clock-to-output delay of 142 outputs across SS, TT and FF and found 237,936
nets in each SPEF file, and the check refused both of its bad inputs (a
model written with the slow corner loaded, and a missing TT SPEF).

In r22, sign-off's DRC ran on 183 of the derivative's 912 windows, with the
SRAM taken as its pins. The notes under `Hand-off views`_ on the SRAM layout
and on DRC and LVS apply to the derivative too.

Top-level trial
---------------

The trial reads a level's views as an SoC would. The abstract is placed as a
fixed macro in a top whose die leaves 43.2 um round the block, and a net is
routed on M2 to M7 from a top pin on the die edge to every signal pin. The
nets of the notch edge run straight up to the north edge of the top. The
router's design rule check then runs on the whole top. The top is timed
twice through the level's timing models against the port budgets of
`Port timing`_, setup at SS and hold at FF, each corner in a session of its
own. The clock arrival at the block's registers is taken as the midpoint of
the model's clock tree delays, with the top's own wire and driver. The trial
and its verdict are described in the notes Top-level trial of the hand-off
views.

The views of all three levels were written on the build of run r23, release
2.0 (commit b17c743): ``make views-block JOBS=4`` for ``leech_dsc`` and
``leech_dsc_eco`` and ``make views-8k120 JOBS=4`` for ``leech_dsc_8k120``,
each corner in a session of its own. ``make top-trial``, ``make top-channels``
and ``make top-merged-drc``, with their bad inputs, gave these results with
the trial's scripts of commit 21e2f02 (unchanged since), with
``TRIAL_LEVEL``, ``TRIAL_VIEWS`` and ``TRIAL_DEF`` set to each level, its
views and its routed DEF. Run r22's views gave the same trial figures. Slacks
are the worst of each port group, in ps.

================================  ================  ================  ================
item                              leech_dsc         leech_dsc_eco     leech_dsc_8k120
================================  ================  ================  ================
views                             run r23           run r23           run r23
die of the top (um)               380.16 x 271.62   380.16 x 271.62   457.056 x 319.68
nets joined, pin to pin           287 of 287        287 of 287        287 of 287
router's DRC                      0 violations      0 violations      0 violations
merged DRC, new markers           0 (3 windows,     0 (3 windows,     0 (3 windows,
                                  5,997 um2)        5,997 um2)        6,619 um2)
setup at SS, in_* inputs          +48.9             +40.8             +130.4
setup at SS, in_ready, in_error   +286.0            +273.9            +174.0
setup at SS, out_ready            +1,042.8          +1,034.8          +1,090.7
setup at SS, out_* outputs        +1,147.9          +1,142.0          +1,190.5
setup at SS, scan_in              +343.7            +333.5            +266.6
setup at SS, scan_out             +201.3            +185.8            +250.8
hold at FF, in_* inputs           +67.0             +70.4             +60.1
hold at FF, in_ready, in_error    +147.2            +152.8            +96.4
hold at FF, out_ready             +51.5             +53.5             +63.7
hold at FF, out_* outputs         +68.4             +69.6             +72.7
hold at FF, scan_in               +50.1             +52.6             +72.3
hold at FF, scan_out              +51.1             +51.9             +122.7
clock arrival at SS (ps)          clk 326.2,        clk 332.3,        clk 376.1,
                                  link_clk 216.8    link_clk 221.5    link_clk 194.1
clock arrival at FF (ps)          clk 198.5,        clk 202.2,        clk 232.6,
                                  link_clk 120.7    link_clk 123.0    link_clk 107.0
run time                          1 s               1 s               2 s
================================  ================  ================  ================

Every item passed at every level. ``make top-trial-bad`` refused both bad
inputs at each level, an SS model without the pin ``in_data[5]`` and an
abstract with ``in_cfg`` moved 20 um into the block, and ``make
top-channels-bad`` refused its two bad inputs at each level. The six targets
of each level, bad inputs included, took 137, 153 and 201 s with 2 threads.
The arrivals of ``link_clk`` include the top's wire from the north edge, 125
to 147 um long, where a real floorplan holds the link-layer controller.

The merged design rule check (``make top-merged-drc``) puts the level's GDS
into the trial's routed top in place of the abstract and runs the kit's deck
on windows round every place where the top's metal comes within 1 um of the
block, against the same windows of the block alone; a marker that only the
merged windows have is a fault of the top's metal. At each level the three
windows (the west, south and notch edges) held the same markers with and
without the top's metal (106 at the block and the ECO, 93 at the
derivative, of rules that the block holds on its own or that the window's
cut makes), and the bad input, an M5 shape 12 nm beside a top wire, was
refused at each level with two new ``M5.S.1`` markers. The derivative's 93
markers are 79 of ``V5.M6.AUX.2``, 10 of ``M4.S.5`` and 4 of ``M5.S.5``, in
both runs of r23's check. The same windows of r22's derivative held 15
markers; r22's views were lost with its machine, so the difference in the
block's own markers between the two builds was not traced. The notes
Top-level trial of the hand-off views describe the check.

The trial does not check the following:

- The top's router sees the abstract only. The merged check covers the
  windows round the pins; the trial's top has no other wire near the block,
  since the abstract closes M1 to M7 over the whole L.
- The supply pins are not connected, and the top has no power grid.
- The resets, scan shift and the paths between the clocks are not timed,
  because the models carry none of them (see `Resets`_ and `Scan`_).
- The block's part of each path is timed without on-chip variation, and the
  midpoint of the clock tree delays can differ from the mean arrival that the
  budgets count from.

Inside a channel of the abstract (see `Outline`_) the top's router sees free
metal where the block may hold shapes of other nets. ``make top-channels``
reads the level's routed DEF and lists every M5 shape of another net that
overlaps a channel, with its distance to the column that the top's wire takes
on the pin's track. It fails if a shape stands closer than M5's spacing for its
width, which is 0.024 um for a shape as narrow as the wire, and it refuses a
patch set 0.012 um beside a column and a DEF cut off in its nets
(``make top-channels-bad``). Each level has 135 channels, and the scan found
these shapes:

=================  ================  ==============  ========================  ==========
level              channel of        shape of        shape, x and y (um)       distance
=================  ================  ==============  ========================  ==========
leech_dsc          out_data[57]      out_data[48]    207.216 to 207.240,       0.024 um
                                                     up to 103.596
leech_dsc_eco      out_data[57]      out_data[48]    207.216 to 207.240,       0.024 um
                                                     up to 103.596
=================  ================  ==============  ========================  ==========

The derivative's final layout of run r22 has no shape of another net inside a
channel, as r19's had none. Two layouts of r19 with engine 0's rate buffer
moved had two and none, the first in the channels of ``out_data[60]`` and
``out_data[123]``, both at 0.024 um.

Each shape is a wire end with its via on the track next to the pin's track,
and stands exactly at the minimum spacing from the top's wire, so the scan
passes at every level. A top wire on that next track inside the channel
would short to it, and the abstract does not forbid one. In the three trials
every top wire inside a channel lies on its own pin's track, and the merged
design rule check found no new marker there: the joint of the top's wire and
the shape at ``out_data[57]`` holds in the block's and the ECO's trial.

Open items
----------

These points stay open for integration:

- SRAM models. ``fakeram_256x64`` has a typical Liberty view only, which
  serves SS, TT and FF alike. The constraints derate its cell delays by 10%
  early and late, against 5% for every other cell and net, and sign-off
  reports every path that touches a macro as an estimate. No port arc of the
  models passes through a macro. The macros' power, and so the drop figure,
  is an estimate too.
- Equivalence with the RTL. The sign-off command's rtl check proves all but
  about 1,100 of some 44,000 compare points, which rest on random runs. The
  project's own check (``make equiv-final``) proves the whole routed netlist
  of each level equal to the RTL at its ports and macro pins. Both compare
  only with ``scan_en`` and ``test_mode`` low.
- Link FIFO bounds. The handshake, the words and the restart bounds are
  proved, the restart bounds for one reset of each domain at the nominal
  clocks with a fixed phase between them.
- Asynchronous reset assertion. Its crossing entry (scheme "other") is taken
  by the sign-off command on its written reason. The project's reset checks
  prove the synchronizers and the way the FIFO's resets are driven. That the
  other registers of a domain, which can take the assertion an edge apart,
  are all cleared at the next edge rests on the synchronizer's proof and is
  not modelled further.
- Input placement. The input formatter sits about 210 um east of the input
  pins, because its PPS store feeds the output muxer through 1,010 nets, so
  each input net crosses much of the block. Timing is met: the worst input
  path, ``in_valid`` to ``grp_data[47]``, has +54.7 ps at SS, and is the
  block's worst path. Placement regions that put the formatter at its pins
  (run r14) gained 81 ps on the worst input path (the flow's report) but
  lost 4.6 ps of the block's setup slack and 5.0 ps of its hold slack, and
  took 1,600 more hold buffers, so they were not kept.
- Views at the top. Each set passed the top-level trial and the merged
  design rule check of its windows (see `Top-level trial`_), but one shape of
  another net stands at M5's minimum spacing inside a channel of the block's
  and the ECO's abstract, where a top wire off its pin's track would short to
  it.

Run r15 left 2 of 30 mutants, one argued unreachable and one proved equivalent.
