Leech-DSC specification
=======================

Leech-DSC is a display stream compression encoder for the HDMI 2.1 transmit
path of an 8K television SoC. It codes YCbCr 4:2:2 and 4:2:0 natively, with
8 or 10 bits a component, and is built in ASAP7 for an 800 MHz core clock.
This build has one slice engine, which takes six source pixels every two
cycles (2.4 Gpixel/s, enough for 8K at 60 frames a second), and 11 SRAM macros:
ten line-buffer banks and one rate buffer. The RTL also builds with two
engines, each coding one half of the picture width. The coding follows
the structure of VESA DSC 1.2 (MMAP, block and midpoint prediction, an indexed
color history, delta size unit coding into substreams, a buffer model that
sets the quantizer and substream multiplexing into mux words). The block is
not claimed to be conformant with the VESA reference software, which the
project does not have. This document defines the coding exactly, so that the
reference model (``model/leech_dsc_model.py``), the RTL and the testbench agree
bit for bit.

The block is implemented flat. The size parameter ``NUM_ENGINES`` may be 1 or
2. The released block, level ``leech_dsc``, has one engine (see `Size`_),
which codes one slice a line, up to 7,680 pixels wide. The 8K120 derivative,
level ``leech_dsc_8k120``, is the same RTL with two engines (see `Two-engine
derivative`_).

Terms
-----

========================  ===================================================
term                      meaning
========================  ===================================================
group                     six horizontally adjacent source pixels of one line,
                          carried in one input word
coded pixel               two adjacent luma samples with their chroma, three
                          to a group
component                 one of Y0, Y1, Cb, Cr of a coded pixel (4:2:2), or
                          Y0, Y1, C (4:2:0)
N                         number of components and substreams, 4 (4:2:2) or
                          3 (4:2:0)
G                         groups in one line of a slice, slice_width / 6
bpc                       bits per component, 8 or 10
q                         quantization level of a group
unit                      the coded bits of one component for one group
mux word                  64 bits of one substream
slot                      the cycle in which an engine may accept a group
========================  ===================================================

Ports
-----

=============== ===== ===== ========= =========================================
port            dir   width clock     function
=============== ===== ===== ========= =========================================
clk             in    1               core clock, 800 MHz
rst_n           in    1               core reset, active low, asynchronous
                                      assertion
in_data         in    128   clk       group or PPS word
in_cfg          in    1     clk       the word is a PPS word
in_valid        in    1     clk       the source offers a word
in_ready        out   1     clk       the block takes the word offered
in_error        out   1     clk       a refused, short or misplaced PPS or a
                                      stray data word was seen
link_clk        in    1               link clock, 400 MHz, asynchronous
link_rst_n      in    1               link reset, active low, asynchronous
                                      assertion
out_data        out   128   link_clk  coded word or PPS word
out_cfg         out   1     link_clk  the word is a PPS word
out_slice       out   1     link_clk  slice of a coded word (0 for PPS words)
out_last        out   1     link_clk  last word of a slice
out_valid       out   1     link_clk  a word is offered
out_ready       in    1     link_clk  the sink takes the word offered
scan_in         in    8               scan chain inputs
scan_out        out   8               scan chain outputs (tied low in the RTL)
scan_en         in    1               scan shift enable
test_mode       in    1               bypasses the reset synchronizers
=============== ===== ===== ========= =========================================

A transfer takes place on a rising edge of the port's clock at which both
valid and ready are high.

Sample words
~~~~~~~~~~~~

Every sample takes a 10-bit field. With 8 bits a component the sample lies in
the low 8 bits of its field and the upper two bits are ignored. Bits 127 to 120
are ignored.

=========  ==========================  ==========================
bits       4:2:2                       4:2:0
=========  ==========================  ==========================
9:0        Y0                          Y0
19:10      Y1                          Y1
29:20      Y2                          Y2
39:30      Y3                          Y3
49:40      Y4                          Y4
59:50      Y5                          Y5
69:60      Cb0                         C0
79:70      Cb1                         C1
89:80      Cb2                         C2
99:90      Cr0                         ignored
109:100    Cr1                         ignored
119:110    Cr2                         ignored
=========  ==========================  ==========================

