Timing ECO, SRAM clocks on extracted wires
==========================================

On extracted wires the bank SRAMs ran 48 to 115 ps ahead of their channel registers, while the clock tree
stage had placed them 28 to 65 ps ahead on its estimates. The tree's registers came 25 ps earlier after
extraction and the SRAM clocks 20 to 60 ps earlier, because the router prices the tree's trunks on their
own layers, but the long wire from each SRAM clock buffer to its pin is overstated. Setting the clock wire
estimate to M6 instead of M5 changed nothing.

The ECO therefore measures each SRAM's advance and wire delay per micron on extracted wires, and moves the
buffers whose SRAM misses 50 ps by over 15 ps to another tap.

The first try moved the buffers and repaired in the same round. Repair then timed the moved clock nets on
estimates, put the SRAM clocks late, and padded 1,681 SRAM inputs for hold::

    [INFO RSZ-0046] Found 1681 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4567 hold buffers.
    Startpoint: g_bank_pair[2].u_bank_pair.channel_data[163]$_DFF_P_
    Endpoint: g_bank_pair[2].u_bank_pair.u_frame_b.u_macro
      -271.7   slack (VIOLATED)

Fix: the ECO works in two rounds. The first matches cfg_clk and moves the SRAM clock buffers, and routes
and extracts them. The second repairs on those extracted wires and routes again. Each round takes about
15 s. Extraction leaves the router's patches in place (the DEF written before and after it is the same),
so the rounds need no second session.

=============================  ===============  ===============  ===============
Figure (flow's extraction)     ECO of run 2     One round        Two rounds
=============================  ===============  ===============  ===============
Bank SRAM advance              48 to 115 ps     30 to 62 ps      26 to 65 ps
Queue SRAM advance             76 and 107 ps    36 and 59 ps     45 and 59 ps
Cells added by the ECO         24               4,566            250
Slow setup WNS                 +4.8 ps          -271.7 ps        +15.5 ps
Fast hold WNS                  +5.1 ps          +5.0 ps          +5.1 ps
=============================  ===============  ===============  ===============
