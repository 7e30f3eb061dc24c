=============================
Futtsu-FRC sampler user guide
=============================

``frc_sampler`` is the frame-interpolation sampler of a 4K TV picture
processor. For every output pixel it takes one kernel beat from the NPU, reads
a window of each of the two neighbor frames at the pixel's offset position from
six on-chip SRAM banks, filters each window separably and blends the two
results into one 10-bit pixel, at one pixel every two cycles. The block is one
flat layout on ASAP7 with eight SRAM macros. core_clk runs at 1.2 GHz (833 ps),
and the AXI4-Lite registers run on cfg_clk at half that rate.

Since release 4.0 the block comes in two parts from the same RTL, testbench,
constraints and flow. The standard part, ``frc_sampler``, is laid out on a die
of 283.9 by 179.0 um (run `signoff17`_). The compact part,
``frc_sampler_compact``, is the same design on a die of the same width and
157.1 um height (44,617 um², run `signoff18`_), for a slot of at most
157.4 um. Release 5.0 laid out both parts anew with the ports' frame-start
rule, and release 5.1 lays them out again with the kernel port's mend and a
closing stage for the fill inputs. Release 2.2 remains the 1.0625 GHz (941 ps) part, and
``make release-2.2`` rebuilds it from its commit.

.. figure:: parts.png
   :width: 100%
   :alt: Routed layouts of the standard part and the compact part

   Routed layouts of the standard part (left) and the compact part (right), at
   one scale

``make picture`` draws a part's picture from its final DEF, and
``make parts-picture`` puts both side by side in the picture above.


What you need
=============

You need the project's sign-off command ``signoff``, whose SIGNOFF PASS alone
signs a layout off, and the open tools OpenROAD, Yosys, KLayout, Verilator,
Icarus Verilog and Python 3, with make, patch, bc and Tcl. The ASAP7 platform
must be installed under ``$FLOW_HOME`` (the flow reads
``$FLOW_HOME/platforms/asap7``). The synthesis, layout, simulation and
equivalence tools, their versions and the step each one runs are listed in the
`Tools <../tools/README.rst>`_ notes in ``tools/``.

Build results go to ``build/``, and those of the compact part to
``build/compact/``. Within a part's folder the layout stages write to
``flow/`` and the sign-off to ``signoff/``.


Testing
=======

The test command is ``bash tests/run.sh``. CI (``.ci/run``) calls it from an
empty home and a fresh build folder, after installing make, Python 3,
patch, bc, Tcl, docutils and Verilator where they are missing. CI stops before
the tests when one of these, the sign-off command, OpenROAD, Yosys or KLayout
is still missing.

The test command runs the steps below in this order and goes on when one
fails. Each step's log is written to ``build/ci/STEP.log``, and the last 30
lines of a failed step are printed. The run ends with the failed steps and a
line ``N passed, N failed``, and it fails when any step does. The steps
``function``, ``early`` and ``early-compact`` pass only when the sign-off
exits 0 and prints a verdict of SIGNOFF PASS, OPEN or PARTIAL.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Step
     - Command
     - What it checks
   * - ``model``
     - ``python3 -m model.test_model``
     - Self-test of the reference model
   * - ``cases``
     - ``python3 -m model.gen_cases --check``
     - The committed cases against a fresh run of the case generator
   * - ``rtl-points``
     - ``python3 scripts/rtl_points.py --selftest``
     - Self-test of the report of the RTL check's compare points
   * - ``docs``
     - ``make docs``
     - The documents render without warnings
   * - ``function``
     - ``signoff run signoff/frc_sampler.toml -j 8 --only
       lock,design,bench,coverage,mutants``
     - The sign-off's lock, design, bench, coverage and mutants checks
   * - ``bench-runs``
     - ``make bench-sim NUM_THREADS=8``
     - The testbench's twelve runs in the project's simulator
   * - ``bench-sim``
     - ``make bench-sim-selftest``
     - Self-test of the check of those runs
   * - ``fourstate``
     - ``make check-fourstate``
     - Four-state reset check of the RTL
   * - ``settings``
     - ``make settings-selftest``
     - Self-test of both settings readers
   * - ``place``
     - ``make place``
     - The standard part's flow through global placement, scan stitching
       and placed timing
   * - ``equiv``
     - ``make equiv``
     - Equivalence of the placed netlist with the RTL
   * - ``early``
     - ``make early``
     - Early sign-off on the placed DEF
   * - ``floorplan``
     - ``make check-floorplan``
     - Floorplan and scan check
   * - ``place-compact``, ``equiv-compact``, ``early-compact``,
       ``floorplan-compact``
     - The four commands above with ``PART=compact``
     - The same steps on the compact part


