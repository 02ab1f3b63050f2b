# caerleon-prc: dual-polarization precoder

This repository holds the dual-polarization precoder of a multibeam satellite
gateway, in ASAP7 at 1.125 GHz (888.8 ps). Each 16-symbol vector, eight beams
in two polarizations, is multiplied by a 16x16 complex matrix of 2x2 blocks.
One hardened beam partition is built once and placed eight times around a
vertical spine. The top level adds the spine stations, the update engine that
inverts the regularized channel matrix, the depolarization tracker and a
32-bit register port. There are 34 `fakeram_256x64` macros.

<img src="doc/images/precoder_final.png" alt="top level, final layout" height="480">
<img src="doc/images/beam_partition_final.png" alt="partition, final layout" height="240">

The head's design is that of run 27 (`runs/27_far_clock_sinks.rst`, the
development build of commit e478173), which run 29
(`runs/29_enable_driver_threshold.rst`) built again from a clean clone of
commit 22fe146 with `make signoff SIGNOFF_FLAGS=--release`: its top has run
27's cells, nets and wires by digest. Since run 25 the register port no
longer takes a request a second time when a reset falls between its
acknowledge and the fall of its `reg_req` (interface specification, Reset),
the top's hold stages repair hold from `scan_en`, flat timing times `scan_en`
to every scan enable in the shift mode and judges hold at SS as well as at
FF, and the post-route ECO gives a register clock pin over 65 ps of slew at
SS a copy of its leaf driver. In run 29's sign-off runs in the checkout, on
that build, the partition gives SIGNOFF PASS (29 checks) and the top SIGNOFF
OPEN (29 checks pass, `rtl` open on the command's fault), with setup +8.6 ps
at SS, hold +6.1 ps at FF and the worst clock slew at TT 56.8 ps
(`u_station1/beat_data[22]`). The top is **not** signed off. In the clone,
which has no lock folder beside it, `lock` was N/A and `--release` turned the
open `rtl` items into failures.

The register ECO now gives the driver of its new scan flops' enable net the
super-low threshold of its cell after the route, with the same outline, pins
and wires (run 29). Its worst SE pin reads 0.3186 ns at SS against the
0.32 ns limit (1.4 ps to spare), where it read 0.3405 ns, and the route is
that of the script before. Its sign-off run on run 29's top gives SIGNOFF OPEN: 30 checks pass,
`electrical`, `frozen`, `goals` and `clocks` among them, and only `rtl` is
open, on the command's fault. The ECO is **not** signed off either. Setup is
+8.0 ps at SS and hold +6.1 ps at FF, and flat timing through both levels
passes in both modes (hold +13.0 ps at SS and +6.1 ps at FF, insertion
589.8 ps, skew 84.7 ps). The rows that stay open stand in `signoff/pending`:

| Row | Best figure | Cause and what was tried |
|---|---|---|
| `precoder_eco:rtl` (`tool:`) | "1637 of 6886 registers' next states differ from the RTL" (runs 22, 24 and 25), with `row0_write_valid` differing and no counterexample | `equiv` passes on the ECO's netlist against the patched RTL's synthesis, and `rtl` passes on that synthesis. Probes turn the verdict with RTL text that changes no function (run 22's record). Tried again with signoff 1.6d, in runs 24 to 26, on run 27's top in run 28 and in run 29 (1638 of 6888), unchanged. `make eco-rtl-synth` stands in |
| `precoder:rtl` (`tool:`) | "1638 of 6871 registers' next states differ from the RTL" on the tops of runs 26, 27 and 29 (1641 in a second full run on run 27's top, 1638 again with `--only rtl` in run 28), with `row0_write_valid` differing and no counterexample, the register ECO's signature | the register port's fix is the only RTL change since run 25, whose top passed; `rtl` passes on the same RTL's synthesis database (`make rtl-stage RTL_STAGE=1_synth`) and `equiv` from it to the final netlist, which stand in |

Release 1.1 (run 21) is the last release that is signed off. Release 1.3 is
to be the release run of the head's design, and `eco/release_1.3.digest`
holds run 27's top as the register ECO's start. Run 29 is such a run on
commit 22fe146, whose ECO script was the one before the threshold swap. A
release run cannot pass while the two `tool:` rows stand, since `--release`
allows no open item, so release 1.3 is not made.

Release 1.2 is run 24 (`runs/24_release.rst`), a `make signoff
SIGNOFF_FLAGS=--release` on a clean clone of commit 41bd007. It adds the
STREAM_ERRORS register (0x00B) to the routed top as an ECO (`eco/`,
specification, register ECO). Both levels are signed off again (**SIGNOFF
PASS**, 29 and 30 checks), but release 1.2 is **not** signed off: the ECO's
sign-off run gives SIGNOFF FAIL, with `rtl` failing for a fault of the
command and `goals` failing only on a pending row that the release commit
still held. The ECO met every one of its own targets (125 cells added, 271
nets routed again, none moved or removed), and every own check of the release commit passes on
its database. Its start was the run's rebuild of the top, which differs from
release 1.1's database in about 130 of its 46,582 cells (buffers and
thresholds) and in most wires.

Since release 1.2 the build repeats itself (run 25,
`runs/25_repeatable_build.rst`). Every stage of both levels was run again
from release 1.2's saved inputs, and only one step gave another result: the
top's mirroring after hold repair, which turned up to six cells between
orientations of equal wirelength. It now runs in a stage of its own on the
saved, legalized database, where it gives one result and keeps its gain
(3,494 um of wirelength and 1.5 ps of setup at that stage). Two builds of
the fixed flow, run side by side, agree at every saved stage of both levels,
and both were release 1.1's database, so the register ECO started from
release 1.1's routed top again, and the `eco-start-check` row that release
1.2 left in `signoff/pending` was closed.
`make repeat-stages` and `make repeat-digests` make the comparison. On the
development build both levels give SIGNOFF PASS with run 21's figures, and
the ECO's sign-off gives SIGNOFF OPEN with only `precoder_eco:rtl` open (125
cells added, 274 nets routed again, frozen table passing, setup +10.1 ps at
SS, hold +5.9 ps at FF).

Release 1.1 is run 21 (`runs/21_release.rst`), a `make signoff
SIGNOFF_FLAGS=--release` on a clean clone of commit ff11b8b. Both levels are
signed off: **SIGNOFF PASS** for the partition (29 checks) and for the top
(30 checks, `rtl` among them), every own check passes, and `signoff/pending`
was empty at that commit. The run took 2 h 13 min from the clean clone to the end of the
hand-off.

## Release 1.2

<img src="doc/images/precoder_eco_final.png" alt="top level with the register ECO, final layout" height="480">

What changed for integration since release 1.1 (integration notes, register
ECO):

| Change | Effect, run 24 |
|---|---|
| STREAM_ERRORS at 0x00B: a saturating 16-bit count of beats in error, cleared by a write (interface notes, stream error count) | 17 registers and 108 gates and buffers added beside the register port, 16 `reg_rdata` registers fed through one new gate each |
| The new registers are scan flops in chain 6 | chain 6 grows from 2,408 to 2,425 flops and now inverts |
| `rst_n` reaches `reg_rdata` through the new gates | +25.8 ps at SS into `reg_rdata[5]`, against +8.8 ps on the rebuilt top without the ECO |
| The ECO's views in `build/handoff_eco/` (`make handoff-eco`) | the partition's views are release 1.1's |

| Configuration | Verdict | Checks | Failed |
|---|---|---|---|
| `beam_partition` | SIGNOFF PASS (`--release`) | 29 passed; N/A frozen, antenna, rebuilt, levels, faults | none |
| `precoder` | SIGNOFF PASS (`--release`) | 30 passed; N/A frozen, antenna, rebuilt, faults | none |
| `precoder_eco` | SIGNOFF FAIL (`--release`) | 29 passed; N/A antenna, rebuilt, faults | `rtl` (`tool:` row), `goals` (a stale pending row; every goal met) |

The ECO's frozen table passed on all seven items against its start (ports,
pins, pin order, outline, placement, clock tree, with 17 clock-tree changes
allowed for the new registers). Setup is +10.1 ps at SS and hold +6.3 ps at
FF in the ECO's sign-off run, and flat timing gives the same, with insertion
590.9 ps (595) and skew 93.5 ps (100). The worst paths are release 1.1's:
`u_registers/depol_position[0]` to `u_tracker/read_data[21]` at SS, and
`u_engine/cw_data[50]` to `u_writes/write_data[50]` at FF.

