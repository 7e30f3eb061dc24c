Starting utilization, fourth floorplan
======================================

The third floorplan (pairs 1 and 2 back to back, see its record) reached 47.0% and routed, and
failed sign-off only on shift-mode hold at three paths from scan inputs to chain heads. The ECO's
shift-mode hold repair of that run added buffers that sign-off did not see at those endpoints.
Its database was not kept, so the same path was read again on the signed-off layout, once in the
router's session as the ECO sets it up and once in sign-off's shift-mode timing at SS. The mode,
corner, constraints file and driving cell (BUFx4 at every input) are the same in both.

=================================  ==================  ==================  ==================
scan_in[11] to its chain head, SS  Sign-off            Router, extracted   Router, estimated
=================================  ==================  ==================  ==================
Reference clock pin of the budget  315.4 ps            316.8 ps            316.8 ps
Data arrival at SI                 412.0 ps            415.5 ps            not read
Clock at the chain head            367.4 ps            365.8 ps            not read
Hold slack                         +24.3 ps            +29.2 ps            +62.9 ps
=================================  ==================  ==================  ==================

On extracted wires the router reads this path 4.9 ps better than sign-off (1.4 ps from the
reference pin that the port budget is measured against, 1.6 ps of clock arrival and 1.9 ps of
data delay). On placement estimates it reads it 38.6 ps better. The clock tree stage was the
only one that repaired shift hold, and it did so on placement estimates, which price the wire
from the scan input's port buffer to the chain head far above extraction. The chain heads stand
beside their scan inputs, so nothing else in their path absorbs the difference once routed.

Fixes, in the flow since this run:

- The ECO repairs shift-mode hold after its functional round, on extracted wires, and the final
  timing is written in a session of its own in functional mode.
- The ECO reads its constraints after extraction, since the port budgets take the mean clock
  arrival of the tree as the constraints are read.
- Hold margins in the ECO are 10 ps in both modes, where sign-off had read the fast corner
  2 to 5 ps under the flow's own figure.
- SRAM clock taps are sought up to 200 um away, and each SRAM keeps the tap of its best pass.
- In shift mode both port resets are held inactive by case analysis, in place of their 5 ns
  maximum delay without a hold check.

The floorplan script takes the abutting pairs from its settings, and the floorplan check asks
for pair 1 over the core center and the row select under it. The run was made on commit
758ef08's flow with the frozen RTL (a clean worktree, ``make layout`` then ``make signoff-slack``)::

    floorplan: core 279.396 x 174.690 um, aspect 1.599, utilization 47.0%
    floorplan: bank row at y 82.848, channels [19.994, 20.008, 19.994] um, gaps between pairs [19.886, 0.0] um
    PASS  slack        36 of 36 items passed, 75 s
    figures: period_ns=0.941 setup_slack_ns=0.007857 hold_slack_ns=0.006988

The ECO found the chain heads of scan_in[12], [13] and [15] short on extracted wires (-9.8 ps at
the fast corner) after the clock tree stage had seen them met, and repaired them.

=============================  ==================  =====================  =====================
Figure                         Third floorplan     Fourth, before ECO     Fourth, final
=============================  ==================  =====================  =====================
Utilization at floorplan       47.0%               47.0%                  47.0%
Shift hold, router, FF         not kept            -9.8 ps                +10.1 ps
Sign-off hold, worst           -10.8 ps (shift)    not run                +7.0 ps (func FF)
Sign-off setup, worst          +14.9 ps            not run                +7.9 ps (func SS)
SRAM advance, all eight        not kept            not read               39.8 to 57.3 ps
Hold buffers                   2,854               764 (clock tree)       1,435
=============================  ==================  =====================  =====================

Only the slack and electrical checks of sign-off ran on this layout. The whole sign-off of the
47% outline is recorded with the final RTL.
