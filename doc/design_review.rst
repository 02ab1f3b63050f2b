Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
the faults they could show. A second review of the plan added cases R1 to R4.
Each row gives the failing case, its severity, what was changed, and the test
or run that covers it. Bench runs are named as in the verification plan.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - ``reg_req`` is registered at the pin, so after a one-cycle ``reg_ack``
       the port still sees the request and takes a START or a pilot report
       twice, and the host takes the second ack as that of its next request.
     - high
     - Four-phase handshake. ``reg_ack`` stays high until ``reg_req`` is seen
       low, and a new request is taken only after ``reg_ack`` has fallen.
     - bench ``test=registers``: protocol assertion, each request's effect
       counted once
   * - DR2
     - ``rst_n`` falls one edge before the input stage resets, and a beat is
       handshaken at the edge that resets the stage, so it is lost while the
       source counts it as sent.
     - high
     - The ``s_axis_tready`` and ``reg_ack`` registers take the raw ``rst_n``
       pin. ``s_axis_tready`` rises only after the deepest reset register is
       released.
     - bench ``test=reset``: reset in each beat of a vector with TVALID high,
       beats sent against beats taken
   * - DR3
     - Reset released in mid-vector, or a dropped or repeated beat, leaves the
       beat counter one beam off for good, and every later beat is applied
       with the wrong block column.
     - high
     - A mismatched vector is finished on the counter and beats are then
       dropped until one carries beam 0, as after reset.
     - bench ``test=stream_errors``
   * - DR4
     - A synchronous reset does nothing behind a stopped clock gate, so the
       tracker's state keeps its power-up value and the first refresh folds
       it into every coefficient.
     - high
     - Every clock-gate enable is ORed with its level's registered reset.
       Valid bits, busy flags, state machines and sticky bits are on free
       clocks.
     - gate-level simulation from random and all-ones starts, four-state
       simulation after reset
   * - DR5
     - A SET write during the final pass sends the rest of the words to
       another set and commits it half written. A pilot report between the
       engine's reads of D(k) gives a matrix that was never reported. A
       CHANNEL read collides with the engine on a single-port macro.
     - high
     - SET, ALPHA and SCALE are copied at START. D(k) is copied in one cycle
       in which beam k is not being updated, and a report for that beam waits.
       CHANNEL accesses during a refresh are refused with ERR_ACCESS.
     - bench ``test=during_refresh``
   * - DR6
     - With ALPHA 0.1 and a purely cross-polar leading block of 0.1, the
       first pivot of H + alpha I is singular, and its inverse wraps and is
       committed. A near-zero D(k) fails the same way.
     - high
     - ``|det|^2`` is compared with a floor at every pivot and every D(k).
       Below it the refresh stops without a commit and sets ERR_SINGULAR.
       Final coefficients saturate.
     - bench ``test=errors`` (cases singular_pivot, singular_depol),
       ``test=refresh`` (case saturate)
   * - DR7
     - With 16-bit tracker state and s = 6, a steady report 40 LSB above D
       never moves it, while reports below do, so D settles up to 63 LSB low.
     - medium
     - Each D field keeps 7 more fraction bits than the report, and is rounded
       where it is read.
     - model and bench ``test=tracker`` (case tracker)
   * - DR8
     - After reset D(k) is zero, so a refresh before any report inverts a
       zero matrix, and smoothing takes hundreds of reports to reach the
       report.
     - medium
     - A valid bit per beam. The first report loads D(k), and until then D(k)
       reads as the identity.
     - bench ``test=refresh`` (case basic), ``test=tracker``
   * - DR9
     - With 32-bit fields, the pivot row alone is 2,048 flip-flops and four
       wide multipliers exceed the engine's 10,000 cells. One element per
       cycle needs eight real multipliers.
     - medium
     - Field widths from the model's accuracy analysis, one complex
       multiplier of three real multipliers, one element every two cycles,
       and the engine counted at the trial synthesis.
     - trial synthesis record in runs, FIGURE refresh_cycles
   * - DR10
     - An outline in multiples of 8.64 um cannot be 2:1 near 73 x 147 um, and
       no width puts every vertical track of a mirrored copy on the top's
       tracks.
     - low
     - The outline is a whole number of sites and rows, instance x is on the
       site grid and instance y on the 0.192 um pitch shared by M4 and M6.
     - floorplan check in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The eight passes leave the inverse where H was. A second START without
       reloading H inverts the previous inverse and commits roughly H, with
       no error.
     - high
     - A START consumes H. LOADED is set only when all 256 elements have been
       written since the last start or reset, and a START without it is
       refused with ERR_UNLOADED.
     - bench ``test=errors`` (start after a refresh, partial reload)
   * - R2
     - Output delays of 356 and 490 ps leave too little of the period if they
       are counted from the clock pin, since the balanced tree arrives late.
     - high
     - The port delays are counted from the mean clock arrival at the port
       registers, which is how the limits are judged. The adjoining blocks'
       clock is taken as aligned with that arrival, so the tree's insertion
       delay does not come out of the port budget.
     - sign-off timing with ``at_mean_arrival`` in every mode and corner
   * - R3
     - A vector pauses after beam 3 on page 0 of set 5. One refresh commits
       page 1, a second one overwrites page 0, and beams 4 to 7 then use the
       newest coefficients. The output mixes two matrices with no error.
     - medium
     - The spine holds every coefficient write to the set and page of a
       vector that has taken beam 0 but not beam 7.
     - bench ``test=paused_vector``
   * - R4
     - The determinant floor does not catch overflow. Pivot diag(1, 0.07)
       passes the floor (``|det|^2`` = 0.0049) but has an inverse entry of
       14.3, outside [-8, 8), which wraps, and a wrong matrix is committed.
     - high
     - The range of every pivot inverse element, scaled-row element and
       matrix write is checked before truncation. On overflow the refresh
       stops without a commit and sets ERR_OVERFLOW.
     - bench ``test=errors`` (case overflow)

