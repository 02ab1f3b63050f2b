Register ECO: STREAM_ERRORS on the routed top
=============================================

Release 1.2 adds the STREAM_ERRORS register (0x00B) to the routed top as an
ECO (specification, register ECO). This run is its development build: the
ECO of commit 8892be3 on the top of run 20 (``build/precoder/5_4_vt.odb``,
the routed top before fill, with its extraction), which is the design of
release 1.1 (run 21 reproduced its figures within 0.1 ps and two ECO cells).
The partition and the top's stages up to 5_4_vt were not rebuilt. It ran
beside the release 1.1 run and its own probes, on 3 to 8 threads.

The ECO
-------

``eco/stream_errors_logic.sv`` holds the added logic against the released
nets that it reads: the count, its clear, the 0x00B decode loaded in IDLE, and
the read path that ORs the count into the D inputs of ``reg_rdata[15:0]``.
Yosys maps it to 121 cells (17 registers) in LVT with the read path's last
gates in SLVT (``eco/logic_synth.tcl``), and ``eco/1_eco.tcl`` adds them to the
released database.

The ECO's stages, on 8 threads, from the released top's routed database:

=============================================== ========= ========================================
Stage                                           Minutes   Result
=============================================== ========= ========================================
logic mapping, cells added, placed, connected,  17.6      126 cells added (121 of the logic, 5 hold
scan segment, repair, incremental global and              buffers), 172 nets changed by the ECO
detailed route (``eco/1_eco.tcl``)                        itself; markers 819, 220, 181, 34, 0
extraction, threshold swap (release's stages)   1.0       22 cells one threshold lower, +4.9 to
                                                          +10.4 ps at SS
fill, final, GDS (release's stages)             1.2       no orphan cells
sign-off run, 10 threads, ``--record``          22.4      see below
=============================================== ========= ========================================

The new cells stand at most 40.9 um from the mean place of the registers they
read, each with a free site on each side. The 17 registers take four
ungated leaves of the south band's tree (10 on ``clknet_leaf_40``) and join
top chain 6 as one segment between ``u_tracker/g_state[30].element[17]`` and
``u_tracker/g_state[30].element[18]``, which grows from 864 to 881 flops of
the top (2,425 in all); the own shift simulation flushes it in 2,681 cycles. The
hold repair added five buffers and the setup repair swapped one released
cell's threshold before the route.

Before and after (sign-off runs of the top, run 20, and of the ECO; flat
timing through both levels at SS):

============================= ================= =================
Figure                        Run 20 (release)  Run 22 (ECO)
============================= ================= =================
placed cells                  33,213            33,339
cell area                     5,265.7 um2       5,281.6 um2
wire                          299,414 um        300,928 um
setup, SS (sign-off)          +10.1 ps          +10.4 ps
hold, FF (sign-off)           +5.8 ps           +5.9 ps
flat setup, SS                +10.1 ps          +10.4 ps
flat hold, FF                 +5.8 ps           +5.9 ps
insertion, flat, SS           589.2 ps          589.4 ps
skew, flat, SS                92.0 ps           91.9 ps
IR drop (est.)                1.158%            1.158%
power, workload (est.)        274.5 mW          274.5 mW
timed endpoints               23,457            23,508
============================= ================= =================

The worst paths that end at the ECO's registers or at the ``reg_rdata``
registers start at ``rst_n``, whose input delay takes 444.4 ps of the period:
+46.8 ps of setup at SS into ``u_registers/reg_rdata[5]`` through its new
gate, and +19.7 ps of hold at FF into ``u_registers/reg_rdata[7]`` (measured
in openroad on the final database with its extraction). The top's worst
paths overall are the release's: ``u_tracker/reading`` to
``u_tracker/read_data[21]`` at SS.

How it got there
----------------

The first trials placed each new cell at the mean of the pins it connects to.
The gate before each ``reg_rdata`` D pin then stood up to 44 um from its
register, and the extracted result missed setup by 10.8 ps at SS on the path
from ``rst_n`` through the released read data (``u_registers/_4242_``, an
``AO32x1``, driving 4.6 fF over 77.6 ps) into that gate. That gate now stands
beside its register, and the release's threshold swap runs on the ECO's
extraction: +6.7 ps before the swap and +10.2 ps after it.

``equiv`` then failed on the 16 ``reg_rdata`` registers: "16 of 6925
registers' next states differ from the synthesised netlist". The comparison
starts from any register values, states with more than one bit of the
register port's one-hot state machine set among them. Synthesis decodes each
state from its own bit and lets the WINDOW bit select the channel data over
every other read, while the ECO's read term did not look at that bit. With
the WINDOW bit in the term, ``equiv`` passes.

``rtl`` fails on every form of the ECO's netlist: "1640 of 6886 registers'
next states differ from the RTL", with ``row0_write_valid`` differing, five
tracker registers undecided and the rest unmatched, the signature of release
1.0's failure. Probes, each a run of ``signoff run --only rtl`` with its own
configuration and output folder on the database named:

================================================= ======================== =========
Netlist                                           RTL                      rtl
================================================= ======================== =========
ECO, at global route                              patched                  fails
synthesis of the patched RTL                      patched                  passes
release, synthesis                                release                  passes
release, routed top before fill (5_4_vt)          release                  passes
ECO with the read path taken out                  release                  passes
ECO with the read path taken out                  patched, count unused    fails
ECO with the read path taken out                  patched, count unused,   passes
                                                  no clear
ECO with the read path taken out                  release plus an unused   fails
                                                  0x00B decode alone
ECO with its hold buffers taken out               patched                  fails
ECO with its registers on one clock leaf          patched                  fails
ECO with its registers as scan flops              patched                  fails
================================================= ======================== =========

The last four RTL rows (from the first form of the patch, with a
combinational decode) describe one function, and the verdict turns with RTL
text that changes none. ``equiv`` passes on the ECO's netlist against the
patched RTL's synthesis, and ``rtl`` passes on that synthesis. We take the
failure as a fault of the command: ``precoder_eco:rtl`` is a ``tool:`` row
of ``signoff/pending``, and ``make eco-rtl-synth`` (the comparison on the
ECO's synthesis), with its seen-to-fail twin on the release's synthesis,
stands in beside ``equiv``. The 0x00B decode became a register loaded in IDLE
in the same round, as the port's other decodes are, which did not change the
verdict.

The own scan-shift check then failed on the ECO's netlist: "17 of 19278 flops
are on no chain from scan_in to scan_out". The block is full scan, so the new
registers are scan flops and join a chain (specification, register ECO).

Sign-off
--------

``signoff run signoff/precoder_eco.toml --record`` on this build: SIGNOFF
FAIL, 28 passed; ``goals`` failed, ``rtl`` open (the ``tool:`` row); N/A
antenna, rebuilt, faults, and record (its 15 figures were written to
``runs/signoff.csv``).

The frozen table passed on all seven items with 0 changes: ports, pins, pin
order, outline, placement and the clock tree, and no ``except`` name unused.
Its figures: 126 cells added, 0 removed, 0 moved, 23 resized (threshold
swaps, which keep outline and pins), 304 nets routed again. The goals
failed on the last:

::

  FAIL  goals        7 of 8 items passed, 0 s
          fail nets_rerouted: 304 (at most 300)

The ECO changes 172 nets itself, and the detailed route rips up about 130
released nets around the new cells to clear its markers. The run before
this one, with the new cells packed next to their neighbours, gave 311. The
target stands, and ``precoder_eco:goals`` is listed in ``signoff/pending``
with both figures. A third attempt would have to cut the route's collateral
further, for example by placing the new cells in a less crowded part of the
south band, at the cost of longer wires to the registers they read.

``equiv`` passed against the patched RTL's synthesis, ``gatesim`` on 24 runs,
``bench`` on 15, coverage (99.6% of lines and 99.5% of branches by the
design's own runs) and mutants (93.3% of all, 80.0% of control, survivors 102
and 106 as in the release's draw). ``drc`` passed on 202 of 1,008 windows.

The own checks on the ECO's database all passed: flat timing in both modes
(+10.4 / +5.9 ps in func, +4,260.9 / +5.9 ps in shift, 0 of 185 partition
ports outside their budgets), ``figures-eco`` clean, ``four-state-eco`` on
the patched RTL (406 cycles, no output unknown), ``scan-shift-eco`` (8
chains, 19,278 flops), ``scan-inert-eco`` (6,926 scan flops), and
``eco-rtl-synth`` with its seen-to-fail twin.

``make handoff-eco`` wrote 26 files into ``build/handoff_eco`` from the ECO's
database and the partition's. Its ``revision.txt`` reads ``8892be3-dirty``,
since the checkout held this record's edits while it ran.

What was not run
----------------

- This is a development build. Release 1.2, a clean-clone ``make signoff
  SIGNOFF_FLAGS=--release`` with the ECO, has not run.
- No design review was held on the ECO.
