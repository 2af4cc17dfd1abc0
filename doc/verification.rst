Verification checks
===================

Two short checks run beside the block testbench. The reset check looks for
unknown control outputs of the RTL after reset, and the scan shift test shifts
patterns through the stitched scan chains of the placed netlist. Each has a bad
input, which the check must refuse. Both run from the root of the repository,
and their files go to ``build/checks``.

==========================  ====================================================
target                      passes when
==========================  ====================================================
``make xcheck``             no control output of the RTL is unknown after reset
``make xcheck-bad``         the reset check fails on a copy of the RTL without
                            one register reset
``make scan-shift``         every chain traces from its scan input to its scan
                            output and shifts the pattern through
``make scan-shift-bad``     the scan shift test fails on a copy of the netlist
                            with one chain broken
==========================  ====================================================

The simulator command lines come from the tool include (see ``tools/``).
With ``LEVEL=leech_dsc_8k120`` both checks run on the two-engine derivative,
the reset check on the RTL with the level's define and the scan shift test on
the derivative's netlist, and their files go to
``build/leech_dsc_8k120/checks``.

Reset check
-----------

A clock gate whose enable is low during reset keeps its registers from the
synchronous reset, so a stale valid bit can survive (Design review, finding
R7). The check simulates ``leech_dsc`` in four states, with the RTL and the
simulation models of the macro and the clock-gate cell, from the bench
``tests/xcheck/xcheck_tb.sv``.

Every input is driven. ``clk`` runs at 1.25 ns and ``link_clk`` at 2.5 ns.
``rst_n`` and ``link_rst_n`` fall from unknown at time 0 and are released
after 16 cycles of their own clocks. ``in_valid``, ``scan_en`` and
``test_mode`` are low and ``out_ready`` is high. The bench then reads the
outputs in the middle of each cycle, from the release of each reset until 50
link cycles after the link reset (51 link and 117 core cycles).

=============================================  =============  ===================
output                                         clock          must be known
=============================================  =============  ===================
``in_ready``, ``in_error``                     ``clk``        always
``out_valid``, ``out_cfg``, ``out_slice``,     ``link_clk``   always
``out_last``
``out_data``                                   ``link_clk``   while ``out_valid``
                                                              is high
=============================================  =============  ===================

The bench prints ``XCHECK PASS``, or ``XCHECK FAIL`` with the first unknown
output and its time, and ``scripts/xcheck.sh`` exits with 0 only on a pass.

Note that the resets must fall from unknown rather than start low. A reset
that starts low gives the reset synchronizers no falling edge, so their
outputs stay unknown until the second clock edge. Meanwhile a register without
reset takes the ``else`` branch of its reset and loads a known value, which
hides exactly the fault that the check looks for.

The bad input removes the reset of the input formatter's ready register
(``in_ready_q`` in ``in_format``) in a copy of the RTL. The check must then
fail on ``in_ready``.

The check sees only what reaches the outputs within the run. With no input
words, a gated register that misses its reset but drives no output in that
time passes. A copy of ``clock_gate`` without the reset term in its enable
passed the check, because the registers behind explicit clock gates (the
color history) reach no control output while the block is idle.

Scan shift test
---------------

The placed layout contains eight scan chains, stitched after the first global
placement. After the clock tree is built, each chain's run of core-clock flops
is put in the order of the flops' clock paths, so the routed chains differ from
the placed ones in order but not in length or polarity. Each runs from ``scan_in[i]`` to ``scan_out[i]`` through SDFH scan
flops, which give QN only and so invert, a lockup latch (DLL) where a chain
changes clock, and buffers or inverters from the placement repair. The test
writes a netlist from the placed DEF with ``scan_out`` kept as a port
(``tests/scan/scan_netlist.tcl``) and then runs ``scripts/scan_shift.py``.

The script first traces every chain back from ``scan_out[i]``. The trace
gives the chain's length in flops and its polarity, the parity of the flops
and inverters on it. It fails when a chain does not end at its own scan
input, or when a scan flop is on no intact chain.

The simulation runs the netlist with the kit's cell models for ASAP7 (the RVT
models renamed to the L and SL cells of the netlist) and the macro and
clock-gate models of the testbench, without timing. Both clocks run at 10 ns
in phase, ``scan_en`` and ``test_mode`` are high, and both resets are held
high. Each chain gets its own PRBS-31 sequence of 2 L + 64 bits, where L is
the longest chain, so every flop is loaded and the whole sequence leaves the
chain. ``scan_in`` changes and ``scan_out`` is read on the falling clock
edge. Bit k driven in cycle k must appear at ``scan_out[i]`` in cycle
k + length, inverted when the chain's polarity is odd. The bench prints
``SCAN FAIL`` with the chain and the first wrong cycle, and the script ends
with ``SCAN PASS`` or ``SCAN FAIL``.