Hand-off review
---------------

The hand-off was read as an integrator would read it, by a reviewer with no
part in the work: the README, the integration notes, the interface
specification, the constraints and ``Makefile.handoff``, with ``make
handoff`` and ``make handoff-list-fails`` tried on a clean checkout. The
partition's half of the hand-off was made from a build of commit 8dcc468; the
top's final database did not exist yet. Each finding is listed with what was
done about it (commits 8f8eaad and later).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 46

   * - Id
     - Finding
     - Severity
     - Fix or reason for none
   * - H1
     - The open items of the integration notes gave run 12's figures and
       left out the port budget item.
     - wrong
     - The table is rebuilt from the pending list, with run 13's figures.
   * - H2
     - The interface slack and scan tables gave run 12's hold misses and
       chain lengths.
     - wrong
     - Both tables give the release run's figures (run 19, commit 9bd0b09):
       the worst slack of each interface in the top's sign-off run, and the
       chains as built and simulated.
   * - H3
     - The mean arrival at the port registers, which the adjoining blocks
       must match, and the partition's clock figures came from runs 09 and 12.
     - wrong
     - Every row of the clock table gives the release run's figures (run
       19): the mean arrival at the top's port registers is 511.5, 371.0 and
       291.9 ps at SS, TT and FF, with a spread of at most 26.1 ps against
       44.4.
   * - H4
     - The top has no abstract and no timing model.
     - missing
     - The hand-off carries the top's abstract (``write_abstract_lef
       -bloat_occupied_layers`` from its final database) and a Liberty view
       of each corner, written as the partition's are, with the partitions
       timed by their own views (commit fcc83e2). Flat timing stays the
       reference.
   * - H5
     - The port table with the revised budgets was not committed.
     - missing
     - ``doc/port_table.rst`` is generated by ``scripts/port_table.py``
       from the release run's flat timing (run 19), with every port's budget
       before and after revision and its worst slack over the eight
       instances: 185 pins, none outside its budget.
   * - H6
     - The hand-off constraints source the sign-off tool's SDC library, so
       they read only on a machine that has it.
     - unclear
     - The hand-off SDC is written from the final database by ``write_sdc``
       and reads without the library. The hand-off reads it back in ``sta``
       and fails unless the clocks, the worst slack, every port's worst
       slack and the statements match the original constraints at SS
       (commit fcc83e2).
   * - H7
     - ``make handoff`` kept old copies when its source folder changed to an
       older build.
     - wrong
     - Every file is made again on each run (commit 8f8eaad).
   * - H8
     - A missing top database stopped the hand-off with a make error that
       named the output, and listed nothing.
     - unclear
     - The hand-off first names every missing or empty source and says how
       to make it (commit 8f8eaad).
   * - H9
     - It was not said which top build is handed off, and the copy select
       change after the freeze was not recorded.
     - unclear
     - The README and the notes name the release run and its commit and the
       builds that each figure comes from, and the specification records
       commit bf3002f.
   * - H10
     - Runs were cited by number, but the runs table had no numbers.
     - unclear
     - The table has a column with the record of each run.
   * - H11
     - No chain description is handed off, and the chains' polarity was
       stated for an older build.
     - missing
     - The hand-off carries each level's chain report, and the scan table
       gives the release run's chains (run 19): 8 chains of 2,407 or 2,408
       flops, each started at a station flop beside its partition.
   * - H12
     - The README's DRC and LVS row lacked the qualifiers of the notes.
     - unclear
     - The row says what the checks cover.
   * - H13
     - A comment in the top's common constraints spoke of 10 ns for the scan
       inputs, while the delays are the same in both modes.
     - unclear
     - Reworded (commit 8f8eaad).
   * - H14
     - The notes named the clock pin but not the clock ``core_clk``.
     - unclear
     - Named (commit 8f8eaad).
   * - H15
     - The netlists have no supply connections, the macro views are not
       located, and the view jobs ignore make's ``-j``.
     - missing
     - The notes locate the macro views in the flow's platform. Each level's
       netlist also comes with its supplies, and each view is a make target
       of its own, so ``make -j`` limits the jobs (commit fcc83e2).

