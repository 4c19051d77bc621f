Timing constraints
==================

The ranging estimator has two clocks and is timed in two modes. In functional mode
(``func``) the core clock ``clk`` runs at 892.857 ps and the AHB-Lite clock ``hclk`` at
2500 ps, the fast ends of their ranges (*Integration notes*, Clocks). A slower clock within
its range only adds slack to the paths within its domain, and the crossings are reasoned
below for the whole ranges. In scan shift mode (``shift``) the tester drives both at 10 ns.
Each mode has its own SDC, and the functional one is also the flow's SDC. Both are in ps
and fF, as the ASAP7 libraries are.

Clocks
------

Each clock is created on its own port and keeps the port's name. We set 27 ps of setup
uncertainty and 8 ps of hold uncertainty on both clocks in both modes.

=========  ==============  ===========  ==============================================
Clock      ``func`` (ps)   ``shift``    Registers
=========  ==============  ===========  ==============================================
``clk``    892.857         10000        everything except the register file
``hclk``   2500            10000        register file and the hclk synchronizers
=========  ==============  ===========  ==============================================

The clock gates are ICG cells with their test enable on ``scan_en``. In functional mode
they follow their own enables. In shift mode every gate is open.

Port budgets
------------

Every input is driven by ``BUFx2_ASAP7_75t_L``, the clock inputs too, and every output
drives 5 fF. Each port delay counts from the mean clock arrival at the registers, so the
clock tree's insertion delay is charged neither to the port nor to the neighbour. The
``-min`` delays are all 0, which means the block must hold its own inputs past the mean
edge.

The time left inside the block is the period less the outside delay and the setup
uncertainty. For an input it covers the wire, the logic and the setup of the first
register. For an output it covers the clock-to-output of the last register, the logic and
the wire. The last column takes off the 5% late derate.

=========================================  =====  =============  ===========  ================
Ports                                      Clock  Outside (ps)   Inside (ps)  Less 5% (ps)
=========================================  =====  =============  ===========  ================
``est_valid``, ``est_station``,            clk    357            509          485
``est_first``, ``est_data`` (in)
``est_ready`` (out)                        clk    357            509          485
``pause`` (in)                             clk    447            419          399
``res_ready`` (in)                         clk    402            464          442
``res_valid``, ``res_data`` (out)          clk    402            464          442
AHB-Lite inputs, ``hresetn`` too           hclk   1250           1223         1165
AHB-Lite outputs                           hclk   1250           1223         1165
``scan_en``, ``test_mode``, ``scan_in``    clk    357.1 (40%)    509          485
and ``scan_out`` of chains 0 to 6
``scan_in`` and ``scan_out`` of chain 7    hclk   1000 (40%)     1473         1403
=========================================  =====  =============  ===========  ================

The handshake signal that runs against its stream (``est_ready`` out, ``res_ready`` in)
takes its stream's budget. These numbers fit the port paths planned in the specification
(Pipeline and timing budget). There are about 480 ps from the ``est_*`` pins to the first
register, 390 ps from ``pause`` and 460 ps from the last register to ``res_*``, and every
port register stands next to its pin. ``hresetn`` is timed as an AHB-Lite input, because its
release is synchronous. Its assertion may be asynchronous (Asynchronous paths).

In shift mode every input has 40% of the 10 ns period outside (4000 ps) and every output
45% (4500 ps), except ``scan_out``, which keeps 40%. ``rst_n`` is one of these inputs,
because test mode bypasses its synchronizer. The ``est_*``, ``pause``, ``res_*``, ``rst_n``
and test ports count against ``clk``, the AHB-Lite ports against ``hclk``.

Each scan port counts against the clock of its chain. The flow stitches one chain for
each clock domain first and gives the spare chains to the larger one, with the domains in
name order. With about 490 hclk flops against about 10,100 clk flops, chains 0 to 6 hold
the clk flops and chain 7 the hclk flops. The SDC names the chains by number, so it must
follow if that split ever changes.

Derates
-------

Cells and nets are derated by 5% early and late, on clock and data paths alike. The
fakeram_256x128 and fakeram7_128x64 macros have a typical view only, so their cell delays
are derated by 10% instead. The 218 ps read access is then timed as 240 ps late.

Case analysis
-------------

====================  ==========  ===========  ===================================================
Port                  ``func``    ``shift``    Reason
====================  ==========  ===========  ===================================================
``scan_en``           0           1            selects functional or scan data at every scan flop,
                                               and opens every clock gate while shifting
``test_mode``         0           1            selects the reset synchronizer output, or the raw
                                               ``rst_n`` pin for the tester
====================  ==========  ===========  ===================================================

The scan flops' Liberty arcs carry no conditions, so the ``scan_in`` to ``SI`` stitches are
timed in functional mode too. The flow therefore repairs their hold.

Asynchronous paths
------------------

