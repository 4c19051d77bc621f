ECO paths
=========

Release 1.2 is release 1.1 with one functional change, the path count (*Specification*,
Path count, and the ``PATHS`` register in *Interface*). The change is made as an ECO on the
routed database that release 1.1 signed off (``7_eco.odb``), and the frozen design is left
as it is. This note is the plan of that ECO. What the runs gave is in the run record of
ECO paths. Release 1.3 folded the change into the RTL and testbench and rebuilt the block
from synthesis, so the patches, configuration and make targets named here are in release
1.2's commit only.

RTL change
----------

The patch (``eco/paths/rtl.patch``) touches four files.

* ``register_file``: the register ``paths`` at word 8 (0x020), cleared to 3 with the other
  configuration registers, decoded as a configuration word so that a write while ``BUSY``
  is refused, read back in bits 1..0. It joins ``cfg`` as bits 461..460.
* ``sequencer``: the shadow copy takes ``cfg[461:4]`` on the existing shadow clock gate, so
  the two new bits are loaded with the rest when a round is accepted. ``S_PATH_WAIT`` ends
  the station after path ``last_path`` instead of path 3.
* ``detector``: the station and threshold capture, ``busy`` and the start of the evaluation
  follow path ``last_path`` instead of path 3, and a path numbered above ``last_path`` does
  not qualify.
* ``ranging_estimator``: ``cfg`` and ``shadow`` are 462 bits wide. The canceller, path search
  and ingest keep their 460-bit inputs.

No port, clock, clock gate or memory changes. The sequencer's ``path_index`` is the only
path counter of the design. It is cleared when the cancellation ends and when the next
station starts, and every other unit takes the path number from it (the path search's
``round`` restarts with each ``path_start``), so no counter relies on wrapping after
path 4.

Cones that change
-----------------

Release 1.1's synthesized netlist and the patched RTL synthesized with release 1.1's
script were compared register by register (``scripts/eco_patch.py --compare``). Every
flop's D input, every clock gate's enable and test input, every macro input and every
output port is an endpoint, and registers, ports and macro outputs are matched by name.
ABC proved each pair of endpoints equal or not (a miter of the two netlists, ``fraig``).
The same comparison against the netlist of the signed-off database gives the same list.

==========================  ===========================================================
Unit                        Endpoints whose function changes
==========================  ===========================================================
``u_register_file``         ``data_valid_reg``, ``error_first_reg`` (``PATHS`` is refused
                            while ``BUSY``), ports ``hrdata[1:0]`` (read-back)
``u_sequencer``             ``state[3]``, ``state[11]`` (the one-hot codes of
                            ``S_UPDATE`` and ``S_DETECT``), ``update_start_reg``,
                            ``wait_count[8:0]`` (loaded on the way to ``S_DETECT``)
``u_detector``              ``threshold[7:0]``, ``result_word[41:40]`` (the station),
                            ``detector_busy_reg``, ``evaluate_reg``, ``evaluate_step[3:0]``,
                            ``found_reg``, ``qualifying[1:0]``, ``result_pending_reg``, the
                            enable of ``u_report_gate``
==========================  ===========================================================

That is 37 endpoints, and four new registers: ``u_register_file.cfg[460]_reg`` and
``cfg[461]_reg`` on ``hclk``, ``u_sequencer.shadow[460]_reg`` and ``shadow[461]_reg`` under
the sequencer's shadow clock gate. Nothing else differs, so the other 20,000 or so
endpoints keep their cones.

Patch
-----

No tool computes a functional patch, so ``scripts/eco_patch.py`` derives one from the two
netlists and the signed-off database's netlist (``7_eco.v``), and proves it.

#. Both netlists are simulated on 4,096 random vectors (with three biases, so that wide
   AND and OR terms switch), with registers, ports and macro outputs as shared inputs.
   Where two endpoints' differences are too rare for the vectors, ABC's counterexamples
   are added as vectors and the patch is built again.
#. With the new registers at 1 (``PATHS = 3``) the patched netlist behaves as release 1.1.
   A new net whose function there equals a database net is the changed form of that net.
   Such nets replace database nets at input pins, one pin or all the pins of a net at a
   time, where that brings the changed endpoints closer and leaves every other endpoint
   alone. Two more forms are tried: an XOR of a register's output with a new register
   (a compare with 3 becomes a compare with ``PATHS``), and a database net ANDed or ORed
   with a new condition that holds at ``PATHS = 3``.
#. An endpoint still wrong takes a copy of its new cone, down to nets that the database
   already has (matched by function, each match proved by ABC), or its database net is
   gated by one new net.
#. Cells that then drive nothing are removed.
#. The patched netlist is proved equal to the patched RTL's netlist at every endpoint, or
   the stage stops.

On release 1.1's database this gives:

