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
| Setup WNS at SS, func | >= 0 at 833 ps | +10.2 ps | +1.3 ps |
| Hold WNS, func / shift, worst corner | >= 0 | +2.0 / +7.9 ps | +1.7 / +8.4 ps |
| Port registers from the core_clk mean | within 41.7 ps, each branch near its offset | within 15 ps of each offset | within 15 ps of each offset |
| Skew outside port branches; insertion | 47 ps; 330 ps | 36.0 ps; 328.8 ps | 31.6 ps; 323.3 ps |
| SRAM clock advance; clock gates | 50 +- 20 ps; within 3 um | 46.9 to 62.2 ps; 1.97 um at most | 30.1 to 63.3 ps; 1.83 um at most |
| Latency, throughput | <= 26 cycles, 2.0 cycles per pixel | 23, 2.0 | 23, 2.0 |
| SLVT share | <= 28% | 16.9% | 13.7% |
| Static IR drop | <= 3% | 1.58% | 2.26% |
| Hold buffers | counted; compact <= 2,352 | 1,823 | 2,095 |
| Workload power (idle) | reported | 38.333 mW (3.332 mW) | 38.241 mW (3.135 mW) |
| DRC, LVS, routing | clean | clean | clean |

The figures come from the sign-off runs [signoff15](runs/2026-12-23_signoff15.rst)
(standard) and [signoff16](runs/2026-12-23_signoff16.rst) (compact), both on
the sources of commit `5407370` with `--record`, and the power figures from
`make power-run` on the same layouts at commit `5fada25`. DRC reads sampled
windows of the die.

## Status

Release 5.0 is commit `f0dcf8a`. In a fresh clone of it beside the lock, with
an empty build folder, one `make signoff SIGNOFF_FLAGS=--release` gave
**SIGNOFF PASS frc_sampler** and **SIGNOFF PASS frc_sampler_compact**, the
final DEFs be6d9887 and 0e28bfdf of signoff15 and signoff16, and every own
check of both parts passing (run [release10](runs/2026-12-24_release10.rst)).
CI passed 17 of 17 steps on that commit.

Release 5.0 mends the realignment of the two input streams after core resets.
Repeated core resets could move the streams apart until the kernels of one
frame were paired with the tiles of another, with no flag. In RESYNC each port
now takes a frame start only when it cannot put its stream two frames ahead of
the other, so the kernels of a frame only ever meet its own tiles, after any
sequence of core resets at any source rates
([reset_distance](runs/2026-12-23_reset_distance.rst)). At a core reset the
ports now differ from earlier releases: both readies are 0 for two cycles
after it, and tile 0 of the first frame is not loaded before the NPU offers a
kernel beat (interface document, section Frame starts while
resynchronizing). Both parts are new layouts, and both gave SIGNOFF PASS
(signoff15, signoff16). The pending lists are empty.

Releases 1.0 to 4.1, release 2.2 (the 1.0625 GHz part) among them, are not
rebuilt with the mend and carry the fault.

The metal-only trial patches in `tests/metal` and the functional ECO stage
(`flow/eco_change`) are kept outside the build and CI. They run on the layouts
they were made for: `trial_2.1.patch` at commit `f1f4201` (release 2.1), and
`trial_3.0.patch` and `trial_compact.patch` at commit `0f6ecca` (release
4.1, whose layouts are release 4.0's). They are not run on the layouts of
release 5.0.

Open:

- Setup at SS on the compact part passes by 1.3 ps, and hold on the fill inputs by 2.0 ps (standard, TT) and 1.7 ps (compact, FF), little for a chip's flat timing ([signoff15](runs/2026-12-23_signoff15.rst), [signoff16](runs/2026-12-23_signoff16.rst)).
- Without the stated BUFx4 drivers, the compact part's fill_tvalid hold at FF is -0.6 ps in the timing model sessions (integration notes, section Input hold and the stated drivers).
- The standard part's mean clock insertion is 328.8 ps against 330 ([signoff15](runs/2026-12-23_signoff15.rst)).
- The SRAM-input hold margin covers the flow's extraction gap without removing its cause ([sram_lock](runs/2026-12-22_sram_lock.rst)).
- 212 and 200 RTL compare points are matched by random cycles, not proved (signoff15, signoff16; traced for release 3.1 in [rtl_points](runs/2026-12-23_rtl_points.rst)).
- The frame-start rule is not checked with sources that break the framing beyond the framing and cases runs, and a port judges a beat offered just as the sequencer enters RESYNC by the state of the cycle before, which only such sources can reach (found by reading, [reset_distance](runs/2026-12-23_reset_distance.rst)).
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
