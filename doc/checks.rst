Netlist checks
==============

The ranging estimator is hardened as a flat netlist of ASAP7 cells, clock gates and seven
SRAM macros. Three properties of that netlist are not covered by sign-off: the pause
freeze, the reset from an unknown state and the scan shift. We check them with our own
scripts, run from the repository root. Each prints one ``PASS`` or ``FAIL`` line for each
judgement and a summary line, and exits with 1 on any failure. A check that cannot run,
for a missing input, a tool error, a line it cannot parse or a time-out, fails as well.

================  ===========================================  ============================
Check             Command                                      Run time
================  ===========================================  ============================
cell models       ``scripts/cell_models.sh``                   2 s
pause freeze      ``python3 scripts/pause_freeze_check.py``    6.5 min, of which 2.5 for
                                                               the Verilator build, which
                                                               is kept while its inputs
                                                               stay the same
four-state reset  ``scripts/four_state_sim.sh``                20 s
scan shift        ``scripts/scan_shift_sim.sh``                4 min
================  ===========================================  ============================

The pause and scan checks read the netlist that is signed off, ``build/flow/7_eco.v``,
which the ECO stage writes with ``build/flow/7_eco.odb``, and the scan check also reads
the chain list. ``make check-pause`` and ``make check-scan`` therefore follow the ECO
stage. The four-state check reads the synthesized ``build/flow/1_synth.v``. All outputs
go under ``build/checks``. ``--netlist`` (pause), ``NETLIST`` (four-state), and
``SCAN_NETLIST``, ``SCAN_ODB`` and ``SCAN_CHAINS`` (scan) point the checks at other
inputs. The run times are those of the routed netlist at four threads.

Netlists after the clock tree
-----------------------------

The signed-off netlist holds more than the synthesized one. In the routed netlist of the
layout of commit 3a09586 (``build/flow/6_final.v``) we count 73,863 instances. Besides the
10,601 flops and seven macros they include 2,482 clock tree cells (buffers, balancing
buffers and dummy loads), 5,886 hold buffers and one tie cell, and 2,384 of the 10,593
scan inputs are driven by hold buffers. The ECO stage adds a tie cell for each constant
load and two delay cells ahead of the reset synchronizer, and upsizes a few clock leaf
buffers. Both checks handle them as follows:

* Every buffer, inverter and tie cell is simulated by its Liberty model. In a zero-delay
  run the clock tree adds only delta cycles, and the flop models load with non-blocking
  assignments, so a flop at the end of a longer branch still samples the old value.
* Taps and fillers are left out of the written netlist. A netlist written from a database
  (``SCAN_ODB``) keeps them, and every cell without a model and without pins gets an empty
  module. A cell without a model that has pins fails the check.
* A flop is any ``DFF*`` or ``SDF*`` cell of the LVT, SLVT or RVT flavour, whatever its
  size, so a flop resized by timing repair stays probed.
* The instance names of flops, clock gates and macros are those of synthesis, so the exempt
  list and the chain list still apply. The scan check fails when a listed flop is not a
  scan flop of the netlist.

Bad inputs
----------

Each check was seen to fail on a netlist with one fault, made from the routed netlist by
``tests/cases/netlist_faults.py`` into ``build/checks/faults``:

===============  ==============================================  ==============================
Fault            Edit                                            Verdict
===============  ==============================================  ==============================
``chain_break``  ``SI`` of the flop at position 700 of chain 3   ``chain3`` fails, walking one
                 tied low                                        not seen, 33 of 1,526 bits
                                                                 wrong
``free_clock``   ``CLK`` of ``u_sequencer.wait_count[0]_reg``    ``frozen_flops`` fails with
                 moved to the free clock of ``pause_pin``        1,402 changes of one flop, and
                                                                 ``latency`` with edge 302,
                                                                 while the testbench passes
===============  ==============================================  ==============================

A chain list with one flop renamed fails the scan check before the simulation
(``FAIL chain_list``).

Cell models
-----------

The simulation models of the kit cells are written at run time and never committed.
Yosys reads the typical Liberty of the LVT and SLVT cells (``read_liberty`` without
``-lib``) and writes a behavioural module for each combinational cell, flop and latch. The unpacked Liberty under ``build/flow/lib`` must exist, so ``make libs`` runs
first.

