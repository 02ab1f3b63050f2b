# caerleon-prc: dual-polarization precoder

This repository holds the dual-polarization precoder of a multibeam satellite
gateway, in ASAP7 at 1.125 GHz (888.8 ps). Each 16-symbol vector, eight beams
in two polarizations, is multiplied by a 16x16 complex matrix of 2x2 blocks.
One hardened beam partition is built once and placed eight times around a
vertical spine. The top level adds the spine stations, the update engine that
inverts the regularized channel matrix, the depolarization tracker and a
32-bit register port. There are 34 `fakeram_256x64` macros.

<img src="doc/images/precoder_placed.png" alt="placed top level" height="480">
<img src="doc/images/beam_partition_placed.png" alt="placed partition" height="240">

The design is **not signed off**. Both levels are placed from a clean
checkout. The partition has been routed to GDS once and gave SIGNOFF PASS
(run 07), on a build whose outline predates the current floorplan settings,
so it must be routed and signed off again on the committed scripts. The top's clock tree, routing, GDS, flat timing
and sign-off are open work.

## Targets and results

Figures come from commit `0e09428`, in the runs named in the last
column (see `runs/`). Figures that rest on the typical-only, abstract
`fakeram_256x64` model are marked (est.).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, functional mode | 888.8 ps at SS, 5% OCV, 30 ps | placed WNS +132.6 ps partition, -12.0 ps top, ideal clock (est.) | run 06 |
| Vectors | one per 8 cycles | 8.0 cycles a vector | bench `test=workload` |
| Latency | at most 20 cycles | 15 cycles | bench `test=workload` |
| Refresh | at most 8,000 cycles | 6,239 cycles | bench `test=refresh` |
| Partition size | planned 24,000 cells, corrected to 18,000 | 17,732 synthesized, 17,497 placed | runs 01, 06 |
| Top size, own cells | planned 17,000, corrected to 34,000 | 33,982 synthesized, 30,673 placed | runs 01, 06 |
| Starting utilization | 56% | 55.99% | run 06 |
| Partition shape | 1.5:1 to 2:1 | 1.89:1 (die 71.280 x 135.000 um) | run 06 |
| Channels between partitions | at most 10 um | 3.0 um | run 04 |
| SLVT share | at most 35% a level | 0% partition, 3.3% top, at placement | run 06 |
| Insertion delay, skew | 595 ps, 100 ps through the hierarchy | partition alone 204 ps, 31 ps; top not built | run 07 |
| Hold at FF | 8 ps uncertainty | partition +12.6 ps; top not built | run 07 |
| Static IR drop | 1.0% partition, 2.0% top | partition 0.49% (est.); top not run | run 07 |
| Coverage | 90% lines and branches | 99.0% lines, 98.7% branches (top) | CI |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 15 of 20 (top) | CI |
| DRC, LVS | clean | partition 0 and clean; top not run | run 07 |
| Flat timing, port table | all ports, eight contexts | not yet run | |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench |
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
`read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7
platform, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the
sign-off command `signoff`. Only a `signoff` verdict of SIGNOFF PASS counts
as signed off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model cases, bench and mutants at both levels, the partition flow through placement with its checks, and the early sign-off runs |
| `make cases` | regenerates `tests/cases/` from the model |
| `make -f Makefile.flow partition-place` | partition to placement |
| `make -f Makefile.flow top-place` | top level to placement |

`build/` is where every run writes. It may be a link to a larger disk.