In 4:2:0 the chroma samples C are Cb on even lines of the picture and Cr on
odd lines. Coded pixel k (k = 0, 1, 2) of a group has components
(Y\ :sub:`2k`, Y\ :sub:`2k+1`, Cb\ :sub:`k`, Cr\ :sub:`k`) in 4:2:2 and
(Y\ :sub:`2k`, Y\ :sub:`2k+1`, C\ :sub:`k`) in 4:2:0. Component indices 0 to 3
follow that order.

Picture parameter set
~~~~~~~~~~~~~~~~~~~~~

A frame begins with the picture parameter set (PPS), eight consecutive words
with ``in_cfg`` high. Only word 0 is interpreted. All eight words are
forwarded to the output unchanged when the PPS is accepted.

=========  ===================  ==============================================
bits       field                accepted values
=========  ===================  ==============================================
7:0        dsc_version          8'h12
11:8       bits_per_component   8 or 10
12         native_422           exactly one of native_422 and native_420 is 1
13         native_420
15:14      reserved             ignored
25:16      bits_per_pixel       96 to 160 (6.0 to 10.0 bits a source pixel,
                                in sixteenths)
31:26      reserved             ignored
47:32      pic_width            NUM_ENGINES x slice_width
63:48      pic_height           a multiple of slice_height, not 0
79:64      slice_width          a multiple of 6, from 96 to
                                3,840 x 2 / NUM_ENGINES
95:80      slice_height         1 or more, even in 4:2:0
111:96     rc_model_size        4,096 or 8,192
127:112    chunk_size           any (used by the link layer only)
=========  ===================  ==============================================

A PPS that breaks any row is refused. The upper limit of 10 bits a source
pixel follows from the output rate (see `Throughput`_).

Frame and slices
----------------

An accepted PPS opens a frame of pic_height x pic_width / 6 data words. Data
word i of the frame goes to engine i mod NUM_ENGINES, so with two engines the
source sends the groups of the two slices of a line alternately, left slice
first. Each engine codes its groups in raster order. Its picture column is cut
into slices of slice_height lines; every slice starts with empty state (no
line above, empty history, buffer model empty, predicted sizes 0). Lines are
counted from the top of the slice (y = 0) and groups from the left edge of
the slice (g = 0 to G-1).

Coding
------

Each group is coded in one of three modes: P-mode (MMAP or block prediction
with quantized residuals), midpoint prediction (MPP) or indexed color history
(ICH). x\ :sub:`k,c` is component c of coded pixel k of the group being
coded, R the reconstructed current line and A the reconstructed line above,
both indexed by coded pixel (i = 3g + k). A\ :sub:`-1` means A\ :sub:`0`.

Line above
~~~~~~~~~~

Component c has a line above when y >= 1, except the chroma component of
4:2:0, which has one when y >= 2 and then takes the same component two lines
up (the last Cb line on even lines, the last Cr line on odd lines).

Left neighbour
~~~~~~~~~~~~~~

a\ :sub:`c` is R\ :sub:`3g-1,c` for g >= 1. For g = 0 it is A\ :sub:`0,c`
when c has a line above and 2\ :sup:`bpc-1` otherwise.

MMAP prediction
~~~~~~~~~~~~~~~

For pixel k and component c, with b = A\ :sub:`3g+k,c` and
n = A\ :sub:`3g+k-1,c`:

- without a line above, P = a;
- otherwise P = MED(a, b, n), where MED is min(a, b) if n >= max(a, b),
  max(a, b) if n <= min(a, b), and a + b - n otherwise.

All three pixels of a group use the same left neighbour a, so the three
predictions do not depend on one another.

Block prediction
~~~~~~~~~~~~~~~~

Block prediction (BP) is decided for each group from the line above alone.
It is possible when g >= 2 and y >= 1. The sums run over k = 0 to 2 and over
the components that have a line above::

    SAD(v)  = sum |A[3g+k,c] - A[3g+k-v,c]|     v = 3, 4, 5, 6
    SAD_L   = sum |A[3g+k,c] - A[3g-1,c]|

The vector v* is the v of least SAD, the smallest v on a tie. BP is used when
SAD(v*) < SAD_L, and then P\ :sub:`k,c` = R\ :sub:`3g+k-v*,c` for every
component, from the current line. Otherwise MMAP is used. The choice between
BP and MMAP is not signalled, because the decoder makes it from the same data.

Quantization and reconstruction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With r = x - P and h = 2\ :sup:`q` / 2 rounded down::

    e = (r + h) >> q          when r >= 0
    e = -((h - r) >> q)       when r < 0
    recon = clamp(P + e * 2^q, 0, 2^bpc - 1)

