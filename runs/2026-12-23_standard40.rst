Standard part after the part switch
===================================

Release 4.0 moves the settings into a folder per part, reads them strictly, splits the sign-off
configuration into the parts' files and one shared include, and adds two compact-only settings
to shared scripts (the SRAM clock gates stood on their sites first, in the clock tree stage, and
the SRAM tap buffer, a setting of every part). The standard part must keep release 3.1's layout.
Its flow was run from the committed sources in a build folder whose stamps no longer matched, so
that every stage ran again:

::

    make gds NUM_THREADS=4 LONG_THREADS=8

Once on the part switch alone (branch commit 974d1ed, in a build folder of its own) and once on
commit af5964d, with every release 4.0 flow change, in the main build folder:

==============  ========  ==========  ==========  ==============
DEF             3.1       974d1ed     af5964d     Equal
==============  ========  ==========  ==========  ==============
floorplan       7b2f0896  7b2f0896    7b2f0896    yes
placed          6d11efd0  6d11efd0    6d11efd0    yes
final           fdf8fda6  fdf8fda6    fdf8fda6    yes
==============  ========  ==========  ==========  ==============

The standard settings folder holds today's values. Its settings differ from the compact part's
in the core size, the queue pair's height in its band, the SRAM tap buffer (BUFx8 here, BUFx12
there), ``sram_gate_sites_first`` (0 here, 1 there) and the floorplan check's targets (47% +-
1.5% and 1.6 +- 0.05 to 1 here). On the 974d1ed build ``make checks`` passed, the floorplan
check with 28 items passed at 47.7% and 1.601, and ``signoff run signoff/frc_sampler.toml --only
design,placement`` passed (the worktree had no lock beside it, so the lock item was not judged
there). The standard part was signed off again in the clean-checkout release run (``release8``).
