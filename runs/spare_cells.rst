Spare cells
===========

Release 1.3 puts spare cells into the base layers (*Floorplan*, Spare cells). This record
gives the plan's figures against the placed result, what the trial sign-off found before
the first whole run, the attempts that failed, and what was not run.

Plan against placement
----------------------

The floorplan stage of commit 940ee30 on the folded netlist (``make floorplan``, then
``make place``, eight threads):

==================================  =======================  ===========================
Item                                Plan                     Placed
==================================  =======================  ===========================
groups                              grid of pitch 20 um,     57: 26 from the grid, 31
                                    plus groups where the    added (channel ends, north
                                    grid falls short         strip, edges, broadcast box)
groups with ``hclk`` flops          over the register file   4
spare cells                         39 a group, 41 with      2,231
                                    ``hclk`` flops
spare cell area                     4.1 um2 a group          236.4 um2
share of the function's cells       at least 1.5%            3.39% of 65,780 placed
reach of every kind                 at most 25 um            21.4 to 22.6 um
spare flops                         two a group on ``clk``,  114 on ``clk``, 8 on ``hclk``,
                                    two more on ``hclk``     all in the scan chains
cells off their group's centre      about 2.5 um             at most 2.67 um
==================================  =======================  ===========================

The figures are the spare check's (``make check-spares`` on ``3_place.odb``, 48 of 48).
The first worst points of the coverage step were the foot of the third channel (64.2 um,
its grid point fell in the macro halo), the channel's middle (53.6 um) and the feet of the
other channels and of the east column (41 to 44 um). The north strip needed six groups
along the edge (38 to 40 um before), and the broadcast box five around it (26.3 um before).

