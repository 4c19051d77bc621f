Routed runs of the closure flow
===============================

Four clean checkouts of the closure flow, each built by ``HOME=/tmp/cleanhome make signoff
THREADS=8`` in a folder of its own. The first two were stopped once they had shown what
they could; the third passed sign-off with one own check failing; the fourth is the
recorded run (``runs/signoff.csv``, see the README).

Run 1: commit d72d610
---------------------

Flow stages (build reused from the same flow inputs of e55922b through the tree):

======================  ===========  ==============================================
Stage                   Wall time    Result
======================  ===========  ==============================================
synthesis               80 s         67,459 cells
placement               1,048 s      65,930 cells
clock tree              298 + 43 s   80 leaf buffers, 73,902 cells; setup +0.2 ps SS,
                                     hold +12.6 ps FF
global route            (in route)   no overflow; setup +4.6 ps SS, hold +14.7 ps FF
                                     after repair
detailed route          4,107 s      15,644 markers after the first pass, 0 after the
                                     fifth; 27.1 GB peak
final                   200 s        74,195 cells; extracted: setup +26.7 ps SS, hold
                                     +5.1 ps FF; 20 pins over the 320 ps slew limit
======================  ===========  ==============================================

The ECO stage found the 20 slew misses and, as it then stood, ran every repair: its hold
pass with a 15 ps margin took 358 endpoints that met hold and cleared 3,326 routed nets for
1,579 changed cells. The run was stopped there, and sign-off was run on the routed
database instead: ``signoff run signoff/ranging_estimator.toml -D stage=6_final -j 6``
(build/signoff/final_d72, 2,238 s). Verdict ``SIGNOFF FAIL``, 23 checks passed.

Passed: size, structure, placement, design, crossings, lvs, grid, macros, equiv,
parasitics, corners, coverage, routing, power (79.9 mW), exceptions, constrained, sdc,
bench, rtl, gatesim (22 of 22), drc, mutants, goals. Functional mode: setup +26.7 ps SS,
hold +7.8 ps FF. Shift-mode setup now passes (+259 ps SS; the pending row was for
-3.716 ns), and so does clock-pin slew at TT (47.7 ps worst; the pending row was for
105.6 ps). Failed, with the cause found for each:

============================  ===========================================  ===========================================
Item                          Tool's line                                  Cause and fix
============================  ===========================================  ===========================================
electrical slew/func/SS and   20 pins over; worst output4226/A 0.3497 ns   Scan-enable buffers and one port buffer read
slew/shift/SS                 (at most 0.32)                               under the limit on global routes. Global
                                                                           route now repairs slew and capacitance with
                                                                           15% and 10% margins (178d247).
slack hold/shift/SS, TT, FF   -0.007919 ns, rst_n to                       The synchronizer's leaf, a split part set
                              u_reset_synchronizer.stage1_reg/D            down far from its parent, clocked it at
                                                                           409 ps against the input's reference at
                                                                           311 ps. Fixed with the next row.
clocks port_skew/func/SS      0.078407 ns (at most 0.044643),              Split leaves hang on their parent's net and
                              u_detector.res_data[52]_reg/CLK at 0.4189,   lengthen it: 74 ps in the BUFx8 parent,
                              mean 0.3405; 12 of 217 port registers over   88 ps in the part's buffer. A late leaf is
                                                                           now fed from the net above its parent, and
                                                                           balancing pads it (5643963).
ir drop/VDD, drop/VSS         3.5597 % (at most 3), 24.9 mV at             Rows in the channel between the residual
                              clkbuf_1_1__f_u_residual_bank_1.request_clk  banks hold 0.45 mW in 16 x 16 um, three
                              (130.95, 85.05)                              times the average, under M5 straps 10.8 um
                                                                           apart. M5 straps now every 5.4 um
                                                                           (5643963).
record                        no row                                       Written by the recorded run.
============================  ===========================================  ===========================================

The previous flow's routed database reads 2.79% under the same sign-off version (``--only
ir``, build/signoff/ir_old), with its worst point in the same channel (131.1, 75.3), so
the rise came from the placement, not the tool.

Static drop with other grids
----------------------------

The routed database of run 1 with its grid removed and rebuilt by ``flow/pdn.tcl``
variants, solved by sign-off's own script for VDD (the power of each instance as sign-off
computed it, sources on the M9 pins), outside the flow:

