Design review
=============

The plan was reviewed before design work, against the requirements alone, and again by a
second reading of the plan. Each finding below is retold with its failing case, its
severity, the fix taken and the test or run that would fail without the fix. Test names
are runs of the top-level testbench (``+test=NAME``) or project scripts.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The canceller reads two stations' taps on consecutive edges and a pause freezes the
       consumer between them. A capture register that keeps running takes the second word
       over the first, which is lost on resume.
     - high
     - Capture registers freeze with their consumer. Each SRAM wrapper has a one-word hold
       register for a read that completes on the freeze edge, delivered first on resume.
     - ``pause_aimed`` (short pauses swept across the cancellation and profile scans of a
       four-station round), ``pause_random``
   * - R2
     - With side columns at full height the north band cannot hold eight lanes and the
       search units (78 to 85% after scan and repair).
     - high
     - Macro row flush with the west edge, a 50 um east column for the search units, lanes
       across the full width of the north band. The placement reports each region's
       density.
     - placement run record (region density, congestion)
   * - R3
     - Fine rounds of a fixed eight candidates make six and seven lanes miss their scaled
       round targets, and leave lanes idle at nine and ten.
     - high
     - A fine round has exactly ``LANES`` candidates and the spacing shrinks by ``ceil(g /
       LANES)``. The target scales as ``64,000 * 8 / LANES``.
     - ``workload`` (``FIGURE round_cycles``), model at the chosen ``LANES``, and the
       *Round at eight lanes* run record (52,167 cycles against 64,000)
   * - R4
     - A reset synchronizer on ``hresetn`` keeps the register file in reset for two edges
       after release and drops a transfer that starts at once.
     - high
     - ``hresetn`` is the synchronous reset of the hclk domain, used directly and timed as an
       AHB-Lite input.
     - ``fabric_reset`` (access in the first cycle after release, read back)
   * - R5
     - A pause that drops ``res_valid`` either sends a result twice or withdraws it.
     - medium
     - The FIFO read side and the result port register are not frozen.
     - ``results_backpressure`` (result waiting through a pause with ``res_ready`` high and
       low, assertion that ``res_valid`` holds until its transfer)
   * - R6
     - After a four-station round, a single-station round subtracts the stale profiles of
       the absent stations.
     - medium
     - Absent stations contribute nothing and their profile words are never read.
     - ``workload`` (four stations, then the ``stale`` single-station round), gate-level runs
       from random memory contents
   * - R7
     - ``hresetn`` between the request edge and the core's copy gives a mix of written and
       default configuration.
     - medium
     - A fabric reset alone keeps the configuration registers. They reset only when the core
       is in reset too.
     - ``fabric_reset`` (``hresetn`` in each cycle of the start handshake)
   * - R8
     - The stage budget assumed 45 ps clock to output. SDFHx1 gives 70 ps at SS, which
       leaves no room for a one-stage multiply.
     - medium
     - Two-stage lane multiplier, budget from the Liberty figures.
     - placed timing of the lanes in the trial netlist run
   * - R9
     - ``cells = 100000`` lets a netlist three times the estimate pass, and ``h*`` matched the
       clock and reset.
     - medium
     - AHB-Lite ports named one by one. The cell ceiling stays at twice the estimate, and
       the placed count is reported against 50,000.
     - cell count in every run record, outline fixed at RTL freeze
   * - R10
     - Fine passes cannot overlap, so they cost about 1,025 cycles, not 1,010.
     - low
     - The round estimate counts them at that cost.
     - ``workload`` (``FIGURE round_cycles``)
   * - R11
     - A reset synchronizer of plain flops lets the ports accept transfers for three edges
       after ``rst_n`` falls.
     - medium
     - Superseded by S4 below: the reset is sampled on both edges, so the ports change
       only on clock edges, and transfers in the two cycles before the reset takes effect
       are lost with the aborted round. The ingest then waits for ``est_first``.
     - ``core_reset`` (no transfer while the core is in reset, beats resumed after it)
   * - R12
     - The kit's 256x128 model ORs each write into the old word, so the residual bank of
       path 4 holds ``r1 | r3``.
     - medium
     - Our own overwriting models of both macros, named as the macro models everywhere.
     - ``paths`` (``fourpath``, every residual bank in use), four-state simulation

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Taps were ranked once, before any path was subtracted. A strong path at 10.5 samples
       gives 0.65 at taps 10 and 11 and 0.22 at taps 9 and 12, which hide a direct path of
       0.12 at tap 5, so the block reports 10.5.
     - high
     - After each path its response, from a 512-entry kernel table, is subtracted from the
       station's profile, and the next tap is the strongest of what remains.
     - ``paths`` (``sidelobe`` case, which the model reports at 5 samples)
   * - S2
     - A fabric reset during a pause clears the request while the core still holds its
       acknowledge, so a second start is taken as accepted and never runs.
     - medium
     - The acknowledge synchronizer has no reset and ``BUSY`` is the request or the
       synchronized acknowledge, so a new ``START`` gets an ERROR until the core's round
       has ended.
     - ``fabric_reset`` (``hresetn`` during a long pause)
   * - S3
     - A core reset during a pause reaches only the flops that are still clocked, so the
       result FIFO pointers disagree and the round carries on.
     - medium
     - A core reset opens every clock gate. SRAM chip enables stay low in reset.
     - ``core_reset_pause``
   * - S4
     - An asynchronously asserted reset gates ``est_ready`` and ``res_valid`` at any point in
       the cycle, inside the neighbour's setup window.
     - medium
     - ``rst_n`` is sampled on two clk edges for assertion and release alike, and the ports
       are gated by that registered reset.
     - ``core_reset``, port timing in sign-off
   * - S5
     - After a core reset in mid-ingest, the estimator goes on with beat 100 and every later
       round is misaligned, because the port has no first-beat marker.
     - medium
     - New input ``est_first``. After a reset each station's beats are discarded until its
       next ``est_first``.
     - ``core_reset`` (beats resumed after the reset)

