ECO paths
=========

The ECO of release 1.2 (*ECO paths*) was developed on release 1.1's signed-off database,
the one of the clean-checkout run of 6139bd9 (``release_1.1.rst``), in the working checkout
(``make eco-paths ECO_BASE=...`` pointing at that run's ``build/flow``). The runs below
are those of that development. The clean-checkout run of release 1.2, which rebuilds
release 1.1 from its locked files first, has not been made yet.

Patch
-----

``scripts/eco_patch.py`` compared ``7_eco.v`` of release 1.1 with the patched RTL
resynthesized by release 1.1's script (75 s). The same 37 endpoints change against the
synthesized netlist of release 1.1 (``--compare``). Three of them, all in the register
file, differ only where the data word is 8, too rarely for the 4,096 random vectors, so
ABC's counterexamples were added as vectors (seven in all over the rounds) and the patch
built again. 256 s in all:

::

   changed endpoints  37
   vectors from counterexamples  7
   pin substitutions  33
   matches disproved  0
   new registers      4
   cells added        113
     u_detector                               11
     u_register_file                          93
     u_sequencer                              9
   cells removed      37
   unproved endpoints of the patched netlist  0

The substitutions in the detector and the sequencer are the compares with 3 turned into
compares with ``PATHS``:

::

   substitute u_detector._1882_/A2 ... u_detector._2931_/A (10 pins): _28585_ -> _56099_, cells 4
   substitute u_detector._1876_/B ... u_detector._2932_/A2 (10 pins): _28593_ -> _55428_, cells 3
   substitute u_detector._2202_/B ... u_detector._2909_/B (6 pins): _28884_ -> _28960_, cells 6
   substitute u_sequencer._1388_/B2 u_sequencer._598_/A3: _55576_ -> _55428_, cells 0
   substitute u_detector._2198_/C: _27331_ -> AND2x2_ASAP7_75t_SL(_27331_, _28880_), cells 5
   substitute u_sequencer._1369_/B u_sequencer.update_start_reg/D: _55483_ -> _55347_, cells 5
   substitute u_register_file.data_valid_reg/D: _47683_ -> AND2x2_ASAP7_75t_SL(_47683_, ~_49046_), cells 6

The register file's read of bits 1..0 and its refusal decoder for ``error_first`` are
copies of the new cones, since synthesis restructured the read multiplexer and no database
net carries its old part alone.

Layout
------

The ECO stage (``flow/eco_paths.tcl``, release 1.1's ``flow/eco.tcl`` with the edits) at
eight threads takes 34 min and 27 GB, 27 min of it in detailed routing. In the final run
signed off (run 3 below) the new flops went to leaves of their own branches:

::

   ECO paths: u_register_file.cfg\[460\]_reg on clknet_leaf_2_hclk after u_register_file.cfg\[251\]_reg in its chain
   ECO paths: u_register_file.cfg\[461\]_reg on clknet_leaf_2_hclk after u_register_file.cfg\[219\]_reg in its chain
   ECO paths: u_sequencer.shadow\[460\]_reg on clk_leaf_138_net after u_sequencer.shadow\[53\]_reg in its chain
   ECO paths: u_sequencer.shadow\[461\]_reg on clk_leaf_136_net after u_sequencer.shadow\[49\]_reg in its chain
   ECO paths: 113 cells added (4 flops), 37 removed, 36 pins rewired

Legalization moved only new cells, 2.1 um at most. The new cells stand in the north-east
corner (register file, x 160 to 200 um, y 129 to 149 um), the sequencer's part of the
north band (x 171 to 194, y 96 to 125) and the detector's part of the east column (x 176
to 203, y 81 to 113). The repair added two hold buffers. The router cleared 851 nets and
routed 966, to 0 markers after six passes.

Sign-off of run 3
-----------------

``signoff run signoff/ranging_estimator_paths.toml -j 8 --record`` on run 3's database:
SIGNOFF PASS, 29 checks passed (antenna, rebuilt, levels and faults not applicable, the
record written), 1,224 s to the last layout check.

=====================================  ===================  ===================  ===================
Figure                                 Release 1.1          Target 1.2           Run 3
=====================================  ===================  ===================  ===================
cells added / removed (``frozen``)                          at most 300 / 100    115 / 37
release 1.1 cells moved / resized                           at most 200 / 50     0 / 0
nets rerouted                                               at most 1,500        860
functional setup at SS                 +34.8 ps             at least +5 ps       +34.4 ps
hold at FF, functional and shift       +7.2 ps              at least +5 ps       +7.2 ps
clk port registers against their mean  26.8 ps              at most 39.6 ps      26.8 ps
clk insertion at SS, register mean     227.9 ps             at most 250 ps       228.0 ps
total / clock power on the workload    75.16 / 3.80 mW      at most 79.0 / 7.5   75.17 / 3.80 mW
standard-cell area                     10,336.9 um2         at most 11,000 um2   10,344.0 um2
four-station round, ``PATHS = 3``      76,602 cycles        unchanged            76,602
four-station round, ``PATHS = 0``                           at most 40,000       38,148
static drop on VDD                     2.59%                at most 3%           2.59%
=====================================  ===================  ===================  ===================

``frozen`` kept ports, pins, pin order, outline, placement and the clock tree, with the
37 removed cells and the four new sinks excepted. ``equiv`` and ``rtl`` proved every point.
Gate simulation passed the twelve runs on both netlists from every start (24 of 24),
coverage reached 100% of lines and branches, and mutants 28 of 30 and 20 of 20 (survivors
6 and 11, *Verification*).

The own checks on run 3's database: four-state reset (on the resynthesized patched RTL),
scan shift through all eight chains, SLVT share 5/5, utilization 5/5 (1,529 hold buffers),
clock tree 12/12 (10,098 ``clk`` registers), broadcast and pause timing 13/13 and the view
read-back (15, 6, 6, 5 and 4 of 4 readers) pass, and so does the frozen exception check.
The pause freeze check with release 1.2's testbench passes (276 pauses, frozen from edge 3
at the latest). The floorplan check passes
15 of 16 and fails ``chain_balance`` (``clk chains 1441 1441 1442 1442 1442 1442 1444``),
which run 4 answers.