The size of a value e is 0 for e = 0, and otherwise the least n for which
-2\ :sup:`n-1` <= e <= 2\ :sup:`n-1` - 1. The required size s\ :sub:`c` of a
unit is the largest size of its three residuals, at most bpc + 1.

Midpoint prediction
~~~~~~~~~~~~~~~~~~~

Each sample is sent as m = x >> q in bpc - q bits, and reconstructed as
m x 2\ :sup:`q` + h.

Indexed color history
~~~~~~~~~~~~~~~~~~~~~

The history holds up to 32 entries of four 10-bit components (component 3 is
0 in 4:2:0) and a count of valid entries, which are entries 0 to count-1.
The error of entry j for pixel k is the sum over c < N of
\|x\ :sub:`k,c` - H\ :sub:`j,c`\|. The best entry of a pixel is the valid entry
of least error, the lowest index on a tie. The history is matched as it stands
after the update of the previous group.

After a group in P-mode or MPP, its three reconstructed pixels enter at the
front: the new entries 0, 1, 2 are pixels 2, 1, 0, the old entries 0 to 28
become 3 to 31, and count becomes min(32, count + 3). After a group in ICH
mode, the distinct indices used, in increasing order, move to the front in
that order, and the other entries follow in their old order; count is
unchanged. A group in ICH mode reconstructs each pixel as its best entry. The
history is emptied at the start of each slice.

Mode decision
~~~~~~~~~~~~~

1. The P-mode residuals give each unit its required size s\ :sub:`c`. With
   the predicted size p\ :sub:`c` (below), the unit is sent with size
   u\ :sub:`c` = max(s\ :sub:`c`, p\ :sub:`c`) and a prefix of
   u\ :sub:`c` - p\ :sub:`c` ones, followed by a zero when u\ :sub:`c` <
   bpc + 1. The P-mode unit length is the prefix, its zero included, plus
   3 u\ :sub:`c`, plus 1 for unit 0.
2. The MPP unit length is 3 (bpc - q), plus 2 for unit 0.
3. MPP is chosen over P-mode when any P-mode unit is longer than the MPP unit
   of its component.
4. The error of the chosen candidate is the largest over its three pixels of
   the sum over c < N of \|x - recon\|.
5. ICH mode is chosen when count >= 1 and the largest error of the three best
   entries is at most the candidate's error.

After a group in P-mode, p\ :sub:`c` becomes s\ :sub:`c`. After MPP and ICH,
p\ :sub:`c` is kept.

Units
~~~~~

Bits are listed in the order sent. The mode code leads unit 0: 0 for P-mode,
10 for ICH, 11 for MPP.

======  ===================================================================
mode    unit c
======  ===================================================================
P       [mode, c = 0] prefix, then e of pixels 0, 1, 2 in u\ :sub:`c` bits
        each, two's complement
MPP     [mode, c = 0] then m of pixels 0, 1, 2 in bpc - q bits each
ICH     4:2:2: unit 0 is the mode code only, unit c (1 to 3) is the 5-bit
        index of pixel c-1. 4:2:0: unit 0 is the mode code and the index of
        pixel 0, units 1 and 2 the indices of pixels 1 and 2
======  ===================================================================

Every value is sent most significant bit first. A unit is never empty and
never longer than 26 bits (the MPP unit 0 at the least q), so the largest
unit, maxSeSize, is 26.

Rate control
~~~~~~~~~~~~

The buffer model of a slice holds three values, each 0 at the start of the
slice. The fullness F, in sixteenths of a bit, follows the target
T = 6 x bits_per_pixel (sixteenths of a bit a group). The excess E and the
balance Z, in bits, follow the output limit of 60 bits a group (10 bits a
source pixel). With B the bits of a group, after each group::

    F = min(2^20 - 1, max(0, F + 16 B - T))
    E = max(0, E + B - 60)
    Z = max(-1024, Z + B - 60)

Counting the groups of the slice in coding order, line after line, the first
two are coded with q = qf(0) and each later group with the q that the model
gives after the group coded two before it. So the size of a group sets the
quantizer of the group after next. With L = log2(rc_model_size) and n the
number of groups of the slice that follow the group just coded::

    q     = bpc - 1                                  when Z > 43 n - 226 - 88 N
    q     = max(qf(F), bpc - 8 + min(7, E >> 6))     otherwise
    qf(F) = min(bpc - 1, QT[min(15, F >> L)] + bpc - 8)
    QT    = 0 0 1 1 2 2 3 3 4 4 5 5 6 6 7 7

