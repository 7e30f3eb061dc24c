Fold of release 1.1 into the main line
======================================

Commit be12c83 applied both patches of release 1.1 to the main line: the size check to
``rtl/frc_sequencer.sv``, and the bench, model and cases to ``tb/``, ``model/``, ``tests/cases/``
and ``design.json``. The shift constraints of release 1.1, which time scan_en as a tester input,
took the place of the 1.0 ones. The specification's locked limits were copied, with the macro
adders of the IR run now 3.0 mW for a bank and 0.25 mW for a queue macro, and the open list moved
from ``signoff/pending`` to ``tb/pending``, which is empty.

Run on the folded tree, before any other change::

    signoff run signoff/frc_sampler.toml -j 8 --only lock,design,bench --out build/fold_check

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 13 s
    PASS  bench        16 of 16 items passed, 93 s

The lock check compared 48 locked files, the testbench and the cases of release 1.1 among them,
and found none missing or changed. ``make signoff`` now builds and signs off the main line alone.
The ECO machinery moved to ``mk/eco.mk`` and the hand-off views to ``mk/handoff.mk``.

Not run here: the layout. The first layout of the main line is that of the gated macro clocks
(``2026-12-22_gated1.rst``).
