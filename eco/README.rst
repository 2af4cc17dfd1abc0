Kit update
==========

A kit release that came after first closure changes the ASAP7 kit in two ways. It bans some
masters, and it raises the wire capacitance of the lower and middle routing layers. Wire
resistance, M8, M9 and the vias are unchanged. An ECO applies the release to the signed-off
layout. The project keeps no copy of the kit: the setup is written from the installed kit
into ``build/kit_update`` and is checked against it.

The factors per layer, the ban rules and the limits of the layout checks are given once, in
``eco/kit_update.toml``.

Banned masters
--------------

The masters are found by reading every Liberty file of the kit's NLDM folder (``*.lib`` and
``*.lib.gz``), never from a hand list.

============  ===========================================================  =======
Kind          Rule                                                         Masters
============  ===========================================================  =======
flop          every cell of the SL flavour with an ``ff`` or ``ff_bank``     26
              group (scan flops, flops with set or reset, multi-bit flops)
xor2          the smallest XOR2 drive of the R, L and SL flavours            3
xnor2         the smallest XNOR2 drive of the R, L and SL flavours           3
icg           the smallest drive among the cells with a
              ``clock_gating_integrated_cell`` attribute, per flavour        3
============  ===========================================================  =======

The smallest XOR2 and XNOR2 are ``xp5`` and the smallest clock gate is ``ICGx1``. SL latches
(``DHL``, ``DLL``) are not flip-flops and stay allowed, and the summary lists them.

Setup
-----

``make -f eco/kit.mk kit-update`` runs ``scripts/kit_update.py`` and writes these files:

========================  ============================================================
File                      Contents
========================  ============================================================
``dont_use.txt``          banned masters, one a line
``dont_use.mk``           the same list as the make variable ``KIT_DONT_USE``
``layer_rc.tcl``          the kit's ``setRC.tcl`` with the capacitance of each scaled
                          layer multiplied by its factor, followed by the M8 and M9
                          lines of the flow's own layer RC file
``rcx_patterns.rules``    the kit's OpenRCX rules with the capacitances of the scaled
                          layers multiplied by their factors
``kit_update.txt``        counts per kind and factors per layer
========================  ============================================================

The ``set_wire_rc -signal`` and ``-clock`` lines of ``setRC.tcl`` name no layer, so they are
kept as the kit gives them. The placement estimates that use them therefore do not see the
update, whereas global route and extraction do.

In the rules file, each row of a capacitance table (``OVER``, ``UNDER``, ``DIAGUNDER`` and
``OVER n UNDER m``) holds spacing, coupling, fringe and resistance. Coupling and fringe are
scaled in every table of a scaled layer. The wire's own layer decides, whatever its
neighbours are. The ``RESOVER`` tables hold spacings and resistance only and are copied
unchanged, as are the widths, spacings and counts. The kit has one rules file for every
corner, so one scaled file serves the slow and fast corners.

Checks of the setup
-------------------

``make -f eco/kit.mk kit-check`` runs ``scripts/check_kit_update.py``, which reads the kit
again by code of its own. It passes when:

* the rules file has the kit's structure line for line, every coupling and fringe value of a
  scaled layer is the kit's value times the layer's factor within a relative 1e-5, every
  other number is the kit's, and every scaled layer has at least one non-zero value scaled;
* ``layer_rc.tcl`` holds the kit's commands with scaled capacitance on exactly the scaled
  layers, plus the flow's M8 and M9 lines, and nothing else;
* ``dont_use.txt`` and ``dont_use.mk`` hold exactly the list that the Liberty query gives,
  with every kind non-empty.

A missing file or a line that cannot be parsed fails the check. ``make -f eco/kit.mk
kit-check-bad`` passes only if the check fails on each of: the kit's own rules, rules with
M3 scaled by 1.05, a missing rules file, rules with a short row, the kit's ``setRC.tcl``, a
layer RC file with M3 mis-scaled and a ban list one name short.

Checks of the ECO's layout
--------------------------

``make -f eco/kit.mk eco-checks`` runs ``scripts/eco_checks.py`` on the ECO's final DEF
(``build/eco/results/6_final.def``, or ``ECO_DEF=path``) and compares it with the frozen
layout (``build/flow/results/asap7/leech_dsc/base/6_final.def``).

===========  ===================================================================
Check        Passes when
===========  ===================================================================
banned       no component has a master of ``dont_use.txt``
macros       every macro has the frozen master, status, location and orientation,
             and no macro was added
grid         every wire and via of the power and ground special nets, on every
             layer, equals the frozen one (compared as sets of shapes with ``*``
             coordinates resolved), and the vias they use are defined alike
slvt         SL standard cells are at most 25% of all standard cells
===========  ===================================================================

The SLVT share counts components whose master ends in ``_ASAP7_75t_SL`` over components
with any kit flavour suffix, leaving out fill, decap and tap cells (masters starting with
``FILLER``, ``DECAP`` or ``TAPCELL``). Macros are the components without a kit flavour
suffix. A DEF without ``END DESIGN``, a component count that differs from its header or a
statement that cannot be parsed fails every check. Reading a 160 MB DEF takes about
4 seconds, and the NETS section is not read.

``make -f eco/kit.mk eco-checks-bad`` writes bad layouts from the frozen one into
``build/kit_update/bad`` and passes only if each check fails on its own bad input:

==========  ==========================================================
Check       Bad input
==========  ==========================================================
banned      the frozen layout (1 SL flop, 5,833 ``xp5`` XOR2 and XNOR2)
macros      one macro moved right by one site (54 nm)
grid        one M5 VDD strap removed
slvt        L cells renamed to SL up to 35%
any         the frozen DEF cut in half
==========  ==========================================================