Attempts
--------

============  ============================================  ===============================================
Run           What changed                                  Outcome and diagnosis
============  ============================================  ===============================================
patch trials  first a plain copy of each changed            235 cells added and 299 removed (over 100): the
              endpoint's new cone                           new synthesis restructured the detector's and
                                                            sequencer's control, so whole cones were copied
                                                            and the old ones died
patch trials  substitutions at pins, matched by function    removed cells fell to 142, then 60, once the
              at ``PATHS = 3``, then XOR, AND and OR forms  compares with 3 became XORs on the register
              and shared gates                              outputs at their loads. One trial removed a gate
                                                            that still had a load (dead cells counted
                                                            through a rewired pin), and the proof of the
                                                            patched netlist stopped it: 1 endpoint unproved
patch trials  ``(* keep *)`` on a separate ``PATHS`` read   no gain (93 cells in the register file against
              and refusal in the register file              88): the kept wires did not survive ABC. The RTL
                                                            patch stayed as planned
run 1         first ECO stage                               routed clean; new flops named without the
                                                            database's escaped brackets, so the SPEF lost
                                                            their pins (STA-1650). ``equiv``, ``rtl``,
                                                            ``structure`` and ``crossings`` passed on it,
                                                            ``frozen`` failed on the 37 removed cells, which
                                                            the exceptions now list
run 2         names escaped; design repair forced after     sign-off: 28 checks pass, ``electrical`` fails:
              the edits (review finding E4)                 the repair split one net for the flow's fanout
                                                            limit and its buffer drove 28.8 fF (limit 23.0)
                                                            with 33 pins at 0.54 ns of slew at SS. Run 1,
                                                            without that repair, passes ``electrical``
run 3         no forced design repair                       SIGNOFF PASS, 29 checks (below); the floorplan
                                                            check failed ``chain_balance``: both shadow
                                                            bits had joined chain 5 (clk chains 1441 to
                                                            1444)
run 4         each new flop joins one of its clock's        routed clean (56 min, beside other jobs), five
              shortest chains, beside its leaf (commit      hold buffers for the hops between leaves. The
              1ee18fb): chains 7, 7, 3 and 0                floorplan check passes 16 of 16 (every ``clk``
                                                            chain 1442 flops), and so does every other own
                                                            check, the frozen exceptions too. Sign-off
                                                            fails ``electrical``: ``shadow[461]`` took the
                                                            SE net of its chain neighbour, a lane flop,
                                                            and the longer branch of the scan enable tree
                                                            left 18 SE pins at up to 0.377 ns of slew at SS
                                                            (limit 0.32). The other 28 checks passed
                                                            (``frozen``, ``equiv``, ``rtl``, ``slack``,
                                                            ``clocks``, ``drc``, ``lvs``, ``gatesim`` and
                                                            ``mutants`` among them; setup +34.5 ps at SS,
                                                            75.17 mW). The edits now take SE
                                                            from the flop beside the new one; that flow has
                                                            not been run
============  ============================================  ===============================================

While the stages of release 1.1 were being made current in the working build, synthesis,
floorplan, placement and the tree stage ran again by mistake. ``3_place.odb`` and
``4_cts.odb`` came out byte for byte equal to the clean-checkout run's, so the flow repeats
exactly at a fixed thread count.

Timing of the changed cones
---------------------------

