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
| Setup WNS at SS, func | >= 0 at 833 ps | +1.2 ps | +0.7 ps |
| Hold WNS, func / shift, worst corner | >= 0 | +1.8 / +7.0 ps | +2.0 / +8.3 ps |
| Port registers from the core_clk mean | within 41.7 ps, each branch near its offset | within 15 ps of each offset | within 15 ps of each offset |
| Skew outside port branches; insertion | 47 ps; 330 ps | 30.6 ps; 320.9 ps | 27.8 ps; 316.9 ps |
| SRAM clock advance; clock gates | 50 +- 20 ps; within 3 um | 40.3 to 63.2 ps; 2.91 um at most | 36.9 to 51.7 ps; 1.83 um at most |
| Latency, throughput | <= 26 cycles, 2.0 cycles per pixel | 23, 2.0 | 23, 2.0 |
| SLVT share | <= 28% | 15.4% | 15.8% |
| Static IR drop | <= 3% | 1.03% | 1.77% |
| Hold buffers | counted; compact <= 2,352 | 2,352 | 2,025 |
| Workload power (idle) | reported | 38.572 mW (3.917 mW) | 38.100 mW (3.553 mW) |
| DRC, LVS, routing | clean | clean | clean |

The figures come from the sign-off runs [signoff13](runs/2026-12-23_signoff13.rst)
(standard, sources of commit `06d3bd2`) and
[signoff14](runs/2026-12-23_signoff14.rst) (compact, sources of commit
`af5964d`) with `--record`, and the release run of release 4.1,
[release9](runs/2026-12-23_release9.rst), gave the same final DEFs and figures.
DRC reads sampled windows of the die.

## Status

Release 4.1 is commit `0f6ecca`. In a fresh clone of it beside the lock, with
an empty build folder, one `make signoff SIGNOFF_FLAGS=--release` gave
**SIGNOFF PASS frc_sampler** and **SIGNOFF PASS frc_sampler_compact**, final
DEFs fdf8fda6 and 071a731c, and every own check of both parts passing (run
[release9](runs/2026-12-23_release9.rst)). CI passed 17 of 17 steps on that
commit. Both parts are signed off, and the pending lists are empty.

Release 4.1 changes neither layout. It signs off both parts with one command,
cuts this README, traces the input hold of the timing models
([model_hold](runs/2026-12-23_model_hold.rst)) and adds the rebuilds of
releases 3.0 to 4.0, of which `make release-4.0` passed
([rebuild40](runs/2026-12-23_rebuild40.rst)). The release notes give every
release.

Open:

- Setup at SS passes by 1.2 and 0.7 ps, with port branches aimed on estimates ([cells31](runs/2026-12-22_cells31.rst), [compact_attempts](runs/2026-12-23_compact_attempts.rst)).
- Hold at FF on the fill inputs passes by 1.8 and 2.0 ps, little for a chip's flat timing ([release9](runs/2026-12-23_release9.rst)).
- The SRAM-input hold margin covers the flow's extraction gap without removing its cause ([sram_lock](runs/2026-12-22_sram_lock.rst)).
- 212 and 199 RTL compare points are matched by random cycles, not proved ([rtl_points](runs/2026-12-23_rtl_points.rst)).
- On the compact part, scan_en's hold at a cfg_clk register rests 27.2 ps on the stated drivers ([model_hold](runs/2026-12-23_model_hold.rst)).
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