=========================  ==========  ==========================================
Core grid                  VDD drop    Worst point
=========================  ==========  ==========================================
as built                   24.9 mV     clkbuf_1_1__f_u_residual_bank_1.request_clk
M5 and M6 every 5.4 um     18.0 mV     u_profile_memory macro (214.6, 13.0)
M5 every 5.4 um            18.1 mV     u_profile_memory macro (214.6, 13.0)
M6 every 5.4 um            20.4 mV     clkbuf_1_1__f_u_residual_bank_1.request_clk
M7 every 5.4 um            23.4 mV     clkbuf_1_1__f_u_residual_bank_1.request_clk
=========================  ==========  ==========================================

The M5 straps carry the drop; M5 every 5.4 um was taken. The limit of 3% is 21.0 mV.

Late leaves at the tree
-----------------------

The tree stage with the late-leaf change, on the placement of fd5e918 (four threads, main
build): 27 leaves fed a level earlier, and every free-running branch within 365 to 384 ps
of a 372.9 ps target, where the split parts had read up to 437 ps. Setup +5.7 ps SS and
hold +14.9 ps FF after the repair; shift mode +201.5 ps and +15.0 ps. In that trial the
macros' clock taps followed the advanced leaves up the tree and then, with those left out,
went to the hclk tree (the search for the nearest free-running register did not check
the clock); the clock slew estimate at the profile memory rose from 81.7 to 125.4 ps.
Both were fixed before run 3.

Run 2: commit 178d247
---------------------

The pause pin register placed beside its pin (fd5e918), and the slew repair at global
route. Global route: 19 slew misses repaired (21 buffers, 10 resized), no overflow, setup
-28.3 ps SS before the repair and +10.8 ps after, hold +14.6 ps FF; 74,488 cells.
Detailed route 4,372 s, 0 markers. Final: setup +20.7 ps SS, hold +9.5 ps FF. The ECO
stage found nothing to repair and passed the routed database through (FLW-0420).

Sign-off of run 2 (``signoff run`` within its ``make signoff``, stopped after 714 s when
the run was replaced): size, placement, structure, grid, design, lvs, crossings,
parasitics, corners, coverage, exceptions and sdc passed. Electrical slew now passed
(its pending row failed as stale), and so did shift-mode setup and hold. Port skew still
failed (0.066909 ns at SS against 0.044643, ``u_detector.res_data[48]_reg/CLK`` at
0.4018 ns, mean 0.3349; 13 of 217 port registers over), as expected before the late-leaf
change.

Run 3: commits 5643963 and 90791dd
----------------------------------

The first clean checkout of 5643963 placed as run 2 did (65,892 cells, setup +32.8 ps SS
with ideal clocks; the denser M5 grid changed nothing there) and was stopped in the tree
stage: every free-running leaf of ``clk`` had been moved a level earlier, so the macros,
which then joined only at registers under leaves that had kept their place, found none
and were left on the clock port's net (``clock on clk`` for all seven). The macros now
join right after the leaf split (90791dd), and the run went on from the tree stage of the
same checkout, moved to that commit.

At 90791dd the tree stage tapped all seven macros at the input of ``clkbuf_0_clk_regs``
(one level higher than runs 1 and 2), moved 40 late leaves and balanced with 267 buffers;
setup +1.9 ps SS, hold +14.5 ps FF. With a buffer halfway from that tap, the clock slew
estimates at the typical corner were 113.9 ps (profile memory), 107.3 and 94.3 ps (station
banks 0 and 1), against 81.7 ps at most in run 2, whose routed database read 47.7 ps at
sign-off. The route was stopped after a few minutes, and the macro buffers now stand no
farther than 30 um from their macro (7c70251); the run went on again from the tree stage.

Stages of run 3 (clean checkout of 7c70251, eight threads):

======================  ===========  ==============================================
Stage                   Wall time    Result
======================  ===========  ==============================================
placement               1,038 s      65,892 cells, setup +32.8 ps SS (ideal clocks),
                                     pause pin register 2.90 um from its pin
clock tree              405 + 44 s   84 leaf buffers; macros tapped at the input of
                                     clkbuf_0_clk_regs, buffers 10.8 to 30.0 um from
                                     the macros; 36 late leaves fed a level earlier,
                                     255 balance buffers; 74,569 cells; setup +4.3 ps
                                     SS, hold +14.6 ps FF; shift mode +213.9 and
                                     +15.0 ps; no clock pin over 60 ps in the TT
                                     estimate (57.6 ps worst)
global route            (in route)   19 slew misses repaired (22 buffers, 10 resized),
                                     no overflow; setup +10.5 ps SS, hold +14.6 ps FF;
                                     74,953 cells