Yosys can't read the statetable of the ICG cells and skips them. ``ICGx1_ASAP7_75t_L`` is
therefore modelled by hand under ``tb/models/cells`` as a latch that is open while ``CLK``
is low and holds ``ENA | SE``, followed by an AND with ``CLK``. A spot-check bench
confirms that:

* ``DFFHQNx1`` starts at X and gives ``QN = !D`` on the rising edge only
* ``SDFHx1`` takes ``!D`` with ``SE`` low and ``!SI`` with ``SE`` high
* the clock gate neither cuts a pulse short nor starts one when ``ENA`` changes while
  ``CLK`` is high, and ``SE`` opens it
* a few combinational cells follow their truth tables and pass X on

Pause freeze
------------

The *Ranging estimator specification* (Pause) has ``pause`` registered at its pin on
edge 1 and copied into the region registers on edge 2, so a flop outside the exempt list
holds its value from edge 3 until the edge after the one that samples ``pause`` low, and no
SRAM is accessed from edge 3. The check measures this on the signed-off netlist, where
each flop is a cell and the clock gates stand behind the built clock tree.

The testbench can't look inside the design, so a wrapper top (``tb/pause_freeze_dump.v``)
instantiates it unchanged and probes the ``QN`` pin of each flop and the chip enable of
each SRAM macro by hierarchical reference. The probe list is generated from the netlist.
Verilator builds the netlist with the testbench, because Icarus can't read the
testbench, and runs ``+test=pause_random +seed=11 +lanes=6 +period_ns=0.892857``. The
probes follow the flops only from the rise of ``pause`` to the sixth edge after the last
one that samples it high, which keeps the VCD to about 10 MB.

Verilator starts all variables at ones (``+verilator+rand+reset+1``), so the flops start
with Q low, as in the RTL run. At zeros the netlist offers a result before the
first edge, and the testbench counts it.

The script reads the dump and, for every pause episode:

* numbers the edges from the first one that samples ``pause`` high (edge 1)
* fails any change of a frozen flop from edge 3 to the edge after the release, and prints
  the flop and the clk cycle
* fails an SRAM chip enable seen high on those edges
* takes the freeze latency as one more than the last edge with a frozen flop changing,
  and the SRAM latency as one more than the last edge with a chip enable high, and fails
  either above 3

With ``--phases`` and the log of ``make pause-phases``, the RTL run of the same seed, the
check also prints for each phase of the round its pauses and the latest edges of the
flops and of the SRAM enables. The two runs pause on the same edges, so the pauses are
matched by the edge that samples ``pause`` high, and a pause missing from the log fails
the check.

An episode with ``rst_n`` low on any edge from two before it to its end is left out and
counted, since a core reset opens all clock gates. The randomized run has none. Its
pauses include those aimed at the short phases of the round (:doc:`verification`, Pause
phases), so the latency is taken in every phase. The check also fails if no episode is
judged, if one is not covered by the dump, or if the testbench reports an error.

Flops are exempt by their register name, without bit index and ``_reg`` suffix:

=============================================================  ===========================
Register names                                                 Reason
=============================================================  ===========================
``u_sequencer.pause_pin``, ``u_sequencer.run_*_q``             pause pipeline
``u_reset_synchronizer.*``                                     reset synchronizer
``u_ingest.est_ready``, ``port_valid``, ``port_station``,      ingest port register and
``port_first``, ``port_data``                                  ``est_ready``
``u_ingest.fill``, ``write_pointer``, ``read_pointer``,        skid buffer and its
``entry_station``, ``entry_data``, ``g_entry[k].first``        pointers
``u_detector.read_pointer``, ``out_valid``, ``res_data``       result FIFO read pointer and
                                                               result port register
``u_sequencer.u_request_sync.stage1``,                         start request synchronizer
``u_sequencer.request_sync``
``u_register_file.*``                                          hclk domain with its
                                                               synchronizers
``read_pending``, ``hold_word``, ``hold_valid`` of the six     SRAM wrapper hold path
256x128 wrappers and ``u_leakage_canceller.u_profile_memory``
=============================================================  ===========================

