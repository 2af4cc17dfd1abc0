First route: clock tree to GDS
==============================

Runs: the stock flow's stages after placement (``do-cts``, ``do-5_1_grt``,
``do-5_2_route``, ``do-5_3_fillcell``, ``do-finish``, ``do-gds``) with the
hooks and settings of this record, from the placement of the Makefile's
``place`` target at commit b8b4a71 (one engine, 98,069 synthesized cells,
11 SRAMs). The placement is unchanged by the new settings: its DEF was
identical, byte for byte, to the one that CI builds. Setup is at the slow
corner and hold at the fast corner, in function mode. The stages ran on
6 threads, or 4 while a sign-off run shared the machine. Five passes were
made. Pass 5 is the flow as committed with this record.

The block reaches GDS. After extraction it meets setup by 0.6 ps and hold by
11.2 ps. Detailed routing leaves 405 violations, all at the pins on the notch
edge.

Figures of pass 5
-----------------

=====================  ===========  =======  =======  ==========  ========  ======  =======
stage                  setup WNS    hold     cells    cell area   added     time    peak
                       (TNS) ps     WNS ps            um2         buffers   s       MB
=====================  ===========  =======  =======  ==========  ========  ======  =======
placement (ideal)      +85.4        +13.5    110,879  15,572.3                      
tree, before repair    +56.8        -20.2    112,156  15,879.0    1,129             
tree                   +56.8        +10.0    115,748  16,156.7    3,592     50      2,325
global route           -11.3 (-29)  +15.0    123,882  16,876.7    7,689     82      2,460
detailed route                                                              175     3,152
final (extracted)      +0.6         +11.2    123,882  16,876.7              19      2,176
GDS                                                                         30      1,092
=====================  ===========  =======  =======  ==========  ========  ======  =======

The tree stage added 1,129 tree buffers (1,105 for ``clk``, 13 for
``link_clk``, one for each SRAM) and 3,592 hold buffers, and rebuilt the
``scan_en`` tree (651 buffers for 749 and 50 repeaters). Global route added
5,459 hold buffers and, net, 2,230 repair buffers. In all, 9,051 hold buffers are
7.3 % of the cells. Utilization went from 44 % placed to 47 % routed, and
SLVT from 13.3 % to 11.2 % of the instances.

The ``clk`` tree has a latency of 300.8 to 328.5 ps, 27.7 ps of skew and at
most 56.5 ps of slew at a register, at the slow corner on placement
estimates. Over both edges, with derates, its registers lie 74.4 ps apart.
The ``link_clk`` tree has 1.7 ps of skew.

Global routing put no gcell edge over its real tracks. Against the capacity
after the platform's 25 % adjustment, 2,750 tracks on 2,677 gcell edges were
over (6 horizontal and 4 vertical at most), and 7,037 after repair. The
router rated the tightest gcell, at (111.7, 73.0) um in the color history, at
114 % of what detailed routing can fill, and 4.9 % of the die above 100 %.
Detailed routing completed there, with 1,212,964 um of wire and 1,398,898
vias in all.

What broke
----------

Global routing stopped in pin access, before its first pass: 814 signal
pins of six SRAMs had no access point. The SRAM pins are on M4, whose tracks
lie at 0.012 + 0.048 k um, and they fall on tracks only where the macro's y
is a multiple of 2.16 um (8 rows).
The floorplan places the north row and the rate buffer on a plain row
boundary, 0.018 um above a track. The tree stage now moves these six macros
up by 0.030 um and lays the power grid again, after which every pin has
access and both supply nets check connected. The macro placement itself
should snap to 2.16 um. That changes the placement, so it was left to the
floorplan's owner.

The first tree had 125.7 ps of skew and 202 ps of slew at a register, and
hold at the fast corner was -181.9 ps at the address of line buffer bank 2.
The color history's placement region, 57,303 cells, kept the tree buffers
out (a leaf buffer at y = 38.6 um drove registers at 88 to 101 um). The SRAM
clock pins, first hung directly on the leaf net of the nearest register, 70
to 106 um away, saw up to 575 ps of slew. With the region released and a
buffer of its own for each SRAM, the tree came to 35.8 ps of skew and
54.7 ps of slew. The SRAMs were then clocked 334 to 381 ps after the clock
pin and the registers 311 to 364 ps.

Setup repair after the tree, at +54.2 ps of slack, still resized 12,064
cells, rebuilt 1,202 cones of logic and took out 3,698 buffers. Hold repair
then needed about as many buffers as without it (3,783 against 3,811), for
77 um2 less area and 2.3 points less SLVT. It now runs only below its
margin, which keeps the logic as synthesized where setup already meets.

The ``scan_en`` tree from scan stitching is grouped by the first, rough
placement. In pass 1, sign-off found 851 pins over the slew limit at the
slow corner::

    fail slew/func/SS: 851 pins over; worst u_engine[0].u_slice.u_ich.
      match_copy[81]$_DFFE_PP_/SE 0.8542 ns (at most 0.32)

Repair never buffers the net, because the constraints hold it at 0. The tree
stage now builds the tree again from the final placement, with repeaters on
the upper branches. The flow's final report then lists one slew violation,
not caused by scan (``remap42148/C``, 323.3 ps against 320), and sign-off
none.

