Broadcast and pause timing
==========================

``make check-timing-report THREADS=4`` on the routed database of the frozen RTL, before the
ECO stage (``build/flow/6_final.odb`` and its SPEF of the flow at commit 3a09586, copied in as
``build/flow/7_eco.odb`` and ``7_eco.spef``), on the working tree of commit ab37032. Setup is
judged at SS and hold at FF, with the flow's own extraction, and the SDC is read as written
(``scan_en`` and ``test_mode`` held low). The tables below will be regenerated on the
signed-off database.

What the check now reports
--------------------------

Besides its verdicts, the check writes ``build/checks/broadcast_pause/summary.tsv``: the
worst slack, path and endpoint counts and worst endpoint of each group, check and corner,
and every exception and constant of both modes' SDC. Each SDC is run in an interpreter of
its own that only records the constraint commands, with their objects found in the
design. A path exception reaches a group when each of its ``-from``, ``-through`` and ``-to``
lists names the group's clock, start registers, cone pins or endpoints. Each mode's case
analysis is put in force, and no pin of either group may then be constant. Before, only
the functional SDC's text was searched for the register names.

================================  ========================  ==========================
Item                              Before                    Now
================================  ========================  ==========================
SDC judged                        ``func``, as text         ``func`` and ``shift``, with
                                                            objects found in the design
exceptions and constants listed   6 counted, none shown     15, each with its line
case analysis                     not judged                no group pin held in
                                                            either mode
================================  ========================  ==========================

The excerpt below is written by ``make timing-excerpt``
(``scripts/broadcast_pause_excerpt.py``) from the summary.

.. excerpt begin

From ``build/flow/7_eco.odb`` with ``build/flow/7_eco.spef``:

=====  ===========  =========  ================  ======================================
Group  Check        Endpoints  Worst slack (ps)  Worst endpoint
=====  ===========  =========  ================  ======================================
tone   setup at SS  258        +489.2            ``lanes[5].u_lane.in_i[7]_reg/D``
tone   hold at FF   258        +12.1             ``lanes[0].u_lane.in_first_reg/D``
pause  setup at SS  229        +36.3             ``u_sequencer.pause_pin_reg/D``
pause  hold at FF   229        +13.0             ``u_station_bank_3.hold_valid_reg/SI``
=====  ===========  =========  ================  ======================================

=====  ==============================  =================  =================================================================  =======
Mode   Line                            Command            Objects                                                            Reaches
=====  ==============================  =================  =================================================================  =======
func   ranging_estimator.sdc:14        set_case_analysis  0 on scan_en                                                       neither
func   ranging_estimator.sdc:16        set_case_analysis  0 on test_mode                                                     neither
func   ranging_estimator.sdc:91        set_max_delay      -from rst_n                                                        neither
func   ranging_estimator.sdc:92        set_false_path     -from rst_n                                                        neither
func   ranging_estimator.sdc:98        set_max_delay      -from hclk -to u_sequencer.u_request_sync.stage1_reg and 460 more  neither
func   ranging_estimator.sdc:99        set_false_path     -from hclk -to u_sequencer.u_request_sync.stage1_reg and 460 more  neither
func   ranging_estimator.sdc:104       set_max_delay      -from clk -to u_register_file.u_ack_sync.stage1_reg and 1 more     neither
func   ranging_estimator.sdc:105       set_false_path     -from clk -to u_register_file.u_ack_sync.stage1_reg and 1 more     neither
shift  ranging_estimator_shift.sdc:13  set_case_analysis  1 on scan_en                                                       neither
shift  ranging_estimator_shift.sdc:15  set_case_analysis  1 on test_mode                                                     neither
shift  ranging_estimator_shift.sdc:79  set_max_delay      -from hclk -to u_sequencer.u_request_sync.stage1_reg and 460 more  neither
shift  ranging_estimator_shift.sdc:80  set_false_path     -from hclk -to u_sequencer.u_request_sync.stage1_reg and 460 more  neither
shift  ranging_estimator_shift.sdc:84  set_max_delay      -from clk -to u_register_file.u_ack_sync.stage1_reg and 1 more     neither
shift  ranging_estimator_shift.sdc:85  set_false_path     -from clk -to u_register_file.u_ack_sync.stage1_reg and 1 more     neither
shift  ranging_estimator_shift.sdc:90  set_max_delay      -from rst_n -to u_register_file.u_core_reset_sync.stage1_reg       neither
=====  ==============================  =================  =================================================================  =======

.. excerpt end

Results
-------

Every endpoint of both groups has a timed single-cycle path at both corners, and no
exception of either mode reaches them. The tone group's worst hold endpoint is a scan
stitch (a tone register's output to the next flop's ``SI``), which the functional mode times
because the scan flops' arcs carry no condition.

One check fails: the pause pin register misses hold by 0.5 ps at FF.

::

   Startpoint: pause (input port clocked by clk)
   Endpoint: u_sequencer.pause_pin_reg
                         201.9  201.9   clock network delay (propagated)
                           0.0  201.9 v input external delay
                         247.1  247.1   clock network delay (propagated)
                                 -0.5   slack (VIOLATED)

The input delay counts from the registers' mean arrival (201.9 ps at FF), while the pin
register is clocked 45 ps later, and the path from the pin is short. The ECO stage's hold
repair is meant to close it. The pin register stands 135 um from the ``pause`` pin, in the
sequencer.

Not checked here
----------------

* The figures are from the database before the ECO stage. The signed-off run has not
  been judged.
* Timing in shift mode is not judged by this check: OpenSTA passes no clock edge through
  a clock gate whose test enable is held at 1. Only the shift SDC's exceptions and
  constants are judged against the groups.
* The bad inputs ``tests/cases/broadcast_pause_exceptions.sdc`` (``SDC_FILE``) and
  ``tests/cases/broadcast_pause_shift_exceptions.sdc`` (``SHIFT_SDC_FILE``) fail the check as
  they should (*Netlist checks*, Broadcast and pause timing).
