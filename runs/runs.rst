Runs
====

=====================  ==========  ========  ==========  ==========  ========  =====  ===========  ======
Run                    Stage       Cells     WNS (ps)    TNS (ps)    Hold      Ovfl   DRC          Area
=====================  ==========  ========  ==========  ==========  ========  =====  ===========  ======
synthesis, 8 lanes     synthesis   79,913                                                          10,895
synthesis, 6 lanes     synthesis   70,324                                                          9,618
trial placement, 8     placement   77,386    -161.0      -318.4      -14.3 FF  0 (1)  not run      11,539
first placement, 6     placement   67,729    -646.6      -2,628,007  -14.3 FF         not run      10,234
placement, 6 lanes     placement   68,082    +41.2       0           -14.5 FF         not run      10,217
placement, 35f7d09     placement   67,550    +25.2       0           -14.3 FF         not run      10,179
clock tree, 6 lanes    cts         77,449    +11.9       0           +12.9 FF         not run      11,488
global route, 6 lanes  groute                +6.1        0           +11.1 FF  0      not run
synthesis, freeze      synthesis   67,477                                                          9,373
placement, freeze      placement   65,472    +24.3       0           -14.4 FF         not run      9,986
clock tree, freeze     cts         73,652    +3.3        0           +14.6 FF         not run      11,146
global route, freeze   groute      73,856    +3.8        0           +14.6 FF  0      not run      11,167
final, freeze          final       73,856    +21.0       0           -0.5 FF   0      0 (router)   11,167
sign-off, routed       sign-off    73,856    +6.7        0           +7.5 FF          clean (2)    11,166
synthesis, e55922b     synthesis   67,459                                                          9,382
placement, e55922b     placement   65,930    +51.8       0           -14.4 FF         not run      10,039
clock tree, e55922b    cts         73,902    +0.2        0           +12.6 FF         not run      11,180
global route, d72d610  groute      74,195    +4.6        0           +14.7 FF  0      not run
final, d72d610         final       74,195    +26.7       0           +5.1 FF   0      0 (router)   11,209
sign-off, d72d610      sign-off    74,195    +26.7       0           +7.8 FF          clean (3)    11,209
global route, 178d247  groute      74,488    +10.8       0           +14.6 FF  0      not run      11,243
final, 178d247         final       74,488    +20.7       0           +9.5 FF   0      0 (router)
global route, 7c70251  groute      74,953    +10.5       0           +14.6 FF  0      not run
final, 7c70251         final       74,953    +18.9       0           +6.0 FF   0      0 (router)   11,291
sign-off, 7c70251      sign-off    74,953    +10.4       0           +6.0 FF          clean        11,291
clock tree, 7f4fbd7    cts         74,002    +6.1        0           +14.8 FF         not run      11,193
global route, 7f4fbd7  groute      74,380    +10.3       0           +14.8 FF  0      not run      11,233
final, 7f4fbd7         final       74,380    +14.8       0           +2.2 FF   0      0 (router)   11,233
sign-off, 7f4fbd7      sign-off    74,380    +7.2        0           +2.2 FF          clean        11,233
clock tree, 0c4395e    cts         68,244    +14.6       0           +9.8 FF          not run      10,321
global route, 0c4395e  groute      68,335    +10.1       0           +9.9 FF   0      147 (4)      10,331
clock tree, 6139bd9    cts         68,243    +14.6       0           +9.8 FF          not run      10,321
global route, 6139bd9  groute      68,392    +11.5       0           +10.0 FF  0      not run
final, 6139bd9         final       68,392    +32.5       0           +1.9 FF   0      0 (router)   10,337
sign-off, 6139bd9      sign-off    68,394    +34.8       0           +7.2 FF          clean        10,337
ECO paths, run 2       sign-off    68,473    +34.5       0           +7.2 FF          clean        10,344
ECO paths, run 3       sign-off    68,472    +34.4       0           +7.2 FF          clean        10,344
ECO paths, run 4       eco         68,475                                             0 (router)
final, 105db8e         final       68,392    +32.5       0           +1.9 FF   0      0 (router)   10,337
sign-off, 105db8e      sign-off    68,394    +34.8       0           +7.2 FF          clean        10,337
ECO paths, 105db8e     sign-off    68,475    +33.8       0           +7.2 FF          clean        10,344
synthesis, 697ed11     synthesis   67,294                                                          9,365
placement, 940ee30     placement   68,011    +51.9       0           -14.4 FF         not run      10,264
clock tree, 940ee30    cts         70,401    +19.1       0           +9.7 FF          not run      10,552
global route, 940ee30  groute      70,581    +12.8       0           +9.8 FF   0      not run      10,571
final, 940ee30         final       70,581    +31.3       0           -1.8 FF   0      0 (router)   10,571
ECO stage, 940ee30     eco         70,585    +30.0       0           +5.9 FF          0 (router)   10,572
sign-off, 940ee30      sign-off    70,585    +32.2       0           +3.8 FF          clean        10,572
synthesis, 3a3c3d6     synthesis   67,577                                                          9,398
placement, 3a3c3d6     placement   67,874    +54.0       0           -14.4 FF         not run      10,242
clock tree, 3a3c3d6    cts         70,418    +19.0       0           +10.0 FF         not run      10,546
global route, 3a3c3d6  groute                +11.8       0           +10.0 FF  0      not run
final, 3a3c3d6         final       70,560    +22.6       0           +0.2 FF   0      0 (router)   10,561
ECO stage, 3a3c3d6     eco         70,563    +22.6       0           +6.1 FF          0 (router)   10,561
sign-off, 3a3c3d6      sign-off    70,563    +24.4       0           +6.1 FF          clean        10,561
synthesis, a41f755     synthesis   67,791                                                          9,408
placement, a41f755     placement   68,081    +65.9       0           -14.4 FF         not run      10,251
clock tree, a41f755    cts         70,505    +16.3       0           +10.0 FF         not run      10,541
global route, a41f755  groute      70,645    +13.2       0           +10.0 FF  0      not run      10,556
final, a41f755         final       70,645    +34.9       0           +3.7 FF   0      0 (router)   10,556
ECO stage, a41f755     eco         70,649    +37.1       0           +5.3 FF          43 (router)  10,556
sign-off, a41f755      sign-off    70,649    +39.7       0           +5.3 FF          clean        10,556
=====================  ==========  ========  ==========  ==========  ========  =====  ===========  ======

