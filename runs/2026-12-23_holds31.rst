Hold buffers of the release 3.1 layout by class
===============================================

The release 3.1 layout (final DEF fdf8fda6, signed off in run ``signoff13``) holds 2,352 hold
buffers, and the README and the release notes name only the 1,092 on the fill inputs. This run
counts every one of them by class from the final netlist, and traces those between registers to
the clock arrivals at their ends. The final netlist, database and final stage summary of that
layout were linked into an empty ``build/flow``, and the target ran on them with the self-test of
its script::

   make hold-classes NUM_THREADS=4
   python3 scripts/hold_classes.py --selftest

The target runs four sessions of the layout tool on the final database, func and shift at FF and
SS, each on the flow's own extraction. The sessions and the count took 12 s together. The report is
``build/flow/reports/hold_classes.txt``.

Classes
-------

A hold buffer is a cell whose name begins with ``hold``. Hold repair gives that name to every cell
that it adds, in the clock tree stage, the ECO stage, the scan shift repair and the late repair of
the fill inputs. The netlist holds 2,352 such cells, the count that the final stage took in the
database, and each is a buffer or delay cell (1,091 BUFx6f_ASAP7_75t_SL, 474 BUFx2, 64 BUFx4, 422
HB1, 149 HB2, 151 HB3 and 1 HB4).

Each buffer's chain is followed back from its input and on from its output, through hold buffers
and logic, to registers, clock gates, SRAMs and ports. A buffer is counted once, under the first of
these rules that its chain meets:

1. a data port (fill, kern, axil, out) behind or ahead of it,
2. an SRAM input ahead of it,
3. a register or SRAM behind and a register or clock gate ahead (data if any end is a data pin,
   scan if every end is a scan input or scan enable),
4. a test port.

A buffer that meets none fails the count, and none did. Nine buffers met a later rule as well and
are counted under the first: five port buffers whose chain also starts at registers, and four whose
chain also reaches a test or reset port.

=========================================  =======
Class                                      Buffers
=========================================  =======
Fill inputs                                1,092
Kernel inputs                              174
AXI4-Lite inputs                           32
out_tready                                 2
scan_en                                    6
SRAM inputs, A0                            242
SRAM inputs, B0                            135
SRAM inputs, Q0                            27
SRAM inputs, Q1                            29
SRAM inputs, Q0 and Q1                     1
Register to register, data                 202
Register to register, scan inputs          410
Total                                      2,352
=========================================  =======

The 1,092 on the fill inputs are the release figure (1,091 BUFx6f_ASAP7_75t_SL and one BUFx2). The
SRAM classes hold 434 buffers, where the final stage's walk back from each SRAM input counts 420
(``final_sram_hold.txt``). The 14 others stand in front of logic, an OAI22 or an inverter, that
drives the SRAM input (12 at A0, one at B0 and one at both queue macros), and the walk stops at the
logic cell. Besides the hold buffers, 84 input buffers of the ports
were sized to delay cells by hold repair and keep their ``input`` name (69 kernel, 15 AXI4-Lite).
They are listed in the report and not counted.

By capture unit the 612 register-to-register buffers fall into u_tile_loader 233, u_vertical_filter
115, u_output_packer 101, u_fill_port 41, u_address_unit 41, and 81 in ten other units.

Clock offsets
-------------

