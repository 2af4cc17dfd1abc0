Kit-update ECO
==============

The kit update that followed the first closure of leech_dsc bans every SLVT
flip-flop, the xp5 drive of XOR2 and XNOR2 and the ICGx1 clock gate in the R,
L and SL flavours, and raises wire capacitance by 8 % on M1 to M3 and by 5 %
on M4 to M7. The ECO brings the routed block of the base variant to the new
kit without placing it again. Banned cells are swapped for allowed cells of
the same function, timing is repaired on the routed block, and only the nets
whose pins changed or moved are routed again. Outline, rows, pins, power grid
and macros stay exactly as they are, and no signal wire reaches M8 or M9.

``make kit-update`` writes the kit's side into ``build/kit_update``: the
banned masters (``dont_use.txt``), the scaled ``set_layer_rc`` lines
(``layer_rc.tcl``) and the scaled extraction rules (``rcx_patterns.rules``).
Every estimate in the ECO uses the layer values and every extraction uses the
rules. The flow's own ``DONT_USE_CELLS`` stay in force beside the kit's list.

Running
-------

``make eco`` runs every step and writes
``build/eco/reports/eco_summary.txt``, with the figures before and after, the
changes, the run time and peak memory of each step and the checks. The target
fails if a check fails. Each step writes its own database, so a later run
starts again from the step whose inputs changed.

=============================  ===========================================  ===================================================
variable                       default                                      use
=============================  ===========================================  ===================================================
``ECO_START``                  ``build/flow/results/asap7/leech_dsc/base``  frozen start, read only
``ECO_KIT_DIR``                ``build/kit_update``                         the kit's files
``ECO_DIR``                    ``build/eco``                                every output of the ECO
``ECO_THREADS``                6                                            threads of each step
``ECO_SETUP_MARGIN``           15 ps                                        setup margin of each repair
``ECO_HOLD_MARGIN``            10 ps                                        hold margin of the repair on estimates
``ECO_EXTRACTED_HOLD_MARGIN``  0 ps                                         hold margin on extracted wires
``ECO_SLVT_MAX_PCT``           25                                           highest SLVT share of the cells
``ECO_ESTIMATE_REPAIR``        0                                            1 adds a repair on estimates before the first route
=============================  ===========================================  ===================================================

Steps
-----

Every step runs in the router with both corners' libraries, as the flow reads
them (``SLOW_LIB_FILES`` and ``FAST_LIB_FILES``), and the function-mode
constraints. The constraints are read once the parasitics are in place,
because the port budgets follow the mean clock arrival. Files are in
``build/eco`` unless the table says otherwise.

===============  ==================  ==================================  ==================================================
step             script              writes                              work
===============  ==================  ==================================  ==================================================
0_before         ``report.tcl``      ``start.spef``,                     the frozen start, extracted with the kit's rules,
                                     ``reports/before*.figures``         in both modes
1_swap           ``swap.tcl``        ``1_swap.odb``,                     swap of the banned cells, legalization of the
                                     ``start_cells.txt``                 wider ones, global routes of the changed nets
2_repair         ``repair.tcl``      ``2_repair.odb``                    repair on estimates, only where
                                                                         ``ECO_ESTIMATE_REPAIR`` is 1
3_route          ``route.tcl``       ``3_route.odb``,                    detailed route of the nets without wire, then
                                     ``3_route_fill.odb`` and ``.sdc``   fill and supplies
3_route_real     ``report.tcl``      ``3_route.spef``                    the first route, extracted
4_repair         ``repair.tcl``      ``4_repair.odb``                    repair on the extracted wires
5_route          ``route.tcl``       ``5_route.odb``,                    second detailed route, fill and supplies
                                     ``5_route_fill.odb`` and ``.sdc``
6_report, 6_gds  stock final stages  ``results/asap7/leech_dsc/eco/``    ``6_final.odb``, ``.def``, ``.v``, ``.spef`` and
                                                                         ``.gds``
7_after          ``report.tcl``      ``reports/after*.figures``          the ECO's figures and its changes against the start
===============  ==================  ==================================  ==================================================

Swap
~~~~

An SLVT flop takes its LVT twin, XOR2xp5 and XNOR2xp5 take the x1 drive of
their own flavour (0.648 um wide against 0.486 um), and ICGx1 takes ICGx2. A
banned cell without an allowed twin stops the step. Twins whose pins are
identical, the flops here, are swapped before the routing session opens,
because the session drops the wires of every net on a swapped cell. Their nets
keep their wires.

Fill is removed, and the wider cells are legalized with every other cell
locked, so only they take new sites. A wider cell mirrored in x (MY or R180)
keeps its origin at the swap, so its box has moved before legalization. Each
net on a reshaped or moved cell loses its wire, and the session gives it a new
global route.

Repair
~~~~~~

Each repair runs ``repair_design``, then setup repair where the worst slack is
under the margin, then hold repair. ``repair_design`` works with a slew and
capacitance margin of 20% (``ECO_SLEW_MARGIN``, ``ECO_CAP_MARGIN``), because
it judges a new buffer's net on an estimate. Without it, run r13's ECO ended
with a buffer that drove 31 fF of routed wire at 351 ps of slew against a
limit of 320 ps. Setup repair only sizes cells up, adds
buffers, clones gates and swaps like pins, so the logic stays as frozen. It
swaps no threshold, as in the flow. Resized, added and moved cells are
legalized with the lock, and every net whose members or pins changed loses
its wire. In the default order the repair runs on the first route's
extraction. The SLVT share is checked in the summary.