A pattern that matches no flop fails the check, since the names have then moved and the
list must be updated. Limits:

* The check sees only what the randomized run exercises. A flop that happens not to
  change in a pause is not proven frozen.
* It is a zero-delay simulation. Hold and clock-gate timing belong to static timing.
* The chip enable is watched at the macro pin, but the macro contents are not.

Four-state reset
----------------

Icarus simulates the synthesized netlist with all flops, latches and SRAM words at X. Both
resets are applied together from time 0 (``rst_n`` for its minimum of 16 clk cycles,
``hresetn`` for 5 hclk cycles, three fewer than its minimum in *Interface*, Resets, which
covers a start handshake that a power-up within that section's rules does not have;
``rst_n`` rises 14.3 ns after ``hresetn`` falls, more than the 8.4 ns that those rules ask
at 400 MHz) with both clocks running. The run lasts about 340 clk cycles and reads
``STATUS`` twice. It fails when:

* ``est_ready`` or ``res_valid`` is X or Z on any clk edge from the third on, or high while
  ``rst_n`` is low
* ``hreadyout`` or ``hresp`` is X or Z on any hclk edge from the second on
* a ``STATUS`` read is not OKAY or has an unknown bit, or shows ``BUSY``

``res_data``, ``hrdata`` outside the reads and ``scan_out`` are only reported. Note that
Icarus treats a rise from X as a clock edge, so a flop behind a clock gate with an
unknown enable still loads its reset value. The check is optimistic there, and the
gates' enables are not checked for X.

Scan shift
----------

The floorplan stage swaps all flops except the synchronizer stages for ``SDFHx1``, and
placement stitches eight chains, each within one clock domain, and writes the chain list
to ``build/flow/reports/scan_chains.txt``. The check simulates the ECO stage's netlist in
Icarus with ``scan_en`` and ``test_mode`` high and both clocks at 10 ns, with the hold
buffers on the scan paths. With ``SCAN_ODB`` the netlist is
written from that database with OpenROAD (``scripts/scan_netlist.tcl``) instead.

Before simulating, the chain list must declare chains 0 to 7, list consecutive positions
for each, name only scan flops of the netlist, and hold as many flops as the netlist has
scan flops.

Each chain first takes zeros until it is full, then one walking one, seven zeros and
``0011`` repeated. Each stage inverts, so the output after edge ``t`` is the bit taken on
edge ``t - length + 1``, inverted when the length is odd. A chain passes when:

* the walking one leaves it exactly its listed length after it went in
* each output bit from the first full chain to the end (about 1,500 on a clk chain)
  matches the shifted pattern with the polarity of its length

Limits:

* Only the shift is simulated. Capture with ``scan_en`` low and the test-mode reset
  bypass are not.
* The run is zero-delay at 10 ns, so it proves the connections and the order, not shift
  timing.

Layout checks
-------------

Four more checks read the final database in OpenROAD. They run from the repository root
as ``openroad -exit -no_init -threads 4 scripts/NAME.tcl`` and print their verdicts in
the same form. Without settings they read ``build/flow/6_final.odb`` and its SPEF, and
``make checks`` points them at the ECO stage's ``build/flow/7_eco.odb`` and
``build/flow/7_eco.spef`` through ``FINAL_ODB`` and ``FINAL_SPEF``. The block is hardened
as one flat level, so flat timing across a hierarchy has nothing to judge here.

==========================  ======================================  ==========
Check                       Script                                  Run time
==========================  ======================================  ==========
SLVT share                  ``check_vt_share.tcl``                  1 s
utilization                 ``check_utilization.tcl``               1 s
clock tree                  ``check_clock_tree.tcl``                40 s
broadcast and pause timing  ``check_broadcast_pause_timing.tcl``    95 s
==========================  ======================================  ==========

The hand-off views are read back by ``make check-views``, described below.

SLVT share
----------