Release review
--------------

Release 1.0 (run 19) was read by a reviewer with no part in the work, as an
integrator would: ``make handoff`` from a clean checkout on the release run's
databases, the README's and the run record's figures against the run's
reports and logs, and the constraints and the port table against the
specification. The hand-off worked from the README alone and matched the
release run's own, byte for byte where the files come from the databases.
The reviewer did not run flat timing, the scan shift or four-state benches,
or look inside the GDS. Each finding is listed with what was done about it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 46

   * - Id
     - Finding
     - Severity
     - Fix or reason for none
   * - R1
     - The hand-off carried no final budgets and no port table.
     - missing
     - The partition's hand-off folder now carries the port table
       (``beam_partition_port_table.rst``), which gives every pin's final
       budget with the first one and its flat slack.
   * - R2
     - The chain reports give lengths only, while the notes promised the
       flops of each chain.
     - wrong
     - Each level's hand-off now carries ``LEVEL_scan_order.txt``, every
       flop and lockup latch of each chain in shift order
       (``scripts/handoff_scan_order.tcl``), and the notes say what each file
       holds.
   * - R3
     - The hand-off's SDC header names the revision of the checkout that
       runs ``make handoff``, and ``pictures-final`` rewrites the committed
       pictures, so the release clone's hand-off reads ``9bd0b09-dirty``.
     - unclear
     - ``pictures-final`` writes into ``build/pictures/`` and ``make
       pictures-doc`` copies the pictures into ``doc/images/`` for a commit.
       No other rule of ``make signoff`` or ``make handoff`` writes inside
       the checkout. The hand-off also carries ``revision.txt``, which names
       the same revision as the SDC headers and the folders it read.
   * - R4
     - The Liberty views give the cells' area as the block's area and list
       ``VDD`` and ``VSS`` as signal pins.
     - wrong
     - The hand-off rewrites each view with ``VDD`` and ``VSS`` as
       ``pg_pin`` groups with voltages, related supply pins on every signal
       pin and the die area, and reads it back in ``sta`` against the
       abstract. ``make handoff-views-fails`` shows the check failing on a
       view with ``VDD`` as a signal pin and on one with the cells' area.
   * - R5
     - The plain SDC takes the SS reference pin at every corner.
     - unclear
     - Said beside the interface table.
   * - R6
     - The ``rtl`` figure was given as "not proved" rather than in the
       report's words.
     - wrong
     - The README, the notes and the pending row quote the report and give
       the points list's split separately.
   * - R7
     - The record said that nothing ran beside the route and the ECO, while
       probes ran beside the ECO and the sign-off run.
     - wrong
     - The record names the probes, their times and the stages beside them.
   * - R8
     - The recording run was said to follow the release run, but it started
       beside the hand-off.
     - wrong
     - Corrected in the README and the record.
   * - R9
     - Two run-18 figures of the stage table were run 15's.
     - wrong
     - Marked as run 15's.
   * - R10
     - The SLVT share was given by area, while the limit counts cells.
     - wrong
     - Both shares are given, by cells first.
   * - R11
     - The starting utilization row did not give the starting figure.
     - unclear
     - It gives 56.00% from the floorplan and the final figure with its
       definition.
   * - R12
     - The macros' minimum-period slack cited runs 09 and 12.
     - wrong
     - Cites run 19, which gives the same 731.8 ps.
   * - R13
     - The notes said that a release run cannot write the record.
     - unclear
     - They say that the top had no row before the release and that a run of
       its own on the release build wrote it.
   * - R14
     - The ``scan-inert`` results had no log on disk.
     - unclear
     - The runs were repeated after the review with their logs in the
       release build's ``checks/`` folder, and gave the same results. The
       first runs' output was read from the console and not kept.
   * - R15
     - The top's sign-off gives ``clock_skew_ns`` 132 ps, above the skew
       target, and neither document said what it measures.
     - unclear
     - Traced in ``sta`` sessions on run 19's top with the partitions as
       views. It spreads over the top's own registers and latches only, and
       counts each lockup latch at its falling edge, so it is the falling
       edge at ``scan_lockup_3_11`` against the rising edge at a spine
       station flop. The clock section of the integration notes says so and
       why flat timing judges the target.
   * - R16
     - The notes said that the macro model has no power data, while it has a
       switching energy that sign-off adds to the 3 mW a macro, and power
       stood as passing.
     - unclear
     - Both documents describe the model alike and give the double count, and
       the power rows read *estimate*.
   * - R17
     - A budget comment in the partition's constraints named "the release
       run" without a number.
     - unclear
     - It names run 12 (a comment only).
   * - R18
     - The notes gave an outdated reason for the scan ports' 222.2 ps.
     - wrong
     - The notes give the constraints' reason and why the shift mode keeps
       the delays: the chip times its scan routes to one budget in both
       modes, and the 10 ns shift clock leaves them ample room.
   * - R19
     - The specification said that chain ``k`` enters ``u_beam(k)`` at
       ``scan_in[k]``.
     - wrong
     - It describes the station flop ahead of each partition.
   * - R20
     - ``rst_n`` also reaches the register port's outputs through logic,
       while the documents said every port is registered at the pin, and it
       sets the top's worst setup path (+4.4 ps).
     - unclear
     - The interface specification and the notes name the exception and the
       path.
   * - R21
     - The port table gives each pin in one mode only, and its first budget
       and the ``scan_en`` row were not explained.
     - unclear
     - The notes explain the modes, the first budgets and ``scan_en``, the
       table's header says that the first budget is half the functional
       period in both modes, and the specification gives the reason for the
       scan ports' 410 ps in the functional mode. The table keeps one mode a
       pin.
   * - R22
     - The interface table did not name its source.
     - unclear
     - It names the sign-off run's timing tables and the hand-off's
       read-back.
   * - R23
     - The documents read as if the delivered top were shown equal to its
       RTL.
     - unclear
     - The README, the notes and the record say plainly that sign-off does
       not show it, list the checks that cover it, and give the ``tool:``
       reading as our judgement from the probes.