## Release 1.1

What changed for integration since release 1.0:

| Change | Effect, run 21 |
|---|---|
| The station flops ahead of the partitions are gone. `scan_in[k]` drives `u_beam(k)/scan_in[0]` through its port buffer and one `BUFx16f_ASAP7_75t_L` every 100 um up the spine (24 repeaters, 1 to 5 a chain). Pins, pin edges and chain lengths are those of release 1.0 | `rtl` passes. The partitions' first scan inputs read 343.0 to 671.7 ps outside at SS in the shift mode (budget 740), none of the 185 ports outside its budget |
| The ECO stage trims each partition's clock on the extracted top, moving its clock driver to a higher threshold when its earliest register would lie more than 94 ps before the top's latest | `u_beam0` and `u_beam1` to RVT. Flat skew 92.0 ps (100), insertion 589.2 ps (595) |
| Hand-off Liberty views carry `VDD` and `VSS` as pg_pin groups and the die area, checked on read-back (`make handoff-views-fails`); one SPEF per level for the single extraction model (`LEVEL_rc_nominal.spef`) in place of three identical copies | the views name the supplies and the block's footprint; the SPEF serves SS, TT and FF |
| `make signoff` leaves the checkout clean: the final pictures stay in `build/pictures/` until `make pictures-doc` | the hand-off's `revision.txt` and the SDC headers name the built commit (ff11b8b) |