F sets the rate that bits_per_pixel asks for, over many groups. E and Z hold
every slice, whatever its content, within what the rate buffer and the output
can carry (see `Rate buffer`_ and `Throughput`_):

- A group has at most 98 bits, the MPP group at the least q in 4:2:2, because
  P-mode is chosen only when no unit is longer than the MPP unit and an ICH
  group has 17 bits. At q = bpc - 1 a group has at most 17 bits.
- E raises q by one step for each 64 bits that the slice has spent above 60
  bits a group. From E >= 448 every group is coded at q = bpc - 1 and lowers E
  by at least 43, and a value below 448 is followed by at most two groups of
  98 bits, so E never exceeds 447 + 2 x 38 = 523.
- A substream's funnel holds at most 89 bits after each group, and the last
  unit of a slice always fits in what the funnel holds. A substream with C\
  :sub:`c` bits therefore takes at most (C\ :sub:`c` + 88) / 64 mux words,
  and a slice of G\ :sub:`s` groups with C bits takes at most
  (C + 88 N) / 64 + 1 mux words with its pad word. That is at most 60 G\
  :sub:`s` / 64 when C + 88 N <= 60 G\ :sub:`s` - 64.
- The Z rule keeps that sum. It holds at the start for the first two groups,
  since 2 x 98 + 17 (G\ :sub:`s` - 2) + 88 N + 64 <= 60 G\ :sub:`s` for every
  slice that a PPS may carry (G\ :sub:`s` >= 16 in 4:2:2 and >= 32 in 4:2:0).
  After each group, the group after next keeps its q only if the slice still
  holds the sum with both groups in flight at 98 bits and every later group
  at 17, so it holds at the end.
- Since Z <= E <= 523 < 43 x 26 - 578, the rule never applies while 26 or
  more groups follow, and the RTL counts n up to 31.

A slice therefore sends at most 60 bits a group, 10 bits a source pixel,
padding included. Its bits exceed 60 a group over any run of groups by at
most E, 523 bits, and its total stays 64 + 88 N bits under 60 a group.

For short slices this limit lies below bits_per_pixel: a slice of 96 x 1 in
4:2:2 has at most 60 x 16 - 64 - 352 = 544 bits, 5.67 bits a source pixel, and
one of 96 x 2 in 4:2:0 at most 8.29 bits a source pixel, whatever the PPS asks
for.

Substreams and mux words
~~~~~~~~~~~~~~~~~~~~~~~~

Unit c of every group is appended to substream c. A substream is packed into
mux words of 64 bits, first bit in bit 63. The order of mux words in a slice
is the order in which a decoder with one funnel per substream would request
them:

1. At the start of the slice each substream c = 0 to N-1 is requested once,
   and its funnel holds 64 bits.
2. After each group but the last of the slice, each funnel loses the length
   of its unit. Then, for c = 0 to N-1, a funnel holding fewer than maxSeSize
   (26) bits requests the next word of its substream and gains 64.
3. After the last group, for c = 0 to N-1, the substream's remaining words
   are requested until every word holding coded bits has been requested. The
   last word of a substream is filled with zeros.

A request for a word that holds no coded bits sends 64 zeros. The mux words
of a slice are sent in pairs as 128-bit output words, the first of the pair in
bits 127 to 64. An odd count is made even with a zero mux word. ``out_last``
marks the last output word of the slice.

Because the requests follow from the unit lengths alone, the engine computes
them as each group is coded, and queues them. A requested word is sent as
soon as it is complete.

Output
------

Each accepted PPS is sent as its eight words with ``out_cfg`` high and
``out_slice`` and ``out_last`` low, before any coded word of its frame. The
coded words of each slice follow in order with ``out_slice`` set to the engine
index. Words of the two engines are interleaved in any order, and the two
engines need not be on the same line at a time. The words of an engine's next
slice follow its previous slice's last word.

Error cases
-----------

================================  ===========================================
case                              behaviour
================================  ===========================================
PPS breaks a row of the PPS       refused: not forwarded, ``in_error`` set, the
table                             frame's data words are dropped as stray words
data word before 8 PPS words      short PPS: refused, ``in_error`` set, the data
                                  word dropped
PPS word during a frame           misplaced: dropped, ``in_error`` set, the
                                  frame goes on
data word with no frame open      stray: dropped, ``in_error`` set
================================  ===========================================