Clock tree review
-----------------

The ``clk`` tree of release 1.1 (*Floorplan*, Clock) was reviewed against the requirements
alone, before any routed run, with the stage delays of tree-stage trials on the placed
database of release 1.0. The findings and what became of them:

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A far bank's request registers against its clock pin at FF. With a register's
       clock-to-output and inverter at 37 to 49 ps in the Liberty views, 50 ps of hold
       time and 8 ps of uncertainty, the plan's lower lead of 40 ps at SS (about 24 ps at
       FF) leaves under 2 ps of hold slack, not the 5 ps target. A trial with 24 to 28 ps
       of lead at FF showed 12 macro inputs up to 0.7 ps short before repair.
     - high
     - The lead is set at FF: the macro buffer is sized until the macro leads the
       registers' mean by at least 30 ps at FF, and by no more than 56 ps at SS.
     - Clock tree stage (``4_cts_balance.txt``), clock tree check, hold in sign-off
   * - C2
     - Scan shift hops between taps or quadrants share only the upper trunk, so up to
       150 ps of clock path at FF (219 ps at SS) is unshared, against the 75 ps the plan
       counted. The derates then cost 15 ps, and an SLVT scan hop misses hold at FF, and
       by a little at SS.
     - high
     - The plan's account is corrected. Hold is repaired at both corners in every stage,
       to the 10 ps margin, which covers these hops with hold buffers. Chains stay grouped
       by clock gate, so such hops are few. No lockup latch is used, since both ends are
       on ``clk``.
     - Hold in sign-off at both corners, in both modes; hold buffer count (own check)
   * - C3
     - The centre buffer, the south-west quadrant buffer and four tap points fall on bank
       macros. Legalization moves them and the trunk wires differ from 92 and 46 um,
       about 10 to 13 ps of imbalance at SS.
     - medium
     - Kept, and measured: after legalization the quadrant inputs lie within 5 ps and the
       tap inputs within 14 ps at SS. The branch sizing takes it up.
     - Clock tree stage trial, clock tree check spread
   * - C4
     - The longest tap net read 69 ps of slew at TT against the 60 ps limit, and the plan
       relied on an unsourced ratio of estimate to sign-off.
     - medium
     - A tap buffer drives at most 12 heads. The worst clock pin then read 45.9 ps at TT
       in the placement estimate.
     - ``4_cts_clock_slew_typical.txt``, clocks in sign-off
   * - C5
     - The insertion expected at sign-off (230 to 240 ps) rests on a ratio taken from a
       different tree, and the tree-stage estimate is 261 ps.
     - medium
     - Global routing of a trial tree with double-width wires read 249.0 ps at SS. Those
       wires proved illegal on M4 to M7 and were dropped, so about 265 ps is expected on
       the global routes. The sign-off figure is judged on the routed database, and the
       clock tree check holds it to 250 ps.
     - Clock tree check (insertion), ``clock_latency_ns`` goal
   * - C6
     - The hold margin comes from release 1.0's tree. Register inputs ``D`` lost 7.8 ps at
       their 99th percentile, so some repaired to 10 ps end under 5 ps.
     - low
     - The ECO stage repairs what sign-off parasitics still show under 5 ps. The loss is
       measured again on the first routed database of this tree.
     - Run record of release 1.1
   * - C7
     - A scan hop from ``hclk`` into ``clk`` would miss hold by the difference of the
       trees' insertions.
     - low
     - No fault: chain 7 holds the ``hclk`` flops alone, and the chains never mix the
       clocks. ``hclk`` inserts 114 ps at SS and 67 ps at FF in release 1.0.
     - Scan shift check, crossings in sign-off