Signing off
===========

``make signoff`` is the project's sign-off. From a clean checkout it builds
both parts, first the standard part ``frc_sampler`` in ``build/`` and then the
compact part ``frc_sampler_compact`` in ``build/compact/``, each from synthesis
to GDS. For each part it runs the sign-off with the part's own configuration
and locked limits, and then the part's own checks (``make checks`` and the
macro power check). A check that fails does not stop the ones after it.

The parts run one after the other, not side by side. Each part keeps the thread
counts that its released DEF was built with (NUM_THREADS=4 and LONG_THREADS=8,
with SIGNOFF_JOBS=8 for the sign-off). Two parts side by side would need 16
threads in their long stages (clock tree, routing and ECO), which is more than
the 15 cores of the build machine.

Each part's verdict line (``SIGNOFF PASS NAME ...`` or ``SIGNOFF FAIL NAME
...``) is printed when its sign-off ends. After the last part, the verdict
lines of both are printed again, followed by a last line that names both::

    make: verdicts of frc_sampler frc_sampler_compact
    SIGNOFF PASS frc_sampler: ...
    SIGNOFF PASS frc_sampler_compact: ...
    make: sign-off passed for frc_sampler and frc_sampler_compact

The target fails when either part fails, and the last line then reads
``make: sign-off failed for NAMES; passed for NAMES`` (for example ``make:
sign-off failed for frc_sampler_compact; passed for frc_sampler``). A part
whose log holds no verdict line fails the target too, with ``make: no verdict
line for NAME``. Each part's log is removed before the part runs, so that no
verdict of an earlier run is shown.

A part's log is ``signoff/NAME.log`` in its build folder
(``build/signoff/frc_sampler.log`` for the standard part), and its sign-off
reports are in ``signoff/NAME/`` beside it.

SIGNOFF_FLAGS reaches both parts. Use ``SIGNOFF_FLAGS=--release`` for the
release bars, which allow nothing open, and ``SIGNOFF_FLAGS=--record`` to renew
each part's figures in ``runs/signoff.csv``.

To sign off one part alone, give its name in PART::

    make signoff-part PART=compact
    make signoff PART=compact

``make signoff-part`` builds and signs off the part in PART (``standard`` by
default) and ends with ``make: sign-off passed for NAME`` or ``make: sign-off
failed``. PART given on the command line makes ``make signoff`` sign off that
part alone, with the summary lines above. SIGNOFF_PARTS lists the parts that
``make signoff`` runs (``standard compact`` by default). BUILD on the command
line is the folder of one part, so ``make signoff`` refuses it unless PART is
given too.


Commands
========

