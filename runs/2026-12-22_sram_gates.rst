SRAM clock gates of release 2.1
===============================

In the release 2.1 layout (final DEF c5892ec6) the clock gates of banks A1 and B1 and of the queue
macros Q0 and Q1 stand 11 to 17 um from their macro's clock pin, although the clock tree stage
places every SRAM clock gate 0.5 um from the macro's edge beside the pin. This record finds the
step that moved them, from the databases of every stage of the release build and from replays of
the clock tree stage. No flow file was changed, and the fix is left to the next new layout.

Method
------

``scripts/sram_gate_places.tcl`` reads one database in the layout tool and writes a table with
one row per SRAM: the gate's cell, centre, placement status and group, its distance from the
macro's clock pin (centre to centre) and from the macro's box (nearest sides), both Manhattan, and
the place of the buffer that hangs it on its tap. It was run on floorplan.odb, place.odb,
placed.odb, cts.odb, route.odb and final.odb of the release build, and on the release 2.0 layout
(final DEF 4fca67a1) for comparison::

    GATE_DB=build/flow/cts.odb GATE_STAGE=cts GATE_TABLE=build/gates.txt $(LAYOUT_RUN) scripts/sram_gate_places.tcl

``scripts/sram_gate_replay.py`` writes a copy of ``flow/cts.tcl`` that writes the same rows after
each step of the stage, the cells near each gate, each gate's enable slack and every cell that the
setup repair moved. It stops on a step whose line it does not find exactly once, which it did on a
copy of the stage without the setup repair. The copy ran in the layout tool with the clock tree
stage's environment, 4 threads and a copy of the release placed.odb. Its cts.def has the release's
sha256 (05ee008c…), so the probes changed nothing.

Gates by stage
--------------

Distance of each gate from its macro's edge and from its clock pin, in um (edge / pin):

=============  =============  =============  =============  =============  =============  =============  =============  =============
Database       A0             B0             A1             B1             A2             B2             Q0             Q1
=============  =============  =============  =============  =============  =============  =============  =============  =============
floorplan      not placed
place          6.10 / 6.62    1.00 / 1.74    1.00 / 1.54    1.00 / 1.63    1.00 / 1.89    1.00 / 1.64    5.16 / 5.78    0.46 / 0.99
placed         6.06 / 6.68    1.13 / 2.29    1.15 / 2.03    1.15 / 1.76    1.15 / 2.30    1.13 / 1.75    5.14 / 5.90    1.13 / 1.66
cts            5.36 / 6.87    1.13 / 2.37    10.38 / 11.08  7.25 / 11.73   1.15 / 2.38    5.18 / 7.77    16.11 / 16.71  2.14 / 15.04
route          as cts
final          as cts
2.0 final      1.15 / 1.84    1.13 / 2.37    1.15 / 2.11    1.15 / 1.84    1.15 / 2.38    1.13 / 1.83    1.31 / 1.92    1.13 / 1.74
=============  =============  =============  =============  =============  =============  =============  =============  =============

Every move happens in the clock tree stage. The routing and ECO stages move no gate. The ECO
stage's tap passes only move A1's tap buffer. The gates of A0 and B2 moved too, to 5.4 and
5.2 um from their macro.

Within the clock tree stage (replay):

=============  =============  =============  =============  =============  =============  =============  =============  =============
After          A0             B0             A1             B1             A2             B2             Q0             Q1
=============  =============  =============  =============  =============  =============  =============  =============  =============
beside pin     0.50 / 1.08    0.50 / 1.08    0.50 / 1.08    0.50 / 1.08    0.50 / 1.08    0.50 / 1.08    0.50 / 1.09    0.50 / 1.08
slew repair    1.15 / 1.84    1.13 / 1.87    1.15 / 1.88    1.15 / 1.84    1.15 / 2.38    1.13 / 1.83    1.15 / 1.75    1.65 / 2.55
setup repair   5.36 / 6.87    1.13 / 2.37    11.74 / 12.73  7.25 / 11.73   1.15 / 2.38    5.18 / 7.77    16.11 / 16.71  2.14 / 15.04
hold repair    unchanged
regions back   unchanged
legalized      5.36 / 6.87    1.13 / 2.37    10.38 / 11.08  7.25 / 11.73   1.15 / 2.38    5.18 / 7.77    16.11 / 16.71  2.14 / 15.04
shift repair   unchanged
=============  =============  =============  =============  =============  =============  =============  =============  =============

