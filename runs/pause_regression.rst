Randomized pause regression
===========================

The ranging estimator must give the same results, bit for bit, whether or not the radio
controller pauses it, and every frozen flop and SRAM enable must stop within 3 cycles of
the ``pause`` pin (*Ranging estimator specification*, Pause). The ``pause_random`` run of the
testbench shows the first on single-station rounds, and the pause freeze check measures the
second on the netlist. The run and its phase count were made on the working tree of commit
ab37032 with the changes below; the freeze latency comes from the signed-off netlist of
commit 7f4fbd7, whose testbench is the same apart from the SRAM access counting merged
since.

Changes to the run
------------------

The run had paused rounds of the four single-station cases, with one round of ``single0``
without pauses ahead of them. Random pauses with gaps of 40 to 700 cycles land mostly in
the coarse and fine passes, which take 18,638 of the about 19,140 run edges of a round,
and a phase of 15 edges (detection) or one edge (result, with the sink always ready) was
seldom or never paused. We changed the run as follows:

* Each case runs once without pauses and then with them, and the testbench compares both
  result words with each other and with the model's word.
* Each paused round gets 15 aimed pauses besides the random ones: one as the round is
  started, one in ingest, two in the cancellation, two in each profile update, four over
  the detection, and one in the result phase, while ``res_ready`` is held low until that
  pause has begun. The aims are counted in run edges from the end of ingest, which the
  testbench finds from ``est_ready`` (*Verification*, Pause phases).
* A wrapper top for RTL runs, ``tb/pause_phase_probe.sv``, reads the sequencer's state at
  each pause and prints the pauses by phase. It fails the run when a phase from ingest to
  result has no pause. ``make pause-phases`` builds and runs it.

The aims were first taken from one fixed schedule of run edges. The probe then showed
that the three profile updates last 45 to 50 edges, depending on the taps within reach of
the path, so detection starts on run edge 18,873 in ``single0`` and ``single1``, 18,874 in
``single2`` and 18,878 in ``single3``. The detection aims are therefore spread over 18,876
to 18,891, and the update aims stand at least 11 edges inside each update as measured.

Results
-------

``make pause-phases`` (RTL, Verilator without optimization, 87 s, ``+seed=11``):

===========  ==================  ==================  ==================  =======
Case         Without pauses      With pauses         Model               Pauses
===========  ==================  ==================  ==================  =======
``single0``  145e50145e4b006f    145e50145e4b006f    145e50145e4b006f    68
``single1``  10f5290655f40605    10f5290655f40605    10f5290655f40605    72
``single2``  0f7e660f7e69e81d    0f7e660f7e69e81d    0f7e660f7e69e81d    69
``single3``  0cbe670a5f7f4c40    0cbe670a5f7f4c40    0cbe670a5f7f4c40    67
===========  ==================  ==================  ==================  =======

The run ends with ``BENCH PASS``. It made 276 pauses (59 aimed) with 15,087 paused cycles
in 170,117 clk cycles. With the changed testbench all eleven runs pass on the RTL
(``pause_random`` in 3.4 s of an optimized build), and so do sign-off's design, bench,
coverage and mutants checks (``signoff run signoff/ranging_estimator.toml --only
design,bench``, ``--only coverage`` and ``--only mutants``, each with ``--out`` under
``build/signoff`` and ``-j 4``). The mutants check catches 28 of 30 and 18 of 20 as
before, with the same survivors (6, 29, 102 and 104). Sign-off's gate-level runs were not
repeated. The changed ``pause_random`` run passes on the signed-off netlist inside the freeze
check below.

Pauses by phase
---------------

The phase is the sequencer's state during the freeze, read by the probe. The latency
columns come from the pause freeze check on the netlist, which pauses on the same edges
as the RTL run (``--phases`` joins the two by edge). A latency of N means that nothing of
its kind changed from edge N on, edge 1 being the one that samples ``pause`` high, and the
limit is 3. A dash means that nothing changed at all, because the core was idle.

==============  ======  =====  ============  ============  ============
Phase           Pauses  Aimed  Length        Flop latency  SRAM latency
==============  ======  =====  ============  ============  ============
start           4       4      1 to 149      \-            \-
ingest          12      4      1 to 270      3             3
coarse          72      0      1 to 299      3             3
cancellation    8       8      2 to 71       3             3
fine            134     1      1 to 297      3             3
update          26      24     1 to 296      3             3
detection       13      12     2 to 270      3             \-
result          6       6      1 to 16       2             \-
after           1       0      5             \-            \-
all             276     59     1 to 299      3             3
==============  ======  =====  ============  ============  ============

The aimed column counts where the aimed pauses landed. 56 of the 59 landed in the phase
they were aimed at. One update aim fell into the following fine pass and two detection
aims into the result phase. The 60th aim, the last detection one of a round, did not
come before the round ended.