A command that builds or checks a part acts on the standard part unless you
give ``PART=compact`` (see `Parts`_).

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Command
     - What it does
   * - ``make place``
     - Synthesis, floorplan, global placement, scan stitching and placed
       timing
   * - ``make layout``
     - Clock tree, routing, ECO, the closing stage of the fill inputs and the
       GDS of the main line's layout in
       ``build/flow/`` (``build/compact/flow/`` for the compact part)
   * - ``make signoff``
     - Both parts from a clean checkout, one after the other: synthesis, the
       layout to GDS, the sign-off run and the own checks of each part
       (``SIGNOFF_FLAGS=--release`` for the release bars, ``--record`` to
       renew ``runs/signoff.csv``, for both parts). ``PART`` on the command
       line signs off that part alone.
   * - ``make signoff-part``
     - The same for the one part in ``PART``
   * - ``make checks``
     - The own checks of the final layout: four-state reset, scan shift with
       the macro clock check, SLVT, clock trees, SRAM clock gates, floorplan,
       spares, gated share, power run and every self-test
   * - ``make power-run``
     - Gate-level power of a layout (``POWER_LAYOUT``) in the workload's
       steady state and an idle stretch, with the macro clock checks.
       ``POWER_MODE=measure`` measures a layout without macro clock gates,
       ``POWER_REFERENCE`` gives the saving against another run, and
       ``POWER_BOUNDS`` judges each class of cells against its bound.
   * - ``make check-spares``
     - The spare islands of the final layout, with their mix and ties, and the
       distance from every logic cell to the nearest island (at most 40 um)
   * - ``make sram-hold``
     - Hold buffers in front of the SRAM inputs of a layout
       (``SRAM_HOLD_LAYOUT``), and the hold slack of each SRAM input at FF on
       the flow's extraction in ``build/sram_hold/``
   * - ``make sram-hold-gap``
     - The hold slack of each SRAM input at FF in the flow against the
       sign-off's (``make sram-hold``, then ``make signoff-slack``), failing
       where the gap exceeds the SRAM hold margin less the 5 ps kept for the
       chip
   * - ``make port-branches``
     - The arrival of each port's registers against the register mean at SS,
       TT and FF, the hold cells on each port's inputs and the port slacks
       (``PORT_DB``, by default the clock tree stage's database)
   * - ``make hold-classes``
     - The hold buffers of the final layout in ``$(FLOW_BUILD)`` by class
       (port group, SRAM input, register to register by launch and capture
       unit), and the clock arrivals at the registers on either side of the
       register-to-register ones at FF and SS, in
       ``reports/hold_classes.txt``
   * - ``make release-2.2`` and the other release targets
     - See `Rebuilding a release`_
   * - ``make sram-gates``
     - The distance of each SRAM clock gate from its macro's clock pin in
       ``build/flow/reports/sram_gates.txt``, failing beyond 3 um
       (``SRAM_GATES_DB`` for another database than the final one)
   * - ``make handoff``, ``make handoff-check``
     - The views for chip integration in ``build/handoff/``, and their
       read-back against the block, its sign-off and release 1.1's LEF (for
       the compact part its width, pin edges, layers and order)
   * - ``make integration-figures``
     - Writes the layout's figures into ``doc/integration_figures.rst``
       (``doc/integration_figures_compact.rst`` for the compact part), with
       the spares in use and left (``INTEGRATION_USED_SPARES`` for a changed
       layout)
   * - ``make eco-change``
     - A functional ECO on the routed layout from the patches
       ``eco/$(ECO)_*.patch`` (see Functional ECO in ``flow/eco_change/``)
   * - ``make metal-change``
     - Applies the pin reconnections of a metal-only change (``METAL_PATCH``)
       to a copy of a routed layout (``METAL_BASE``) in ``METAL_OUT``, with no
       cell added, removed, moved or resized. ``make metal-change-config``
       writes its sign-off configuration from
       ``signoff/metal_template.toml.in``.
   * - ``make bench-sim``, ``make eco-change-bench-sim``
     - The testbench's runs in the project's simulator, from the main line's
       sources or from the patched copy of a change (``ECO``), with ``make
       bench-sim-selftest`` for the check's bad inputs
   * - ``make fill-window``
     - Each fill end's slack, hold cells and clock against the reference
       register of a layout (``WINDOW_LAYOUT``) per corner and mode, on the
       sign-off's parasitics and the flow's extraction, and their summary by
       class in ``build/window/summary.txt``
   * - ``make congestion``
     - Global route of the placed design without repair, to judge a
       floorplan: crowded places, each region's track use by layer, the nets
       across the queue columns, a map of M2 and M4 use and where each unit
       stands, in ``reports/congestion/``
   * - ``make input-hold``
     - Each input group's hold in both modes at SS and FF, with the SDC's
       driving cells and without them as the timing models are written, on
       the hand-off views of both parts (``make handoff`` of each first), in
       ``doc/integration_input_hold.rst``. ``make model-hold`` runs the
       sessions of one part.
   * - ``make rtl-points``
     - The sign-off RTL check's compare points of a part, proved or left to
       random cycles, by register family
   * - ``make two-parts``
     - Both parts' hand-off LEF and Liberty read into one session and both GDS
       merged, failing unless they stay two cells
   * - ``make settings-selftest``
     - Both settings readers on the bad inputs in ``tests/settings/`` and on
       both parts' folders
   * - ``make parts-picture``
     - The picture of both parts at one scale in ``doc/parts.png``
   * - ``make docs``
     - Renders the documents in ``doc/``, with warnings as errors
   * - ``python3 -m model.test_model``
     - The reference model's self-test