| Level | Verdict | Checks | Failed |
|---|---|---|---|
| `beam_partition` | SIGNOFF PASS (`--release`) | 29 passed; N/A frozen, antenna, rebuilt, levels, faults | none |
| `precoder` | SIGNOFF PASS (`--release`) | 30 passed; N/A frozen, antenna, rebuilt, faults | none |

Setup at SS is +10.2 ps and hold at FF +5.8 ps in the top's sign-off run,
with the partitions timed by their views. Flat timing through both levels
gives +10.2 ps and +5.8 ps, insertion 589.2 ps (595) and skew 92.0 ps (100).

The worst paths of both sign-off runs (run 21, functional mode):

| Level, check | From | To | Slack |
|---|---|---|---|
| top, setup at SS | `u_registers/depol_position[0]` | `u_tracker/read_data[21]` | +10.2 ps |
| top, hold at FF | `u_engine/cw_data[51]` | `u_writes/write_data[51]` | +5.8 ps |
| partition, setup at SS | `first_stage[5]` | `u_accumulator/accumulator_q[91]` | +50.3 ps |
| partition, hold at FF | `g_multiplier[1].u_multiplier/imaginary_rows_q[35]` | `scan_out[3]` (output port) | +5.4 ps |

## Release 1.0

Release 1.0 is run 19 (`runs/19_release.rst`), on commit 9bd0b09, in 2 h 16
min. It signed off the partition, while the top failed `rtl` and `record`.
The `rtl` failure was traced to the station flops that headed the top's
chains, whose scan inputs came from the `scan_in` ports, and was listed as
`tool:` in `signoff/pending` until the chains entered the partitions
straight from their pins (run 20, `runs/20_scan_routes.rst`).

| Level | Verdict | Checks | Failed |
|---|---|---|---|
| `beam_partition` | SIGNOFF PASS (`--release`) | 29 passed; N/A frozen, antenna, rebuilt, levels, faults | none |
| `precoder` | SIGNOFF FAIL (`--release`) | 28 passed; N/A frozen, antenna, rebuilt, faults | `rtl`, `record` |

