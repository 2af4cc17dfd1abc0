First synthesis: cell count and engine count
============================================

Run: ``make synth`` at commit 9cdb536 (RTL complete, before the ICH and
stage-1 timing changes), slow corner, LVT with SLVT allowed, registers kept,
clock gates inferred. The same RTL was synthesized with ``NUM_ENGINES`` = 2
(the planned value) and 1.

Cells by unit
-------------

============================  ==========  ==========
unit                          2 engines   1 engine
============================  ==========  ==========
u_ich (each engine)           49,883      49,608
u_rate_buffer                 8,523       8,498
u_quant_recon                 6,748       6,809
u_predict                     6,724       6,698
u_entropy_enc                 4,756       4,771
u_mode_decide                 3,771       3,740
u_line_buffer                 1,902       2,249
slice_engine glue             2,124       1,743
engine total                  84,431      84,116
u_link_fifo                   6,522       5,207
u_in_format                   3,745       3,658
u_out_mux                     1,513       1,334
u_link_out                    1,456       1,411
u_pps_decode                  752         736
u_rate_control                363         185
top and reset synchronizers   525         580
total                         183,738     97,227
============================  ==========  ==========

The colour history is three times the estimate of 16,000 cells: its 114
error units (3 pixels x 32 entries, and 18 against the candidate
reconstructions of the previous group) take about 226 cells each, and the
least search that keeps exact tie order over the update takes most of the
rest.

Decision
--------

``NUM_ENGINES`` is set to 1, the value whose count comes nearest 54,000
(97,227 against 183,738). One engine codes one slice a line of up to 7,680
pixels with ten line-buffer banks and one rate buffer, so the block has 11
macros, not 12. It takes one group every two cycles, 3,000 source pixels a
kilocycle, which is enough for 8K60 and not for 8K120. The throughput goal of
5,940 source pixels a kilocycle is therefore not met, and stays open in
``signoff/pending`` with this cause. The locked planned size of 108,000 cells
is twice the specification's 54,000, and is also listed there.

The two-engine build keeps its own cases (``tests/cases/two_engines``).