Parts
=====

The block comes in two parts with the same RTL, testbench, constraints and
flow scripts. Their settings differ in the core's height, the queue pair's
height in the south band, the buffer at each SRAM clock tap (BUFx8 on the
standard part, BUFx12 on the compact part, whose taps are about 170 um from
the SRAMs), whether the SRAM clock gates are placed on their sites before the
other cells are legalized, and the floorplan check's outline targets. The make
variable ``PART`` chooses the part. ``standard`` is the default, so every
command builds the standard part unless you give ``PART=compact``.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * -
     - ``PART=standard``
     - ``PART=compact``
   * - Part name (configuration, record, hand-off cell)
     - ``frc_sampler``
     - ``frc_sampler_compact``
   * - Core, die
     - 279.612 x 174.690 um, 283.932 x 179.010 um
     - 279.612 x 152.82 um, 283.932 x 157.14 um (566 rows)
   * - Settings
     - ``flow/settings/standard/``
     - ``flow/settings/compact/``
   * - Sign-off configuration
     - ``signoff/frc_sampler.toml``
     - ``signoff/frc_sampler_compact.toml``
   * - Build folder
     - ``build/``
     - ``build/compact/``

For example, ``make signoff PART=compact`` synthesizes in ``build/compact/``,
lays out the compact part and signs it off with its own configuration and
checks. Each settings folder is complete, and the stages read no other. The
two configurations share ``signoff/frc_sampler_shared.toml`` and include their
own locked limits. The floorplan check reads its outline targets from the
part's ``checks.tcl`` and keys its rows of ``signoff/pending`` by the part's
name (for example ``frc_sampler_compact.floorplan_utilization``), so that a
row of one part does not affect the other.

Settings files hold only comments, blank lines and plain assignments
``set NAME VALUE``, with one braced or plain word as the value. The flow reads
them with ``read_settings`` in ``flow/read_settings.tcl`` from the folder in
``FLOW_SETTINGS``, and the scripts read them with
``scripts/flow_settings.py``. Both stop with the file and line on anything
else, and ``make settings-selftest`` shows both failing on the bad inputs in
``tests/settings/``.


Rebuilding a release
====================

Each release can be rebuilt and signed off from its release commit. The
target exports the commit with ``git archive`` into ``build/release-X/src``
and runs that commit's own ``make signoff SIGNOFF_FLAGS=--release`` there,
with the thread counts of the calling make. NUM_THREADS, LONG_THREADS and
SIGNOFF_JOBS are 4, 8 and 8 unless you give others on the command line (run
`rebuild11`_ gave ``NUM_THREADS=4 LONG_THREADS=4 SIGNOFF_JOBS=4``). BUILD,
PART and SIGNOFF_PARTS of the calling make are kept out of the release's make. The export does not stand beside the lock, so its
lock check is not applicable.

A release with parts (release 4.0) is signed off one part after the other,
each by the release's own make with ``PART=standard`` and then
``PART=compact``, into one log ``build/release-X/signoff.log``. The target then
prints the verdict lines and the sha256 of each final DEF of the export. For
release 2.2 and later it compares these DEFs with the released ones (for
release 4.0 the DEFs of both parts). Where the release notes give only the
first digits of a DEF, only those are compared. The target fails when the
release's sign-off fails, or when a DEF is missing or differs.

