Tester window in scan shift
===========================

The shift constraints timed every data port 1.5 ns from the shift edge but gave the inputs a
minimum input delay of 0, so shift hold on the inputs was checked as if the tester could drive
them right at the edge. The specification now states the tester's window under Test procedure
(inputs driven at 1.5 ns, outputs strobed at 3.5 ns, each within 0.25 ns), and the shift
constraints and the sign-off's shift port entry follow it. Every data input, scan_in included,
takes 1.25 to 1.75 ns, every output 1.25 to 1.75 ns counted back from the next edge, and scan_en
0 to 1.75 ns. The resets and scan_mode stay held by case analysis. This is a change of the
constraints alone, and the layout was not rebuilt.

The main line's release 3.0 layout (final DEF cb3a7428 with its GDS, database and netlist, and the
synthesized netlist) was copied into the working tree's build folder and judged with the new
constraints::

   signoff validate signoff/frc_sampler.toml
   signoff run signoff/frc_sampler.toml --only sdc,constrained,exceptions,slack -j 8 --out build/so_shift

   OPEN  slack        35 of 36 items passed, 76 s
           fail setup/func/SS: -0.021991 ns (at least 0), fill_tvalid to u_fill_port.ready$_DFF_P_/D; ...
   PASS  constrained  19 of 19 items passed, 304 s
   PASS  exceptions   3 of 3 items passed, 304 s
   PASS  sdc          21 of 21 items passed, 304 s

The one open item is func setup at SS on the fill inputs, which stands in ``tb/pending`` and is
the same as in `signoff12 <2026-12-22_signoff12.rst>`__. The func worst slacks equal that run's at
every corner.

Shift-mode slack
----------------

Worst slack in ps in the shift mode, before from the main line's sign-off record (signoff12) and
after from this run, on the same layout. An input's figures are those of the paths that start
at it, and scan_out's setup is that of its path from scan_en.

===================  ======  ==========  ==========  ==========
Figure               Corner  Before      After       Change
===================  ======  ==========  ==========  ==========
Hold from fill_*     SS      +23.7       +1273.7     +1250.0
\                    TT      +13.0       +1263.0     +1250.0
\                    FF      +1.6        +1251.6     +1250.0
Hold from scan_in*   SS      +38.5       +1288.5     +1250.0
\                    TT      +20.6       +1270.6     +1250.0
\                    FF      +10.5       +1260.5     +1250.0
Setup from fill_*    SS      +3257.0     +3007.0     -250.0
Setup at scan_out*   SS      +1575.0     +1075.0     -500.0
Hold at scan_out*    FF      +64.3       +1314.3     +1250.0
Worst shift hold     FF      +1.6        +7.5
===================  ======  ==========  ==========  ==========

The worst shift hold after the change is on the chains themselves (u_fill_port.entry_1[195] to
the scan input of entry_0[196] at FF). The path from scan_en to scan_out loses 250 ps from its
later switch and 250 ps from the earlier strobe, and keeps over a nanosecond at SS.

Hold cells that serve shift
---------------------------

The cells on each input's paths were counted in the final DEF by walking forward from every
fill_* and scan_in* pin through logic up to the registers, as ``make port-branches`` does, and
keeping the instances named hold followed by a number. This gives 332 on the fill inputs, the
figure of the release record, and 45 on the scan inputs. Hold repair numbers its cells in the
order that it places them, and the counts in the layout logs split the numbers into rounds:
hold4198 to hold5274 for the clock tree stage's func repair, hold5275 to hold5832 for its shift
repair, hold5908 to hold6675 for the ECO stage's func round and hold6676 to hold6776 for its
shift round. Every number of both shift rounds is still in the layout.

=============  =========  ===========  ======================  =====================
Inputs         In all     Func rounds  Clock tree shift round  ECO stage shift round
=============  =========  ===========  ======================  =====================
fill_*         332        246          0                       86
scan_in*       45         0            45                      0
=============  =========  ===========  ======================  =====================

The 45 cells on scan_in serve shift alone, because the func constraints check no hold from
scan_in. The 86 cells on the fill inputs were placed by the shift round, but they are not counted
as serving shift alone. The func constraints also give the fill inputs a minimum of 0 and the same
5 ps repair margin, and the sign-off reads the same worst hold from the fill inputs in func and in
shift at every corner (+1.6 ps at FF), so these cells lie on paths that func times alike. With the
window, the shift rounds of a new layout have no input to repair but scan_en, and the fill inputs
take whatever delay func asks for in the func rounds.

Not checked
-----------

The layout flow was not run with the new constraints, so the number of hold cells that a new
layout saves, at most the 45 on scan_in and whatever share of the 86 on the fill inputs func does
not need, is not measured. Only the four timing checks above were run, not the whole
sign-off. The integration figures still show the single tester delay of release 2.2, until
``make integration-figures`` is run on the next signed-off layout.
