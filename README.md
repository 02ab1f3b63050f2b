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

The design is **not signed off**. The partition gives SIGNOFF PASS from a clean
build (runs 09 and 12). `make signoff` ran once from a clean clone (run 12,
183 minutes): the top reached GDS with DRC, LVS, equivalence, gate-level
simulation, mutants and scan shift passing, but setup misses by 151.9 ps,
hold by 17.6 ps, the static IR drop is 5.2% against 2.0%, and clock slew, port
skew, electrical slew and the `rtl` comparison fail too. The verdict is SIGNOFF
FAIL; every miss stands in `signoff/pending`. The scripts since then fix the
`rtl` names (passing on the synthesized netlist), the grid (1.15% in a
development run) and the outline, but their top pass stopped in detailed
routing (run 12).

## RTL freeze and outlines

The RTL is frozen at commit `fb9414e` (the tracker's update select, the last
change that a run called for); later commits change scripts and documents
only. The outlines follow from the floorplan scripts and are fixed from here
on: the partition die is 71.280 x 135.000 um (1.89:1), the top die
158.004 x 623.430 um.

## Targets and results

Figures name their run (see `runs/`). Figures that rest on the typical-only,
abstract `fakeram_256x64` model are marked (est.).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, functional mode | 888.8 ps at SS, 5% OCV, 30 ps | partition +74.3 ps; top -151.9 ps (flat and alone), extracted | runs 09, 12 |
| Hold | 8 ps uncertainty, SS and FF | partition +10.9 ps at FF; top -17.6 ps at FF (flat and alone) | runs 09, 12 |
| Vectors | one per 8 cycles | 8.0 cycles a vector | bench `test=workload` |
| Latency | at most 20 cycles | 15 cycles | bench `test=workload` |
| Refresh | at most 8,000 cycles | 6,239 cycles | bench `test=refresh` |
| Partition size | planned 24,000 cells, corrected to 18,000 | 17,953 synthesized, 19,274 placed | run 09 |
| Top size, own cells | planned 17,000, corrected to 34,000 | 36,410 at the end, with 3,817 hold buffers | run 11 |
| Starting utilization | 56% | partition 58.6% at the end (cells and macros) | run 09 |
| Partition shape | 1.5:1 to 2:1 | 1.89:1 | run 09 |
| Channels between partitions | at most 10 um | 3.0 um | `make figures-top` |
| SLVT share | at most 35% a level | partition 0.15%, top 6.53% | runs 09, 11 |
| Insertion delay, skew | 595 ps, 100 ps through the hierarchy | flops 607.7 ps, 92.0 ps (flat, SS, run 11); with the lockup latches 671.1 ps, 171.1 ps (run 12) | runs 11, 12 |
| Static IR drop | 1.0% partition, 2.0% top | partition 0.88%; top 5.22% VDD, 4.71% VSS (est.); new grid 1.15% in a development run, not signed off | runs 09, 12 |
| Coverage | 90% lines and branches | 99.0% lines, 98.7% branches (top) | CI |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 15 of 20 (top); partition draw passes | CI |
| DRC, LVS | clean | both levels DRC 0 and LVS clean | runs 09, 11 |
| Four-state reset | no control output unknown | none unknown over 406 cycles | `make four-state` |
| Port table | every partition port, eight contexts | 185 pins; 54 outside their budget, 52 in hold | run 12 (release run; run 11's table in `runs/11_port_table.rst`) |
| Scan shift | every chain flushes | partition 4 chains of 386; top 8 chains of 2,392, final netlists | run 12 (release run) |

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
NumPy, and the sign-off command `signoff`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model cases, four-state run, bench, coverage and mutants at both levels, the partition flow through placement with its checks, the early sign-off runs and the top floorplan check |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff` on each and every own check |
| `make cases` | regenerates `tests/cases/` from the model |
| `make -f Makefile.flow partition-final partition-views` | partition to GDS and its views |
| `make -f Makefile.flow top-final` | top level to GDS |

`build/` is where every run writes. It may be a link to a larger disk.