.. list-table::
   :header-rows: 1
   :widths: 17 11 72

   * - Command
     - Commit
     - Last rebuild
   * - ``make release-1.0``
     - ``a419d46``
     - Not run. Its sign-off runs with 8 jobs whatever ``SIGNOFF_JOBS`` says.
   * - ``make release-1.1``
     - ``f3a5529``
     - SIGNOFF PASS for both configurations, DEFs 59131ce7 and d6711c39 as
       released (run `rebuild11`_)
   * - ``make release-2.0``
     - ``3dc5f25``
     - SIGNOFF PASS, DEF 4fca67a1 as released (run `rebuild20`_)
   * - ``make release-2.1``
     - ``f1f4201``
     - SIGNOFF PASS, DEF c5892ec6 as released (run `rebuild21`_)
   * - ``make release-2.2``
     - ``a5a86a1``
     - SIGNOFF PASS for frc_sampler_eco2, DEFs c5892ec6 (2.1 base) and
       af9faee4 as released, both compared by the target (run `rebuild22b`_)
   * - ``make release-3.0``
     - ``9d2a46b``
     - Not run. Release 3.0 was never signed off, because its sign-off missed
       setup at SS by 22.0 ps, and the target fails as the release did. It
       compares the final DEF with cb3a7428, the first eight digits that the
       release notes give. In a fresh clone of the commit beside the lock, the
       commit's own ``make signoff SIGNOFF_FLAGS=--release`` gave SIGNOFF FAIL
       frc_sampler on setup at SS with DEF cb3a7428, and its own clock tree
       check failed as well (run `release6`_).
   * - ``make release-3.1``
     - ``ba41836``
     - Not run. A fresh clone of the commit gave SIGNOFF PASS frc_sampler
       with DEF fdf8fda6 (run `release7`_). The main line's standard build
       of release 4.1 gave the same DEF (runs `standard40`_ and `release9`_).
   * - ``make release-4.0``
     - ``e148408``
     - SIGNOFF PASS for both parts, DEFs fdf8fda6 and 071a731c as
       released, both compared by the target (run `rebuild40`_). Two fresh
       clones of the commit beside the lock had given the same (run
       `release8`_), and the main line's build of both parts at release 4.1
       gave both DEFs (run `release9`_).


Contents
========

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Path
     - Contents
   * - ``rtl/``
     - SystemVerilog of the block, one module per file
   * - ``models/``
     - Simulation models of the two SRAM macros
   * - ``model/``
     - Bit-exact Python reference model and the case generator
   * - ``tb/``
     - Self-checking testbench of release 2.2, locked (twelve runs), and the
       open list ``tb/pending``
   * - ``tests/``
     - The test command ``run.sh``, generated cases (locked), the sign-off's
       fault patches, benches of the own checks, the power run's benches and
       bounds, the hand-off reference LEF of release 1.1 and the checks' bad
       inputs
   * - ``constraints/``
     - SDC of the func and shift modes
   * - ``flow/``
     - Floorplan, grid, placement, scan, spare islands, clock tree, routing,
       ECO, closing and GDS stages, hand-off views, the metal-only change, in
       ``eco_change/`` the functional ECO and in ``settings/`` the settings of
       each part
   * - ``mk/``
     - Make fragments of the hand-off views, the ECO, the metal-only change,
       the power run, the fill window, the simulator runs of the bench and the
       release rebuilds
   * - ``scripts/``
     - The project's own checks, the power run, the changed-cone and
       design-description scripts of the ECO, and the patch check of the
       metal-only change
   * - ``signoff/``
     - Sign-off configurations of both parts with their shared include, the
       specification's limits and the templates of the configurations of an
       ECO and of a metal-only change
   * - ``doc/``
     - Specification, interface, integration notes, design review, release
       notes, this user guide and layout pictures
   * - ``runs/``
     - Table and records of the layout runs, and ``signoff.csv``
   * - ``tools/``
     - Everything that names a particular tool

.. _signoff13: ../runs/2026-12-23_signoff13.rst
.. _signoff14: ../runs/2026-12-23_signoff14.rst
.. _rebuild11: ../runs/2026-12-22_rebuild11.rst
.. _rebuild20: ../runs/2026-12-22_rebuild20.rst
.. _rebuild21: ../runs/2026-12-22_rebuild21.rst
.. _rebuild22b: ../runs/2026-12-22_rebuild22b.rst
.. _release6: ../runs/2026-12-22_release6.rst
.. _release7: ../runs/2026-12-23_release7.rst
.. _release8: ../runs/2026-12-23_release8.rst
.. _release9: ../runs/2026-12-23_release9.rst
.. _rebuild40: ../runs/2026-12-23_rebuild40.rst
.. _standard40: ../runs/2026-12-23_standard40.rst
.. _signoff17: ../runs/2026-12-24_signoff17.rst
.. _signoff18: ../runs/2026-12-24_signoff18.rst
