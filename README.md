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

The design is **not signed off**, and release 1.0 is not made. The partition
gives SIGNOFF PASS (run 18, in the same build folder as the top, and under
`--release` in run 14, the last release run). Run 18 starts each top scan
chain at a station flop beside its partition, so that no partition takes its
first scan bit from the far edge, and builds the top with `make signoff`'s own
stages and thread counts on the partition that a clean clone rebuilds: the
route stage reached 0 violations in 55 minutes on 12 threads (45 of them in
detailed routing), the post-route ECO ran clean, and a new threshold-swap
stage after it took the extracted result from +0.4 to +11.3 ps of setup at SS
without changing a wire. On that top, sign-off passes 28 checks, setup (+4.4
ps at SS), hold (+4.7 ps at FF), DRC, LVS, equivalence, IR drop (1.16%) and
`levels` among them, and fails `rtl`: 1,639 of 6,869 registers are not matched
to the RTL, while run 17's top passes it with the same configuration, and
run 18's stitched netlist differs from the one that run 17 was built on only
in its scan wiring, which the comparison reads with `scan_en` held low. The cause is not found, so the top's figures
are not recorded. Flat timing over the eight contexts passes setup (+11.3
ps), hold (+6.3 ps at FF), insertion (588.3 ps against 595) and skew (95.0 ps
against 100), and every one of the 185 partition ports now lies inside its
budget (run 17: `scan_in[0]` 871.4 ps outside against 740; now at most 141.1
ps). A whole `make signoff` comes to about 4 h 29 min from run 18's stages and
run 15's partition build (target 4 h 30), not yet measured in one build, held
by the route stage, the ECO
stage's detailed route of the whole top and the top's sign-off run. Release
1.0 waits for `rtl` and a clean-clone release run. Every miss stands in
`signoff/pending`.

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

Figures name their run (see `runs/`). Run 13's partition is commit dfb67e7,
and run 13's top was built with the RTL of commit 89a4d4c and the flow of
commits 9c21667 and 1486cff. Run 14, the release run, is commit 8dcc468, and
its partition gives the same figures as run 13's. Run 17's top is the route stage of
commit 64138ff and the ECO and final stages of commit b6d7b27, on run 15's
route-stage input (commit 9eeffab), a development build. Run 18's top is the
stitch-to-route stages of commit 2ca205e, the ECO of ec3c6ee and the threshold
swap, fill and final stages of 3989734, on run 15's partition and early top
stages, signed off with the configuration of c4e8486; its partition sign-off
is commit ae60565's. Figures that rest on the
typical-only, abstract `fakeram_256x64` model are marked (est.).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, functional mode | 888.8 ps at SS, 5% OCV, 30 ps | partition +50.3 ps (run 09); top +4.4 ps (sign-off), flat +11.3 ps, extracted | run 18 |
| Hold | 8 ps uncertainty, SS and FF | partition +5.4 ps at FF (run 09); top +4.7 ps at FF (sign-off), +6.3 ps (flat) | run 18 |
| Vectors | one per 8 cycles | 8.0 cycles a vector | bench `test=workload` |
| Latency | at most 20 cycles | 15 cycles | bench `test=workload` |
| Refresh | at most 8,000 cycles | 6,239 cycles | bench `test=refresh` |
| Partition size | planned 24,000 cells, corrected to 18,000 | 17,953 synthesized, 19,274 placed | run 09 |
| Top size, own cells | planned 17,000, corrected to 34,000 | 32,279 at the end, with 731 hold buffers (run 12: 36,410 and 3,817) | run 13 |
| Starting utilization | 56% | partition 58.6% at the end (cells and macros) | run 09 |
| Partition shape | 1.5:1 to 2:1 | 1.89:1 | run 09 |
| Channels between partitions | at most 10 um | 3.0 um | `make figures-top` |
| SLVT share | at most 35% a level | partition 0.15% (run 09); top 0.45% of cell area | run 13 |
| Insertion delay, skew | 595 ps, 100 ps through the hierarchy | 588.3 ps; skew 95.0 ps over registers and the lockup latches (flat, SS) | run 18 |
| Static IR drop | 1.0% partition, 2.0% top | partition 0.62% VDD, 0.63% VSS (est., run 13); top 1.16% (est.) | run 18 |
| Coverage | 90% lines and branches | 100% lines and branches (top, all runs); 99.6% lines, 99.5% branches (design runs alone) | run 18 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 (top); 28 of 30, 20 of 20 (partition), with the extra bench's assertions; by the design's own bench alone 93.3% and 80% (top), 90% and 80% (partition); survivors shown equivalent in `doc/verification.rst` | run 18 |
| DRC, LVS | clean | top DRC clean and LVS clean (run 18; the deck on 202 of the die's 1,008 windows, and 17 rule classes that stock blocks also break not judged); partition DRC and LVS clean (run 18); macros as black boxes, LVS on metal and vias to the cells' pins (ASAP7 has no device deck) | run 18 |
| Four-state reset | no control output unknown | none unknown over 406 cycles | `make four-state` |
| Port table | every partition port, eight contexts | 185 pins, budgets before and after; none outside (`scan_in[0]` in shift at most 141.1 ps against 740), `doc/port_table.rst` | run 18 |
| Scan shift | every chain flushes | partition 4 chains of 386; top 8 chains of 2,407 or 2,408 flops, each started at a station flop beside its partition, final netlists | run 18 |

## Estimates

The 34 SRAM macros are `fakeram_256x64`, an abstract model with a typical
timing view only and no power data, since no memory compiler for ASAP7 is at
hand. The flow uses that one view at every corner, with its delays derated by
10% each way. So the slack of paths that start or end at a macro, the
macros' 218 ps clock to output and 50 ps hold need (and the engine macros'
80 ps clock lead set for it), the 3 mW taken for each macro, and every drop
and power figure that includes them are estimates, marked (est.). A compiled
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
| Flat timing, insertion and skew through the hierarchy, port table | `scripts/flat_timing.tcl`, `scripts/port_table.py` | `make flat-timing-fails` |
| Power sources are the stated bumps | `scripts/bumps.tcl` | `make bumps-fails` |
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
| `make ci` | the test command: model cases, four-state run, bench, coverage and mutants at both levels, the partition flow through placement with its checks, the early sign-off runs and the top floorplan check |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff` on each and every own check; `SIGNOFF_FLAGS=--release` makes both sign-off runs release runs |
| `make cases` | regenerates `tests/cases/` from the model |
| `make -f Makefile.flow partition-final partition-views` | partition to GDS and its views |
| `make -f Makefile.flow top-final` | top level to GDS |
| `make top-eco` | post-route ECO on the routed top (extraction, repair, changed nets routed again); part of `make signoff`, in which a threshold swap on the ECO's extracted result follows and the fill stage reads its database |
| `make route-probe` | the route stage's first `PROBE_PASSES` passes (3) on the top's route-stage input, with a marker report after each pass (`PROBE_TRIAL` names a trial change); `make route-usage` gives the global route's usage by layer and region, `make marker-map` the map of the probe's markers (`doc/images/precoder_route_markers.png`) |
| `make handoff` | the integration views of both levels into `build/handoff/` (GDS, abstract, Liberty by corner, netlists with and without supplies, parasitics, plain SDC, scan chains), listed with their sizes; both levels' final databases must exist (after `make signoff`), or `HANDOFF_PARTITION_SOURCE` and `HANDOFF_TOP_SOURCE` name folders that hold them |

`build/` is where every run writes. It may be a link to a larger disk.