Detailed routing ends with 405 violations in every pass, all on M5: 135 of
end-of-line spacing, 135 of wires off the tracks and 135 shorts. The route
report lists them by port::

    violation type: Lef58SpacingEndOfLine
        srcs: net:out_cfg obstruction:
        bbox = (197.7080, 104.4900) - (197.8120, 104.4900) on Layer M5

All 135 ports on the notch edge (``out_*``, ``link_clk``, ``link_rst_n``)
are affected. Their M5 shapes end exactly on the notch edge (y = 104.49 um),
which the router takes as an obstruction, and their x misses the M5 tracks
(``out_data[0]`` at 197.952 um, against 0.012 + 0.048 k). In a trial on the
global route of pass 3, these pins were snapped to the M5 tracks and set
0.1 um back from the edge, and detailed routing then finished with no
violation. The pin placement belongs to the floorplan, so this is not in the
flow. Whether a top-level route accepts pins 0.1 um inside the edge is
unchecked.

Passes
------

====  ===================================  =======  ========  =======  =====  =======  ========
pass  change                               tree     WNS at    final    final  hold     cells
                                           skew ps  global    WNS ps   hold   buffers
                                                    route ps           ps
====  ===================================  =======  ========  =======  =====  =======  ========
1     region released, SRAM buffers,       35.8     -22.2     +27.7    +2.8   7,073    122,767
      SRAMs on tracks, margins 15 / 10
2     ``scan_en`` tree rebuilt, setup      34.6     -12.3     +11.9    -0.6   6,007    119,527
      margin -25 ps at global route
3     repeaters on ``scan_en``, hold       31.5     +3.3      +11.6    +6.7   8,804    122,843
      margin 15 ps at global route
4     skew bound 60 ps again               27.7     -19.0     -1.6     +10.7  9,039    122,801
5     setup margin 0 at global route       27.7     -11.3     +0.6     +11.2  9,051    123,882
====  ===================================  =======  ========  =======  =====  =======  ========

Passes 2 and 3 ran with a skew bound of 30 ps, left there by mistake, which
took 1,511 tree buffers in pass 3 against 1,105 with 60 ps, for 4 ps less
skew. The gain in setup from global route to extraction was 50, 24, 8, 17
and 12 ps in the five passes. No fixed margin at global route can rely on it,
so the repair there now aims at 0. Setup slack after extraction varied from
-1.6 to +27.7 ps between passes with small changes, so the worst path (the
color history's best-pixel registers, from ``group_least``) has no margin
yet.

Sign-off
--------

``signoff run --only slack,electrical,clocks`` ran with a copy of the
configuration that points at the routed DEF and GDS. On pass 5 it printed::

    FAIL  electrical   12 of 13 items passed, 710 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: out_ready
    FAIL  slack        36 of 39 items passed, 712 s
            fail output_setup/shift/SS: -0.90676 ns (at least 0), u_link_out.word_q[104]$_DFFE_PP_/QN
              to scan_out[7]; 1 of 142 endpoints miss, by 0.9068 ns in all

with the same ``scan_out[7]`` miss at the typical and fast corners, and::

    PASS  clocks       16 of 16 items passed, 2069 s

In the function mode the worst setup slack is +12.7 ps at the slow corner
(the flow read +0.6 ps) and the worst hold slack +9.8 ps at the fast corner
(the flow read +11.2 ps). The clock figures are 308 ps of mean latency at the
slow corner, 53.7 ps of skew, 17.5 ps of port skew, and 48.4 ps of clock-pin
slew at the typical corner, against a limit of 60 ps.

Chain 7 ends on a ``link_clk`` register, while ``scan_out[7]`` is timed
against ``clk`` within the crossing bound of 1,250 ps, so the shift-mode
output budget cannot be met. This comes from the
stitching or the constraints, not from the layout. Neither does the missing
buffer on ``out_ready``, which placement already had.

On pass 1 it printed::

    FAIL  electrical   6 of 13 items passed, 749 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: out_ready
    FAIL  slack        34 of 39 items passed, 750 s
            fail hold/func/FF: -0.000183 ns (at least 0), u_engine[0].u_slice.orig_a[64]$_DFFE_PP_/QN
              to u_engine[0].u_slice.orig_b[64]$_DFFE_PP_/D; 1 of 29969 endpoints miss
            fail output_setup/shift/SS: -0.90468 ns (at least 0), u_link_out.word_q[104]$_DFFE_PP_/QN
              to scan_out[7]; 1 of 142 endpoints miss

and the same ``scan_out[7]`` lines. The six slew items failed on the
``scan_en`` tree (above), and hold missed by 0.2 ps where the flow read
+2.8 ps. The ``clocks`` group of that run was stopped after 20 minutes to
make room for later passes, so it gave no verdict.

Not checked
-----------

- The flow's own drop analysis reads 13.2 % on VDD and 12.8 % on VSS at the
  slow corner (355 mW), against a sign-off limit of 3 %. Its sources and
  currents are not those of sign-off, and the drop was not traced to a place.
- The sign-off groups other than slack, electrical and clocks, among them
  routing, drc, ir and the shift-mode chains.
- Equivalence of the routed netlist with the RTL, and the shift mode in the
  flow (only sign-off timed it).
- The pass-to-pass spread of setup slack, which one seed per setting cannot
  separate from the settings.
