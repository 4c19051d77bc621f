Floorplan
=========

The floorplan follows the data flow. Tones come in on the west edge, are stored in the
bank row along the south edge, are read up into the lanes in the north band, and the
search units in the east column turn the lane results into results on the east edge.

Outline
-------

The outline is a 3:2 rectangle sized for 56% utilization of cells and macros at
synthesis. The RTL frozen at commit 526fcb7 synthesizes to 67,477 cells with 9,372.8 um2 of
standard-cell area, and the seven macros take 8,788.0 um2 (six 256x128 macros of
16.72 x 84 um and one 128x64 macro of 16.72 x 21.6 um).

* Core area: (9,372.8 + 8,788.0) / 0.56 = 32,430 um2, rounded up to the site and row grid.
* Core: 220.752 x 147.420 um (32,543 um2), 55.8% utilized at synthesis.
* Die: 225.936 x 150.660 um (34,040 um2), width over height 1.4996. The west and south
  margins are 2.160 um, on the site (0.054 um), row (0.270 um) and M4/M5 track (0.048 um)
  grids, so the rows and the macros' M4 pins sit on the tracks. The east margin of
  3.024 um and the north margin of 1.080 um make the die 3:2 within 34,153 um2.

The outline is fixed at RTL freeze and never grows. The flow takes it from
``core_width``, ``core_height`` and the four margins in ``flow/setup.tcl``, not from the
netlist.

Regions
-------

=====================  ==================================  ===============================
Region                 Extent                              Contents
=====================  ==================================  ===============================
bank row               x 2.2 to 150.5, y 2.2 to 86.2       station banks 0 to 3, residual
                                                           banks 0 and 1, as three facing
                                                           pairs with a 16 um channel each
east column            x 150.5 to 222.9, full height       profile memory in the south-east
                       below the band                      corner, canceller, path search,
                                                           updater, detector, result port
north band             y 86.2 to 149.6, full width         ingest (west), lanes, tone
                                                           reader, sequencer, register
                                                           file (north-east)
=====================  ==================================  ===============================

* The east column is 72.4 um wide, wider than the 50 um of the first plan, because the
  search units came out at about 19,000 cells.
* The north band is 63.4 um tall. The six lanes take about 29,000 cells there.
* Each pair channel is 16 um wide. It holds the request, capture and hold registers of
  its two banks (about 800 flops) and the repeaters of the 128-bit read buses.

Macros
------

* The macros have all pins on the west edge on M4. The west macro of each pair is mirrored
  (MY), so both face the pair's channel.
* Pairs stand back to back, with no rows between them.
* The profile memory stands in R0 in the south-east corner, pins facing west towards the
  canceller.
* A 2 um halo surrounds every macro. A strip between the bank row and the profile memory
  that is too narrow for tapped rows (under 14 um) is blocked.

Pins
----

===================================  ==========================================
Pins                                 Edge
===================================  ==========================================
``est_*``, ``pause``                 west, above the bank row
``res_*``                            east, above the profile memory
AHB-Lite, ``hclk``, ``hresetn``      north, east 30%
``clk``, ``rst_n``                   north, middle
``scan_*``, ``test_mode``            north, west half
===================================  ==========================================

Pins are on M4 (west and east) and M5 (north and south).

The ``pause`` pin register (``u_sequencer.pause_pin_reg``, edge 1 of the pause pipeline)
is set by the placement stage in the first free site of the row at the ``pause`` pin and
held there (FIRM) through every later stage, as the plan puts it next to its pin. Left to
the placer it sat at the centre of its four region copies, about 135 um from the pin. The
other port registers need no such hold: the placer puts them within about 25 um of their
pins (the pin table in the integration notes).

Power grid
----------

* M1 and M2 rails follow the rows.
* M5 straps (every 5.4 um) and M6 straps (every 10.8 um) cross the core, and the macros
  join the grid through their M4 pins from M5 and M6 straps of their own, every 5.4 um.
  At 10.8 um the M5 straps left 3.56% of static drop in the channel between the residual
  banks (``flow/pdn.tcl`` gives the figures of the three grids tried).
* An M8 and M9 mesh over the whole block forms the supply pins. Signals stay on M1 to M7.
* Static drop is budgeted at 3% of the supply per rail at the typical corner, with 5 mW
  for each 256x128 macro and 2 mW for the 128x64 macro.

Clock
-----

``clk`` enters at the middle of the north edge and ``hclk`` at the east end of the north
edge, next to the register file. Both trees are built by the clock tree stage
(``flow/cts.tcl``) as follows:

* Leaf clusters of at most 24 sinks within 40 um, repeaters every 40 um, BUFx4f to BUFx12f
  in the tree and a BUFx16f root, levels balanced.
* Clock wires are routed on M4 to M7. During the tree and the repairs before routing, their
  delay is estimated with M5's resistance and capacitance, because the platform's default
  of 51 ohm/um lies near M2's and overstates the tree's delay.
* Every clock gate stands with its register group. The tree builder gives the gates a tree
  of their own and balances it only coarsely against the free-running registers. After the
  tree, each branch that arrives early at SS (a gate with its registers, or a free-running
  leaf buffer with its registers) gets BUFx4f buffers in series at its clock input, up to the
  mean arrival of the latest tenth of the registers.
* The SRAM clock pins are taken off the clock net before the tree is built, since the tree
  builder would give the macros a tree of their own, clocked well ahead of the registers.
  Each then hangs on a BUFx16f of its own, at most 30 um from the macro, fed from the input
  of a buffer on the path to the nearest free-running register, chosen so that the macro
  is clocked about 45 ps ahead of the registers' mean at FF before balancing. After
  balancing, a macro later than the registers' mean at FF is fed a level up the tree, and
  one that then comes more than 45 ps ahead of the mean at SS gets BUFx4f delay buffers
  ahead of its own buffer (*MACRO ALIGNMENT* in ``flow/cts.tcl``). The lead shortens the
  hold repair on the macro inputs, and the register-to-macro paths have slack to spare.
* Scan chains keep the flops of one clock net together, so that shift paths seldom cross
  between branches.

As built (routed database of the frozen RTL, extracted, ``make check-clock-tree``):

* The ``clk`` root buffer (BUFx16f) stands near the middle of the core at (119.9, 81.8) um,
  70 um below the pin. The tree builder feeds the free-running registers' tree from the pin
  through a chain of eleven BUFx16f delay buffers that runs down the core's middle, so that
  those registers come at the same time as the gated ones.
* ``clk`` reaches its 10,112 registers at 360 to 409 ps at SS (mean 384 ps) and 213 to
  256 ps at FF, a spread of 49 and 43 ps. The SRAM clock pins come 5 to 38 ps ahead of the
  registers' mean at SS.
* The ``hclk`` root stands at (182.9, 140.4) um beside the register file. Its 489
  registers lie within 8 ps of each other at 107 ps mean insertion at SS.
