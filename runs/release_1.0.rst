Release 1.0
===========

Release 1.0 of ``ranging_estimator`` is commit 582f18b (tag ``release-1.0``): the RTL frozen
at 526fcb7, the flow of 7f4fbd7 and the documents brought to its signed-off database.

How it was made
---------------

1. Commit 7f4fbd7 was cloned into an empty folder and built from empty by
   ``HOME=/tmp/cleanhome make signoff THREADS=8``: every flow stage, the hand-off views,
   ``signoff run signoff/ranging_estimator.toml -j 8 --record`` and ``make -k checks``
   (``runs/closure_routed_runs.rst``, run 4). Only documents, records and the picture
   changed from there to 582f18b, and no input of a flow stage.
2. Commit 582f18b was cloned into a folder beside the lock folder, so that sign-off's
   ``lock`` check has something to judge, with ``build/`` linked to the build of step 1.
   ``HOME=/tmp/cleanhome make signoff THREADS=8`` there rebuilt nothing (the content stamps
   of every stage matched), ran sign-off with ``--record`` and every own check, and left
   ``runs/signoff.csv`` unchanged.
3. In the same folder: ``signoff run signoff/ranging_estimator.toml --release --out
   build/signoff/release -j 8``.

=====================================  ===================  ==============================
Run                                    Wall time            Verdict
=====================================  ===================  ==============================
make signoff of 7f4fbd7, from empty    2 h 22 min (flow     SIGNOFF PASS (27 passed; lock,
                                       1 h 41 min, sign-    frozen, antenna, rebuilt,
                                       off and own checks   levels, faults N/A; record
                                       41 min)              written); every own check
                                                            passes
make signoff of 582f18b, build of      2,317 s              SIGNOFF PASS (28 passed, lock
the run above                                               among them; record written,
                                                            unchanged); every own check
                                                            passes
signoff run --release of 582f18b       1,493 s              SIGNOFF PASS (29 passed, lock
                                                            and record among them; the
                                                            release bars; frozen, antenna,
                                                            rebuilt, levels, faults N/A)
=====================================  ===================  ==============================

Main figures
------------

From the release run, equal to those of the recorded run: its ``record`` check compared
all 17 figures of ``runs/signoff.csv`` and found each within its tolerance. Paths
through the SRAM macros, their power and the drop that follows from it rest on the macros'
typical-only views and are estimates.

================================  ===========================================
Figure                            Value
================================  ===========================================
clk                               1.12 GHz (892.857 ps), hclk 400 MHz
setup, func, SS                   +7.2 ps
hold, func, SS / FF               +7.1 ps / +2.2 ps
setup, shift, SS                  +272.3 ps
clock-pin slew at TT              38.2 ps (limit 60)
port registers against mean       44.3 ps at SS (limit 44.6)
clock insertion, spread at SS     338 ps mean, 84 ps
power (workload, TT)              80.2 mW, 54.1 mW of it in the macros
static drop                       2.59% (18.1 mV) on VDD, 1.81% on VSS
routed cells, cell area           74,380, 11,233 um2, 61.9% of the core
die                               225.936 x 150.660 um, 34,040 um2
round length                      76,602 cycles at six lanes (limit 85,333)
mutants                           29 of 30 and 20 of 20
drc, lvs                          clean (deck on 74 of 368 windows; metal
                                  trace, macros as black boxes)
================================  ===========================================

What goes with it
-----------------

The views are built, not committed: ``make views`` writes the GDS, the LEF abstract,
Liberty at SS and at FF, the scan-inserted netlist, the SDC of both modes and the SPEF into
``build/flow/views/`` from the signed-off database, and ``make check-views`` reads each
back. *Integration notes* lists what each holds and how to place three instances.

Known weaknesses at release
---------------------------

* The port registers of ``clk`` lie 0.3 ps inside sign-off's window, and functional hold
  has +2.2 ps at FF (README, Open and weak).
* The SRAM views are typical only; timing through the macros is derated and is an
  estimate.
