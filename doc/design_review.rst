Design review
=============

The plan of Leech-DSC was reviewed before design work against the
requirements alone, and a second set of cases was raised later by reading the
plan again. Each finding below is a case that breaks the plan as first
written. The table gives the fix now in the specification and the testbench
run or layout run that covers it. Testbench runs are named by their plusargs
(``test=NAME``) and the cases they drive by their file names in
``tests/cases``.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - Slice 0 sent a whole chunk before slice 1. At 8 bits a pixel slice 1
       would have to hold a 30,720-bit chunk in a 16,384-bit store, so both
       engines stall in the first line and the block deadlocks.
     - The two slices leave interleaved word by word, tagged by
       ``out_slice``. The link layer orders the chunks.
     - ``test=workload`` of the two-engine build (``make bench-two``) at
       10 bits a pixel with the sink always ready. The integration notes
       describe ``out_slice``.
   * - R2
     - serious
     - With only one slice draining at a time the output reached
       25.6 Gbit/s, 4,000 source pixels a kilocycle.
     - Both rate buffers drain at once, each within its own read slots.
     - ``test=workload`` prints ``pixels_per_kcycle``: 6,000 with two
       engines. The build has one engine (3,000), and the goal stays open.
   * - R3
     - serious
     - The size of group g set the quantizer of group g+1, a loop that
       contains the left-neighbour loop and cannot close in two cycles.
     - The size of group g sets the quantizer of group g+2, as in DSC.
     - Every case compares model and RTL word for word, and the quantizer
       moves every few groups in ``burst`` and ``store_bound``. Placed timing
       of the loop paths.
   * - R4
     - serious
     - The substream balance FIFOs were in neither the memory plan nor the
       area plan.
     - Each engine's rate buffer macro holds every coded bit not yet sent,
       in one region for each substream (see C1 to C3).
     - ``test=store`` drives the regions to their limit. ``test=pps``
       refuses a PPS beyond the limits.
   * - R5
     - serious
     - In 4:2:0 chroma is predicted from the same component two lines up.
       A buffer with only the line above predicts Cb from Cr.
     - The line buffer word pair holds the last Cb line and the last Cr line
       beside Y, and writes back the chroma that a line does not update.
     - ``test=formats`` (``f420_8``, ``f420_10``, four lines or more).
   * - R6
     - serious
     - With ``out_ready`` registered at the pin, the output stage drops a word
       or sends it twice.
     - ``out_ready`` drives the output stage's load and the FIFO read
       directly.
     - ``test=stalls`` with random ``out_ready``, every word checked once and
       in order.
   * - R7
     - serious
     - A clock gate whose enable is low during reset keeps its registers from
       the synchronous reset.
     - ``clock_gate`` adds the domain's reset to its enable.
     - ``make xcheck``: no control output unknown after reset (it found the
       output word's flags without reset, now fixed). ``test=core_reset`` and
       ``test=link_reset``. The check does not show a gate without the reset
       term, because the registers behind explicit gates (the history
       entries) reach no control output while the block is idle.
   * - R8
     - serious
     - Line buffer banks collide at the line wrap for some group counts
       (342 groups with a fetch distance of 2).
     - Reads are fetched ahead into a queue and a write never meets a read on
       one bank, for every width that a PPS may carry.
     - ``test=width`` (``odd_width``: 34 and 684 groups with one engine, 17
       and 342 with two), and the line buffer's unit bench over every group
       count from 16 to 1,280.
   * - R9
     - serious
     - With one engine both slices fell into one engine's context and five
       banks held half a line.
     - With one engine, one slice a line of up to 7,680 pixels and ten
       banks.
     - The build has one engine, and every testbench run uses it; the
       two-engine build runs on its own cases (``make bench-two``).
   * - R10
     - serious
     - Engine 0 did not fit the upper arm of the L.
     - The engine boundary is at about 0.4 H, with channels of at least
       14 um shared by facing macros.
     - Run r03: global routing put no gcell edge over its real tracks (the
       tightest gcell, in the color history, at 114% of the derated
       capacity).
   * - R11
     - serious
     - A 30 ps margin is less than the kit update's cost (about 16 ps for an
       SLVT flop and 2.6% of path delay for wire capacitance).
     - The first closure keeps 40 ps, flops in LVT and SLVT at 15% or less.
     - Run r13: sign-off setup +54.7 ps at SS and SLVT 11.9% of the cells at
       the closure; the kit-update ECO on that layout signed off at +26.8 ps
       (Kit update: timing cost).
   * - R12
     - minor
     - A word offered in the cycle that ``rst_n`` falls was counted by the
       source and dropped.
     - ``in_ready`` and ``out_valid`` are gated by the asynchronously
       asserted reset.
     - ``test=reset_edge``.
   * - R13
     - minor
     - 240 x 150 um gives 54% utilization, not 52%.
     - The outline is derived from the counted area.
     - Run r05 and the floorplan check: 52.1% over the L core of the frozen
       netlist, whose outline is fixed in the specification.
   * - R14
     - minor
     - Hold buffers at the macros cost about 150 ps of setup at SS.
     - Counted in the budgets, with room in the pin channels.
     - Run r02: the macro inputs keep 269 ps of setup slack at placement,
       before the hold buffers; run r03 met hold after the tree (+11.2 ps at
       FF, extracted).