Freeze latency on the netlist
-----------------------------

On the signed-off netlist: ``build/flow/7_eco.v`` of the clean-checkout ``make signoff`` of
commit 7f4fbd7 (``runs/closure_routed_runs.rst``, run 4), with its clock tree, hold
buffers and the ECO stage's pass-through. The first two checks ran within that
``make signoff``; the phase count and the freeze check with the phases ran afterwards on
the same build::

   make check-pause
   make check-scan
   make pause-phases
   python3 scripts/pause_freeze_check.py --phases build/checks/pause_phases/sim.log

From the last command (the same bench, seed and pauses as ``make check-pause``)::

   PASS netlist        build/flow/7_eco.v: 74387 cells, 10585 flops, 7 SRAM macros; 2505 clock tree, 5862 hold buffers, 29 tie cells; 0 physical-only masters stubbed
   PASS bench          +test=pause_random +seed=11 on the netlist, 260 s, 276 random pauses, 15087 paused cycles, 59 of the pauses aimed
   PASS episodes       276 pause episodes judged over 15087 frozen edges, 0 with a core reset left out, 0 not covered by the dump
   PASS frozen_flops   0 changes of 0 frozen flops from edge 3 to the release
   PASS sram_idle      0 SRAM chip enables high from edge 3 to the release
   PASS latency        frozen flops hold from edge 3 and SRAM chip enables stay low from edge 3 at the latest (limit 3), 264 pauses still changed flops on edge 2
   PASS phases         276 of 276 pauses found among the 276 of build/checks/pause_phases/sim.log

===============================  =========================  =========================
Item                             Old testbench              Changed testbench
===============================  =========================  =========================
pauses judged                    211                        276, of which 59 aimed
paused cycles                    12,729                     15,087
phases with a pause              not counted                all seven, and start and
                                                            after
flop latency                     3                          3
SRAM latency                     not measured (no access    3
                                 from edge 3)
flops changing on edge 2         209 pauses                 264 pauses
run time, build included         5.2 min (build 138 s)      7.0 min (build 171 s)
===============================  =========================  =========================

The old testbench's column is of the routed netlist of the layout of commit 3a09586 (and
gave the same 211 pauses and latency 3 on the synthesized netlist); the changed
testbench's column is of the signed-off netlist. The scan check passes on every chain of
the signed-off netlist in 192 s (seven clk chains of 1,441 or 1,442 flops, the hclk chain
of 485).

Bad inputs
----------

Each new or changed check was seen to fail once:

* The phase count, with the probe's build run as
  ``build/checks/pause_phases/obj/bench +test=pause_random +seed=11 +lanes=8
  +period_ns=0.892857``. At eight lanes the run-edge aims are off, no pause lands in the
  detection (cancellation 1, update 2), and the run ends with ``phase probe: no pause in
  the detection phase`` and ``BENCH FAIL``.
* The freeze check, on the routed netlist with the clock of
  ``u_sequencer.wait_count[0]_reg`` moved to the free clock (``tests/cases/netlist_faults.py
  free_clock``): ``FAIL frozen_flops 1402 changes of 1 frozen flops`` and ``FAIL latency``
  (edge 302), while the testbench on that netlist still passes.
* The scan check, with the scan input at position 700 of chain 3 tied low
  (``netlist_faults.py chain_break``): ``FAIL chain3 ... walking one not seen, 33 of 1526
  bits wrong``. A chain list with one flop renamed fails ``chain_list`` at once.

The faulty netlists were made and judged with::

   python3 tests/cases/netlist_faults.py free_clock --out build/checks/faults/free_clock.v
   python3 scripts/pause_freeze_check.py --netlist build/checks/faults/free_clock.v \
       --work build/checks/pause_freeze_fault
   python3 tests/cases/netlist_faults.py chain_break --out build/checks/faults/chain_break.v
   SCAN_NETLIST=build/checks/faults/chain_break.v scripts/scan_shift_sim.sh

What is not covered
-------------------

* The phase count needs the sequencer's state and runs on the RTL only. Sign-off's bench,
  gate-level and mutant runs make the same pauses but do not count them.
* The aims rest on the single-station schedule at six lanes. A change of that schedule
  moves them, and the probe's check of the seven phases is what will show it.
* Pauses in the result phase are at most 16 cycles long, and in the cancellation at most
  71, since only six and eight pauses landed there. Multi-station rounds are paused by
  ``pause_aimed`` and ``paths``, and are not counted by phase.
* The freeze check is a zero-delay simulation of the signed-off netlist: it shows which
  edge freezes each flop and SRAM enable, not the timing, which the broadcast and pause
  timing check judges.
