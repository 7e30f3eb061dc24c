Placed timing of the trial netlist
==================================

Placed timing is judged at SS with the functional constraints (5% derates on cells and nets, 28 ps of
setup uncertainty), scan flops swapped in and the chains stitched, on estimated parasitics. The aim was a
worst setup slack no worse than -47 ps, about 5% of the period, so that the clock tree and repair can
close the rest.

The first placement of the full netlist missed by 11 ps, in the address unit alone::

    flow: placed setup WNS -58.2 ps, TNS -512.6 ps
    Failing setup endpoints by unit (worst slack in ps, count):
      u_address_unit                               -58.2      14

The failing paths start at the kernel queue SRAM, whose read data comes about 240 ps after the clock
with its 10% derate, and then spend about 690 ps in the address unit on the clamp of the offsets, the
row-pair arithmetic and the even/odd select of the two queue macros. Two changes followed. The address
unit was rewritten to precompute the per-bank row-pair terms from the issue position, so that only the
clamped offsets are added behind the SRAM, and the placed timing now takes the SRAM clock pins 50 ps
ahead of their registers as an ideal latency, since the clocking plan builds that advance (the clock tree
stage later delivered it, see the first clock tree record).

The next placement met the aim with the filter trees and the blender as the worst units. Dropping the
spare fill bits and the final datapath RTL left the trial netlist at -6.5 ps in CI's placement of
commit 7eaa7ef.

=====================================  =============  =============  =============
Figure                                 First          Second         Commit 7eaa7ef
=====================================  =============  =============  =============
Setup WNS at placement                 -58.2 ps       -28.9 ps       -6.5 ps
Setup TNS at placement                 -512.6 ps      -160.7 ps      -21.3 ps
Failing units (endpoints)              address (14)   blender (12),  address (1),
                                                      vertical (4)   vertical (3)
=====================================  =============  =============  =============

The first two placements ran on netlists of the RTL before it was committed, so they cannot be repeated
from the repository. Hold was not judged at placement.