Cases raised later
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - serious
     - 10-bit 4:2:2 at 10 bits a pixel, buffer model nearly empty, then fifty
       groups of texture at 120 bits each. The macro took one 64-bit write a
       group, so 2,800 of the 6,000 bits had no storage while ``in_ready``
       stayed high.
     - Completed words wait in a six-word write queue that has priority at
       the macro, so up to 64 bits a cycle can be written, more than the
       122 bits a group that MPP allows. ``in_ready`` falls on the regions'
       fill, which counts the queue.
     - ``burst`` in ``test=store``.
   * - C2
     - serious
     - 250 flat groups at 8 bits each while the link holds ``out_ready`` low
       for 500 cycles. A FIFO of unit sizes for the mux model would need
       6,000 flops and overflows.
     - No unit sizes are queued. The mux requests are computed as each
       group is coded and queued as two-bit substream numbers, and
       ``in_ready`` also falls when the request queue lacks room for the
       groups in flight.
     - ``flat_after_texture`` in ``test=store``, with long ``out_ready``
       stalls.
   * - C3
     - serious
     - With 48-bit mux words packed into 64-bit storage words, a requested
       mux word could end in a storage word not yet full, which waits for
       48 more groups of a 1-bit substream. The store then needs
       16,532 bits.
     - Mux words are 64 bits, the size of a storage word, so a requested
       word is written as soon as it is complete. Each substream has its own
       region of 64 words. The specification derives a region's bound
       (43 words while the output waits for a word) and the ``in_ready``
       threshold of 52 words.
     - ``chroma_flat`` and ``store_bound`` in ``test=store``.
   * - C4
     - serious
     - A core reset clears the write pointer, which can reach the link side
       through its synchronizer a cycle before the reset does. The link side
       then sees a full FIFO and sends stale words. A short link reset fails
       alike.
     - Neither side clears its pointer while the other may still compare
       against it. Each side stops transfers when it sees the other in
       reset, clears, and reports the clear, and transfers restart only when
       both have cleared and both resets have ended.
     - ``test=core_reset``, ``test=link_reset`` and ``test=reset_edge``,
       with the clocks' phases drifting, and the FIFO's unit bench with
       synchronized bits that may arrive a cycle late. Open: a search of the
       handshake's states still reaches a stale read when both resets fall
       within a few cycles and an acknowledge arrives late.
   * - C5
     - serious
     - The early history match of group g+1 against the entries before
       group g's update chose entry 31, which a P-mode update of group g
       pushes out, while the true best was a surviving entry with a larger
       error.
     - The final choice equals a match after the update. The entries that a
       P-mode update pushes out are kept apart from the survivors in the
       search and are counted only when group g used ICH, and group g's new
       pixels are matched a cycle early from its two candidate
       reconstructions.
     - The ICH unit bench (tests/unit) and ``ich_palette`` in ``test=ich``.

Findings on the two-engine derivative
-------------------------------------

