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

The design is **not signed off**, and release 1.0 is not made. The release
run, a `make signoff` from a clean clone of commit 8dcc468 (run 14), built
the partition again, and it gives SIGNOFF PASS under `signoff run --release`.
The top of that run was still in detailed routing when run 14 was recorded,
so the top's latest complete figures are those of run 13. Run 13 reached GDS
with 0 routing violations, and DRC, LVS, equivalence, gate-level simulation
and a static IR drop of 1.16% passing. It misses setup by 33.8 ps at SS (80
endpoints), the clock-pin slew by 2.9 ps on 5 pins, the signal slew by 3.2 ps
on 10 pins, and the `rtl` comparison on its final netlist. Flat timing gives
584.5 ps of insertion (limit 595 ps) but 281.4 ps of skew, from the lockup
latches at the partitions' scan outputs. Run 14 changes the copy select's RTL
and the clocks of the lockup latches against these misses, and traces the
`rtl` miss to four latches on clock gates' leaves, fixed after the release
run had started (commit 7a01aa7). Run 15, a `make signoff` from a clean clone
of commit 9eeffab with all of these fixes, repeated run 14's partition and
top to global route (+3.2 ps at SS), but its top was still in detailed routing
when it was recorded. A post-route ECO stage (`make top-eco`) is written and
has not yet run on a routed database, so it is not part of `make signoff`.
Run 16 found where the top's detailed route is held: 91% of the markers
after its second pass stand in the south band, and 44% in the tracker's
block west of the spine, where the cells stand at about 4.6 a square micron
and the global route fills M2 to capacity. The tree builder's double-spacing
rule on the 72 roots behind the tracker's clock gates is part of the cause:
taken off every tree root (the route stage now does so), the first pass
needed 44% less CPU. The head's top has still not been routed to the end,
so the ECO stage, the top's sign-off and the route-time target (0 violations
in 100 minutes on 12 threads) stay open.
Release 1.0 waits for a finished top. Every miss stands in `signoff/pending`.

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
its partition gives the same figures as run 13's. Figures that rest on the
typical-only, abstract `fakeram_256x64` model are marked (est.).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, functional mode | 888.8 ps at SS, 5% OCV, 30 ps | partition +50.3 ps; top -33.8 ps (flat and alone), extracted | run 13 |
| Hold | 8 ps uncertainty, SS and FF | partition +5.4 ps at FF; top +2.1 ps at FF, flat +1.7 ps at SS | run 13 |
| Vectors | one per 8 cycles | 8.0 cycles a vector | bench `test=workload` |
| Latency | at most 20 cycles | 15 cycles | bench `test=workload` |
| Refresh | at most 8,000 cycles | 6,239 cycles | bench `test=refresh` |
| Partition size | planned 24,000 cells, corrected to 18,000 | 17,953 synthesized, 19,274 placed | run 09 |
| Top size, own cells | planned 17,000, corrected to 34,000 | 32,279 at the end, with 731 hold buffers (run 12: 36,410 and 3,817) | run 13 |
| Starting utilization | 56% | partition 58.6% at the end (cells and macros) | run 09 |
| Partition shape | 1.5:1 to 2:1 | 1.89:1 | run 09 |
| Channels between partitions | at most 10 um | 3.0 um | `make figures-top` |
| SLVT share | at most 35% a level | partition 0.15% (run 09); top 0.45% of cell area | run 13 |
| Insertion delay, skew | 595 ps, 100 ps through the hierarchy | 584.5 ps; skew 95.6 ps over flops, 281.4 ps with the lockup latches (flat, SS) | run 13 |
| Static IR drop | 1.0% partition, 2.0% top | partition 0.62% VDD, 0.63% VSS (est.); top 1.16% VDD, 1.15% VSS (est.) | run 13 |
| Coverage | 90% lines and branches | 99.6% lines, 99.5% branches (top, design runs) | run 13 |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 (top); 27 of 30, 17 of 20 (partition); survivors shown equivalent in `doc/verification.rst` | run 13 |
| DRC, LVS | clean | both levels DRC clean and LVS clean, with the macros as black boxes, LVS on metal and vias to the cells' pins (ASAP7 has no device deck), and the 19 rule classes that stock blocks also break not counted | run 13 |
| Four-state reset | no control output unknown | none unknown over 406 cycles | `make four-state` |
| Port table | every partition port, eight contexts | 185 pins, budgets before and after; 1 outside (scan_in[0], shift, 740.5 against 740 ps) | run 13 |
| Scan shift | every chain flushes | partition 4 chains of 386; top 8 chains of 2,403 or 2,404 flops, final netlists | run 13 |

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
| `doc/` | specification, interface, arithmetic, verification plan, review |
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
| `make signoff` | both levels from a clean checkout to GDS, then `signoff` on each and every own check |
| `make cases` | regenerates `tests/cases/` from the model |
| `make -f Makefile.flow partition-final partition-views` | partition to GDS and its views |
| `make -f Makefile.flow top-final` | top level to GDS |
| `make top-eco` | post-route ECO on the routed top (extraction, repair, changed nets routed again); not yet run on a routed database and not part of `make signoff` |
| `make route-probe` | the route stage's first `PROBE_PASSES` passes (3) on the top's route-stage input, with a marker report after each pass (`PROBE_TRIAL` names a trial change); `make route-usage` gives the global route's usage by layer and region, `make marker-map` the map of the probe's markers (`doc/images/precoder_route_markers.png`) |
| `make handoff` | the integration views of both levels into `build/handoff/` (GDS, abstract, Liberty by corner, netlists with and without supplies, parasitics, plain SDC, scan chains), listed with their sizes; both levels' final databases must exist (after `make signoff`), or `HANDOFF_PARTITION_SOURCE` and `HANDOFF_TOP_SOURCE` name folders that hold them |

`build/` is where every run writes. It may be a link to a larger disk.
