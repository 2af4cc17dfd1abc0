Leech-DSC interface
===================

Leech-DSC takes groups of six source pixels on a 128-bit sample bus in the core
clock domain and sends the coded slices on a 128-bit output bus in the link
clock domain. Both buses use a valid/ready handshake. The block has no
registers that software can reach: the picture parameter set (PPS) arrives
in-band ahead of each frame. This document gives what is seen at the ports.
The coding itself is in the specification (chapter Coding).

Ports
-----

=============== ===== ===== ========= ===== =========================================
port            dir   width clock     edge  function
=============== ===== ===== ========= ===== =========================================
clk             in    1               south core clock, 800 MHz
rst_n           in    1               south core reset, active low
in_data         in    128   clk       west  group (``in_cfg`` low) or PPS word
in_cfg          in    1     clk       west  PPS word
in_valid        in    1     clk       west  a word is offered
in_ready        out   1     clk       west  the offered word is taken at this edge
in_error        out   1     clk       west  sticky error flag
link_clk        in    1               notch link clock, 400 MHz, asynchronous to clk
link_rst_n      in    1               notch link reset, active low
out_data        out   128   link_clk  notch coded word or PPS word
out_cfg         out   1     link_clk  notch PPS word
out_slice       out   1     link_clk  notch slice of a coded word
out_last        out   1     link_clk  notch last word of a slice
out_valid       out   1     link_clk  notch a word is offered
out_ready       in    1     link_clk  notch the sink takes the word
scan_in         in    8               south scan chain inputs
scan_out        out   8               south scan chain outputs
scan_en         in    1               south scan shift enable
test_mode       in    1               south reset synchronizer bypass
=============== ===== ===== ========= ===== =========================================

"Notch" is the south-facing edge of the notch in the L outline, where the
HDMI link-layer controller sits. All inputs are sampled, and all outputs
driven, by registers next to the pins, except ``out_ready``, which acts on the
output stage directly (see `Output bus`_).

Timing at the ports
-------------------

============================  ==========  ==================================
ports                         clock       budget outside the block
============================  ==========  ==================================
in_data, in_cfg, in_valid     clk         560 ps of the 1,250 ps period
in_ready, in_error            clk         560 ps
out_data, out_cfg, out_slice  link_clk    1,000 ps of the 2,500 ps period
out_last, out_valid           link_clk    1,000 ps of the 2,500 ps period
out_ready                     link_clk    1,000 ps
rst_n, link_rst_n             none        asynchronous
scan_in, scan_out             clk         2,000 ps of the 10 ns shift period
============================  ==========  ==================================

Budgets count from the mean arrival of the clock at the block's registers.
Each input sees the drive of a BUFx2 cell and each output a load of 5 fF.

Sample bus
----------

A word is taken at a rising edge of ``clk`` at which ``in_valid`` and
``in_ready`` are both high. The source may raise or drop ``in_valid`` at any
edge and may change the word while it is not taken. ``in_ready`` may be high
while ``in_valid`` is low, and says only whether a word offered at that edge
would be taken.

Word types
~~~~~~~~~~

A word with ``in_cfg`` high is a PPS word, and a frame begins with eight of
them in a row. Every other word is one group: six source pixels in 10-bit
fields. The layouts are in the specification (Sample words, Picture parameter
set). With two engines the data words of a frame alternate between the
slices, left slice first: word 2j is group j of the left slice and word 2j+1
group j of the right slice, line by line.

When in_ready is high
~~~~~~~~~~~~~~~~~~~~~

``in_ready`` is low in these cases and high otherwise:

- during a core reset, from the moment ``rst_n`` falls (the reset is
  asserted asynchronously and gates ``in_ready``), until the third ``clk``
  edge after ``rst_n`` rises (two edges for the reset synchronizer, one for
  the registered ready);
- during a frame, in a cycle that is not the slot of the engine that the
  next data word goes to, whether the word offered is a data word or a PPS
  word (with two engines the slots alternate, so an always-valid source sees
  ``in_ready`` high in every cycle; with one engine, every other cycle, those
  of phase 0 as counted in `Slots and in_ready`_, so the first cycle with
  ``in_ready`` high after a core reset is not a slot);
- during a frame, while the rate buffer of the engine that the next data word
  goes to lacks room for the groups that it may still have in flight, which
  happens only when the sink stalls the output;
- after the eighth word of a PPS, until its checks are done if it is refused
  (the edge given in `Errors`_), and otherwise until the previous frame has
  left the engines and the PPS has been forwarded to the output.

A word that the block drops (see `Errors`_) is still taken.

Errors
~~~~~~

