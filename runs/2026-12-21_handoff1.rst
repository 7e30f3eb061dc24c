Hand-off views and their read-back
==================================

The hand-off views were built from the final database of the 47% outline at commit 189ab86 and read
back with::

    make handoff handoff-check integration-figures NUM_THREADS=4

The same call ran the layout stages again from the floorplan on, because commit 189ab86 changes the
grid settings. The final DEF that they wrote (sha256 59131ce7...) is the one read back here. The
hand-off targets took about 65 s on 4 threads after the layout. Every check passed at SS and FF, and
each check failed on its bad inputs. ``integration-figures`` stopped, because the sign-off report in
the build folder names the DEF before that commit::

    integration figures: cannot run: the sign-off report in build/signoff/frc_sampler was made on another final DEF

``doc/integration_figures.rst`` was then written by ``scripts/integration_figures.py`` with the same
arguments but ``--signoff`` set to a sign-off report of this DEF from another build folder (verdict
PASS, with the checkout's func and shift SDC).

======================  ==========  ==================================================
View                    Size        Read back by
======================  ==========  ==================================================
frc_sampler.gds         43.5 MB     KLayout
frc_sampler.lef         104 kB      KLayout, and the layout tool in the model netlist
frc_sampler.v           2.9 MB      the layout tool, with the kit's Liberty
frc_sampler_SS.lib      1.6 MB      the layout tool, in a netlist of one instance
frc_sampler_FF.lib      1.6 MB      the layout tool, in a netlist of one instance
frc_sampler_SS.spef     32.6 MB     the layout tool, into the netlist
frc_sampler_FF.spef     32.6 MB     the layout tool, into the netlist
frc_sampler.func.sdc    4.5 kB      copied
frc_sampler.shift.sdc   3.5 kB      copied
======================  ==========  ==================================================

First read-back on the 47% outline
----------------------------------

The first read-back ran at commit e4b17bc on the signed-off final DEF of the 47% outline (sha256
07eb2f85...). LEF and GDS passed, and the timing comparison failed::

    handoff timing: SS: FAIL axil_rready fall min: differs by +12.58 ps
    handoff timing: SS: FAIL fill_tdata[0] fall max: slews differ by 4.61 ps, beyond what the tolerance allows for
    handoff timing: SS: 2272 port timings compared, worst difference 12.58 ps (tolerance 2.0), 1958 failed  FAIL
    handoff timing: FF: 2272 port timings compared, worst difference 6.41 ps (tolerance 2.0), 1958 failed  FAIL

The hold arc of axil_rready came from the path through rebuffer1385 and the AO32 in front of
u_registers.rdata_q[0]. The model gave it 210.44 ps at its first table point, while the block's
worst path there is 195.52 ps. The layout tool times the inputs of a gate that carry one signal as
switching together unless told otherwise, and its model writer applied that to this path where its
path search did not. The sign-off's timer takes the inputs one at a time, and it ranks
u_registers.rvalid_q, not rdata_q[0], as the worst hold end of axil_rready. With the inputs timed
one at a time the model's arc from that path became 195.47 ps. ``flow/handoff.tcl`` now writes the
models that way, and ``flow/handoff_readback.tcl`` times both block and model that way.

Every other failure was a slew, on every port timed against core_clk and on kern_tvalid. With the
inputs timed one at a time, the timings agreed within 1.45 ps and 1956 comparisons still failed on
their slews. The block's report gave core_clk 52.0 ps where the model's gave 47.4 ps. On this layout
core_clk carries 9.0 fF of wire from its pin to clkbuf_0_core_clk, and kern_tvalid about 11 fF to
rebuffer1780, where the 42% outline had 0.24 and 0.16 fF. The block's report takes the BUFx4's slew
at its output into that resistive wire, and the model's report takes it into the lumped pin
capacitance, which is also what the model's tables are indexed by.
These are different quantities on a long port wire, so the check compared the wrong figure. Giving
the block's ports the model's slews as ramps made kern_tvalid's setup differ by 2.27 ps, because the
BUFx4 reaches the first cell sooner through the wire than such a ramp does. The read-back now checks
that each input's pin capacitance in the model equals the load of the block's port net, wire and
pins, within 0.01 fF, and it reports the slew gap without failing on it. All 538 inputs agree within
0.0001 fF at both corners.

Run directly on the views of e4b17bc's DEF, with the models written again, the changed read-back
passed with a worst difference of 1.45 ps at SS and 0.65 ps at FF, and its self-test failed every
bad input.

Timing models
-------------

Each model was timed in a netlist of one instance, and the block from the hand-off netlist and SPEF,
both with the func SDC and its BUFx4 drivers and 4 fF loads. Setup and hold at inputs and
clock-to-output at outputs are taken from the port and the clock pin. On the final DEF:

======  ===============  ========  =====================
Corner  Arc              Compared  Model less block (ps)
======  ===============  ========  =====================
SS      Setup            970       -0.36 to +0.07
SS      Hold             970       +0.02 to +0.57
SS      Clock to output  332       -0.23 to +1.39
FF      Setup            970       -0.32 to +0.04
FF      Hold             970       +0.01 to +0.39
FF      Clock to output  332       -0.11 to +0.58
======  ===============  ========  =====================

======  ==========================  ===============================  ==============
Corner  Read-back                   Worst difference (ps)            Failed
======  ==========================  ===============================  ==============
SS      first, e4b17bc              12.58 (axil_rready hold)         1958 of 2272
SS      final, 189ab86              1.39 (out_tdata[32] late)        0 of 2272
FF      first, e4b17bc              6.41 (axil_rready hold)          1958 of 2272
FF      final, 189ab86              0.58 (out_tuser[0] late)         0 of 2272
======  ==========================  ===============================  ==============

The tolerance stays 2 ps. It was measured again at SS on the late clock-to-output of out_tdata[38]
on e4b17bc's DEF, with ramps at core_clk for the table's own clock slews. At the table's clock slews
and loads the model stands up to 0.71 ps above the block. Linear interpolation adds 0.18 ps in load
at 4 fF (points 1.39 and 5.76 fF) and takes off 0.37 ps in clock slew at 49.4 ps (points 40 and
80 ps). The BUFx4 brings the block's clock through core_clk's port wire 0.97 ps sooner than a ramp of
its lumped slew. With the SDC's derates these add up to 1.45 ps. The capacitance bound of 0.01 fF
moves the BUFx4's slew by 0.04 ps at 3.4 ps a fF near core_clk's 11 fF.

Netlist and SPEF
----------------

The netlist linked at both corners with every master in the kit's Liberty or the SRAMs', 22,737
instances against 22,737 components of the final DEF without decap, fill and tap cells. The SPEF left
out no loaded net, and 218 drivers without a load. The 16 chains traced in the netlist equal the
flow's listing, 134 to 264 flops.

Release checkout
----------------

After the release run (runs/2026-12-21_release1.rst), ``make handoff handoff-check
integration-figures NUM_THREADS=4`` ran in the same clean clone of commit a419d46, on its own
sign-off report, in 61 s. Both read-backs passed (worst 1.39 ps at SS and 0.58 ps at FF, 0 of 2,272
comparisons failed at each corner), every bad input failed, and the regenerated
``doc/integration_figures.rst`` equals the committed one byte for byte.

Not checked
-----------

* The comparison counts from the pins, so the driving cell's own delay is not compared. A BUFx4
  takes 2.4 ps (early) to 3.0 ps (late) longer into the model's lumped core_clk pin than into the
  block's port wire, at SS and at FF, and 1.7 to 2.0 ps longer at kern_tvalid at SS. A chip timed
  with the models sees core_clk that much later, which is optimistic for input setup and output
  hold. The integration notes say so.
* The TT corner and the shift mode have no timing model, and the models' clock tree path arcs, pin
  limits and power were not compared.
* The hand-off GDS was not run through DRC or LVS. It differs from the layout stream's GDS only by
  the SRAM abstracts, which lie on pin, label, blockage and boundary layers.
* The SPEF was not compared with the sign-off's own extraction.