The figures that rest on the abstract `fakeram_256x64` model are marked
(est.) below and listed under Estimates: the slack of paths through the 34
macros, power and IR drop.

## RTL freeze and outlines

The RTL was frozen at commit `fb9414e`. Three changes to the top's RTL came
after it (commit 89a4d4c), each called for by a path of run 12: the LOADED
clear, the tracker's update stage and the register read path. A fourth
(commit bf3002f) sends the tracker's copy the beam as registered one-hot
copies, against run 13's worst path. The function at
the ports and the bench figures are unchanged. The outlines follow from the
floorplan scripts and are fixed: the partition die is 71.280 x 135.000 um
(1.89:1), the top die 158.004 x 623.430 um.

## Targets and results

Every figure below comes from run 21, the release 1.1 run of commit ff11b8b,
as its sign-off reports, flat timing, own checks and bench give it. Release
1.2's ECO changes the top's figures that its section above gives. Run 26,
on the head's design, gives the partition's figures again, and for the top
setup +8.8 ps at SS and hold +6.1 ps at FF in sign-off, flat timing +12.1 ps
of setup and +13.0 ps and +6.1 ps of hold at SS and FF, insertion 588.9 ps,
skew 92.1 ps, 31,256 cells synthesized, 5,276.2 um2 of cell area and
`scan_in[0]` at most 679.1 ps outside against 740 in the port table. The
bench figures are unchanged, and the top is not signed off (see above). Figures
that rest on the typical-only, abstract `fakeram_256x64` model are marked
(est.).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, functional mode | 888.8 ps at SS, 5% OCV, 30 ps | partition +50.3 ps; top +10.2 ps (sign-off), flat +10.2 ps, extracted | run 21 |
| Hold | 8 ps uncertainty, SS and FF | partition +5.4 ps at FF; top +5.8 ps at FF (sign-off), +5.8 ps (flat) | run 21 |
| Vectors | one per 8 cycles | 8.0 cycles a vector | run 21, bench `test=workload` |
| Latency | at most 20 cycles | 15 cycles | run 21, bench `test=workload` |
| Refresh | at most 8,000 cycles | 6,239 cycles | run 21, bench `test=refresh` |
| Partition size | planned 24,000 cells, corrected to 18,000 | 17,953 synthesized, 19,856 in the final layout (taps, fill and decap aside) | run 21 |
| Top size, own cells | planned 17,000, corrected to 34,000 | 31,310 synthesized, 33,215 in the final layout (taps, fill and decap aside) | run 21 |
| Starting utilization | 56% | 56.00% set by the partition's floorplan; 59.5% at the end (cells and macros over the core, fill, decap and taps aside) | run 21 |
| Partition shape | 1.5:1 to 2:1 | 1.89:1 | run 21 |
| Channels between partitions | at most 10 um | 3.048 um | run 21, `make figures-top` |
| SLVT share | at most 35% a level | partition 0.17% of cells (0.13% of cell area), top 0.49% of cells (0.41% of cell area) | run 21 |
| Insertion delay, skew | 595 ps, 100 ps through the hierarchy | 589.2 ps; skew 92.0 ps over registers and the lockup latches (flat, SS); the top's sign-off also gives `clock_skew_ns` 138.2 ps, a figure without a bar over the top's own sinks that counts the lockup latches at their falling edge (see the integration notes, Clock); the target is judged through the hierarchy by flat timing | run 21 |
| Static IR drop | 1.0% partition, 2.0% top | partition 0.63%; top 1.16% (both est.) | run 21 |
| Coverage | 90% lines and branches | partition 100% lines and branches; top 99.6% lines, 99.5% branches (the design's own runs, as a release counts them) | run 21 |
| Mutants | 26 of 30, 14 of 20 | by the design's own bench, as a release counts them: top 30 of 30 and 17 of 20, partition 27 of 30 and 17 of 20; survivors shown equivalent or caught by the extra bench's assertions in `doc/verification.rst` | run 21 |
| DRC, LVS | clean | top and partition clean; the deck on 202 of the top's 1,008 windows and 36 of the partition's 112, with 17 and 14 rule classes that stock blocks also break not judged; macros as black boxes, LVS on metal and vias to the cells' pins (ASAP7 has no device deck) | run 21 |
| Four-state reset | no control output unknown | none unknown over 406 cycles | run 21, `make four-state` |
| Port table | every partition port, eight contexts | 185 pins, budgets before and after; none outside (`scan_in[0]` in shift at most 671.7 ps outside against 740, at `u_beam1`), `doc/port_table.rst` | run 21 |
| Scan shift | every chain flushes | partition 4 chains of 386; top 8 chains of 2,407 or 2,408 flops, each entering its partition from its `scan_in` pin, final netlists | run 21 |
| `make signoff` time | 4 h 30 | 2 h 13 min from the clean clone to the end of the hand-off, with other work beside it (run 21); 2 h 50 min with the register ECO, its sign-off, own checks and hand-off (run 24); 2 h 53 min for all of it on an empty build folder (run 29) | runs 21, 24, 29 |

## Estimates

The 34 SRAM macros are `fakeram_256x64`, an abstract model with a typical
timing view and a rough switching energy only, since no memory compiler for
ASAP7 is at hand. The flow uses that one view at every corner, with its
delays derated by 10% each way. So the slack of paths that start or end at a
macro, the macros' 218 ps clock to output and 50 ps hold need (and the engine
macros' 80 ps clock lead set for it), the 3 mW taken for each macro, and
every drop and power figure that includes them are estimates, marked (est.).
Sign-off adds the model's own switching power (about 3.2 mW a macro on the
workload) to the 3 mW that the specification takes, so the power totals count
each macro about twice and lie above the specification's assumption (by 12.8
mW in the partition and about 109 mW at the top, run 19). A compiled
memory's corner views and power data must replace the model before tape-out.