``in_error`` rises in the cycle after the word that causes it is taken. A
refused PPS raises it together with ``in_ready``: both are first seen high at
the 19th ``clk`` edge after the edge that takes its first word, or at the
second after the edge that takes its eighth, whichever is later. It stays high
until a PPS is accepted or the core is reset. An accepted PPS clears it at the
edge that the same rule gives for its own words.

==============================  ===============================================
word taken                      outcome
==============================  ===============================================
eighth word of a PPS that       the PPS is dropped and no frame opens, so the
breaks a rule of the PPS table  data words that follow are stray
data word after fewer than      short PPS: the partial PPS and the data word
eight PPS words                 are dropped
PPS word during a frame         misplaced: the word is dropped and the frame
                                goes on
data word with no frame open    stray: dropped
==============================  ===============================================

A frame is open from its accepted PPS until its last data word is taken.

Output bus
----------

A word is taken at a rising edge of ``link_clk`` at which ``out_valid`` and
``out_ready`` are both high. ``out_valid`` stays high, and the word stays the
same, until it is taken. ``out_ready`` drives the output stage's load enable
and the link FIFO's read directly, so a sink may drop it at any edge without
losing or repeating a word.

Word order
~~~~~~~~~~

For each accepted PPS the output carries its eight words (``out_cfg`` high,
``out_slice`` and ``out_last`` low), then the coded words of the frame's
slices. Each coded word holds two 64-bit mux words of one slice, the first in
bits 127 to 64. ``out_slice`` names the slice (0 is the left one), and
``out_last`` marks the last word of each slice. The words of each slice are in
order. The words of the two slices are interleaved in an order that depends on
the content and on the stalls, and the link layer must use ``out_slice``
rather than position. A frame's PPS words come after the last word of the
previous frame and before any coded word of their own frame.

Throughput
~~~~~~~~~~

The released block (level ``leech_dsc``) has one engine and takes one group
every two ``clk`` cycles from an always-valid source, 3 source pixels a cycle
(2.4 Gpixel/s at 800 MHz, enough for 8K at 60 frames a second). The 8K120
derivative has two engines and takes one group a cycle, 6 source pixels a
cycle (see `Two-engine build`_). The buffer model holds every slice to at
most 10 bits a source pixel, padding included, so the coded data stay within
24 Gbit/s with one engine and 48 Gbit/s with two, against 51.2 Gbit/s that the
output can carry, and the input keeps this rate while the sink takes every
word. A sink that stalls long enough makes ``in_ready`` fall without loss.

Where requests meet
-------------------

=============================  ===========================================
resource                       outcome
=============================  ===========================================
line buffer bank, read and     never in one cycle: the write waits in a
write                          short queue, the read goes first, and the
                               fetch runs far enough ahead that no group
                               waits
rate buffer macro, write and   writes go first; reads take the other cycles
read                           and are enough for the output rate, because
                               the buffer model holds each slice to at most
                               60 bits a group
rate buffer region full        ``in_ready`` falls before any region can
                               overflow; the region drains as the output
                               takes its words
link FIFO full                 the core side holds its word until a slot
                               frees; nothing is lost
link FIFO empty                ``out_valid`` is low
link FIFO read and write in    both happen; the pointers cross through
one cycle                      two-stage synchronizers, so a word becomes
                               visible on the other side two to three edges
                               after it is written or freed
PPS word during a frame        dropped as misplaced (`Errors`_)
new PPS while the previous     taken; ``in_ready`` stays low after its
frame is still being coded     eighth word until the previous frame has left
two engines, one output word   round robin between the slices that have a
                               full word ready; PPS words go first
=============================  ===========================================

Resets
------

The two resets are independent. Each is asserted asynchronously and released
by a two-stage synchronizer in its own clock domain.

Core reset alone
~~~~~~~~~~~~~~~~

========================  ====================================================
when                      what happens
========================  ====================================================
edge at which rst_n is    ``in_ready`` is low; a word offered at this edge is
first seen low            not taken. All core state is cleared over the next
                          edges, ``in_error`` included.
during the reset          nothing is taken. The link side sees the core reset
                          through its synchronizer, stops reading, drops the
                          words left in the link FIFO and lowers
                          ``out_valid``. The frame in flight is not finished
                          (no ``out_last`` for it).
rst_n rises               two ``clk`` edges later the core leaves reset, and
                          ``in_ready`` rises after the third edge, so the first
                          word may be taken at the fourth. The link FIFO
                          restarts when both sides have cleared their
                          pointers.
after the reset           the first output word is the first word of the next
                          accepted PPS.
========================  ====================================================

Link reset alone
~~~~~~~~~~~~~~~~