ECO paths review
----------------

The plan of the ECO of release 1.2 (:doc:`eco_paths`) was reviewed by a reader who had
only the requirements, the specification and the plan, and whose task was to break it.
The findings and what became of them. The ECO's configuration, patches and checks named
here were retired when release 1.3 folded the change into the sources; release 1.2's
commit keeps them.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The plan named no testbench or model change. With release 1.1's testbench
       ``PATHS`` stays at 3, so the 40,000-cycle target is never measured and mutants in
       the new logic survive.
     - high
     - The model takes the path count, the cases of ``tests/cases/paths`` come from their
       generator, and ``eco/paths/tb.patch`` adds the twelfth run ``path_count``. The plan
       lists them (Verification).
     - ``path_count`` (``FIGURE single_path_round_cycles``), ``workload``
       (``round_cycles`` 76,602), bench, coverage and mutants of the ECO configuration
   * - E2
     - A path counter in a unit the patch leaves alone might return to 0 only by wrapping
       after path 4. With ``PATHS = 0`` the next station would start at path 2, use the
       residual bank and never finish.
     - medium
     - No fault: the sequencer's ``path_index`` is the only path counter. It is cleared
       when the cancellation ends and when the next station starts, and every other unit
       takes the path number from it (path search's ``round`` restarts on each
       ``path_start``). The plan says so (RTL change).
     - ``path_count`` (``onepath4``, four stations at ``PATHS = 0``, and two-station rounds
       at other values, bit-exact against the model)
   * - E3
     - The report gate enable of the detector had the least setup slack of the changed
       cones (+53.6 ps at SS). An AND after the comparator costs 30 to 45 ps, and one
       more gate would miss the 5 ps target.
     - medium
     - The patch puts the path limit on one input of a gate ahead of the enable, on the
       side that comes from registers, not after the comparator. Measured on the ECO
       database with its own parasitics: +48.8 ps, 4.8 ps less than before (run 3).
     - ``scripts/eco_paths_timing.tcl`` (changed endpoints before and after), setup in
       sign-off
   * - E4
     - A new shadow flop (x1 drive) drives XORs in the detector and the sequencer, about
       120 um apart. Its slew could pass the Liberty limit, and the ECO stage repaired only
       hold.
     - medium
     - Measured: with the new cells placed beside their cones, sign-off's slew and
       capacitance limits hold on every net without design repair. A run that forced the
       ECO stage's design repair after the edits split a net for the flow's fanout
       limit and broke the capacitance limit (28.8 fF against 23.0 at SS), so the stage
       repairs design only where the start database shows a miss, as in release 1.1.
     - electrical in sign-off, ``frozen`` figures
   * - E5
     - Clearing the wires of every net on a cell beside a new one reroutes signed-off nets,
       the tone broadcast and clock leaves among them, which the plan times only on the
       changed cones.
     - medium
     - Kept, since the router needs it (release 1.1 stopped with DRT-1231 without it).
       Every path is timed again by sign-off in both modes, and the clock tree check and
       sign-off's clocks read the port registers and the insertion.
     - slack, clocks in sign-off, broadcast and pause timing check, clock tree check
   * - E6
     - A new flop placed at the mean of its pins could stand tens of microns from its leaf
       and scan neighbour, adding a clock stub and a long scan wire.
     - medium
     - A new flop starts beside the nearest flop of its own branch, on that flop's leaf,
       and only the combinational cells start at the mean of their pins. In the chain it
       follows the nearest flop of one of its clock's shortest chains (so that chain
       lengths stay balanced), on the same leaf where one is; a hop to another leaf is
       repaired for hold like any shift path.
     - ECO stage log (FLW-0507), shift hold in sign-off, scan shift check, floorplan
       check (chain balance)
   * - E7
     - The patch's proof compares data inputs, not which gate clocks a new flop. A
       ``cfg`` bit hung on another register's gated leaf would load only with that
       register.
     - low
     - No fault here: the ``cfg`` registers have no clock gate, and each new flop takes a
       leaf under the gate or port that clocks it in the patched netlist. Sign-off's
       equivalence compares each register's clock source.
     - equiv in sign-off (clocks)
   * - E8
     - ``[frozen]`` keeping placement with only the removed cells excepted fails as soon
       as the repair resizes or moves a release 1.1 cell.
     - low
     - The exceptions are the cells that the change replaces and the cells the ECO
       stage's repair resized, each group listed with its reason.
     - ``frozen`` in sign-off
   * - E9
     - With fillers in every free site, legalization with release 1.1's cells locked has
       no room for the new cells.
     - low
     - The ECO stage removes the fillers before the edits and fills again after routing,
       as in release 1.1. Fill cells are not counted as design cells.
     - ECO stage log, ``frozen`` figures
   * - E10
     - At ``PATHS = 0`` results come four times as often, which release 1.1 never ran
       against a slow sink.
     - low
     - No fault: the detector holds a result until the FIFO has room and stays busy, and
       the sequencer waits for it in ``S_DETECT``.
     - ``path_count`` (a round with random back-pressure), ``results_backpressure``