Dropped words are still taken (``in_ready`` high). ``in_error`` stays high
until a PPS is accepted, and is cleared by a core reset.

Throughput
----------

An engine takes one group every two cycles in its slot: engine 0 in one phase
of a free-running two-cycle count and engine 1 in the other. ``in_ready`` is
high for a data word only in the slot of the engine that the word goes to, so
with two engines and an always-valid source the block takes one group a
cycle (6 source pixels a cycle, 4.8 Gpixel/s). With one engine it takes one
group every two cycles.

The output carries 128 bits a link cycle (51.2 Gbit/s), one mux word a
``clk`` cycle. The buffer model holds each slice to at most 60 bits a group,
10 bits a source pixel with its padding (`Rate control`_), so two engines send
at most 48 Gbit/s, and their bursts stay within what the rate buffers hold
(`Rate buffer`_, which also says what of this rests on runs). ``in_ready``
therefore keeps one group every two cycles in each engine while the sink takes
every word. The upper limit of bits_per_pixel is this output limit.

Back-pressure acts only at the input. ``in_ready`` falls for a data word when
its engine's rate buffer lacks room for the groups it may still have in
flight, which happens only when the sink stalls the output, while a new PPS
waits for the previous frame to leave the engines, and during reset.

Clocks and resets
-----------------

======== ========== ============= =========================================
clock    period     uncertainty   use
======== ========== ============= =========================================
clk      1.25 ns    35 ps setup,  everything but the output stage
                    8 ps hold
link_clk 2.5 ns     70 ps setup,  output stage and link FIFO read side
                    8 ps hold
======== ========== ============= =========================================

In scan shift both clocks run at 10 ns, ``scan_en`` and ``test_mode`` are
high, and the tester's budget is 2,000 ps outside the block on ``scan_in`` and
on ``scan_out``; the functional ports keep their functional budgets. The
clocks are asynchronous, and the link FIFO is the only crossing.

==============================  ===========  ===========================
ports                           clock        budget outside the block
==============================  ===========  ===========================
in_data, in_cfg, in_valid,      clk          560 ps
in_ready, in_error
out_*, out_ready                link_clk     1,000 ps
scan_in, scan_out (shift)       clk          2,000 ps
==============================  ===========  ===========================

Budgets count from the mean arrival of the clock at the block's registers.

Each reset is asserted asynchronously and released through its own two-stage
reset synchronizer, which ``test_mode`` bypasses. Logic behind a synchronizer
uses synchronous reset. A synchronizer's output falls as soon as its reset
pin does, so the registers behind it can see the assertion at different
edges. This is harmless where the next edge clears them all, but the link
FIFO keeps state across a reset of one side. Its two sides therefore take
their resets through one more register each, and every register of a side
sees the assertion and the release at the same edge, one edge after the rest
of its domain.

A core reset clears all core state, sets ``in_ready`` low from the edge at
which ``rst_n`` is seen low (a word offered in that cycle is not taken), clears
``in_error`` and ends the frame in flight on the output. The link side sees
the core reset through a synchronizer, drops the words left in the link FIFO
and sends nothing more of that frame. The next output word is a PPS accepted
after the reset.

A link reset clears the output stage and sets ``out_valid`` low at once. The
core side sees it through a synchronizer, empties its side of the link FIFO,
and drops all output. It takes the link reset from the link side's reset
synchronizer, so it sees the end of the reset two or three ``clk`` edges after
the output stage leaves reset (the second ``link_clk`` edge after
``link_rst_n`` rises), and no PPS is sent toward an output stage still in
reset. It drops output until it begins to forward a PPS after it has seen the
end. That PPS and its frame are sent, and a PPS forwarded earlier is dropped
with its frame. Input is taken as usual meanwhile.

Neither side clears its FIFO pointer while the other may still compare
against it. A side that sees its peer in reset stops transfers, clears its
pointer and reports the clear back; transfers restart only when both sides
have cleared and both resets have ended.

Memories
--------

All macros are ``fakeram_256x64`` (single port, 256 words of 64 bits,
16.72 x 42 um, no write mask) behind the wrapper ``sram_256x64``: 11 with one
engine, 12 with two.

Line buffer
~~~~~~~~~~~

