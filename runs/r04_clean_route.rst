Route with the pins and macros on their tracks
==============================================

Run: ``make synth`` and ``make -C flow finish`` at commit 4f1efd3, the RTL of
the landing with the output-stage and link FIFO reset fixes, on 6 threads,
from synthesis to GDS in about 15 minutes.

Run r03 left 405 router violations at the notch-edge pins and had to move six
SRAMs by 0.030 um in the tree stage to reach their pins. Both now happen where
they belong: ``pins.tcl`` puts the notch-edge pins on the M5 tracks and
0.1 um inside the edge, and ``macros.tcl`` places each SRAM with its M4 pins
on the tracks. Tried first on r03's netlist, the route ended with no
violation (final setup +36.8 ps, hold +8.2 ps).

=============================  =================  =============  ==========  =======
stage                          setup WNS at SS    hold at FF     cells       SLVT
=============================  =================  =============  ==========  =======
placement, before its repair   -188.0 ps          (ideal clock)  111,196 *   
placement, after its repair    0.0 (worst +50.4)                   13.8%
tree, before repair            +4.7 ps            -17.9 ps       111,052     13.7%
tree                           +44.2 ps           +9.5 ps        115,692     10.3%
global route                   -6.0 ps (1 end)    +15.0 ps       125,142     10.2%
final, extracted               +24.6 ps           +4.1 ps        125,142     10.2%
=============================  =================  =============  ==========  =======

``*`` placed cells of the CI run on the same commit, which gave the same
placement figures.

Detailed routing ended with 0 violations and 1,384,712 vias, and the GDS was
written. The tree added 1,089 buffers, hold repair 8,040, and setup repair
13,403 in all.

The placement's worst slack before its repair fell from -72.2 ps (r02 C) to
-188.0 ps: the same netlist timed before legalization showed -51.9 ps, at
``u_quant_recon.error_p[103]``, so legalization around the moved pins and
macros cost the difference, and the repair recovered it. It is not yet known
which cells moved.

Not yet run on this layout: sign-off (r03's partial sign-off applies to the
previous pins), equivalence of the routed netlist, and the drop analysis.
The flow's own drop estimate reads 13.55% (85.4 mV worst), as in r03, against
3%, and is still open.