The layout tool writes the worst hold path through each buffer, in func where there is one and in
shift for the six behind scan_en. The launch and capture registers of that path are given by their
late clock arrival against the core_clk register mean (174.9 ps at FF, 318.9 ps at SS, as in the
final stage's clock tree report), and the skew is the capture's less the launch's. A buffer is put
down to an offset only where that skew is positive:

- port branch, when the launch register stands on a port branch of the clock tree settings and
  arrives ahead of the mean,
- delay levels, when the capture's clock path has more ``clock_delay`` cells after the two paths
  part than the launch's,
- SRAM tap, when the launch is an SRAM or a register on a tree net that feeds an SRAM's tap buffer,
- plain skew otherwise, and none where the skew is zero or negative.

"Bare" is the worst path's slack less the delay of its hold cells, in ps.

=========================================  ========  ======  =======  ===========  =======  ==============================
Launch > capture, ends                     Buffers   Launch  Capture  Skew (max)   Bare     Offset at FF
=========================================  ========  ======  =======  ===========  =======  ==============================
u_fill_port > u_tile_loader, data          194       -1.5    +6.2     +7.7 (13.1)  -11.6    port branch 160, plain 34
u_output_packer, scan                      101       -3.6    -1.9     +1.7 (14.4)  -2.4     plain 47, none 41, port branch
                                                                                            12, delay levels 1
u_vertical_filter, scan                    69        +2.1    +2.8     +0.8 (6.0)   -3.4     plain 41, none 28
u_fill_port, scan                          39        -2.0    -1.5     +0.5 (2.7)   -2.0     port branch 23, none 16
u_row_select > u_vertical_filter, scan     33        -4.4    +2.1     +6.5 (13.1)  -8.1     plain 33
u_address_unit, scan                       28        +2.6    +4.5     +1.9 (8.6)   -1.6     plain 20, none 8
u_fill_port > u_tile_loader, scan          26        -0.4    +7.1     +7.5 (13.4)  -11.5    port branch 16, plain 6,
                                                                                            delay levels 4, none 1
u_row_select, scan                         26        -3.5    -3.3     +0.2 (2.3)   -1.3     plain 15, none 11
3 other data classes                       8         +0.2    +5.3     +5.1 (14.1)  +5.6     plain 8
38 other scan classes                      88        -0.4    +4.6     +5.1 (17.4)  -9.1     plain 53, none 15, delay
                                                                                            levels 16, port branch 6
All                                        612       -1.3    +3.1     +4.4 (17.4)  -11.6    plain 257, port branch 217,
                                                                                            none 120, delay levels 21
=========================================  ========  ======  =======  ===========  =======  ==============================

Arrivals, skew and bare slack are at FF, in ps. Three buffers count under both port branch and
delay levels. At SS the port branches take 251 buffers, plain skew 200, delay levels 13 and none
152, and the u_fill_port to u_tile_loader data class stands at -4.1 and +4.4 ps with a bare slack of
-2.3 ps at worst.

The data paths from the fill entries (``entry_0``, ``entry_1``) to the tile loader's write data
(``wr_data``) carry the largest share. The entries stand on the fill_gates branches, whose advance
is 0 ps, and on extracted wires branches 1 to 7 land 0.7 to 3.2 ps ahead of the mean at FF, while
the tile loader's registers stand 6.2 ps after it. Branch 0 lands 2.2 ps after the mean at FF, so
30 of the 34 buffers of plain skew there launch from it, and the other 4 from registers of branch 1
that land after the mean. At SS all eight branches stand ahead of the mean.

The other offsets take few buffers. The kern_gates branch, 8 ps ahead by its setting and 10.4 ps on
average at FF, launches into five scan buffers, and out_gates_0 into 12 of the output packer's.
The delay levels above early leaves make the capture late for 21 buffers at FF, six of them inside
the tile loader. No register in this layout is clocked from a net that feeds an SRAM tap, so the
SRAM tap offset takes none.

Most of the register-to-register buffers stand on short paths with little skew. The scan classes
are direct connections from a register's output to the next scan input, whose hold the 8 ps hold
uncertainty, the 5% early and late derates and the 10 ps repair margin decide more than the skew
between the two registers. Without their hold cells, 125 of the 612 worst paths would fall below 0
ps at FF and 486 would stand between 0 and 10 ps, inside the repair margin. At SS only 4 would fall
below 0 ps.

Self-test
---------

The self-test classifies a small netlist with one buffer of each class and traces it, then fails
each of ten bad inputs for the reason expected: a buffer that fits no class, a hold cell that is no
buffer, a netlist that cannot be read, a count that differs from the final stage's, a summary
without the count, a missing netlist, summary or session, a session without a buffer, and a path
from outside a buffer's cone::

   hold classes: caught as expected: 1 hold buffers fit no class: hold7 (tie to register)
   hold classes: caught as expected: the classes hold 6 buffers, the netlist 6 and the final stage counted 5
   hold classes: 11 passed, 0 failed

The target also fails on a build folder without ``final.v``, ``final.odb`` or the final stage
summary, and the layout tool stops with an error on a database it cannot read.

Unchecked
---------

Every figure here is on the flow's extraction, not the sign-off's parasitics, and TT was not timed.
The worst hold slack of the sessions, +4.4 ps in func at FF, is 0.1 ps above the final stage's,
which times three corners in one session. The skew is taken between late arrivals, as the clock
tree report takes them, while the hold check itself uses the early launch and the late capture with
the common path credited. The bare slack leaves the hold cells' load and wire as they are, so it is
an estimate, and no buffer was taken out and timed again. Only the worst path through each buffer
was traced, and the port and SRAM classes were not traced to clock offsets. The whole
``make check-selftest`` and CI were not run.