Step and cause
--------------

The setup repair of the clock tree stage moved the gates. After the slew repair all eight stood
1.13 to 1.65 um from their macro. The setup repair then moved seven of them by 0.8 to 15.9 um
(A2's gate stayed). Legalization afterwards moved only A1's gate, 1.9 um down, and the shift
repair moved none.

Besides sizing and buffering, the layout tool's setup repair moves cells on its own (Tools guide,
section Cell moves in setup repair). Three further replays changed only the setup repair:

=================================  ================  ========  =======  =============  =============  ========
Setup repair of the stage          Gates from macro  Setup SS  Hold FF  Hold buffers,  SRAM advance   Joined
                                   (edge, um)                           func / shift                  cells
=================================  ================  ========  =======  =============  =============  ========
as in the flow (release)           1.13 to 16.11     +23.2 ps  +0.5 ps  626 / 111      30.3 to 46.4   238
without its cell moves             1.13 to 1.65      +24.1 ps  +0.6 ps  618 / 106      30.1 to 49.5   183
gates locked during the repair     1.13 to 1.65      +22.9 ps  +0.6 ps  612 / 107      30.1 to 49.4   238
gates under ``set_dont_touch``     1.13 to 33.58     +22.9 ps  +0.5 ps  643 / 183      30.3 to 44.0   252
=================================  ================  ========  =======  =============  =============  ========

(Flow estimates at the end of the clock tree stage. The advance is on the register mean, in ps.
Joined cells are the tree and repair cells joined to a channel.)

Without its cell moves, or with the gates locked, the repair leaves all eight gates beside their
pins, and legalization keeps them there. Marking the gates don't-touch does not keep them, and
Q0's gate then stood 33.6 um from its macro. The cells of the channel strips and the 12 cells of
island south1 were in place in both replays. With the gates locked, Q1's gate stands beside
south1. Crowding beside the pin, the cause named in ``tree2`` and in the specification (Clocking,
SRAM clocks), is therefore not what moved them.

The kind of move was not isolated, because the tool has no switch for each kind. The tool's count
of cells moved off sagging supply rails fell from 242 to 233 with the gates locked. Before the
setup repair the enables of the bank gates met setup with 129.2 to 319.4 ps, so no late path ran
through them, and the rail move is the likely one for the banks. The enables of the queue gates
were the design's worst ends (-53.8 and -55.5 ps), so a move along their late path is possible for
Q0 and Q1. With the gates locked, those enables still closed at +102.2 and +136.2 ps.

Release 2.0 ran the same repair, and its log counts 224 cells moved off the rails, yet its gates
stayed 1.13 to 1.31 um from their macro. From release 2.1 the channel regions are lifted for the
tree and its repairs, so the bank gates belong to no group while the setup repair runs. That
explains the banks, but not the queue macros, whose gates belong to no region in either release.
Why Q0's and Q1's gates moved in 2.1 and not in 2.0 was not found.

The moved gates now stand as follows. Q0's gate is across the queue channel, 2.8 um from Q1's
macro and beside island south1. Q1's gate stands on top of its own macro, 2.14 um above the top
edge and 12.0 um east of the pin edge. ``tree2`` gave 8.4 um for B1 and 12.0 um for Q1 by other
measures (B1 from the far side of the gate, Q1 along x only). The distance from the pin is the
clearer figure. Every enable still meets setup at SS with 168.8 ps or more in ``signoff10``.

For the next layout, the gates can be locked from the time they are placed beside their pins
until the repairs are done, and set back to placed for legalization. In the replay this kept them
1.13 to 1.65 um from their macro at equal timing (table above). The routing and ECO stages also
repair with the regions lifted, so the lock should hold through their repairs too, and the gate
table should be written for every stage. This was not built beyond the clock tree stage.

Lines from the logs
-------------------

Release build, clock tree stage (``build/flow/logs/cts.log``)::

    flow: 626 hold buffers, against a budget of 4000
    flow: 238 tree and repair cells joined to a channel
    flow: SRAM g_bank_pair\[1\].u_bank_pair.u_frame_a.u_macro clocked 34.3 ps ahead of the register mean
    flow: SRAM u_kernel_queue.g_macro\[0\].u_sram.u_macro clocked 35.4 ps ahead of the register mean

