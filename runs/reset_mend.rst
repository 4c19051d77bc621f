Reset mend
==========

Two faults of the reset logic were mended in the RTL after the fold (the RTL freeze record
gives both), and the block was built again from synthesis with the flow as it stands. This
record gives the first whole run, the gate-simulation failure it found and its fix, and
the run that followed.

First whole run, commit 3a3c3d6
-------------------------------

One checkout of 3a3c3d6 with an empty build folder, ``make eco views`` at eight threads,
then ``make signoff`` (sign-off with ``--record`` and ``make -k checks``) in the same
checkout after pulling the test and document commits up to 2a53175, which change no input
of a flow stage (``make eco views`` ran nothing). Sign-off gave SIGNOFF FAIL with 28
checks passing and one failing:

.. code-block:: text

   FAIL  gatesim      0 of 24 items passed, 1323 s
           fail synth/test=workload,lanes=6,round_cycles=76602: fails from seed3, ones:
           BENCH FAIL, after: ERROR 4.120 ns bus: hreadyout 1 hresp 1 during fabric reset
   PASS  goals        17 of 17 items passed, 0 s
   SIGNOFF FAIL ranging_estimator (not signed off): 28 passed; failed: gatesim

Every run failed on both netlists from the random start of seed 3 and from all ones, with
this one error at 4.1 ns, during the power-up fabric reset. The testbench's AHB-Lite
monitor wants ``hreadyout`` high and ``hresp`` low from the second hclk edge that samples
``hresetn`` low, as AHB-Lite wants of a slave in reset. The mend had moved the clear of
the two response flops behind the ``hresetn`` synchronizer with the rest of the bus state,
so they kept their start state until the third edge. The RTL runs of the bench start from
zeros and could not show it. The response flops are cleared straight from the pin again
(commit 782d82d). They drive only ``hreadyout`` and ``hresp``, and the fabric reset check
now allows the pin to reach them and nothing else beyond its synchronizer and the bus
reset gate.

The own checks (``make -k checks`` on the same build) failed twice. The four-state check
found ``hreadyout`` or ``hresp`` unknown from the second hclk edge, the same cause seen
from all-X flops; on the synthesis netlist of a41f755 it passes. The clock tree check found
the SRAM clock pins 38.7 to 60.9 ps ahead of the ``clk`` register mean at SS, 0.9 ps past
its limit of 60 ps (release 1.2: 34.1 to 53.1 ps); the tree stage's balance change made the
register branches later. Every other own check passed: floorplan 16/16, cell models,
pause freeze, scan shift through all eight chains (1,458 to 1,459 flops on ``clk``, 495 on
``hclk``), SLVT share 5/5, utilization 5/5 (1,658 hold buffers), broadcast and pause
timing 13/13, pins 4/4, spare cells 49/49, fabric reset 8/8 with its faults 59/59, and the
hand-off views (15, 6, 6, 5 and 4 of 4 readers).

Every other figure of sign-off met its target. The ECO stage repaired three hold endpoints
and routed 43 nets, and its own hold figure at FF (+6.1 ps) was sign-off's. The ``clk``
port registers lay within 20.0 ps of their mean, against 41.2 ps in the 940ee30 run,
which had the lanes[5] table gate branch at ``HB2xp67``; the tree stage's balance change
(fb2eaf5) was in this run.

=================================  ==============  ==============  ===================
Item                               940ee30 run     3a3c3d6 run     Target
=================================  ==============  ==============  ===================
functional setup at SS             +32.2 ps        +24.4 ps        at least +5 ps
hold at FF, ``func`` and ``shift``  +3.8 ps         +6.1 ps         at least +5 ps
``clk`` port registers to mean     41.2 ps         20.0 ps         at most 39.6 ps
``clk`` insertion at SS            227.9 ps        227.0 ps        at most 250 ps
total / clock power                75.7 / 4.2 mW   75.7 / 4.1 mW   at most 79.0 / 7.5
standard-cell area                 10,572 um2      10,561 um2      at most 11,000 um2
static IR drop                     not measured    2.59%           at most 3%
placed cells                       70,585          70,563
=================================  ==============  ==============  ===================