The check counts the standard cells by the flavour in their master name: ``_ASAP7_75t_SL``
is SLVT, ``_ASAP7_75t_L`` LVT and ``_ASAP7_75t_R`` RVT. Macros, fill and tap cells are
left out. A master of no known flavour fails the check, and so does a database without
cells. SLVT cells may be at most ``slvt_share_limit`` of the count, 35% in
``flow/setup.tcl``. Their share of the cell area is printed but not judged.
``SLVT_SHARE_LIMIT`` sets another limit.

Utilization
-----------

The outline must be the frozen one. The core must measure ``core_width`` by
``core_height`` from ``flow/setup.tcl`` and start at ``margin_west`` and ``margin_south``
from the die origin, and the die must be the core plus the four margins of the setup. The check fails
while the setup holds no frozen figures. ``CORE_WIDTH`` and ``CORE_HEIGHT`` in the
environment are ignored, because they would move the figures that the layout is held to.

Utilization is the area of the standard cells and taps plus the macros over the core
area, with fill left out. The floorplan note gives a target at synthesis only (Outline), so
we take 70% as the limit for the routed design. ``UTILIZATION_LIMIT`` sets another limit.

Hold buffers are the cells that the resizer names ``hold*`` in its hold repairs, at every
stage. The signed-off database may hold at most 3,000 (``HOLD_BUFFER_LIMIT``), the target
of release 1.1. On the signed-off database of release 1.0 the check counts 5,862 and fails.

Clock tree
----------

The check needs a built tree, which it recognizes by ``clk`` driving only buffers. It reads
the SDC as written, with clocks propagated, and the SPEF that the final stage writes
(``build/flow/6_final.spef``). An earlier database is timed with placement estimates.
Every flop clock pin and SRAM clock pin gets the arrival of its rising edge, midway between
early and late, at the slow and the fast corner. The arrivals are listed in
``build/checks/clock_tree/arrivals.txt``. For each clock and corner the check prints the
minimum, mean and maximum register arrival, and judges:

=============================  ==============================  ==============================
Figure                         Limit                           Reason
=============================  ==============================  ==============================
register spread (max - min),   100 ps                          about 11% of the clk period,
both clocks, both corners                                      the skew we let hold repair
                                                               absorb
insertion (register mean),     250 ps at the slow corner       the target of release 1.1, so
both clocks                                                    that the 5% derate on the
                                                               unshared part of a path stays
                                                               small
SRAM clock pins against the    60 ps before to 30 ps after     the clock tree stage clocks
clk register mean                                              the SRAMs ahead of the
                                                               registers, and a late SRAM
                                                               clock costs read path slack
=============================  ==============================  ==============================

A clock that reaches no register fails, and so does an SRAM clock pin that ``clk`` does not
reach. ``CLOCK_SPREAD_LIMIT``, ``CLOCK_INSERTION_LIMIT``, ``MACRO_EARLY_LIMIT`` and
``MACRO_LATE_LIMIT`` set other limits in ps.

The check also walks the ``clk`` tree from the port through buffers, inverters and clock
gates, and fails on a delay chain: two or more buffers in series of which each drives only
the next buffer (``CLOCK_CHAIN_LIMIT``, 1). A root that feeds one centre buffer is allowed.
On the signed-off database of release 1.0 the check fails twice, on an insertion of
338.4 ps and on a chain of 7 such buffers among the delay buffers ahead of the free-running
registers' root.

Broadcast and pause timing
--------------------------

The tone broadcast and the pause pipeline are single-cycle paths without exceptions
(*Timing constraints*, Paths without exceptions), and this check confirms it on the layout.
The tone broadcast is taken through the outputs of the 36 tone registers in the tone reader
(``tone_valid``, ``tone_first``, ``tone_gap``, ``tone_last``, ``tone_i`` and ``tone_q``).
The pause pipeline is taken through the loads of the ``pause`` port and the outputs of
``u_sequencer.pause_pin`` and the four region registers (``run_core_q``, ``run_bank0_q``
to ``run_bank2_q``). A missing register fails the check.

The SDC is read as written, with ``scan_en`` held low. Clocks are propagated when the
tree is built, and the parasitics are those of the clock tree check. At each corner, for
setup and for hold, a group fails when:

* no path is found
* an endpoint that the nets reach in the netlist has no timed path, as under a false path
* a path ends unconstrained or under ``set_max_delay`` or ``set_min_delay``
* the JSON path report shows a multicycle path
* the worst slack is negative