==========================  ==================================================
when                        what happens
==========================  ==================================================
link_rst_n falls            ``out_valid`` falls at once, and no word is taken
                            at the next ``link_clk`` edge.
during the reset            input is taken as usual and coded. The core side
                            sees the link reset through its synchronizer,
                            empties its side of the link FIFO and drops all
                            output.
link_rst_n rises            two ``link_clk`` edges later the output stage
                            leaves reset. The core side sees the end of the
                            link reset two or three ``clk`` edges after the
                            output stage leaves reset, and drops all output
                            until it begins to forward a PPS after it has
                            seen the end. That PPS and its frame are sent,
                            and a PPS forwarded earlier is dropped with its
                            frame.
==========================  ==================================================

Both resets
~~~~~~~~~~~

When both domains are reset, in either order and overlapping or not, each
side does what its own table gives, and the link FIFO runs a single clearing
round for the two: the words left in it are dropped, both sides stop, both
pointers are cleared, and transfers start again within the bound below after
the later reset has ended.

Link FIFO restart
~~~~~~~~~~~~~~~~~

The link FIFO has restarted when both of its sides are open again, so that
the core side can write a word and the link side can read one. The bounds
count from the last edge at which the FIFO sees a reset asserted, which is the
third edge of that domain's clock after its reset pin rises (two edges for the
reset synchronizer and one for the FIFO's own reset register). They hold at the
nominal clocks for any phase between them, with every synchronized bit free to
resolve one cycle late, for one reset of each domain, of any length, applied
to a running FIFO.

=============================  ========  ==========  ===============
resets                         ns        clk cycles  link_clk cycles
=============================  ========  ==========  ===============
core only                      47.5      38          19
link only                      45.0      36          18
both, core reset first         45.0      36          18
both, link reset first         47.5      38          19
=============================  ========  ==========  ===============

Two resets first seen at coinciding edges count as core reset first. A
further reset of either domain before the restart begins another round, which
the table does not bound. After a core reset, a word written before it can
still be read at the first three ``link_clk`` edges after the edge at which
the FIFO sees the reset (the second ``clk`` edge after ``rst_n`` falls), and
never later. After a link reset it is never read.

Two-engine build
----------------

The 8K120 derivative, level ``leech_dsc_8k120``, is the same RTL built with two
slice engines (``NUM_ENGINES`` set to 2 through the define
``LEECH_DSC_ENGINES``). Each engine codes one column of the picture, the left
or the right half, with a line buffer, rate buffer and buffer model of its
own, so the coded words of a slice depend only on the PPS and on the groups of
that slice. Port names, directions and widths, the pin edges, both clocks and
the timing budgets are those of the one-engine block, and so are the
handshakes, the error cases, the resets and the link FIFO restart bounds. What
differs at the ports is given below.

Picture size
~~~~~~~~~~~~

Two rows of the PPS table depend on the engine count.

=============  ===============  ===============
PPS field      one engine       two engines
=============  ===============  ===============
pic_width      slice_width      2 x slice_width
slice_width    96 to 7,680      96 to 3,840
=============  ===============  ===============

A PPS written for the other engine count breaks the pic_width rule and is
refused (`Errors`_).

Data word order
~~~~~~~~~~~~~~~

The data words of a frame are counted from 0 as they are taken, and word n
goes to engine n mod 2. With G = slice_width / 6 groups in a line of a slice,
word 2 (G y + g) + e of the frame is group g of picture line y in column e,
which holds source pixels e x slice_width + 6g to e x slice_width + 6g + 5 of
that line. A frame has 2 G x pic_height data words, and its last word is the
last group of the right column.

=================================  =========================================
word taken or event                effect on the count
=================================  =========================================
data word during a frame           counted
PPS word during a frame            none, the word is dropped as misplaced
data word with no frame open       none, the word is dropped as stray or as
                                   the end of a short PPS
end of a picture line              none, so line y + 1 begins at word
                                   2 G (y + 1) with group 0 of the left column
end of a slice                     none
PPS forwarded to the output        the count starts again at 0
core reset                         the frame ends and the count is cleared
=================================  =========================================

Slots and in_ready
~~~~~~~~~~~~~~~~~~

A phase bit toggles at every ``clk`` edge while the core is out of reset.
Engine e takes groups only in the cycles in which the phase equals e, which
are its slots. The first cycle with ``in_ready`` high after a core reset is a
slot of engine 1, and the slots alternate from there, so a checker can track
them by counting cycles. During a frame ``in_ready`` is high in a cycle if
and only if the cycle is a slot of the engine that the next data word goes to
and that engine has room. ``in_ready`` does not depend on ``in_cfg``, so a PPS
word offered during a frame waits for the same slot. From one cycle of a
frame to the next, the slots move as follows.

