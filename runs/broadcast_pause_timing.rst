Broadcast and pause timing
==========================

``make check-timing-report`` within the clean-checkout ``make signoff`` of commit 7f4fbd7,
on the signed-off database (``build/flow/7_eco.odb`` with ``build/flow/7_eco.spef``, the ECO
stage's pass-through of the routed database; ``closure_routed_runs.rst``, run 4). Setup is
judged at SS and hold at FF, with the flow's own extraction, and the SDC is read as written
(``scan_en`` and ``test_mode`` held low). The first version of this record was taken on the
routed database of the frozen RTL before the ECO stage (commit 3a09586's flow); its one
miss is described under Results.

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

Every endpoint of both groups has a timed single-cycle path at both corners, no exception
of either mode reaches them, and all 13 items pass: 258 tone endpoints and 229 pause
endpoints (153 clock-gate enables and 7 SRAM chip enables among them). The tone group's
worst hold endpoint is an input register of lane 0; its worst setup (+489.2 ps at SS) is
in lane 5.

The pause group's worst setup is now at its pin register, +36.3 ps at SS, under the
port's budget::

   Startpoint: pause (input port clocked by clk)
   Endpoint: u_sequencer.pause_pin_reg
                         359.8  359.8   clock network delay (propagated)
                         447.0  806.8 v input external delay
                          84.7  897.3 v hold9854/Y (HB4xp67_ASAP7_75t_L)
                          82.2  979.5 v hold4157/Y (HB4xp67_ASAP7_75t_L)
                          82.4 1091.2 v hold4158/Y (HB4xp67_ASAP7_75t_L)
                          36.3   slack (MET)

The register stands 2.9 um from the pin and is clocked 30 ps ahead of the registers'
mean, so hold repair put three delay cells (about 250 ps at SS) on the pin's input. On the
first database, with the register 135 um from the pin and clocked 45 ps after the mean,
that path missed hold by 0.5 ps at FF and met setup with 104.5 ps.

Not checked here
----------------

* Timing in shift mode is not judged by this check: OpenSTA passes no clock edge through
  a clock gate whose test enable is held at 1. Only the shift SDC's exceptions and
  constants are judged against the groups.
* The bad inputs ``tests/cases/broadcast_pause_exceptions.sdc`` (``SDC_FILE``) and
  ``tests/cases/broadcast_pause_shift_exceptions.sdc`` (``SHIFT_SDC_FILE``) fail the check as
  they should (*Netlist checks*, Broadcast and pause timing).