The pause pipeline must also reach at least one clock-gate enable and one SRAM chip enable.

The exceptions and constants of both modes are judged as well, from the functional SDC
(``SDC_FILE``) and the shift SDC (``SHIFT_SDC_FILE``, by default
``constraints/ranging_estimator_shift.sdc``). Each is run in a Tcl interpreter of its own,
in which every constraint command is only recorded, with its objects found in the loaded
design. Files that it sources from outside the project are skipped, and
``at_mean_arrival`` stands in as a plain clock. The check fails when:

* either SDC holds a ``set_multicycle_path``
* a ``set_false_path``, ``set_max_delay`` or ``set_min_delay`` reaches a group, that is, each of
  its ``-from``, ``-through`` and ``-to`` lists names something of the group (the clock
  ``clk`` or a start register or port for ``-from``, a pin of the group's fanout cone for
  ``-through``, ``clk`` or an endpoint or its cell for ``-to``), or it has no list at all
* with a mode's case analysis in force, a pin of either group is constant (the shift
  mode's constants replace the functional ones once the functional ones are judged)
* an SDC can't be run, or neither holds an exception

The three worst paths of each group, corner and check are written to
``build/checks/broadcast_pause/report.txt``. ``build/checks/broadcast_pause/summary.tsv``
holds the figures of each group, check and corner (endpoints, paths, worst slack and its
endpoint) and every exception and constant of both modes with its file and line, and
whether it reaches either group. ``make timing-excerpt`` turns the summary into the tables of
the *Broadcast and pause timing* run record.