Wall times at eight threads: synthesis 76 s, floorplan 31 s, placement 15 min, clock tree
and its shift-mode and slew steps 8.5 min, routing 64 min, final 2 min, ECO stage 36 min
(its detailed route worked over the whole die for four iterations), views 2 min, sign-off
25 min.

Second whole run, commit a41f755
--------------------------------

One checkout of a41f755 with an empty build folder, ``make eco views`` at twelve threads
(a fixed count for this run, to finish within the working day), then in the same checkout
after pulling the commits up to f11ac9a, which change no input of a flow stage,
``signoff run signoff/ranging_estimator.toml -j 10 --record`` and ``make -k checks
THREADS=4`` side by side, the two parts of ``make signoff``.

=====================  ========  ==========  =========  =====  ============  ========
Stage                  Cells     Setup SS    Hold FF    Ovfl   DRC           Area
=====================  ========  ==========  =========  =====  ============  ========
synthesis              67,791                                                9,408
placement              68,081    +65.9 ps    -14.4 ps                        10,251
clock tree             70,505    +16.3 ps    +10.0 ps                        10,541
global route           70,645    +13.2 ps    +10.0 ps   0                    10,556
final                  70,645    +34.9 ps    +3.7 ps    0      0 (router)    10,556
ECO stage              70,649    +37.1 ps    +5.3 ps           43 (router)   10,556
=====================  ========  ==========  =========  =====  ============  ========

The ECO stage inserted four hold buffers. Its detailed route then stopped on DRT-1231 (no
access point on ``u_path_search.three_q[13]_reg/SE``), the stage could not read the escaped
pin name, cleared all 69,685 routed nets and routed the whole block again, as in the
940ee30 run. This time the router ended after 60 iterations with 43 violations (21 shorts,
10 spacing, 12 on cell pins), most of them between the ``hclk`` root net or a ``clk`` leaf
net and the supply rails. The mended ECO stage, which clears only the nets around the
failing pin, is in work and not landed, so the database that the flow signs off is not
clean.

Wall times at twelve threads: synthesis 81 s, placement 18 min, clock tree 8.4 min,
routing 44 min, final 2 min, ECO stage 56 min (its whole reroute), views 2 min.

Sign-off of the a41f755 run gave SIGNOFF PASS (1,340 s), with every release 1.3 goal met,
and every own check passed (``make -k checks``, 1,320 s):

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1184 s
   PASS  routing      6 of 6 items passed, 996 s
   PASS  drc          3 of 3 items passed, 1145 s
   PASS  goals        17 of 17 items passed, 0 s
   PASS  faults       1 of 1 items passed, 42 s
   SIGNOFF PASS ranging_estimator: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The router's own report of the ECO stage kept 43 markers after its last iteration, while
sign-off's ``routing`` check (its own rule check, tile by tile, with nets of a
non-default rule held to the LEF's spacing) and its ``drc`` and ``lvs`` checks found
nothing. The markers are not explained here, and they are listed as open in the README.

=================================  ==============  ==============  ===================
Item                               3a3c3d6 run     a41f755 run     Target
=================================  ==============  ==============  ===================
functional setup at SS             +24.4 ps        +39.7 ps        at least +5 ps
hold at FF, ``func`` and ``shift``  +6.1 ps         +5.3 ps         at least +5 ps
``clk`` port registers to mean     20.0 ps         15.1 ps         at most 39.6 ps
``clk`` insertion at SS            227.0 ps        224.0 ps        at most 250 ps
SRAM clock pins ahead of the mean  38.7 to 60.9    41.3 to 56.6    at most 60 ps
total / clock power                75.7 / 4.1 mW   75.7 / 4.1 mW   at most 79.0 / 7.5
standard-cell area                 10,561 um2      10,556 um2      at most 11,000 um2
static IR drop                     2.59%           2.59%           at most 3%
hold buffers                       1,658           1,545           at most 3,000
placed cells                       70,563          70,649
gate simulation                    0 of 24         24 of 24
four-state check                   failed          passed
=================================  ==============  ==============  ===================

Not run: a clean-checkout ``make signoff`` in one command and ``signoff run --release``
(release 1.3 is deferred), and a simulation of ``hresetn`` asserted inside a setup window.
