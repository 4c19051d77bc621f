Round at eight lanes
====================

The block is built with ``LANES = 6``, and sign-off measures the round at that count
against the scaled target of 85,333 cycles (64,000 x 8 / 6). The locked target of 64,000
cycles is for eight lanes. We ran the workload on the RTL at ``LANES = 8`` so that the
eight-lane figure is measured as well.

How it was run
--------------

The testbench never overrides the design's parameters, and Verilator sets parameters of
the top level only, so ``scripts/lane_round.sh`` builds its own copy of the testbench under
``build/lanes_N`` in which ``dut`` is instantiated with ``#(.LANES(N))``. The RTL, the SRAM
models with their access checks, and the other testbench files are the ones that
``design.json`` lists.

Only the results of the test cases depend on the lane count. The script writes every case
again with the model at the chosen count (``tests/cases/gen_cases.py --lanes N``), checks
them (``tests/cases/check_cases.py --lanes N``, 15 passed at eight lanes) and points the
testbench at them with ``+cases``. At eight lanes the results of ``workload4``, ``ties``,
``sidelobe`` and ``extremes_c`` differ from the committed six-lane ones, and the beats and
registers are the same. At six lanes the written cases are identical to the committed
ones.

The figures below come from the working tree of commit d72d610 with this testbench merged
(the SRAM access checks together with the pause regression changes):

::

   scripts/lane_round.sh 8 workload pause_aimed pause_random paths
   scripts/lane_round.sh 6

The build takes 8 to 12 minutes (Verilator, four threads), most of it in compiling the
testbench's main process, and each run a few seconds.

Results
-------

At eight lanes the result sink compared every result with the model's word, so the round
is bit-exact, and the workload run printed:

::

   test workload, seed 1, 8 lanes, clk period 0.892857 ns
   workload4 results at cycles 26168 34836 43499 52167 after the first beat
   FIGURE round_cycles 52167
   SRAM accesses of 2 rounds counted
   BENCH PASS

======  ==============  ==================  ============  ============  ==========
LANES   Coarse passes   Fine rounds a path  Fine passes   Round cycles  Target
======  ==============  ==================  ============  ============  ==========
6       24              3                   48            76,602        85,333
8       16              2                   32            52,167        64,000
======  ==============  ==================  ============  ============  ==========

The eight-lane round is 11,833 cycles (18%) inside its target and within 1% of the
51,800 cycles that the specification's count gives (Round length). The six-lane run of
the same script gives 76,602, the figure that sign-off records, so the copy of the
testbench measures what the signed-off one does.

``pause_aimed`` (2,036 of 2,046 aimed pauses placed), ``pause_random`` (four
single-station rounds, each without pauses and with them, bit-exact both ways; 158 pauses,
9,606 paused cycles, seed 1) and ``paths`` also pass at eight lanes. The pauses that
``pause_random`` aims at the short phases are set by the six-lane run edges, so at eight
lanes they land in other phases. Their SRAM access counts were
checked against two fine rounds a path and four coarse passes a station.

Not checked
-----------

* Only the four runs above were made at eight lanes. Gate-level runs, coverage and
  mutants stay at six lanes.
* The trims of ``ties``, ``rounding`` and ``fractions`` were found at six lanes. At eight
  lanes those cases are still compared bit for bit, but no longer aimed at a decision of
  a few LSBs.
* No synthesis or layout was made for this record. The eight-lane cell counts are those
  of *Synthesis and the lane count*.
* Sign-off's ``bench_round_cycles`` goal is judged on the six-lane build, against the
  locked 85,333 (64,000 x 8 / 6).