``scripts/eco_paths_timing.tcl`` on release 1.1's database and on the ECO's, each with its
own parasitics (ps):

==================================================  ============  ============  ============  ============
Endpoint                                            Setup SS      Setup SS      Hold FF       Hold FF
                                                    release 1.1   run 3         release 1.1   run 3
==================================================  ============  ============  ============  ============
``gate:u_detector.u_report_gate.u_icg/ENA``         53.6          48.8          89.5          89.5
``out:hrdata[0]``                                   541.0         512.3         95.9          90.7
``out:hrdata[1]``                                   544.7         523.9         90.9          81.8
``reg:u_detector.detector_busy_reg/D``              298.9         299.4         55.0          55.2
``reg:u_detector.evaluate_reg/D``                   307.8         308.2         57.2          57.3
``reg:u_detector.evaluate_step[0]_reg/D``           294.4         295.1         46.3          46.3
``reg:u_detector.evaluate_step[1]_reg/D``           292.7         293.5         51.3          51.4
``reg:u_detector.evaluate_step[2]_reg/D``           292.6         293.5         40.3          40.3
``reg:u_detector.evaluate_step[3]_reg/D``           296.6         297.3         46.3          46.2
``reg:u_detector.found_reg/D``                      179.3         174.6         30.6          30.6
``reg:u_detector.qualifying[0]_reg/D``              148.4         143.8         47.5          47.5
``reg:u_detector.qualifying[1]_reg/D``              145.0         140.3         40.9          40.9
``reg:u_detector.result_pending_reg/D``             293.4         294.0         34.3          34.3
``reg:u_detector.result_word[40]_reg/D``            487.4         293.3         65.0          69.1
``reg:u_detector.result_word[41]_reg/D``            444.8         299.4         37.2          36.9
``reg:u_detector.threshold[0]_reg/D``               300.8         305.9         21.6          21.9
``reg:u_detector.threshold[1]_reg/D``               279.1         231.7         48.6          48.8
``reg:u_detector.threshold[2]_reg/D``               398.7         257.6         21.8          22.0
``reg:u_detector.threshold[3]_reg/D``               357.8         300.3         23.6          24.5
``reg:u_detector.threshold[4]_reg/D``               358.2         301.0         26.1          26.3
``reg:u_detector.threshold[5]_reg/D``               359.0         300.0         26.6          27.3
``reg:u_detector.threshold[6]_reg/D``               358.7         300.5         24.5          24.7
``reg:u_detector.threshold[7]_reg/D``               244.3         181.2         43.0          43.2
``reg:u_register_file.data_valid_reg/D``            912.4         896.6         20.1          27.3
``reg:u_register_file.error_first_reg/D``           914.7         924.3         18.3          16.9
``reg:u_sequencer.state[11]_reg/D``                 424.2         402.7         52.1          60.2
``reg:u_sequencer.state[3]_reg/D``                  402.4         276.5         23.9          23.8
``reg:u_sequencer.update_start_reg/D``              421.1         304.7         45.6          71.7
``reg:u_sequencer.wait_count[0]_reg/D``             417.4         271.1         49.5          49.5
``reg:u_sequencer.wait_count[1]_reg/D``             419.3         237.8         54.0          54.0
``reg:u_sequencer.wait_count[2]_reg/D``             457.2         274.5         43.5          43.5
``reg:u_sequencer.wait_count[3]_reg/D``             422.5         263.8         43.0          43.0
``reg:u_sequencer.wait_count[4]_reg/D``             422.3         262.7         45.1          45.1
``reg:u_sequencer.wait_count[5]_reg/D``             425.2         235.0         49.8          49.8
``reg:u_sequencer.wait_count[6]_reg/D``             421.9         232.2         42.1          42.1
``reg:u_sequencer.wait_count[7]_reg/D``             411.7         221.0         43.7          43.8
``reg:u_sequencer.wait_count[8]_reg/D``             376.8         279.4         38.7          38.6
``reg:u_register_file.cfg[460]_reg/D``              new           884.2         new           44.4
``reg:u_register_file.cfg[461]_reg/D``              new           884.8         new           45.3
``reg:u_sequencer.shadow[460]_reg/D``               new           665.5         new           untimed
``reg:u_sequencer.shadow[461]_reg/D``               new           662.2         new           untimed
==================================================  ============  ============  ============  ============

The ``shadow`` bits' hold is not timed: the SDC cuts hold from ``hclk`` into the shadow
registers, whose load is qualified by the synchronized request.

Not run
-------

* An ECO run of the flow with the scan enable taken beside the new flop (after run 4).
* The clean-checkout ``make signoff`` of release 1.2 and the ``--release`` runs.
* ``make signoff`` as a whole: the stages were run by make target or by their commands
  one at a time, with the ECO's build folder moved between runs.