The plan's section on the 8K120 derivative was reviewed once more against the
requirements. Rows D1, D3 and D4 are cases that the released specification
already settles, and row D5 came from a surviving mutant of the first full
pass and that are tested again at two engines. The runs named
``review_d1`` to ``review_d3`` are those of the derivative's extra testbench
(``tests/review/README.rst``), which sign-off counts for coverage and
mutants, and the review cases are in ``tests/cases/two_engines``. Every
locked testbench run also passes at two engines (``make bench-two``).

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - D1
     - serious
     - The plan gave rate-buffer writes only even cycles, 64 bits a group,
       while a noisy stretch after flat content codes 120 to 176 bits a
       group. After 20 groups of 120 bits, 1,120 bits have nowhere to go.
     - As in C1 and C3: completed words wait in a six-word write queue with
       priority at the macro, reads take the other cycles, and each
       substream region is bounded.
     - ``test=store`` at two engines and ``review_d1`` on
       ``review_flat_noisy`` (flat, then noise at 10.0 bits a pixel, the
       highest rate accepted), every output word against the model. The
       write queue's highest level, from the probe run ``make
       review-queue``, is 4 of 6 words in ``review_d1`` and 3 in
       ``test=store``, in each engine.
   * - D2
     - serious
     - The derivative had no permitted way to change its RTL or its locked
       testbench. A fault in which ``in_ready`` consults the wrong engine's
       rate buffer needs a test that holds one rate buffer near its bound
       while the other is nearly empty.
     - The derivative is a configuration of the one RTL (the specification,
       Two-engine derivative). Tests that the locked testbench cannot load
       go into new cases and an extra testbench of the derivative.
     - ``review_d2`` on ``review_one_slice``: one slice noisy and the other
       flat under a stalled link, then swapped; the noisy region reaches 55
       words and the flat ones 11. The mutants ``ready0`` and ``ready1``
       (``in_ready`` on one rate buffer only) pass all twelve locked runs
       and fail ``review_d2`` (``make review-bench-bad``). Sign-off's
       mutants on the derivative.
   * - D3
     - minor
     - Back-to-back small frames with ``out_ready`` low: the PPS of frame
       f+2 could overwrite the stored PPS before frame f+1 is sent.
     - ``in_ready`` stays low after a PPS's eighth word until the previous
       frame has left the engines and the PPS has gone to the output (the
       interface description, Two-engine build).
     - ``review_d3`` on ``review_pps_pair``: two small frames with
       different PPS while the output is stalled, every output word
       checked, then a link reset with full rate buffers. Three mutants
       that forward the PPS too early pass every locked run and fail
       ``review_d3``.
   * - D4
     - minor
     - A core reset pulse of 0.5 ns gives an internal reset of 1.75 to
       3.0 ns, which a two-flop synchronizer on the 2.5 ns link clock misses
       in about 30% of phases, leaving the FIFO's pointers apart.
     - As in C4: the link FIFO clears its pointers by a request held until
       the other side acknowledges it, proved for a reset of any length.
     - The FIFO's formal checks in CI (``make fifo-formal``), and
       ``test=core_reset``, ``test=link_reset``, ``test=reset_edge`` and
       ``test=reset_pairs`` at two engines, which also passed with seeds 1
       to 20 (restarts of 15 to 17 link cycles against a bound of 19).
   * - D5
     - minor
     - A core reset seen at one ``clk`` edge with ``test_mode`` high, as a
       tester gives it with the synchronizer bypassed, meets a group in the
       pack stage of an entropy coder. Were ``late_valid`` not reset (the
       surviving mutant of run r17, engine 1), the group would reach
       substream packers 2 and 3 after the reset, their fill would stay
       above zero, the engine would never become idle and the next PPS
       would never be sent.
     - No RTL change: ``late_valid`` is reset with the coder's other valid
       bits, so a one-edge reset clears the pipeline. The mutant survived
       because with ``test_mode`` low the synchronizer holds the core reset
       for two edges or more, where it is equivalent (``make
       mutant-proofs``).
     - ``tester_reset`` in the test-mode reset testbench
       (``tests/test_reset/README.rst``): eight one-edge core resets with
       ``test_mode`` high, at two engines and at one (``make
       test-reset-bench``). It passes on the RTL and fails on the mutant
       (``make test-reset-bench-bad``). Sign-off counts it as an extra
       bench of the derivative.

Findings on the buffer model's output limit
-------------------------------------------

The buffer model was changed to hold each slice within what the rate buffer
and the output carry (specification, Rate control). The change was reviewed
against the requirements and the specification, with the reference model run
on random and chosen pictures (about 2,400 pictures and 1.5 million groups)
and the RTL on about 80 workloads with the sink always ready. The first row is
the fault that led to the change.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - B1
     - serious
     - 4:2:2, 10 bits, 10.0 bits a pixel, slices of 96 x 1, noise. Every
       slice started with an empty model and coded at the least q, 98 bits
       a group, above the macro's 64 bits a group, so ``in_ready`` fell in a
       third of the slots and the input ran at 1,921 source pixels a
       kilocycle with the sink always ready. Slices of 3,840 x 1 ended
       about 4,000 bits over their budget (5,775 with two engines).
     - The excess E steps q up for each 64 bits spent above 60 bits a
       group, and the balance Z forces q = bpc - 1 when the rest of the
       slice would not fit in 60 bits a group with its padding.
     - ``test=rate`` of the input-rate testbench at one and two engines
       (``tests/rate/README.rst``): 3,000 and 6,000 on every frame.
   * - B2
     - moderate
     - With Cb flat at mid-grey and noise in the other components, Cb
       requests a word about every 64 groups, and reads wait in request
       order until it is complete, up to 89 groups. The other regions fill
       meanwhile (28 words in one region, about 80 in the engine), which the
       first form of the free-output bound, 43 words an engine, did not
       allow for.
     - No RTL change. The bound is stated per region, from the request wait
       and the model's excess. Each alone stays below 52 words, but their
       sum does not, so the free-output bound rests on runs.
     - ``rate_sparse`` in ``test=rate``, at one and two engines. An open
       item in the README.
   * - B3
     - minor
     - The slope bit 9 mutant of ``quant_recon`` was classed as equivalent
       because q never reached 9 with 10 bits. The balance rule now reaches
       q = bpc - 1 (18 groups of ``store_bound``).
     - The mutant's class is given again from the new sign-off (testbench
       description, Mutants).
     - Sign-off's mutant check.
   * - B4
     - low
     - For slices of 96 x 1 in 4:2:2 the balance rule allows at most 544
       bits, 5.67 bits a source pixel, below the least bits_per_pixel.
     - Stated in the specification (Rate control).
     - None needed.