The engine keeps the reconstructed line above in ten macros (five in each
engine of a two-engine build), which hold 1,280 groups (640). Group g lives in bank g mod B at words
2 (g div B) and 2 (g div B) + 1. The word pair holds Y0 to Y5 of the line
above, the last Cb line and the last Cr line (12 samples of 10 bits, 120
bits). In 4:2:0 the chroma that a line does not update is written back as it
was read.

Each group needs two reads (its line above) and two writes (its
reconstruction), and a macro takes one access a cycle. Reads are fetched
ahead into a queue, and a read and a write in the same cycle always address
different banks: where they would meet, the write waits in a short queue and
the read goes first. The fetch runs far enough ahead that a group never waits
for its line above, for every slice width that a PPS may carry.

Rate buffer
~~~~~~~~~~~

Each engine has one macro for its coded bits, split into one region of 64
words for each substream. Each region is a circular queue of complete mux
words, written in coding order and read in request order. Completed words
wait in a write queue of 6 words, which has priority at the macro; reads take
the remaining cycles.

A region never needs more than 64 words. While the output waits for a
requested word, that word is complete within 64 + maxSeSize - 1 = 89 groups
of the request, because every unit has at least one bit. The other regions
meanwhile gain at most the units of those groups and of the groups in flight
(at most 26 bits each), so (89 + 10) x 26 / 64 + 2 = 43 words. ``in_ready``
falls for the next group when a region of the engine that takes it holds more
than 52 words, or when that engine's request queue holds more than 214 of its
256 entries (a slice end takes an entry, as a request does). This leaves room for the groups in flight, so a stalled link
fills the regions without loss and without deadlock.

With the output free, two effects fill a region. Reads follow request order,
and a request can wait up to 89 groups for its word, as when the link stalls,
so the other regions gain up to 43 words behind it. A substream that stays
almost empty (Cb flat at mid-grey beside noise in the other components) waits
so for each of its words. Besides, the macro has two cycles for each group of
its engine, and a group whose bits complete w words leaves 2 - w cycles for
reads, so words pile up while a slice codes above 64 bits a group. The buffer
model allows that only by E, at most 523 bits over any run of groups, and
each slice ends at least 64 + 88 N bits under 64 a group, so this adds at most
2 x 2 x 523 / 64 = 33 words to an engine across slice boundaries. Each effect
alone stays below the 52 words at which ``in_ready`` falls. Their worst cases
together do not, and whether one content can reach both at once is not
derived. The highest region seen with the sink always ready is 28 words, in the
case with Cb flat, and ``in_ready`` has not fallen in any run with the sink
always ready.

Units
-----

======================  ==========================================  ========
unit                    module                                      per
======================  ==========================================  ========
input formatter         ``in_format``                               block
PPS decode              ``pps_decode``                              block
slice engine            ``slice_engine``                            engine
line buffer             ``line_buffer``                             engine
MMAP, BP prediction     ``predict``                                 engine
quantizer and recon     ``quant_recon``                             engine
color history           ``ich``                                     engine
mode decision           ``mode_decide``                             engine
entropy coder           ``entropy_enc``                             engine
rate buffer             ``rate_buffer``                             engine
rate control            ``rate_control``                            block
output muxer            ``out_mux``                                 block
link FIFO               ``link_fifo``                               block
output stage            ``link_out``                                block
wrappers                ``sram_256x64``, ``clock_gate``,
                        ``sync_2ff``, ``reset_sync``
======================  ==========================================  ========

Engine pipeline
---------------

A group taken in cycle i loads the line-above window at i+2, sums the block
prediction costs in i+3 and i+4, and sends its pixels to the color history at
i+4. The history's error units run in i+5, stage 1 (prediction from the left
neighbour, quantization and reconstruction) in i+6, and stage 2 (the mode
decision) in i+7. The decision's registers update the history, the predicted
sizes, the line buffer and the entropy coder at i+8, and its bits reach rate
control, which returns the quantizer of the group after next one cycle later.
Consecutive groups of an engine are two or more cycles apart, so the left
neighbour and the history each close in two cycles, and the quantizer of group
g+2 is ready in its stage 0.

The color history keeps the three entries that a P-mode update would push out
(29 to 31) apart from the 29 that always survive, and matches each pixel a
cycle early against both candidate reconstructions of the previous group, so
that the choice equals a match after the previous group's update.

Floorplan
---------

The outline is an L: a bounding rectangle W x H with W = 1.6 H, less a notch
of 0.4 W x 0.45 H at the northeast corner for the HDMI link-layer controller.
The L's area is 0.82 W H, and its core holds the cells after scan and the
macros at 52% utilization. The flow derives W and H from the synthesized
netlist, counting each flip-flop at the size of its scan twin.