## Checks

Sign-off is the installed command `signoff`, configured in `signoff/`. Only
its verdict SIGNOFF PASS counts as signed off. What it does not measure is
covered by the project's own scripts, each seen to fail on a spoiled input:

| Check | Script | Seen to fail by |
|---|---|---|
| SLVT share, utilization, channel and spine widths | `scripts/check_figures.tcl` | `make figures-fails` |
| Four-state reset in Icarus | `tb/four_state/`, `scripts/four_state.sh` | `make four-state-fails` |
| Scan shift through every chain of the final netlists | `tb/scan_shift/`, `scripts/scan_shift.py` | `make scan-shift-fails` |
| Scan wiring inert with `scan_en` low: every scan flop's SE from `scan_en` through buffers alone, and the scan inputs, lockup latches and partition scan outputs reaching scan inputs alone | `scripts/scan_inert.tcl` | `make scan-inert-fails` |
| Flat timing (setup at SS, hold at SS and FF, `scan_en` to every scan enable in the shift mode), insertion and skew through the hierarchy, port table | `scripts/flat_timing.tcl`, `scripts/port_table.py` | `make flat-timing-fails` |
| Power sources are the stated bumps | `scripts/bumps.tcl` | `make bumps-fails` |
| The register ECO's start is the release 1.3 base's routed top (cells, nets and wires by digest, `eco/release_1.3.digest`) | `eco/start_listing.tcl` | `make eco-start-check-fails` |
| Floorplan and scan targets at placement | `scripts/check_floorplan*.tcl`, `flow/beam_partition/3_check.tcl` | `make -f Makefile.flow flow-ci-fails top-floorplan-fails` |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench, four-state and scan shift benches |
| `model/` | bit-accurate Python model, accuracy analysis, case generator |
| `tests/cases/` | generated bench cases (by `model/make_cases.py`) and flow-check inputs |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages |
| `scripts/` | the project's own checks |
| `eco/` | the register ECO of release 1.2: its patch to the RTL and bench, the source of its logic, its synthesis and its script on the routed top |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions read by the sign-off tool |
| `doc/` | specification, interface, arithmetic, verification plan, review, and the port table (`doc/port_table.rst`, generated by `scripts/port_table.py`) |
| `runs/` | table of runs and the record of each run that decided something |