WNS and TNS are for setup at the slow corner, hold at the fast corner. Placement figures
are before the clock tree, with ideal clocks. Area is standard-cell area in um2. (1) From a trial global route.
(2) Sign-off's router check and KLayout deck on the routed database before the ECO; the
sign-off row gives its functional-mode slacks (first_full_signoff.rst).
(3) Sign-off on the routed database of run 1 of ``closure_routed_runs.rst``, which also
holds run 2; the clean-checkout run that is recorded has its own row and the README's
table. (4) Detailed route stopped in its 30th iteration with 147 violations on the
double-width clock nets (``clock_tree_redesign.rst``). (5) The 940ee30 rows, release 1.3's
first run with spare cells, count the 2,231 spare cells in cells and area.

Records: ``synthesis_lane_count.rst``, ``placement_scan_enable.rst`` (first placement, 6),
``placement_bus_response.rst`` (trial placement, 8), ``placement_six_lanes.rst``, ``clock_tree_and_global_route.rst``, ``clock_tree_balance.rst``,
``rtl_freeze.rst`` (the freeze rows), ``first_full_signoff.rst``, ``clock_tree_delay_chain.rst``,
``release_1.0.rst`` (release 1.0, commit 582f18b, on the build of the 7f4fbd7 run),
``closure_routed_runs.rst`` (the d72d610, 178d247, 7c70251 and 7f4fbd7 rows; 7c70251 passed
sign-off with one own check failing, and 7f4fbd7 is the recorded clean-checkout run, SIGNOFF
PASS with every own check passing),
``closure_stage_fixes.rst`` (the e55922b rows, from the main build; the clock tree row is
after the functional repair, with 73,902 cells after the shift-mode repair),
``broadcast_pause_timing.rst`` (the own timing check of the tone broadcast and pause
pipeline on the signed-off database of 7f4fbd7),
``clock_tree_redesign.rst`` (the tree of release 1.1: tree-stage trials, the 0c4395e and
6139bd9 rows).
``eco_paths.rst`` records the ECO of release 1.2 on the signed-off database of 6139bd9
(run 2 failed ``electrical`` only, run 3 passed, run 4 failed ``electrical`` on the scan
enable of one new flop). ``release_1.2.rst`` records release 1.2: the 105db8e rows are its
clean-checkout run, whose release 1.1 stages repeat the 6139bd9 run byte for byte and whose
ECO stage is the one signed off.
The randomized pause regression and the freeze latency on the routed netlist have a
record of their own, ``pause_regression.rst``.

The workload at ``LANES = 8`` on the RTL (52,167 cycles against 64,000) is recorded in
``eight_lane_round.rst``, outside the flow.
The 697ed11 and 940ee30 rows are release 1.3's: the folded RTL's synthesis, and its first
whole run with spare cells, in a checkout of its own (``spare_cells.rst``).