The outline was fixed at RTL freeze (commit cb83fee) from the netlist of that
RTL (run r05):

====================================  ==============================================
quantity                              value
====================================  ==============================================
cells after scan                      14,645.6 um2
macros (11 x 16.72 x 42.0 um)         7,724.6 um2
core target at 52%                    (14,645.6 + 7,724.6) / 0.52 = 43,019.6 um2
H                                     sqrt(43,019.6 / (0.82 x 1.6)) = 181.08 um,
                                      down to whole rows of 0.27 um: 180.90 um
W                                     1.6 x 180.90 = 289.44 um (on the 0.054 um site)
notch                                 from x = 0.6 W = 173.664 um and from
                                      y = 0.55 H = 99.495 um, down to whole rows:
                                      99.36 um, both from the core's corner
L core                                289.44 x 180.90 - 115.776 x 81.54
                                      = 42,919.3 um2, 52.1% utilization
die                                   the core with 2.16 um all round:
                                      293.76 x 185.22 um, notch corner at
                                      (177.984, 103.68) um
====================================  ==============================================

The flow keeps these values (``CORE_WIDTH_UM`` and ``CORE_HEIGHT_UM``) and
warns if a later netlist would size the core otherwise.

Sample input enters on the west edge, the coded output and the link clock
leave on the notch's south-facing edge, and the core clock, reset and scan
ports are on the south edge. The ten line-buffer banks stand in two rows of
five along the north and south edges, facing pairs (MY beside R0) sharing a
pin channel of 16 um, and the rate buffer stands under the notch edge with its
pins toward the output logic. The color history has a placement region at 60%
density in the middle of the lower band. Signals route on M2 to M7, and M8
and M9 carry the power mesh, whose M9 straps are the block's supply pins.

Size
----

The requirements estimate 24,000 cells an engine, 16,000 of them in the color
history and its match, and 6,000 shared. The planned size is therefore 30,000
cells with one engine and 54,000 with two, and sign-off allows 1.5 times that
(45,000 and 81,000). The design misses both. Synthesis gives 94,969 cells with
one engine and 180,723 with two, so no level meets its size.

The color history sets the size. It matches each of the three pixels of a
group against all 32 entries and, a cycle early, against both candidate
reconstructions of the previous group, which takes 114 error units of about
226 cells each, and its least search keeps the exact tie order over an update.
That is about 49,000 cells an engine, three times the estimate for the history
and match. The rest of an engine takes about 36,000 cells, against 8,000, and
the shared units about 10,000, against 6,000. ``NUM_ENGINES`` is 1 in the
released block, the value nearest the planned size. One engine takes a group
every two cycles, 2.4 Gpixel/s, which is enough for 8K60 and not for 8K120.
The throughput goal follows from the engine count: 3,000 source pixels a
kilocycle less 1% for line and frame overhead, at least 2,970.

==============================  ==========  ===========
unit                            one engine  two engines
==============================  ==========  ===========
color history                   48,690      98,564
rate buffer                     8,588       17,092
quantizer and reconstruction    7,256       14,462
prediction                      6,954       13,970
entropy coder                   4,716       9,626
mode decision                   4,042       8,064
engine glue                     2,046       4,220
line buffer                     2,259       3,870
input formatter                 3,713       3,753
link FIFO                       2,560       2,568
output muxer                    1,213       1,374
output stage                    1,272       1,323
PPS decode                      761         752
rate control                    361         679
top and synchronizers           538         406
total                           94,969      180,723
==============================  ==========  ===========

The two-engine counts are synthesized with the kit update's bans (see
`Two-engine derivative`_).

Synthesis gives 14,376 registers with one engine, and 88.7% of the flip-flops
of the routed block are behind clock gates (run r24), against the plan's 85%. Synthesis keeps a multiplexer, and no gate, on an enable whose cone holds
a path from a reset pin, because the reset's assertion is untimed, so enables
of wide register banks leave the reset out where a write during reset is
harmless (the link FIFO's array).

Two-engine derivative
---------------------

Active 8K120 video needs 4.0 Gpixel/s, and one engine gives 2.4 Gpixel/s. The
8K120 derivative therefore has two engines, which take 6,000 source pixels a
kilocycle, 4.8 Gpixel/s at 800 MHz. Engine e codes slice e, one half of the
line of up to 3,840 pixels, with its own five line-buffer banks and its own
rate buffer, so the derivative has 12 macros. Input words alternate between the
engines, the shared rate control serves each engine's slice with its own
state, and the output muxer interleaves the two slices' words (see the
interface description, Two-engine build). The buffer model holds the coded
rate of each slice to at most 10 bits a source pixel, padding included, so both
engines send at most 48 Gbit/s against 51.2 Gbit/s on the output.