Only the paths that the specification names as crossings (Clocks and resets) cross
between the clocks, and ``rst_n`` is the only input with an exception. Each of them keeps a
``set_max_delay -ignore_clock_latency`` of one clk period (892.857 ps), counted from the
launching register's clock pin to the capturing register's data pin, with neither tree
counted. Its hold check is removed with ``set_false_path -hold``, because the edges of two
unrelated clocks have no fixed relation and a synchronizer takes a change in either cycle.
There are no clock groups and no false paths on setup.

=======================================  ==========  =====================================
From, to                                 Modes       Capturing registers
=======================================  ==========  =====================================
``rst_n``, clk                           func        ``u_reset_synchronizer.stage1``
hclk, clk                                func,       ``u_sequencer.u_request_sync.stage1``,
                                         shift       ``u_sequencer.shadow*``
clk, hclk                                func,       ``u_register_file.u_ack_sync.stage1``,
                                         shift       ``u_register_file.u_core_reset_sync.stage1``
=======================================  ==========  =====================================

We chose the bound as follows.

* The synchronizers work with any bound. The bound decides how late a level can be seen.
  It is one clk period at 1.12 GHz, less than one period of either clock anywhere in their
  ranges, so every first stage takes a new level by the second edge of its own clock after
  the launching edge.
* ``rst_n`` reaches only the first stage of the reset synchronizer while ``test_mode`` is
  low. Its change is taken one edge late at worst, which the minimum reset length of 16
  clk cycles covers.
* The core reset state, launched by the reset synchronizer's second stage, reaches the first
  stage of ``u_core_reset_sync`` by the second hclk edge and ``STATUS.CORE_RESET`` by the
  third. This is the three hclk cycles that the interface allows (Resets). The returned
  acknowledge (``u_sequencer.ack_return``) reaches ``BUSY`` in the same way.
* The configuration registers change only on writes taken while ``BUSY`` is low, and the
  ``START`` write comes at least one hclk cycle after the last of them. The shadow
  registers load two clk edges after the request enters its synchronizer, at the earliest
  2500 + 2 x 892.857 = 4286 ps after the last configuration change, with both clocks at the
  fast ends of their ranges, and later at any slower pair. The bound has the configuration
  settled after 892.857 ps, which leaves 3393 ps. This holds only with the clocks within
  their ranges, ``hresetn`` at least its minimum length and, when both resets are applied
  together, ``hresetn`` falling early enough before ``rst_n`` rises (*Interface*, Resets).
  With ``clk`` far below its range (100 MHz, for example), the core can take a request that
  a fabric reset has cleared after the first writes that follow the reset, and the
  configuration then changes as the shadow registers load. With ``hresetn`` falling too
  late before ``rst_n`` rises, the core can take a request that powered up set while the
  fabric reset clears the configuration.

``hresetn`` needs no exception, although its assertion may be asynchronous. The pin reaches
the first stage of ``u_register_file.u_fabric_reset_sync``, input A of the kit cell
``u_register_file.u_bus_reset`` (NOR2xp33_ASAP7_75t_L), whose input B is the synchronizer
output, and the two AHB-Lite response flops, which it clears at once and which drive only
``hreadyout`` and ``hresp``. While that output is high, the gate's output stays low whatever the pin does, so a
fall of the pin near an hclk edge can only leave the first stage metastable, which the
second stage absorbs. The release is synchronous, and the paths that it drives through the
NOR2 to the bus state flops are timed within the AHB-Lite input budget. No configuration
flop depends on the pin within a cycle.

In shift mode the tester drives ``clk`` and ``hclk`` on separate pins, and their trees are
not balanced against each other. Every chain keeps to one clock, so no shift path crosses,
and the functional crossings keep the same bound. A chain must never cross between the
clocks or end on a synchronizer's first stage. ``rst_n`` is a plain synchronous input in
shift mode, since ``test_mode`` bypasses the reset synchronizer.

Paths without exceptions
------------------------

The tone broadcast (the tone register to every lane input register), the pause pipeline
(``pause`` to its pin register, to the region registers, to the clock-gate enables and the
SRAM chip enables) and the SRAM reads are single-cycle paths. We set no multicycle path
anywhere in the block.

Flow and timing views
---------------------

The flow reads the functional SDC before clock tree synthesis, where ``at_mean_arrival``
gives the plain clock. It sources the SDC once more after the tree is built, with
``::clock_tree_built`` set, and each port delay then refers to the register nearest the
mean clock arrival. The sign-off procedure at_mean_arrival refuses to replace a delay that already has a
reference pin, so the SDC must not be sourced a third time in one session.

The scan ports are in the RTL, so one SDC serves every step of the flow.

To write the block's timing views, set ``::liberty_view`` to 1 before reading the SDC.
The input drivers are then left out, because ``write_timing_model`` would fold the driver
into every arc, and the SoC adds its own. Each view is written in a session with one
corner.