detailed route          4,685 s      16,534 markers after the first pass, 2,168,
                                     1,223, 51, then 0 after the fifth; 27.4 GB peak
final                   154 s        extracted: setup +18.9 ps SS, hold +2.3 ps SS and
                                     +6.0 ps FF, no slew miss
ECO                     98 s         nothing to repair, routed database passed through
======================  ===========  ==============================================

Sign-off of run 3, within ``make signoff`` (``signoff run signoff/ranging_estimator.toml -j 8
--record``, 1,629 s): ``SIGNOFF PASS``, 27 checks passed, none pending; lock, frozen,
antenna, rebuilt, levels and faults not applicable, and record written rather than
compared (``runs/signoff.csv``). Main figures:

================================  ===========================================
Figure                            Value
================================  ===========================================
setup, func, SS                   +10.4 ps
hold, func, SS / FF               +2.3 ps / +6.0 ps
setup, shift, SS                  +279.8 ps
hold, shift, SS / FF              +2.3 ps / +6.0 ps
clock-pin slew at TT              36.8 ps worst (limit 60)
port registers against mean       28.4 ps (limit 44.6)
clock insertion, skew at SS       338 ps mean, 63 ps
power (workload, TT)              80.2 mW, 54.1 mW of it in the macros
static drop                       2.59% (18.1 mV)
placed cells, cell area           74,953, 11,291 um2, 62.1% of the core
mutants                           29 of 30 and 20 of 20 (survivor 6)
================================  ===========================================

Each item that had failed in run 1 now passes: electrical slew (global-route repair),
shift hold (late leaves), port skew (late leaves) and static drop (M5 grid).

Own checks of run 3 (``make -k checks`` within the same ``make signoff``): floorplan 16 of
16, cell models, pause freeze (``build/flow/7_eco.v``, 276 pauses, flops and SRAM enables
frozen from edge 3 at the latest), four-state reset, scan shift (all eight chains, 276 s),
SLVT share 5 of 5, utilization 4 of 4, broadcast and pause timing 13 of 13 and hand-off
views 15 of 15 passed. The clock tree check failed one item of eleven:

::

   FAIL clk_fast_macros        7 SRAM clock pins, arrival 180.9 / 212.1 / 235.9 ps, -22.0 to +33.0 ps from the register mean
   PASS clk_slow_macros        7 SRAM clock pins, arrival 297.2 / 329.8 / 355.7 ps, -40.4 to +18.2 ps from the register mean
   PASS clk_slow_spread        10096 registers, arrival 295.1 / 337.5 / 358.1 ps (min / mean / max), spread 63.0 ps

The limit is +30 ps after the register mean. The macros now join before balancing, so
their lead is set against the mean before balancing pads the early branches; at FF one
macro ends 33.0 ps after the mean. Sign-off's timing through the macros passes. The
checks also ran the ECO stage again (87.5 s, the same pass-through copy), although its
inputs had not changed.

Run 4: commit 7f4fbd7
---------------------

The SRAM clock miss of run 3, read on that run's placed database (the tree stage's
estimate, fast corner, against the registers' mean after balancing): every macro hung by
a BUFx16f on the output net of ``clkbuf_regs_0_clk``, the trunk's widest net (fanout 19),
and the far ones (station banks 0 and 1, the profile memory) reached their buffers through
spurs of up to 100 um, 34 to 83 ps after the trunk buffer's input. They came +35.5 to
+42.0 ps after the mean at FF (+33.0 ps routed). The register-to-macro paths had 199 ps or
more of setup slack at SS on run 3's database, and the macro-to-register paths 129 ps or
more of hold slack at FF, so the macros could move earlier.

Fix (``flow/cts.tcl``, MACRO ALIGNMENT, after balancing): a macro later than the mean at
FF is fed a level up the tree; one that then comes more than 45 ps ahead of the mean at SS
gets BUFx4f delay buffers ahead of its own buffer. A first version with the move alone
left station bank 2 at -75 ps at SS (estimate), past the check's -60 ps, since the step
off the wide net is 40 to 75 ps at SS. With both, on run 3's placed database (8 threads,
outside the flow): four macros moved up, six delay buffers; estimate -22 to +3 ps at FF
and -44 to -10 ps at SS, against -24 to +42 and -43 to +28 before. The ECO stage's
pass-through copies now also carry the time of the copy, so that make no longer runs the
stage again.

======================  ===========  ==============================================
Stage                   Wall time    Result
======================  ===========  ==============================================
synthesis, placement    65 + 813 s   same netlist and placement as run 3
clock tree              457 + 39 s   macros aligned as above; 74,002 cells (564
                                     fewer than run 3); setup +6.1 ps SS, hold
                                     +14.8 ps FF; shift +217.5 and +15.0 ps; no clock
                                     pin over 60 ps in the TT estimate (57.6 worst)