==========================  =========  =========  ===========================================
Unit                        Added      Removed    Form
==========================  =========  =========  ===========================================
``u_detector``              11         2          path number and magnitude number compared
                                                  with ``PATHS`` at the loads of the old
                                                  compare with 3 (28 input pins), report
                                                  gate enable ANDed with the path limit
``u_sequencer``             9          2          end-of-station compare (2 pins), update
                                                  start and ``S_DETECT`` entry
``u_register_file``         93         33         copies of the read multiplexer of bits 1..0
                                                  and of the two refusal decoders, the two
                                                  register bits with their enable
total                       113        37         36 pins rewired, four flops among the
                                                  added cells
==========================  =========  =========  ===========================================

The register file costs the most: synthesis restructured its read multiplexer, so no
database net carries the old read of bits 1..0 without the rest.

Placement
---------

A new combinational cell starts at the mean of the pins it connects to, a new flop on the
place of its scan neighbour (see below), and the ECO stage's
legalization then moves only new cells, with every release 1.1 cell locked (the stage of
release 1.1, ``flow/eco.tcl``). The detector's and sequencer's cells land beside the gates
whose pins they drive, in the east column and the north band. The register file's cells
land in the north-east corner beside the read multiplexer and the configuration
registers. At 59% utilization every region has free sites next to its cones, so no
release 1.1 cell has to move, and ``[frozen]`` keeps placement with only the removed cells
excepted.

Scan and clock
--------------

Each new register is an SDFHx1, like every other scan flop. It takes the clock net of the
nearest flop under the same gate or port: the ``cfg`` bits a leaf of the ``hclk`` tree that
clocks other ``cfg`` bits, the ``shadow`` bits a leaf below the sequencer's shadow clock gate.
So each hangs on a leaf buffer of its own branch, the ``clk`` bits seven cells from the
pin like every other ``clk`` register, and the clock tree check and ``[frozen]``'s
``clock_tree`` (with the four new sinks excepted) still hold.

In its chain each new flop follows the nearest flop of one of its clock's shortest chains,
on the same leaf where one is, so that the chains of a clock still differ by one flop at
most, as the floorplan check requires (chain 7 is the only ``hclk`` chain; ``clk`` had two
chains one flop shorter than the other five). A hop to a flop on another leaf is left to
the ECO stage's hold repair, which times shift paths in functional mode too, and to
sign-off's shift-mode hold. SE takes the scan enable net of the flop beside it, not the
chain neighbour's, whose branch of the scan enable tree may lie far away. The chain list
(``scan_chains.txt``) is written again with the new flops in place, and the scan shift
check flushes every chain.

Timing
------

The changed cones are control paths. On release 1.1's database, with its sign-off
parasitics, their worst setup slack at SS is +53.6 ps, on the enable of the detector's
report gate (a clock gating check, so it must settle before the gate's clock rises), then
+145 ps on the qualifying-path count and +179 ps on ``found``. Every other changed
endpoint has more than 240 ps. Their worst hold slack at FF is +18.3 ps, on
``error_first_reg`` (``scripts/eco_paths_timing.tcl``, the table in the run record).

The patch lengthens these paths by one or two gates, about 20 to 40 ps at SS: the XOR in
front of the old compare with 3, or the AND or OR in front of an endpoint. The report gate
enable is the one to watch, since its AND with the path limit comes after the comparator.
The new registers' own paths are short: ``hwdata`` and the address decode into the
``cfg`` bits (an AHB-Lite input with half the 2.5 ns period), and ``cfg`` into ``shadow``,
a crossing that sign-off checks as the existing qualified crossing. Hold is repaired by
the ECO stage at both corners up to 6 ps, with the margin of release 1.1's ECO stage. The
new scan hops stay within one leaf, so shift hold at FF rests on the flop's
clock-to-output alone.

Verification
------------

The model takes ``PATHS`` in place, and the testbench of release 1.2 is release 1.1's
with a patch (*Verification*, Release 1.2). Its twelfth run, ``path_count``, checks the
register's rules and runs eight rounds of ``tests/cases/paths`` bit-exact against the
model, among them the four-station round with one path for each station, held to its
recorded length. Sign-off runs the twelve runs on the patched RTL, on the resynthesized
and on the final netlist, and with mutants. Release 1.1's eleven runs also run on release 1.2, where
they differ only in reading 0x020, now ``PATHS``, as an unmapped word (*Verification*,
Release 1.2). Every own check runs on the ECO's database (*Netlist checks*, ECO paths).

Bounds
------

* Cells added: 113, plus the hold buffers of the repair, at most 300.
* Cells removed: 37, at most 100.
* Release 1.1 cells moved: none, since every one is locked during legalization. A cell
  resized by the repair may move, at most 200.
* Cells resized: the repair resizes only on paths that miss. Bound: 50.
* Nets rerouted: the ECO stage clears the wires of every net whose pins changed and of
  every net on a cell within 0.1 um of a new or moved cell, and the router reroutes those.
  With 113 new cells and 36 rewired pins this is about 900 nets. Bound: 1,500.