## Tools

The project needs the installed tools of this machine: Yosys with
`read_slang`, OpenROAD and OpenSTA, OpenROAD-flow-scripts (`$FLOW_HOME`) with
the ASAP7 platform, Verilator, Icarus Verilog 13, KLayout, Python 3 with
NumPy and Tkinter (the port table reads the SDC through Tcl), ImageMagick's
`convert` for the pictures, and the sign-off command `signoff`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model cases, four-state run, bench, coverage and mutants at both levels, the register ECO's patched bench, the partition flow through placement with its checks, the early sign-off runs and the top floorplan check |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff` on each and every own check, then the register ECO with its own sign-off, checks and hand-off; `SIGNOFF_FLAGS=--release` makes every sign-off run a release run |
| `make eco-final`, `make signoff-eco`, `make eco-checks`, `make handoff-eco` | the register ECO of release 1.2 on the released top's routed database (`eco/`): the patched copy, the ECO's logic and script, then the release's own extraction, threshold swap, fill and final stages in the ECO's folder; its sign-off run (`signoff/precoder_eco.toml`), own checks (`make eco-rtl-synth` among them, the RTL comparison on the patched RTL's synthesis, and `make eco-start-check`, which holds the ECO's start to the release 1.3 base by digest) and hand-off into `build/handoff_eco/`; part of `make signoff` |
| `make repeat-stages` | every stage of both levels run once more from the input that a build (`REPEAT_FROM`, `build` by default) saved for it, each on its own thread count and in its own folder under `REPEAT_WORK`, and compared with the build's result by the digests of its cells, nets and wires (`scripts/repeat_stage.sh`); `make repeat-digests` lists a whole build's digests, to compare two builds |
| `make cases` | regenerates `tests/cases/` from the model |
| `make -f Makefile.flow partition-final partition-views` | partition to GDS and its views |
| `make -f Makefile.flow top-final` | top level to GDS |
| `make top-eco` | post-route ECO on the routed top (extraction, partition clock trim, a copy of the leaf driver beside each register clock pin over 65 ps of slew at SS, repair, changed nets routed again); part of `make signoff`, in which a threshold swap on the ECO's extracted result follows and the fill stage reads its database |
| `make route-probe` | the route stage's first `PROBE_PASSES` passes (3) on the top's route-stage input, with a marker report after each pass (`PROBE_TRIAL` names a trial change); `make route-usage` gives the global route's usage by layer and region, `make marker-map` the map of the probe's markers (`doc/images/precoder_route_markers.png`) |
| `make rtl-stage` | sign-off's `rtl` comparison on an earlier stage's top database (`RTL_STAGE`, `5_2_route` by default), in a copy of the checkout with its own output folder, as an early gate for a change to the scan stitching |
| `make handoff` | the integration views of both levels into `build/handoff/` (GDS, abstract, Liberty by corner with supply pins and the die area, netlists with and without supplies, one SPEF for the single extraction model, plain SDC, scan chains and their order, and the partition's port table with its final budgets), listed with their sizes; both levels' final databases must exist (after `make signoff`), or `HANDOFF_PARTITION_SOURCE` and `HANDOFF_TOP_SOURCE` name folders that hold them |
| `make pictures-doc` | copies the final layout pictures, which `make signoff` leaves in `build/pictures/`, into `doc/images/` for a commit |
| `make handoff-views-fails`, `make handoff-list-fails` | the hand-off's view check and file list, each seen to fail on spoiled copies; part of `make signoff` |

`build/` is where every run writes. It may be a link to a larger disk.