global route            (in route)   no overflow; 19 slew misses repaired; setup
                                     -28.2 ps SS before repair, +10.3 after; hold
                                     +14.8 ps FF (352 hold buffers); 74,380 cells
detailed route          4,307 s      16,480 markers after the first pass, 2,135,
                                     1,252, 29, then 0 after the fifth; 27.4 GB peak
final                   140 s        extracted: setup +14.8 ps SS, hold +7.1 ps SS
                                     and +2.2 ps FF, no slew miss
ECO                     77 s         nothing to repair, routed database passed through
======================  ===========  ==============================================

Sign-off of run 4, within ``make signoff`` (``signoff run signoff/ranging_estimator.toml -j 8
--record``): ``SIGNOFF PASS``, 27 checks passed, none pending; lock (no lock folder beside
the clean checkout), frozen, antenna, rebuilt, levels and faults not applicable, and record
written rather than compared (``runs/signoff.csv``). Main figures:

================================  ===========================================
Figure                            Value
================================  ===========================================
setup, func, SS                   +7.2 ps (res_ready to u_detector.res_data[52])
hold, func, SS / FF               +7.1 ps / +2.2 ps (a scan path in the banks)
setup, shift, SS                  +272.3 ps
hold, shift, SS / FF              +7.1 ps / +2.2 ps
clock-pin slew at TT              38.2 ps worst (limit 60)
port registers against mean       44.3 ps at SS (limit 44.6)
clock insertion, skew at SS       338 ps mean, 84 ps
power (workload, TT)              80.2 mW, 54.1 mW of it in the macros
static drop                       2.59% (18.1 mV)
placed cells, cell area           74,380, 11,233 um2, 61.9% of the core
hold buffers in the netlist       5,862 (run 3: 6,441)
mutants                           29 of 30 and 20 of 20 (survivor 6)
================================  ===========================================

Own checks (``make -k checks`` within the same ``make signoff``), every one passed: floorplan
16 of 16, cell models, pause freeze (``build/flow/7_eco.v``, 276 pauses, flops and SRAM
enables frozen from edge 3 at the latest), four-state reset, scan shift (all eight chains,
192 s), SLVT share 5 of 5, utilization 4 of 4, clock tree 11 of 11, broadcast and pause
timing 13 of 13 and hand-off views 4 of 4 readers. The ECO stage did not run again. From
the clock tree check::

   PASS clk_slow_spread        10096 registers, arrival 299.0 / 338.4 / 382.7 ps (min / mean / max), spread 83.7 ps
   PASS clk_slow_macros        7 SRAM clock pins, arrival 294.7 / 302.9 / 318.5 ps, -43.7 to -19.8 ps from the register mean
   PASS clk_fast_spread        10096 registers, arrival 181.4 / 203.8 / 235.9 ps (min / mean / max), spread 54.4 ps
   PASS clk_fast_macros        7 SRAM clock pins, arrival 176.1 / 187.9 / 200.4 ps, -27.7 to -3.4 ps from the register mean

What the alignment cost: the port-register window rose from 28.4 to 44.3 ps at SS, 0.3 ps
inside its limit, and the spread at SS from 63.0 to 83.7 ps. Both come from one branch:
the detector's result registers (``clock_leaf_buffer_15``, six balance buffers) hang on
the output of ``delaybuf_63_clk``, the same trunk net to which the alignment moved four
macro spurs after balancing (fanout 6 to 10). The tree stage's estimate of the branch's
first balance buffer input went from 247.3 to 266.5 ps at SS, and the routed arrival of
``u_detector.res_data[8]_reg`` from 351.4 to 382.7 ps. The balance was set before the
macros moved, so nothing took that back.

One trial of a fix, the tree stage alone on run 4's placed database (four threads,
outside the flow, not committed): a second pass of late-branch advance and balancing after
the alignment. It advanced 16 more branches and added 97 balance buffers (352 in all),
raised the balance target from 372.9 to 381.2 ps at SS, and brought the estimate of
``u_detector.res_data[8]_reg`` from 38.4 ps after the registers' mean at SS to 5.5 ps
after it. It cost setup: +0.5 ps at SS after the stage's repair, against +6.1 ps, and
the profile memory's clock moved to 7.3 ps after the mean at FF. It has not been routed.
A trunk buffer of the macros' own, so that their spurs load no register branch, has not
been tried.