Scan input change
-----------------

A first proposal for release 1.1 moved each ``scan_in[k]`` to the die edge
beside ``u_beam(k)``. Its review gave three findings, and the pins stayed on
the south edge. Run 20 holds the tests.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 46

   * - Id
     - Finding
     - Severity
     - Fix and test
   * - LR1
     - A side pin lies behind its partition. The partition's signal pins face
       the spine, and the top has no horizontal layer over a partition, so
       the route would run through the row channel and the spine, about 143
       to 212 um.
     - major
     - The pins stay on the south edge. The route stage's global route gives
       each partition's ``scan_in[0]`` outside delay against its 740 ps
       shift budget (run 20).
   * - LR2
     - Side pins move the long wire out to the chip. A chip scan source by
       the other south-edge pins would need 615 to 640 um of its own wire
       while the block keeps 222.2 ps of outside delay, so run 17's miss
       would be hidden rather than removed.
     - major
     - The station flops of run 18 are gone, ``scan_in[k]`` drives
       ``u_beam(k)/scan_in[0]`` directly, and the stitch stage repeats each
       route along the spine. The port table and the RTL comparison on the
       route stage's database are the tests (run 20).
   * - LR3
     - The top's floorplan check holds every ``scan_*`` pin to the south
       edge, so a side pin would fail CI.
     - minor
     - None needed while the pins stay on the south edge. The check runs in
       CI unchanged.