The check was seen to fail on two bad inputs. With
``SDC_FILE=tests/cases/broadcast_pause_exceptions.sdc`` (a two-cycle setup on one tone
register, no hold from a pause region register, ``pause`` held at 0), the tone groups fail
on 7 multicycle paths, both pause hold groups on 178 untimed endpoints, and
``sdc_exceptions`` on five problems, which the summary lays to the three lines. With
``SHIFT_SDC_FILE=tests/cases/broadcast_pause_shift_exceptions.sdc`` (a bound from ``pause``
and a false path into a lane's tone input gate in shift mode), ``sdc_exceptions`` fails and
names both lines, and the other verdicts stay as on the good SDC.

Hand-off views
--------------

``make check-views`` (``scripts/check_views.sh``) reads back each view that ``make views``
writes into ``build/flow/views/``, with the tool that the parent would use, and holds it to
the ECO stage's database (``FINAL_ODB``). Every reader takes the views of the flow build
(``FLOW_BUILD``, ``build/flow`` by default), and ``VIEWS_DIR`` points it at another folder. It
runs four readers, each with its verdicts, and fails if any of them fails, stops, runs
for more than 15 minutes or can't start. The logs are under ``build/checks/views``.

=====================================  ===========  ==========================================
Reader                                 Tool         Judged
=====================================  ===========  ==========================================
``scripts/read_views.tcl``             OpenROAD     every view present and not empty; the LEF
                                                    read, one block macro of the die's size,
                                                    one signal pin for each port of the
                                                    database with its direction, layer and
                                                    shape, each on an edge; ``VDD`` and ``VSS``
                                                    on M8 and M9 only, at one pitch for each
                                                    net and layer; obstructions over the whole
                                                    outline on M1 to M7 and on no other layer;
                                                    each Liberty read, with every port of the
                                                    database, a setup and a hold arc on every
                                                    timed input and a clock-to-output arc on
                                                    every output; every output faster at FF
                                                    than at SS
``scripts/read_views_netlist.tcl``,    OpenSTA      the netlist linked against the kit's SS
``func`` and ``shift``                              Liberty and the SRAM views with no cell
                                                    left over; its ports equal to the LEF's
                                                    signal pins; the SPEF read with every
                                                    driver that has loads annotated; the
                                                    mode's SDC read without an unmatched name,
                                                    with its clock periods
``scripts/read_views_gds.py``          KLayout      one top cell ``ranging_estimator`` whose
                                                    box is the LEF's outline; no empty cell
                                                    but the SRAM macros; shapes on M8 and M9
=====================================  ===========  ==========================================

The functional model has no arcs on the clocks, on ``scan_en`` and ``test_mode`` (held at 0)
or on ``htrans[0]`` (unread), and ``rst_n`` has a setup arc only. For each view and clock it
prints the worst setup and hold constraint, the least and greatest clock-to-output at the
SDC's 5 fF load and the clock insertion at the rising edge, and it writes these and the
same figures by port group to ``build/checks/views/liberty_figures.txt``. The netlist
readers also print the worst setup and hold slack of their mode at SS, which sign-off
judges, not this check. A driver without loads (the clock tree's dummy loads, unused
SRAM outputs, ``htrans[0]``) has no net in the SPEF and is only counted.

The check was seen to fail on bad views, each in a copy of the views folder with links to
the good ones (``VIEWS_DIR=build/checks/views_bad``):

* the fast Liberty removed and the LEF replaced by ``tests/cases/views_malformed.lef``
  (a ``PIN`` without its ``END``): ``files``, ``lef_read`` (ODB-0292), ``liberty_fast``,
  ``liberty_corners`` and ``netlist_ports`` in both modes fail
* the LEF as ``write_abstract_lef`` writes it, the slow Liberty cut after 100 kB, the GDS
  cut after 1 MB, and ``scan_en`` misspelt in the shift SDC: ``lef_supply`` (M9 only),
  ``lef_obstructions`` (M8, M9 and the implant layers, the routing layers not over the whole
  outline), ``liberty_slow`` (STA-1866), ``liberty_corners``, ``gds_read`` (unexpected end of
  file) and the shift mode's ``sdc`` fail
* the slow Liberty renamed as the fast one, as a fast view written beside the slow corner
  would time: ``liberty_corners`` fails on all 216 output arcs
* ``PYTHON_EXE`` pointing at no program: the GDS reader fails as stopped (status 127)

Run times on the routed database with four threads: 2 s for the LEF and Liberty, 35 s
for each netlist mode, 5 s for the GDS.

Spare cells
-----------

``make check-spares`` reads the ECO stage's database and holds the spare cells to the plan
(*Floorplan*, Spare cells): the count of each kind against the floorplan stage's group list
and the mix, with no spare resized; the spare share of the function's placed cells (at
least 1.5%); the largest distance from the rows to each kind (at most 25 um); fixed
placement and supplies, and dont-touch on the gates, ties and tie nets; every gate input and flop ``D``
on a tie net of its own group; open gate outputs; each flop's ``CLK`` on its clock's tree,
``SE`` on the ``scan_en`` tree and ``QN`` reaching only scan inputs; and no tie net reaching
a pin outside the spare cells. ``tests/cases/spares`` plants one fault at a time in a copy
of a database (a spare freed, moved, resized, unpowered, tied to a function net, loaded or
missing), and the check fails on each (``make check-spares-faults``).

Fabric reset
------------

``hresetn`` may be asserted asynchronously, so no configuration flop may see the pin within
a cycle. ``make check-fabric-reset`` (``scripts/check_fabric_reset.py``) reads a gate-level
netlist, the ECO stage's ``7_eco.v`` unless ``FABRIC_RESET_NETLIST`` names another, and
requires that the pin, through buffers and inverters, reaches the first stage of its
synchronizer and one input of the NOR2 ``u_register_file.u_bus_reset``, and through logic
nothing but the two AHB-Lite response flops (``error_first``, ``error_second``); that the NOR2's
other input comes from the second stage, which alone loads the first (a scan input aside);
and that no input pin of the 462 configuration flops has the pin in its combinational
cone. The configuration flops are found by name, as ``cfg`` bits or by register, and all
462 must be found. CI runs the check on the synthesis netlist (7 s).
``make check-fabric-reset-faults`` runs it on a netlist synthesized from the RTL of commit
74a9620, where all 462 flops reach the pin, and on 17 faults planted in a copy of the given
netlist (a second load on the pin, the gate fed from the first stage or from another flop,
the pin or the bus reset reaching a configuration flop, a missing port, synchronizer or
gate, an unknown cell, a truncated file and more); each must fail exactly its own verdicts.
It needs the git history for the old RTL.