The derivative is a configuration of the one RTL, not a copy of it:

====================  =========================================================
item                  value
====================  =========================================================
level                 ``leech_dsc_8k120``, sign-off configuration
                      ``signoff/leech_dsc_8k120.toml``
top module            ``leech_dsc``, with ``NUM_ENGINES`` = 2
engine count          the define ``LEECH_DSC_ENGINES=2`` in the level's design
                      file ``designs/leech_dsc_8k120.json``, which synthesis,
                      the testbench and sign-off read; without it the RTL has
                      one engine
build                 ``make LEVEL=leech_dsc_8k120 ...`` into
                      ``build/leech_dsc_8k120/``
testbench             the block's testbench as released, on the two-engine
                      cases (``tests/cases/two_engines``)
kit                   ASAP7 with the kit update from synthesis on: its bans
                      (SLVT flip-flops, ``xp5`` XOR2 and XNOR2, ``ICGx1``) in
                      synthesis and every repair, its layer capacitance (x1.08
                      on M1 to M3, x1.05 on M4 to M7) in placement, clock tree,
                      repair and the flow's extraction, and its extraction
                      rules at every sign-off corner
====================  =========================================================

The derivative's size is given in `Size`_.

The outline follows the rule of `Floorplan`_ from this netlist and was frozen
with it (``flow/config_8k120.mk``):

====================================  ==============================================
quantity                              value
====================================  ==============================================
cells after scan                      27,415.5 um2
macros (12 x 16.72 x 42.0 um)         8,426.9 um2
core target at 52%                    (27,415.5 + 8,426.9) / 0.52 = 68,927.7 um2
H                                     sqrt(68,927.7 / (0.82 x 1.6)) = 229.21 um,
                                      down to whole rows of 0.27 um: 228.96 um
W                                     1.6 x 228.96 = 366.336 um (on the 0.054 um site)
notch                                 from x = 0.6 W = 219.80 um, down to whole
                                      sites: 219.78 um, and from y = 0.55 H =
                                      125.93 um, down to whole rows: 125.82 um,
                                      both from the core's corner
L core                                366.336 x 228.96 - 146.556 x 103.14
                                      = 68,760.5 um2, 52.1% utilization
die                                   the core with 2.16 um all round:
                                      370.656 x 233.28 um = 86,466.6 um2,
                                      notch corner at (224.10, 130.14) um
====================================  ==============================================

The floorplan is the one-engine floorplan's scripts at this outline, with the
engines apart. Engine 0 takes the band above the input pins' centre (0.4 H)
in the west of the L, and its five banks stand in a row along the north edge.
Engine 1 takes the band below, and its five banks stand along the south edge.
Each row is two facing pairs and a single bank, with a pin channel of 16 um
in each pair. Each color history has a placement region at 60% density,
centred at (0.30 W, 0.57 H) for engine 0 and at (0.65 W, 0.20 H) for engine 1,
and both quantizers and the rate control are placed freely between them. Both
rate buffers stand under the notch edge against the east edge, with their
pins toward the output muxer, the link FIFO and the output stage, which lie
below the ``out_*`` pins. Run r19 tried engine 0's rate buffer on the north
edge beside its entropy coder, and kept this placement, which read better at
sign-off's extraction. The input formatter and the PPS decode have no
region, as in the one-engine block, where run r14 found that regions lost
setup or hold. Pins, macro positions, regions and the power grid are derived
from the outline and the netlist by query.

The budgets of the one-engine block hold, with these differences, because the
kit update is in from the start: setup and hold are met at SS and FF with the
scaled capacitance and without the 40 ps margin that the one-engine closure
kept for the update, and SLVT cells may be up to 25% of the instances. Static
IR drop stays within 3% with 3 mW for each of the 12 macros. Scan has 8 chains
of 3,098 or 3,099 flip-flops.

RTL freeze
----------

The RTL is frozen at commit cb83fee. After freeze a change to the RTL needs a
reason from a report, a review or a failing test, given in its commit message.