Routing
~~~~~~~

``route.tcl`` routes in detail what has no wire, reports the violations that
are left and the antenna count, fills the rows with the flow's fill cells and
connects the supplies. The constraints are written with the routed wires' port
budgets for the stock final stages. Where the router stops with DRT-1231 (a
pin without access point), the wires of the nets that it names are destroyed
and the route runs again, up to three times.

The final stages run as the stock flow's ``do-6_report`` and ``do-gds``, with
``FLOW_VARIANT=eco`` and ``eco/config.mk``, which sets
``LAYER_PARASITICS_FILE`` to the kit's layer values. The platform sets
``RCX_RULES`` after the design's file is read, so the kit's rules are given on
make's command line. ``build/eco/results/6_final.*`` link to the final files
for sign-off.

Checks
~~~~~~

The summary fails the ECO if a banned cell is left, if a route ends with
router violations, if setup or hold misses in either mode, if a slew,
capacitance or fanout limit is broken, or if the SLVT share exceeds
``ECO_SLVT_MAX_PCT``. It also fails if the final DEF's die area, rows, pins,
special nets or macro placements differ in any line from the start's, or if a
signal wire lies on M8 or M9.

Results
-------

The figures of this section are from the ECO on run r05's layout, the first
one it ran on. Those of release 1.1, run r15 (equal to release 1.0's run
r13), are in the kit-update cost note (``doc/kit_update.rst``) and
``runs/r15_release.rst``. The figures are
extracted with the kit's rules. Setup is at the slow corner
and hold at the fast corner, in ps, and the shift mode has its own
constraints.

==============================  ========  ========
figure                          before    after
==============================  ========  ========
banned cells                    5,834     0
function setup WNS              +19.3     +7.1
function hold WNS               +9.0      +10.6
shift setup WNS                 +889.9    +889.9
shift hold WNS                  +9.0      +10.6
max slew violations             3         0
standard cells                  117,839   117,856
cell area (um2)                 16,221    16,480
SLVT share                      11.4 %    11.4 %
leakage at SS (mW)              3.170     3.200
==============================  ========  ========

The frozen start under the new kit loses 10.9 ps of setup slack (from +30.2
on the base rules). The swaps cost another 29.6 ps, as the routed swap read
-10.3 ps at 46 endpoints.

================================  ========
change                            count
================================  ========
cells swapped                     5,834
cells resized                     64
cells added                       17
cells moved                       3,415
nets rerouted by the first route  13,266
nets rerouted by the second       214
router violations, each route     0
================================  ========

The 5,834 swaps were 3,011 XOR2xp5 and 2,432 XNOR2xp5 in L, 202 and 188 in
SL, and one DFFASRHQNx1 flop in SL. No ICGx1 was in the block. Of the moved
cells, 3,399 are the wider swaps and 16 come from the repair. The whole ECO
takes about four minutes on 6 threads, and no step needs more than 2.6 GB.

Order of repair and route
-------------------------

On estimates, the router's setup repair sizes cells across the whole block
rather than along the failing paths (RSZ-9969), and every resized cell costs a
reroute. The routes of an ECO lost what the estimates promised, so the default
order routes the swap as it is and repairs on the extracted wires, where the
repair changes only the cells of the failing paths. The three orders tried
gave:

=========================================  =======  =====  =============  ==========
order                                      resized  added  nets rerouted  setup WNS
=========================================  =======  =====  =============  ==========
route the swap, repair extracted, route    64       17     13,480         +7.1
repair on estimates (15 ps), route,        4,340    280    23,692         +1.6
repair extracted, route
repair on estimates (35 ps), route         6,750    149    28,022         -5.1
=========================================  =======  =====  =============  ==========

The repair on estimates read +21.5 ps after its first round and the route
then gave +0.8 ps. With downsizing allowed it resized 10,900 cells instead
of 4,600. ``ECO_ESTIMATE_REPAIR=1`` keeps that order for comparison.

A hold margin of 10 ps on extracted wires added 1,229 hold buffers for ends
that met hold by 9.5 ps or more, so the repair on extracted wires takes hold
only where it fails. The router still pads ends that it judges too narrow (17
buffers here).

Notes
-----

- The constraints place each port budget at the mean clock arrival. Read
  before the parasitics, they gave a hold figure at estimate of +4.2 ps
  against +14.8 ps once read after them.
- A repair that starts from a filled database finds no room for cells
  (DPL-0037), so each repair removes the fill first.
- The repair on extracted wires stopped at +15.0 ps in its own view, and the
  route of its 214 nets brought that to +7.1 ps.
- DRT-1231 did not occur in these runs. Its retry was tried on a log with
  made-up lines only.
- Not checked here: the whole sign-off of the ECO, equivalence of its netlist
  with the start, and drop on the power grid from real supply points (the
  stock final report reads 15.1 % on the start and 15.4 % on the ECO, from
  its own sources).