Gate table of the replay after the setup repair (its ``gates.txt``)::

    setup_repair g_bank_pair\[1\].u_bank_pair.u_frame_a.u_macro   ICGx4_ASAP7_75t_R   152.955  168.345  12.73  11.74 PLACED  -
    setup_repair u_kernel_queue.g_macro\[0\].u_sram.u_macro       ICGx4_ASAP7_75t_R    68.121   65.745  16.71  16.11 PLACED  -

Cells that the setup repair moved (its ``moved.txt``, from, to and distance in um)::

    setup_repair g_bank_pair\[1\].u_bank_pair.u_frame_a.u_clock_gate.u_cell   ICGx4_ASAP7_75t_R  143.154  166.590 ->  152.388  168.210  10.85
    setup_repair u_kernel_queue.g_macro\[0\].u_sram.u_clock_gate.u_cell       ICGx4_ASAP7_75t_R   52.596   65.610 ->   67.554   65.610  14.96

Next layout
-----------

J3, setup of the fill inputs
   The worst setup path at SS (+17.3 ps in ``signoff10``) runs from fill_tdata[208] through the
   port buffer (42.4 ps) and two HB3 cells (80.8 and 82.7 ps) into u_fill_port.entry_1[208].
   ``scripts/trace_paths.tcl`` on the sign-off's database gave the same slack. The fill band is
   the farthest from the clock pin. As ``trace`` found for release 2.0, its clock is early against
   the budgets' reference at SS and late at FF. At SS the capture clock is 280.3 ps against a
   reference of 333.2 ps, 52.9 ps early (69.2 ps in release 2.0). At FF it is 196.9 ps against
   163.3 ps, 33.6 ps late. The path holds at FF with +34.3 ps, and one HB3 less would leave
   about 1.6 ps, below the ECO stage's 10 ps hold margin. The worst fill input at FF
   (fill_tdata[239], one HB3) holds with +10.3 ps. The next layout should first try to clock the
   fill port's two gates (u_fill_port.u_gate_0 and u_gate_1) from an earlier tree net, so that the
   band's registers are about 10 ps less late at FF. Hold repair could then drop the second HB3,
   which costs about 80 ps at SS, while the earlier clock would cost about 20 ps of setup there. Both
   corners should be checked with ``scripts/trace_paths.tcl`` before the rest of the layout.

J4, hold at the SRAM inputs
   The worst hold at FF is +2.3 ps at bank A0's wd_in[40], from channel_data[40] through one
   inverter with no hold buffer (``signoff10``). The flow's extraction gives the same pin +10.4 ps
   (timed again on final.odb as the final stage times it), so the sign-off reads it 8.1 ps lower.
   In the sign-off the macro's clock pin arrives 6.3 ps later (172.4 against 166.1 ps), most of it
   in the ICGx4's delay into the pin (74.5 against 69.3 ps), and the data arrives 2.0 ps earlier
   (224.7 against 226.7 ps). ``signoff10`` gave the gap as 7.8 ps, worst end against worst end.
   The ECO stage repairs hold to a 10 ps margin, of which its settings expect
   the sign-off to take 2 to 5 ps and keep 5 ps for the chip's flat timing. At the SRAM inputs the
   gap takes more than 5 ps. The flow's worst SRAM input holds with +10.38 ps (Q0's wd_in[91]),
   just above the margin, so 2.3 ps are left at A0. The next layout should first try a hold
   margin of 14 ps at the SRAM data inputs alone (the gap plus the 5 ps kept). It should then count
   the SRAM-input hold buffers with ``make sram-hold`` (33 now, 325 allowed) and compare the gap at
   each macro at sign-off.

J2, the SRAM clock gates
   Lock the gates through the repairs, as above, and write the gate table after each stage.

Not checked
-----------

The replays cover the clock tree stage only, from the release placement, with 4 threads where
the release used 8. The probed replay gave the release's cts.def, but the three variants were
neither routed nor signed off, so their figures are the stage's placement estimates. The kind of
cell move that took each gate is inferred, not isolated. The release 2.0 tables were read from its
databases, and its clock tree stage was not replayed. For J3 and J4 the fill and SRAM paths were
timed again on the release's sign-off database and the flow's final database. The proposed first
tries were not built.
