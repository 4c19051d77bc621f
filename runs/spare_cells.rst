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

Not run
-------

The whole run with the spare cells is recorded in the runs table and in the release record.
No metal-only change has used a spare cell yet.
