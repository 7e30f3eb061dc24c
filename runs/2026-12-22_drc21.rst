DRC draws on the release 2.1 layout
===================================

The sign-off's DRC reads a sample of 105 of the die's 522 windows in each draw, and ``--seed`` draws
others. Beside the sign-off's own draw in ``signoff10``, ten draws with the seeds 11 to 20 ran on the
release 2.1 GDS (final DEF c5892ec6), each with its own folder::

    signoff run signoff/frc_sampler.toml --only drc --seed N --out build/drc21_seedN

==========  ==========  ==========================================================
Seeds       Verdict     Time of each
==========  ==========  ==========================================================
11 to 13    PASS        620 to 633 s, three at once beside the sign-off
14 to 17    PASS        937 to 946 s, four at once beside the sign-off and hand-off
18 to 20    PASS        628 to 633 s, three at once
==========  ==========  ==========================================================

Every draw passed its three items with 0 judged markers. The report names how many windows a draw
read (105 of 522) but not which, so how many distinct windows the eleven draws read together is not
known from it: at most all 522, and at least 105. The markers in the rules that stock blocks also
break are noted by the sign-off and not judged (32,251 in seed 11). The windows that no draw read are
unchecked by the deck.