Placement with the spare cells, against the last placement in the runs table (e55922b,
release 1.1's RTL), from ``3_place_summary.txt``:

=====================  ===================  ===================
Item                   e55922b              940ee30
=====================  ===================  ===================
cells                  65,930               68,011 (2,231 spare)
cell area              10,039 um2           10,263.8 um2
setup at SS            +51.8 ps             +51.9 ps
hold at FF             -14.4 ps             -14.4 ps (before the tree)
scan chains            1,442 x 7, 485       1,458 or 1,459 x 7, 495
=====================  ===================  ===================

Trial sign-off
--------------

Before the first whole run, on the placed database with spare cells, each in a run of its
own (``-D stage=3_place --only CHECK --out build/signoff/spares_trial_CHECK``):

==============  =========================================================================
Check           Result
==============  =========================================================================
equiv           first attempt: error, Yosys could not read the netlist (a tie cell and its
                net were both named ``spare_g00_tie_0``); after the fix PASS, 6 of 6 in
                31 s, scan ports not compared, ``scan_en`` and ``test_mode`` held at 0
rtl             PASS, 6 of 6 in 104 s
structure       PASS, 7 of 7 in 23 s (one listed unread input, ``htrans[0]``)
constrained     a whole run's check needs routed parasitics ("extraction found no routed
                net"), so it was run by ``signoff run --early`` on the placed database:
                PASS, 19 of 19, with ``sdc`` 21 of 21 and ``exceptions`` 3 of 3
==============  =========================================================================

The spare flops' ``D`` is tied, and with ``scan_en`` held at 0 their ``SI`` is not selected,
but sign-off found no unconstrained endpoint: 44,887 endpoints were timed, against 44,627
in release 1.2's sign-off, with the same 15 exceptions.

Failed attempts
---------------

* The tie kind was first named ``tie``, so a tie cell and the net it drives had the same
  name, which Yosys refuses when sign-off reads the netlist. The tie cells are now
  ``spare_<group>_tielo_<index>``.
* The spare flops were first dont-touch from the stitching on, with the tree stage freeing
  them while it moved their clock pins. The tree stage's hold repair then stopped on
  ``spare_g54_flop_0/SI``, the first flop of chain 3, whose only load was dont-touch::

      [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
      [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'scan_in[3]'.

  The flops are no longer dont-touch. Every scan flop master is dont-use in the flow, so
  repair can't resize them, and they are fixed in place.
* A first grid without the clearance of the ``clk`` trunk's points and with six inverters
  a group (56 groups, 1,968 cells) was replaced after the plan's review (S10, S16).

First whole run
---------------

Commit 940ee30 was built in a checkout of its own from the placed database onwards (the
synthesis, floorplan and placement of the same commit), with eight threads: the tree stage,
routing, final, the ECO stage and the views, then ``signoff run
signoff/ranging_estimator.toml -j 8`` (without ``--record``) and ``make -k checks`` of
commit 95574c3, whose flow scripts are the same.

===========================  ==============  ==============  ==============  ==============
Stage                        Cells           Setup SS        Hold FF         Area
===========================  ==============  ==============  ==============  ==============
clock tree (351 s)           70,401          +19.1 ps        +9.7 ps         10,552 um2
global route (no overflow)   70,581          +12.8 ps        +9.8 ps         10,571 um2
final (router: 0 DRC)        70,581          +31.3 ps        -1.8 ps         10,571 um2
ECO stage (3,148 s)          70,585          +30.0 ps        +5.9 ps         10,572 um2
sign-off                     70,585          +32.2 ps        +3.8 ps         10,572 um2
===========================  ==============  ==============  ==============  ==============

The counts include the 2,231 spare cells (236.4 um2). The function has 68,354 placed cells
and 10,335.4 um2, and the spares are 3.26% of it. The tree has 737 leaves and 174 branches
(709 and 167 in release 1.1); 74 tree cells and 21 hold buffers serve spare flops only
(spare check, ``serving``). Clock power rose from 3.8 to 4.2 mW on the workload, total
power from 75.2 to 75.7 mW. The final database missed hold by 1.8 ps on the shift path
from ``spare_g23_flop_1`` into ``u_residual_bank_1.request_wdata[3]_reg/SI``, a spare flop
on a free-running leaf (133.5 ps at FF) ahead of a late gated leaf (185.9 ps), and the ECO
stage repaired it with four hold buffers. Its detailed route then stopped with DRT-1231 on
``u_residual_updater.res_wdata\[110\]_reg/SE``; the stage could not read the escaped name,
cleared all 69,629 routed nets and routed the whole block again (53 minutes).

Sign-off gave SIGNOFF FAIL: 24 checks passed, among them ``equiv``, ``rtl``, ``structure``,
``constrained``, ``electrical``, ``slack``, ``clocks``, ``drc``, ``lvs``, ``power``,
``bench``, ``gatesim`` (24 of 24), ``coverage`` and ``mutants``. Four failed:

* ``grid``: 4,218 supply pins of spare cells on no net. ``global_connect`` passes over
  dont-touch cells, and the floorplan stage had marked the spare gates before any later
  ``global_connect``. ``ir`` could not count their current and stopped, so the goal on the
  static drop had no figure. Fixed in 8e3561e: the stage joins the supplies before marking
  the cells, and the spare check has a ``supplies`` verdict, which fails on this database
  (4,218 pins) and passes on the mended floorplan (4,462 pins joined).
* ``goals``: hold at FF +3.8 ps in both modes against at least +5 ps, on ``scan_in[0]`` to
  ``spare_g47_flop_0/SI``. A spare group stands just outside the north pin strip at the
  scan pins and its flop starts chain 0. The ECO stage read +5.9 ps on this path with its own
  extraction, 2.1 ps more than sign-off.
* ``goals``: the ``clk`` port registers lie within 41.2 ps of the register mean at SS
  (``lanes[5].u_lane.cosine_digits[6]_reg`` at 269.1 ps, mean 227.9 ps), against the goal of
  39.6 ps and sign-off's limit of 44.6 ps. The branch of ``lanes[5].u_lane.u_table_gate``
  ends at ``HB2xp67``, the slowest step of the branch ladder, with a mean of 300.7 ps in the
  tree stage's estimate; the balance loop has not brought it back.
* ``record``: the figures differ from release 1.2's record, as a new base layer must; the
  release run writes the record.

Every own check of ``make -k checks`` passed on that database: floorplan 16/16, cell models,
pause freeze, four-state (``PATHS`` 3 after the resets), scan shift through the eight chains
(1,458 or 1,459 flops on ``clk``, 495 on ``hclk``), SLVT share 12.7%, utilization 59.9%
with 1,540 hold buffers, clock tree 12/12 (insertion 227.9 ps, SRAM clocks -52.9 to -37.6 ps
from the register mean at SS), broadcast and pause timing 13/13 (tone +465.6 ps, pause
+207.2 ps of setup at SS), pins and outline unchanged against release 1.2, spare cells
48/48 with the eleven planted faults failing, and the views read back (15, 6, 6, 5 and 4
of 4). The supplies verdict came later, as above.

Branch balance
--------------

The late branch behind the port window miss is not new. In release 1.2's run the branch of
``lanes[4].u_lane.u_table_gate`` ended at ``HB2xp67`` with a mean of 302.6 ps at SS in the
tree stage's estimate, and the balance loop still resized 41 branch buffers in its last
round, in both runs: a step between ``BUFx2`` and the delay cells moves a branch by about 50
ps, so such a branch swings from early to late until the six rounds run out. Whether a port
register sits in the branch that is left late decides the window. The tree stage now keeps,
for each branch, the size that came nearest the register mean in any round. Its tree
stage, on the placement of 8e3561e with four threads:

==================================  ===================  ===================
Tree stage estimate                 940ee30              with nearest sizes
==================================  ===================  ===================
branch buffers set back             none                 33
``lanes[5]`` table gate branch      HB2xp67, 300.7 ps    BUFx2, 246.9 ps
branch registers, earliest/latest   230.1 / 305.9 ps     236.2 / 286.9 ps
cells / area after repair           70,401 / 10,552 um2  70,188 / 10,529 um2
setup SS / hold FF after repair     +19.1 / +9.7 ps      +17.9 / +10.0 ps
==================================  ===================  ===================

The port window is judged by sign-off on a routed database, which this change has not had
yet.

Not run
-------

The whole run after the supply fix and the branch balance change, the hold miss above, the
port window on a routed database, the clean-checkout run of
release 1.3 and its ``--release`` run are open. No metal-only change has used a spare cell
yet.