Spare cells
-----------

The spare cell plan of release 1.3 (*Floorplan*, Spare cells) was reviewed by a reader who
had no part in it and had only the requirements, the specification and the plan. The
findings and what was done about them:

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Pin register areas of 10 um, while the port registers lie up to 25 um from their
       pins. Groups between 10 and 25 um push them further out, and a 25 um strip would
       break the coverage rule at the die's edge.
     - high
     - The depth is kept at 10 um as a compromise, with its reason in the plan. The port
       budgets and the port register window stay sign-off's to judge.
     - ``slack`` and ``clocks`` (port registers) in sign-off, pin table of the integration
       notes
   * - S2
     - A spare flop's ``D`` is a constant and ``SI`` is not selected in functional mode, so
       sign-off might take it as an unconstrained endpoint, with no exception allowed.
     - high
     - Tried before the first whole run.
     - ``signoff run --early`` on the placed database with spare cells: ``constrained`` 19
       of 19; the whole run's ``constrained``
   * - S3
     - The spare check was not in ``make checks`` and never seen to fail.
     - high
     - ``check-spares`` is part of ``make checks``, and damaged copies of a database make it
       fail.
     - ``make check-spares``, its bad databases (``tests/cases/spares``)
   * - S4
     - The check's criteria were loose: only the tie nets were held off function nets,
       nothing held a flop's clock, scan enable or ``QN``, and the expected count was not
       defined.
     - medium
     - Every spare pin is checked against the nets it may be on; the expected count is the
       floorplan stage's group list times the mix.
     - ``make check-spares``
   * - S5
     - Dont-touch dropped on the spare flops in the tree stage and never restored, so later
       repair could resize them.
     - medium
     - The flops are left without dont-touch: in the first tree stage run, hold repair
       stopped with RSZ-3009 on a dont-touch spare flop's ``SI``. Every scan flop master is
       dont-use in the flow, so no repair can resize them. The check holds every spare fixed
       and of its mix master, and the gates, ties and tie nets dont-touch.
     - ``make check-spares`` on the signed-off database
   * - S6
     - Spare ``clk`` flops on free-running leaves grow the tree, and the tree's figures
       predate them.
     - medium
     - The tree cells that serve only spare flops are counted apart in the run record, with
       the insertion and port register window measured on the routed database.
     - clock tree check, ``clocks`` and goals in sign-off, *Spare cells* run record
   * - S7
     - Free-running spare flops cannot be frozen by a pause, and the specification did not
       list them.
     - medium
     - A spare flop taken for a frozen register gets its region's ``run`` term in its load
       enable; the specification lists the spare flops among the flops that keep running.
     - the metal-only change's own bench runs (``pause_random``, ``pause_aimed``)
   * - S8
     - The repeater keep-outs are release 1.2's coordinates and may not match release 1.3's
       placement; the pause nets were not considered.
     - high
     - The groups are fixed before placement, so the room can only come from an earlier
       placement of the same floorplan. The pause pipeline had four repeaters in all. The
       broadcast and pause timing is judged on the result.
     - broadcast and pause timing check, ``slack`` in sign-off
   * - S9
     - The grid alone does not meet the 25 um rule, the margin arithmetic was wrong, the
       origin was not given and the loop had no stop.
     - medium
     - The plan gives the origin, the reasons for each kind of added group and the limit of
       40 added groups, after which the stage fails.
     - floorplan stage log (``FLW-0602`` to ``FLW-0604``), ``make check-spares`` (coverage)
   * - S10
     - The mix did not add up to the patch's 113 cells, and had too few inverters for
       gates rebuilt as NAND, NOR, AOI and OAI with an inverter.
     - medium
     - The patch's cells are counted in full, and a group holds ten inverters of 36 logic
       cells.
     - the next metal-only change
   * - S11
     - Utilization and area were contradictory: the function's figures leave the spares out
       while the area target includes them.
     - medium
     - Both are given, each named; the outline's 56% is at synthesis and counts the function
       alone.
     - utilization check, ``make check-spares`` (areas), run record
   * - S12
     - The effect on the scan chains and the shift check was not stated; untestable spare
       gates were not named.
     - medium
     - The chain lengths follow from the chain list, which the shift check reads; the spare
       gates are left out of any test coverage figure.
     - scan shift check on the signed-off netlist
   * - S13
     - Tie nets of about 23 loads could break a fanout, slew or capacitance limit and
       can't be repaired.
     - medium
     - No fanout limit is set in the SDC or Liberty; slew and capacitance on the tie nets
       are judged by sign-off.
     - ``electrical`` in sign-off
   * - S14
     - The trial runs had no ``--out`` of their own and no expected result.
     - low
     - Each trial has its own ``--out``; the results are in the *Spare cells* run record.
     - *Spare cells* run record
   * - S15
     - Nothing says how a metal-only change is checked, and the spare check fails on a
       database where spares are in use.
     - medium
     - Left to the metal-only change, which lists its used spares and keeps
       ``base_layers`` frozen in its sign-off.
     - open: the metal-only change
   * - S16
     - Groups may stand on the fixed points of the ``clk`` trunk.
     - low
     - The trunk's 21 points get 2.5 um of clearance.
     - floorplan stage, clock tree check
   * - S17
     - Smaller inconsistencies: groups of two sizes, the ``xp`` remark, the sampling step.
     - low
     - The text is corrected; the check samples at 0.54 um.
     - ``make check-spares``