===============================  ===========================================
this cycle                       next cycle
===============================  ===========================================
a data word is taken             slot of the engine that the word after it
                                 goes to, ``in_ready`` high if it has room
slot, no data word taken         not a slot, ``in_ready`` low
not a slot, no data word taken   slot, ``in_ready`` high if the engine has
                                 room
===============================  ===========================================

A misplaced PPS word counts here as no data word. During a frame, ``in_ready``
is therefore high in two cycles in a row only if a data word is taken in the
first of them. A source that offers a word at every edge has one taken at every
edge while both engines have room, and a source that pauses resumes in the next
slot of the engine that waits for the word. The first data word of a frame goes
to engine 0 and is taken in its first slot after the PPS has been forwarded.

An engine has room while no region of its rate buffer holds more than 52
words and its request queue, which holds an entry for each mux word request
and one for each slice end until the rate buffer's reads reach it, holds no
more than 214 entries. Only the engine
that the next data word goes to is consulted. ``in_ready`` can be high for a
left-column word while the right engine lacks room, and it then stays low for
the right-column word that follows until the right engine has room.

After the eighth word of an accepted PPS, ``in_ready`` stays low until both
engines are idle, the output muxer has passed the last coded word of both
columns of the previous frame to the link FIFO, and the eighth PPS word has
been loaded into the output muxer's register. When the first data word of the
next frame is taken, up to 18 output words of the previous frame and its PPS
can still be in the block, and they leave before any word of the new frame.

Output words
~~~~~~~~~~~~

``out_slice`` carries the engine index, which is the picture column. Each
column holds pic_height / slice_height slices of a frame, sent in order, and
``out_last`` marks the last word of each of them.

=================  ===========  =============  ==============================
word               ``out_cfg``  ``out_slice``  ``out_last``
=================  ===========  =============  ==============================
PPS word           1            0              0
left column word   0            0              1 on the last word of a slice
right column word  0            1              1 on the last word of a slice
=================  ===========  =============  ==============================

The left column is coded from the even data words of the frame and the right
column from the odd ones.

The output muxer pairs the mux words of each engine into output words. Each
``clk`` cycle in which its output register is empty or being written into the
link FIFO, it loads at most one word, chosen in this order:

1. a PPS word;
2. a complete output word of a slice, if only one of the two slices has one;
3. if both slices have one, a word of the slice that was not chosen last.

After a core reset, and while output is dropped after a link reset, the last
choice counts as the left slice, so the first tie goes to the right slice.
The last choice is kept across slice and frame boundaries. PPS words are
forwarded only when both engines are idle and the muxer is empty, so they
never compete with coded words.

The link FIFO and the clock crossing lie between this choice and
``out_valid``, so the order of the two columns' words depends on the content,
on when each engine completes its mux words and on ``out_ready``, and it
cannot be predicted from the ports. The columns are not aligned at slice
boundaries either, and the next slice of one column can begin before the
current slice of the other column has ended. A checker sorts the coded words by
``out_slice`` and checks that:

- the words of each column equal the reference model's words of that column
  in order, with ``out_last`` on the same words;
- the eight PPS words of a frame come in a row, after the last word of both
  columns of the previous frame and before any coded word of their own frame;
- ``out_slice`` and ``out_last`` are low on every PPS word.

The reference model writes the expected words of a frame in a canonical
order: the eight PPS words, every word of column 0, then every word of
column 1 (Reference model, section Case files).

Input rate
~~~~~~~~~~

=============================  ===========  ===========
figure                         one engine   two engines
=============================  ===========  ===========
groups taken a ``clk`` cycle   1/2          1
source pixels a kilocycle      3,000        6,000
Gpixel/s at 800 MHz            2.4          4.8
=============================  ===========  ===========

The figures hold over the data words of a frame, from an always-valid source
and a sink that takes every word. The PPS, its
checks and the wait for the previous frame come on top of them, between
frames. 4.8 Gpixel/s is enough for the 3.98 Gpixel/s of active pixels in 8K
at 120 frames a second, and the coded data, at most 10 bits a source pixel
(48 Gbit/s), stay below the 51.2 Gbit/s that the output carries.

Integration notes
-----------------

- The link layer cuts each slice's stream into chunks by ``out_slice`` and
  ``out_last``; the block does not count chunk_size.
- Both clocks must run for a reset to take effect on both sides of the link
  FIFO, since each side learns of the other's reset through a synchronizer.
- ``link_clk`` may stop while both resets are high; the output then waits as it
  does for a sink that holds ``out_ready`` low.
- In scan shift both clocks run at 10 ns, ``scan_en`` is high and
  ``test_mode`` bypasses the reset synchronizers.
