Building and signing off
========================

Levels
------

The level of a build step is the make variable ``LEVEL``, ``leech_dsc`` by
default or ``leech_dsc_8k120``. Each level builds in its own folder
(``build/`` and ``build/leech_dsc_8k120/``), so both can stand side by side.
``leech_dsc_eco`` is built on the block's layout by ``make eco`` and has no
``LEVEL`` of its own.

A finished layout stands as long as the content of its inputs is unchanged:
the netlist, the flow scripts and settings, the constraints, and for the
derivative the kit update. A later ``make views`` or sign-off therefore leaves
its files alone.

Sign-off
--------

``make signoff`` builds and signs off the three levels one after another,
each with the project's checks of its routed layout, and fails if any of them
fails, after all have run. ``SIGNOFF_LEVELS`` limits it to some of them (for
example ``SIGNOFF_LEVELS=leech_dsc_8k120``), and ``SIGNOFF_ARGS=--record``
renews ``runs/signoff.csv``.

===================  ==========================================================
level                what ``make signoff`` runs
===================  ==========================================================
``leech_dsc``        the layout to GDS, ``signoff run signoff/leech_dsc.toml``,
                     and ``scan-shift-final``, ``final-checks``, ``xcheck``,
                     ``hold-report``, ``shift-crossing`` and ``equiv-final``,
                     the last two with their bad inputs
``leech_dsc_eco``    the kit update (``kit-update``, ``kit-check``), the ECO on
                     the block's layout (``make eco``),
                     ``signoff run signoff/leech_dsc_eco.toml``,
                     ``eco-checks`` with their bad inputs, and the scan shift,
                     final checks, shift crossing and routed-netlist
                     equivalence of the ECO's layout
``leech_dsc_8k120``  the derivative's synthesis and layout to GDS on the kit
                     update, ``signoff run signoff/leech_dsc_8k120.toml``, the
                     block's checks (the final checks with the derivative's
                     25% SLVT bar), the floorplan check on the routed DEF,
                     ``banned-cells`` (no banned master, SLVT share), the
                     review runs (``review-bench``, ``review-queue``) and the
                     test-mode reset bench (``test-reset-bench``), each with
                     its bad inputs
===================  ==========================================================

``make views`` writes the hand-off views of every level (GDS, LEF, Liberty
and SPEF at SS, TT and FF, each corner from a session of its own, netlists,
and SDC per mode) into ``build/flow/views``, ``build/eco/views`` and
``build/leech_dsc_8k120/flow/views``, and checks them.

CI
--

``make ci`` runs five lanes side by side. The prep lane writes the kit
update and then synthesizes the block and the derivative side by side; every
step of another lane that reads those files first waits for it
(``ci-wait-prep``), so that no lane reads a file that another is writing. The
function lane runs the sign-off command's function checks of the block (4
cores) and the ECO's early check, the function8k lane those of the derivative
(5 cores), the layout lane the block's placement (4 threads), its placed
checks and the derivative's early check, and the checks lane the project's own proofs and checks and the
derivative's review runs (2 cores). Each lane runs its steps in a row at a
fixed thread count, so that every result repeats and the whole stays within 15
cores. A lane runs all its steps even after one fails, and fails at its end.
Each step's output goes to ``build/ci/logs/LANE.STEP.log`` and its time to
``build/ci/times.txt``; the free memory and disk are sampled every 5 s into
``build/ci/resources.txt``, and the summary ends with the least of each and
the last lines of every failed step.

Every level gets the sign-off command's early check: the block on its placed
DEF, the ECO and the 8K120 derivative on their synthesized netlists. The
``place`` step stops on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply.

Other targets
-------------

``make model`` writes the cases, ``make bench`` runs the testbench through the
sign-off command and ``make bench-two`` runs it on the derivative. ``make
review-bench`` and ``make review-queue`` run the derivative's review runs,
``make mutant-proofs`` the proofs behind the equivalent mutants, ``make
test-reset-bench`` the test-mode reset bench, ``make top-trial`` the
top-level trial of the hand-off views, ``make top-channels`` the scan of the
abstract's channels and ``make top-merged-drc`` the design rule check of the
trial's top with the level's GDS in it (each with ``TRIAL_LEVEL``). ``make synth``, ``make place``, ``make
layout``, ``make eco``, ``make image``, ``make picture``, ``make
picture-routed``, ``make picture-floorplan`` and ``make picture-readme`` take
``LEVEL`` where it applies.
