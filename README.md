# Futtsu-FRC sampler

`frc_sampler` is the frame-interpolation sampler of a 4K TV picture processor.
For every output pixel it reads a window of each of two neighbor frames from
six SRAM banks, filters both windows and blends them into one 10-bit pixel,
at one pixel every two cycles. It is one flat block on ASAP7 with eight SRAM
macros, core_clk at 1.2 GHz (833 ps) and cfg_clk at half that rate. It comes
in two parts from the same sources: the standard part `frc_sampler` (283.9 by
179.0 um) and the compact part `frc_sampler_compact` (283.9 by 157.1 um).

![Routed layouts of the standard part (left) and the compact part (right), at one scale](doc/parts.png)

## Targets

| Target | Required | Standard part | Compact part |
|---|---|---|---|
| Die | standard <= 51,000 um²; compact <= 44,700 um² | 50,827 um² | 44,617 um² |
| Pins | 2.2's edges and order; compact: north and south at 3.1's x | 2.2's pins | 3.1's edges, order and x |
| Setup WNS at SS, func | >= 0 at 833 ps | +0.1 ps | +9.2 ps |
| Hold WNS, func / shift, worst corner | >= 0 | +0.9 / +7.8 ps | +2.6 / +2.6 ps |
| Port registers from the core_clk mean | within 41.7 ps, each branch near its offset | within 15 ps of each offset | within 15 ps of each offset |
| Skew outside port branches; insertion | 47 ps; 330 ps | 31.7 ps; 312.7 ps | 36.0 ps; 317.2 ps |
| SRAM clock advance; clock gates | 50 +- 20 ps; within 3 um | 38.9 to 48.0 ps; 2.38 um at most | 42.4 to 56.6 ps; 1.83 um at most |
| Latency, throughput | <= 26 cycles, 2.0 cycles per pixel | 23, 2.0 | 23, 2.0 |
| SLVT share | <= 28% | 15.3% | 15.3% |
| Static IR drop | <= 3% | 1.78% | 1.38% |
| Hold buffers | counted; compact <= 2,352 | 1,770 | 1,979 |
| Workload power (idle) | reported | 38.285 mW (3.078 mW) | 38.373 mW (3.187 mW) |
| DRC, LVS, routing | clean | clean | clean |

The figures come from the sign-off runs [signoff17](runs/2026-12-24_signoff17.rst)
(standard) and [signoff18](runs/2026-12-24_signoff18.rst) (compact), both on
the sources of commit `b192f2a` with `--record`, their own checks and power
runs included. DRC reads sampled windows of the die.

## Status

Release 5.1 is commit `c5588f8`. In a fresh clone of it beside the lock, with
an empty build folder, one `make signoff SIGNOFF_FLAGS=--release` gave
**SIGNOFF PASS frc_sampler** and **SIGNOFF PASS frc_sampler_compact**, the
final DEFs 0e4ae4bf and bf639824 of signoff17 and signoff18, and every own
check of both parts passing (run [release11](runs/2026-12-24_release11.rst)).
CI passed 17 of 17 steps on that commit.

Release 5.1 mends the kernel port. In release 5.0 the frame-start rule could
hold kern_tready low in a cycle in which the kernel queue took the port
register's beat, and the beat then entered the queue again, so a kernel frame
start with kern_tlast after a core reset raised ERR_FRAME_NUMBER besides
ERR_KERN_LAST and a slow NPU could leave the port with fewer than its 129
beats ([kernel_hold](runs/2026-12-24_kernel_hold.rst)). The register now
empties in every cycle in which the queue writes it. Both parts are new
layouts, and both gave SIGNOFF PASS with every own check passing (signoff17,
signoff18). Two flow changes came with them: a closing stage that times the
fill inputs on the sign-off's kind of extraction
([close1](runs/2026-12-24_close1.rst)), and a clock tree with a fixed leaf
slew aim, no pin repeater and an LVT root buffer for core_clk
([tree51](runs/2026-12-24_tree51.rst)). The pending lists are empty.

Release 5.0 is not rebuilt with the mend and carries this fault. Releases 1.0
to 4.1, release 2.2 (the 1.0625 GHz part) among them, carry the fault that
release 5.0 mended, the realignment of the input streams after core resets;
they lack the frame-start rule and so this one.

The metal-only trial patches in `tests/metal` and the functional ECO stage
(`flow/eco_change`) are kept outside the build and CI. They run on the layouts
they were made for: `trial_2.1.patch` at commit `f1f4201` (release 2.1), and
`trial_3.0.patch` and `trial_compact.patch` at commit `0f6ecca` (release
4.1, whose layouts are release 4.0's). They are not run on the layouts of
releases 5.0 and 5.1.

Open:

- The standard part passes setup at SS by 0.1 ps (fill_tvalid to u_fill_port.valid[1]) and hold at FF by 0.9 ps (fill_tlast to u_fill_port.ready), and the compact part hold at FF by 2.6 ps, little for a chip's flat timing. The closing stage read the two standard ends at 2 ps or more, so its timer and the sign-off's differ there by at least 1.9 ps on the same parasitics ([close1](runs/2026-12-24_close1.rst)).
- Without the stated BUFx4 drivers, the standard part's fill_tlast hold at FF is -0.0 ps (a miss of less than 0.05 ps) in the timing model sessions, and +1.0 ps with them (integration notes, section Input hold and the stated drivers).
- In idle the compact part draws 0.019 mW more with the LVT root than with an RVT root split in two; in the workload both parts draw less ([tree51](runs/2026-12-24_tree51.rst)).
- The SRAM-input hold margin covers the flow's extraction gap without removing its cause ([sram_lock](runs/2026-12-22_sram_lock.rst)).
- 201 and 193 RTL compare points are matched by random cycles, not proved (signoff17, signoff18; traced for release 3.1 in [rtl_points](runs/2026-12-23_rtl_points.rst)).
- The frame-start rule is not checked with sources that break the framing beyond the framing, cases and kernel_hold runs, and a port judges a beat offered just as the sequencer enters RESYNC by the state of the cycle before, which only such sources can reach (found by reading, [reset_distance](runs/2026-12-23_reset_distance.rst)).
- The kernel_hold run judges the phase of the kernel frame start by the cycle count from the reset, and its kern_tuser[0] case relies on the sequencer finding the error before the tile's last kernel beat is taken ([kernel_hold](runs/2026-12-24_kernel_hold.rst)).
- The tester's ±0.25 ns is the project's own figure ([shift_window](runs/2026-12-22_shift_window.rst)).
- DRC is sampled, the SRAM figures are estimates from typical-only models, and release rebuilds cannot compare the lock ([release8](runs/2026-12-23_release8.rst)).

## Building and testing

You need the project's sign-off command `signoff`, whose SIGNOFF PASS alone
signs a layout off, the open tools listed in the [user guide](doc/user_guide.rst)
and the ASAP7 platform under `$FLOW_HOME`. The synthesis, layout, simulation
and equivalence tools are named in [tools/](tools/README.rst).

The test command is `bash tests/run.sh`, which CI (`.ci/run`) calls.

| Command | What it does |
|---|---|
| `make place` | Synthesis, floorplan, placement and scan of a part (`PART=compact` for the compact part) |
| `make layout` | A part's layout to GDS |
| `make signoff` | Both parts from synthesis to sign-off and their own checks (`SIGNOFF_FLAGS=--release`) |
| `make signoff-part PART=compact` | One part alone |
| `make handoff handoff-check` | A part's views for chip integration and their read-back |
| `make docs` | Renders the documents in `doc/` |

The user guide gives every command, the parts and their settings, and the
release rebuilds.