The copies of the sequential cell models put 10 ps on the register outputs.
A flop behind a clock gate sees its clock a few delta cycles late in
zero-delay simulation, and without the delay it could take the new value of
the flop before it. The placed netlist also passed without the delay.

The bad input reconnects the scan input of the middle flop of chain 3 to the
output of the middle flop of chain 4, in a copy of the netlist
(``tests/scan/break_chain.py``). Against the chains of the intact netlist, the
trace and the simulation must both fail on chain 3, and on no other chain.

The same test runs on the routed netlist (``make scan-shift-final``, from the
final DEF). Run r05 gave, for the placed and the routed netlist alike:

=============================  ===========================================
netlist                        result
=============================  ===========================================
scan flops                     14,322
chains                         1,790 flops (six), 1,791 flops (chains 3
                               and 7, inverting)
lockup latches                 2, on chain 2, before and after the 165
                               ``link_clk`` flops
shift                          3,646 cycles, all chains pass
run time                       about 10 s for the placed netlist and 20 s
                               for the routed one, netlist included
=============================  ===========================================

The test is functional only. It shows the connections and the polarity of
each chain, not shift timing, which is left to static timing in the shift
mode.

Other checks
------------

The checks below came with the second closure and the kit update. Each also
runs on a bad input, which it must refuse.

==============================  ==============================================  ==========================================
target                          passes when                                     bad input
==============================  ==============================================  ==========================================
``make fifo-formal``            the link FIFO's reset handshake, its words      the FIFO of the frozen RTL (cb83fee), on
                                (no stale or repeated read, no unread word      which the handshake fails
                                overwritten) and its restart bounds are
                                proved (``tests/fifo/README.rst``)
``make reset-formal``           the reset synchronizer is proved, the FIFO      three broken synchronizers, a FIFO that
                                keeps its handshake when its always blocks      fails only with split sampling, and three
                                sample a reset at different edges, and each     copies of the top with the FIFO's resets
                                FIFO reset comes from one register of its       wired otherwise
                                side (``tests/reset/README.rst``)
``make equiv-final``            the routed netlist, of the block or the ECO,    the block's final netlist with the
                                is proved equal to the RTL with ``scan_en``     ``out_valid`` driver made an inverter
                                low (``tools/README.rst``)
``make mutant-proofs``          the proofs behind the equivalent mutants        the mutated hold path, no spacing
                                pass: ``kept_b[22]`` of the block, and of the   assumption, an input formatter whose
                                derivative ``push_count > 3`` stuck at 1 and    phase is held, a tighter queue bound, a
                                ``late_valid`` without reset while              late admission, a 12-cycle latency, a
                                ``test_mode`` is low                            one-edge reset, a first unit that opens
                                (``tests/mutants/README.rst``)                  no slice, and ``test_mode`` free
``make test-reset-bench``       the run ``tester_reset`` passes at both engine  a generated bench out of date with the
                                counts: eight one-edge core resets with         locked one, and ``late_valid`` without
                                ``test_mode`` high (``tests/test_reset``)       reset in one engine
``make shift-crossing``         the chain steps between the clocks, through     the shift constraints with hold cut
                                the lockup latches, meet setup at SS and hold   between the whole clocks: no hold path is
                                at FF in the shift mode                         found
``make kit-check``              the kit update's rules and layer values differ  unscaled and mis-scaled rules and layer
                                from the kit's by exactly the update's factors  values, a missing file, a short row, a
                                on exactly its layers, and the banned list is   banned list one short
                                what the Liberty files give
``make eco-checks``             the ECO's layout has no banned cell, its        the frozen layout (banned cells), a moved
                                macros and power grid equal the frozen          macro, a removed strap, SLVT over 25%, a
                                layout's, and SLVT is at most 25%               cut DEF
==============================  ==============================================  ==========================================

``make views`` ends with a check of the hand-off views of each design: every
file is there, the three SPEF files hold the same nets, and the clock-to-output
delay of every output falls from SS to TT to FF, which a fast model written
with the slow corner loaded would not show. It refuses a fast model copied
from the slow one and a missing SPEF.

``make hold-report`` is a report rather than a check: it classes the hold
buffers of the routed block by endpoint, path and clock pair, and fails only
when an input is missing.