Register ECO review
-------------------

The plan of the register ECO (interface notes, stream error count;
specification, register ECO; integration notes, register ECO; the model) was
read by a reviewer with no part in it, after runs 22 and 23. The reviewer
worked the cases through a small model of the stream checks and timed the
read path and the new registers on run 22's final database with OpenROAD,
and ran no bench, gate-level simulation or sign-off. The cases that held are
the count of one per beat, the clear one edge before, at and after a counted
beat, saturation, reset, a read racing a count, and ``ERR_STREAM`` and
``reg_irq`` as released.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 46

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
   * - E1
     - The frozen table holds the ECO to its start, the rebuilt database,
       and nothing holds that start to release 1.1. Run 20, from which runs
       22 and 23 started, differs from release 1.1 (run 21) by a hold buffer
       and a repair buffer of the top's own ECO stage.
     - high
     - ``make eco-start-check`` lists the start's cells, nets and wires and
       compares their digests with those of run 21's database
       (``eco/release_1.1.digest``). It fails on run 20 and on the ECO's own
       database, and ``make signoff`` runs it with the ECO's checks. It also
       fails on release 1.2's start (run 24), which stands in
       ``signoff/pending``.
   * - E2
     - The target of 300 nets routed again rests on the ECO's own nets
       alone. The released nets that the route rips up were not derived,
       and the figure was not defined.
     - medium
     - The specification defines the figure and gives the measured share of
       the route (19 nets on an unchanged route, 136 and 117 released nets
       in runs 22 and 23). The target stands as set.
   * - E3
     - Software cannot tell release 1.2 from 1.1, since ID is unchanged and
       0x00B reads zero on both until a beat fails.
     - medium
     - None in the design: the change keeps ID and every other register as
       released. The interface notes say so.
   * - E4
     - "Dropped" named both a beat missing from the source and the block's
       own discarding, and the count that one source fault adds was not
       given (a missing beam 3 adds 5).
     - medium
     - The interface notes say "discarded" for the block's own and give the
       count for each single fault. The model's stream checks reproduce the
       table in ``make cases-check``.
   * - E5
     - Beats counted between a read and the clearing write that follows it
       are lost (edges A to A + 4 after the read's ``reg_ack``).
     - low
     - The interface notes state it.
   * - E6
     - The model's ``StreamErrorCount`` had no caller, and the model had no
       stream checks.
     - low
     - The model now runs the stream checks into the count, and
       ``make cases-check`` holds its counts to the interface's table.
   * - E7
     - The notes said the register port's timing was the release's, but the
       new gates sit on the path from ``rst_n`` into ``reg_rdata``. The
       logic's comment gave ``rst_n`` the port's budget of 490 ps, where it
       has 444.4 ps.
     - low
     - The integration notes name the path and its slack with the ECO, and
       the comment gives 444.4 ps.
   * - E8
     - Chain 6 grows to 2,425 flops and now inverts, while the notes gave
       every chain as 2,407 or 2,408 flops.
     - low
     - The integration notes give chain 6's length and polarity after the
       ECO.
   * - E9
     - A beat in error meeting a clear of ``ERR_STREAM`` can now be timed
       from the ports, yet the verification plan still lists that rule as
       untested.
     - low
     - ``test=error_count`` times a STATUS clear of ``ERR_STREAM`` against a
       beat in error one edge before, at and after its ``reg_ack`` edge, and
       the interface gives the edge at which a STATUS write clears.
   * - E10
     - A double-spaced clock net whose rule was lifted for the route would
       keep default spacing if the route changed it, with only a line in the
       log.
     - low
     - The ECO now stops in that case. In run 23 all 11 lifted nets came
       back unchanged.
   * - E11
     - The ECO's reason for leaving released endpoints out of the hold
       repair was that they passed the release's sign-off as they stand, yet
       the new registers on their clock leaves move their clocks.
     - low
     - The script's reason now says that sign-off's hold check judges them.
