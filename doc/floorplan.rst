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
edge, next to the register file. The tree builder serves ``hclk`` (489 registers, no gates
and no macros) as before. ``clk`` gets a tree of our own, built by ``flow/cts.tcl`` from
objects found by query: 158 clock gates (``ICGx1``), 100 free-running registers and seven
macro clock pins.

Structure of the clk tree
~~~~~~~~~~~~~~~~~~~~~~~~~

Every ``clk`` register sits exactly seven cells below the pin, and every macro clock pin
five:

==========  ======  ===========================================================
Level       Cells   Placement and size
==========  ======  ===========================================================
root        1       BUFx24 at the pin, inside the core's north edge
centre      1       BUFx24 at the core's centre (112.5, 75.9) um, 74 um from the
                    root
quadrant    4       BUFx24 at the quadrant centres, (112.5 +- 55.2, 75.9 +- 36.9) um,
                    92 um of wire from the centre
tap         24      for the sixteen H-tree points (quadrant +- 27.6, +- 18.4 um, 46 um
                    from its quadrant buffer), at most 12 heads to a tap buffer, each
                    at the centre of its heads and sized by their number (BUFx12f to
                    BUFx24)
head        167     each clock gate at the centre of its registers' leaves, or a
                    head buffer (BUFx2) where free-running registers gather at a tap
branch      167     one buffer beside each head that drives its leaves, so that the
                    synthesized ICGx1 drives one input whatever its registers
leaf        709     at most 24 registers within 30 um, a buffer at their centre sized
                    at one unit of drive for three registers (BUFx2 to BUFx8)
==========  ======  ===========================================================

* Every buffer of the tree is SLVT. They are fewer than a thousand, so leakage stays
  small, and they are about a quarter faster than LVT (36 ps less insertion at SS in the
  tree stage's estimate).
* The trunk (root, centre, quadrant and tap nets) and the branch nets keep twice the
  spacing on M4 to M7, at the minimum width. Double width is not legal there: the width
  tables of M4 to M7 allow only the minimum or about five times it, and a run with a
  double-width rule ended detailed routing with 147 Rect Only violations on those nets.
* A head joins the nearest of the sixteen H-tree points. The east column holds many small
  gates, and one point there drew 29 heads, whose tap net read 69 ps of slew at TT. A
  point's heads are therefore shared out among tap buffers of at most 12 heads each.
* The centre buffer and some quadrant and tap points fall on bank macros and are moved to
  the nearest legal site. Their inputs then differ by up to 5 ps (quadrants) and 14 ps (taps)
  at SS, which the branch sizing below takes up.
* The free-running registers form leaves like any others, and the leaves at one tap share
  a head buffer that stands in for a clock gate, so they join at the same depth as the
  gated registers. There is no delay chain anywhere in the tree.
* Balance is set by the structure. Each branch whose mean arrival at SS is more than 8 ps
  off the registers' mean has its branch buffer sized one step (six rounds at most). The
  ladder runs from the delay cells HB3xp67 and HB2xp67, for branches of a few registers,
  to BUFx24.

Macros
~~~~~~

Each macro's clock is taken from the tap that feeds the clock gate whose registers drive
most of the macro's inputs (the bank's data gate, which holds the request registers). The
bank's request gate joins the same tap. A buffer beside the macro's clock pin drives it. The
macro and its request registers therefore share the root, centre, quadrant and tap, and
differ only below the tap: the gate, branch and leaf stages on the register side against one
buffer and its wire on the macro side. That difference is the macro's lead.

The lead is a hold requirement. At FF a request register's clock-to-output and the inverter
behind it take 37 to 49 ps in the Liberty views and up to 65 ps on placed paths, against
50 ps of hold time in the macro views and 8 ps of hold uncertainty. In a trial of the tree
stage with leads of 24 to 28 ps at FF, 12 macro inputs missed hold by up to 0.7 ps before
repair. Each macro's buffer is therefore set so that the macro leads the registers' mean by
at least 30 ps at FF, but by no more than 56 ps at SS, inside the clock tree check's 60 ps.
The lead does not follow the buffer's size in one direction, because the wire ahead of the
buffer carries its input, so the stage tries eight settings for each macro (fed from its
tap or from the tap's input, through BUFx3, BUFx6f, BUFx12f or BUFx24) and keeps the first
that meets both bounds, or the one with the most lead at FF within the SS bound. In the
trial of the final script no setting met both for four banks, and the leads came to 44 to
53 ps at SS and 29 to 36 ps at FF.
The
lead costs the write paths into the macro nothing that matters (over 700 ps of slack at SS)
and helps the read paths, which start at the macro clock.

Timing of the tree
~~~~~~~~~~~~~~~~~~

The stage delays below are the tree stage's own estimate (placement parasitics, clock wires
as M5), mean over the cells of each level, in the trial with SLVT buffers (t7 in *Clock tree
redesign*):

==========================  ============  ============
Point                       SS            FF
==========================  ============  ============
root input                  7.7 ps        4.5 ps
centre input                42.6 ps       30.2 ps
quadrant inputs             97.0 ps       73.5 ps
tap inputs                  143.8 ps      107.0 ps
gate and head inputs        184.3 ps      135.3 ps
branch inputs               206.7 ps      147.4 ps
leaf inputs                 235.8 ps      164.9 ps
registers (mean)            261.2 ps      180.0 ps
==========================  ============  ============

The trunk's wires take 54 ps of the 143.8 ps at the taps' input at M5's resistance. A trial
with double-width trunk and branch wires read 249.0 ps at SS and 165.6 ps at FF on its
global routes, and the same tree without them read about 7 ps over its placement estimate
(t3 in the record), so we expect about 265 ps on the global routes of the tree as built. On
release 1.0's tree, sign-off read the register mean 13% under the global-route estimate
(338 against 390 ps), which would give about 230 ps. The 250 ps target is judged on the
routed database, by the clock tree check and the sign-off goal.

Skew. Branches of one tap share everything down to the tap, and the unshared part of their
clock paths (gate, branch and leaf stages, about 75 ps at SS) costs about 4 ps of derate.
Registers under different quadrants share only the root and centre, so up to 219 ps at SS and
150 ps at FF is unshared, and the derates cost up to 22 ps and 15 ps on such a path. Hold is
repaired at both corners in every stage, which covers these paths. Scan chains keep the
flops of one clock gate together, so few shift paths cross branches. The ``clk`` port
registers, which the port budgets count from the registers' mean, sit in branches within the
balance tolerance of that mean.

Hold repair margin
~~~~~~~~~~~~~~~~~~

The margin is taken from what the signed-off database of release 1.0 lost against the
estimates of earlier stages, endpoint by endpoint, at FF. For the 9,286 endpoints with less
than 30 ps of hold slack in the tree stage's estimate, its extracted parasitics (which gave
sign-off's worst hold slack to 0.1 ps) read 0.2 ps less at the median,
1.0 ps at the 90th percentile, 4.9 ps at the 99th and 11.1 ps at the 99.9th (5.3 and 11.8 ps
against the global-route estimate). Register inputs ``D`` lost most (7.8 ps at the 99th
percentile), scan inputs least (3.2 ps).

* Tree stage and global route: hold is repaired to 10 ps, the 5 ps target plus the 99th
  percentile of the loss. The global-route stage repairs hold again on the global routes'
  parasitics, where the long wires are seen. Setup is repaired to 10 ps in both stages,
  since sign-off read setup 3 ps under the global routes in release 1.0; with 5 ps, a
  global-route trial of this tree ended at +5.5 ps.
* ECO stage: on the extracted parasitics, any endpoint under 5 ps, in setup or hold, is
  repaired to 6 ps. About one endpoint in a hundred should need it, more among the ``D``
  inputs. The loss is measured again on the first routed database of this tree.

As built
~~~~~~~~

On the signed-off database of release 1.1 (clock tree check, extracted parasitics) ``clk``
reaches its 10,096 registers at 206 to 272 ps at SS (mean 227.9 ps) and 140 to 179 ps at FF
(mean 155.7 ps). The SRAM clock pins lead the registers' mean by 34 to 53 ps at SS and 21 to
36 ps at FF, and the ``clk`` port registers lie within 26.8 ps of the mean. The tree holds
922 cells, and the longest series of buffers that each drive one buffer is the root alone.
``hclk`` reaches its 489 registers at 113.4 ps mean at SS.

Other cases
~~~~~~~~~~~

* ``hclk`` keeps its tree from the tree builder, with the previous settings (114 ps of
  insertion at SS and 67 ps at FF in release 1.0). Its flops form chain 7 alone, so no scan
  path crosses between the clocks.
* Clock slew at TT must stay under 60 ps at every clock pin. With at most 12 heads to a tap
  buffer, the worst clock pin read 45.9 ps at TT in the placement estimate (gate inputs on
  tap nets), and the leaves less.

Spare cells
-----------

From release 1.3 the base layers carry spare cells, so that a later change can be made in
the metal layers alone. The cells are grouped, the groups hold one mix, and they sit on a
grid that keeps every kind of cell within 25 um (Manhattan) of any point of the rows. They
are fixed before global placement and take no part in the function. ``flow/spares.tcl``
makes them at the floorplan stage.

Mix
~~~

The mix follows the patch of release 1.2. Its 113 cells were 35 inverters, 3 buffers, 71
gates of two to six inputs (OA211, NAND2, AND2, OR3, AO21, XNOR2, OR4 and others) and four
flops, two on ``hclk`` (the new configuration bits) and two on ``clk`` (their shadows). In a
metal fix those gates are rebuilt from the kinds below. An AND, OR, AO or OA form becomes a
NAND, NOR, AOI or OAI with an inverter, and the spare flop has only ``QN``, so a register
bit takes a flop, a 2:1 mux for its load enable and one or two inverters. A comparator bit
takes an XNOR and a share of a NAND or NOR tree, and a control term NAND, NOR, AOI and OAI
cells. Inverters are therefore the largest kind.

======================  =====  ==================================================
Kind                    Count  Use
======================  =====  ==================================================
``INVx1``               10     polarity, mux select, ``QN`` back to true
``NAND2x1``             4      control terms, comparator trees
``NOR2x1``              4      control terms, comparator trees
``AOI21x1``             2      three-input terms (OA211, AO21, OR3 of the patch)
``OAI21x1``             2      three-input terms
``AOI22x1``             2      and-or terms of two pairs
``OAI22x1``             2      or-and terms of two pairs
``XNOR2x1``             2      comparator bits
``XOR2x1``              1      parity, inversion under control
``AO22x1``              2      2:1 mux with an inverter on its select
``BUFx2``               2      small repeater, delay for a hold fix
``BUFx4f``              1      repeater for a longer new net
``SDFHx1``              2      register bit on ``clk``, the design's own scan flop
``TIELOx1``             3      hold the group's inputs low
======================  =====  ==================================================

A group holds 39 cells, 4.1 um2 of cell area and about 15 um of row, in four rows. Groups
over the register file (x from 155 um, y from 120 um, where release 1.2 placed its 487
flops) hold two more ``SDFHx1`` on ``hclk``, since a bit of the register map is an ``hclk``
register. Every kind is LVT, the Vt of most of the design's cells, since a metal fix can't
change the implant. The ``x1`` sizes are the smallest that the flow's synthesis uses. The
kit has no ``MUX2``, so the mux is an ``AO22x1`` with an inverter.

Grid
~~~~

The groups stand on a checkerboard grid of pitch 20 um, from 10 um inside the core's lower
left corner: rows of groups 20 um apart, groups 40 um apart in a row, and every other row
shifted by 20 um. Every point of an unbroken plane then lies within 20 um of a grid point,
and a group's cells lie within about 2.5 um of its centre. Grid points inside a macro are
dropped, and the others are moved to the nearest place that holds the whole group and is
free of:

* the macros and their 2 um halos,
* the pin register areas, 10 um deep along each pin span (pins less than 25 um apart form
  one span),
* the room of the tone broadcast repeaters. The groups are fixed before placement, so the
  room is taken from release 1.2's database, where the 104 repeaters of the tone registers
  sit at the mouth of the third bank channel (x 116 to 135 um, y 75 to 90 um, at the tone
  reader) and along the spine to the lanes (x 65 to 133 um, y 104 to 127 um). The pause
  pipeline had four repeaters in all (its region registers drive the gate and SRAM enables
  directly) and gets no room,
* 2.5 um around the fixed points of the ``clk`` trunk (centre, quadrant and tap buffers).

The pin register depth is a compromise. The port registers lie up to about 25 um from their
pins, but a strip that deep would leave the die's edge more than 25 um from any group. In
10 um the input and output buffers and the nearest port registers keep their place, and
the port budgets and the ``clk`` port register window are judged by sign-off as before.

The rows are not one plane: the channels are 16 um wide, and the rows end at the die's
edges, at the macros and at the keep-outs, where the grid's reach falls short. After the
grid the stage measures the distance from points of the rows (every 1.08 um along every
fourth row) to the nearest group centre plus 2.5 um, and adds a group at the worst point,
moved to the nearest free place, while any point is beyond 25 um. It stops with an error
after 40 added groups. The added groups are the only denser places, for these reasons:

* the ends of the three channels, 16 um wide and 84 um long, which the grid meets only
  at one or two points,
* the north edge, where the 10 um pin strip leaves the edge 12 um from the nearest group
  row, so groups stand every 25 um or so along the strip,
* the west and east edges and the corners next to the profile memory,
* the edges of the broadcast box, whose middle is 11.5 um from either side.

The spare check then measures every kind exactly, on every second row at 0.54 um.

Placement and keeping
~~~~~~~~~~~~~~~~~~~~~

* The floorplan stage makes the groups after the taps, the pins and the power grid. Each
  cell is placed on free sites of the rows with the row's orientation, and is fixed
  (``LOCKED``), so global placement, legalization, the tree stage and the ECO stage leave
  it where it is.
* Every spare instance is named ``spare_<group>_<kind>_<index>`` (``hclk`` flops
  ``spare_<group>_hclk_flop_<index>``), and is found by the prefix ``spare_``. Its tie nets
  are ``spare_<group>_tie_<index>``.
* The gates, ties and tie nets are dont-touch from the start, so resizing, buffering,
  timing and hold repair leave them alone. The flops are not dont-touch: the tree stage
  must move their clock pins, and hold repair must be able to put a delay cell ahead of
  their ``SI``. Repair can't resize them, since every scan flop master is dont-use in the
  flow, and they are fixed in place.
* Their supply pins are joined before they are marked, since ``global_connect`` passes
  over dont-touch cells. The first whole run lacked this, and sign-off's ``grid`` check
  found 4,218 spare supply pins on no net.
* Fill and taps go around them as around any other cell.

Ties, flops and scan
~~~~~~~~~~~~~~~~~~~~

* Every gate input of a group is held low by one of the group's three tie cells (23 or 24
  inputs each, within the group's few um). Outputs stay open. The SDC and Liberty set no
  fanout limit, and slew and capacitance on the tie nets are judged by sign-off.
* A spare flop's ``D`` is held low by a tie. Its ``CLK`` is on ``clk`` from the start, so
  the tree stage takes it as a free-running register. The design has only 100 of those, so
  most spare pairs form leaves of their own, under a head buffer at their tap, balanced with
  the other branches. A flop taken into use in a metal-only change keeps its leaf, and the
  tree stays as it is. The ``hclk`` flops are sinks of the ``hclk`` tree from the tree
  builder. The tree cells that serve only spare flops are counted apart.
* ``SDFHx1`` has no reset pin, like every flop of the design, whose resets are synchronous
  terms ahead of ``D``. A spare flop taken for a register with a reset gets that term from
  a spare ``NOR2x1``, ``NAND2x1`` or ``AO22x1`` of its group, on the synchronized reset net
  of the nearest flop of the same domain.
* Spare flops are free-running. One taken for a register that must stop in a pause gets
  its region's ``run`` term in its load enable (the mux), since no clock gate stops it. The
  specification lists them among the flops that keep running during a pause.
* Spare flops join the scan chains. The stitcher takes them like any other scan flop of
  their clock, and ``SE`` is on ``scan_en``. A flop taken into use is still on its chain,
  so full scan holds. The chains grow by the spare flops (chain 7, ``hclk``, by eight), and
  the scan shift check reads the lengths and order from the chain list, so it flushes them
  too. In capture they load 0. The spare gates' inputs are tied, so their faults are not
  testable and are left out of any test coverage figure.
* With ``scan_en`` held at 0, a spare flop's ``D`` is a constant and ``SI`` is not
  selected. Whether sign-off's ``constrained`` check takes such an endpoint as constant or
  as unconstrained is settled by the trial below, before the first whole run. No timing
  exception is added for the spare cells.

Figures
~~~~~~~

Spare cells are not logic: the lane count and the cell estimate don't change, and the
outline keeps its 56% at synthesis, which counts the function alone. Every figure that the
documents give for the function (placed cells, hold buffers, SLVT share, utilization)
leaves the spare cells out, and gives them apart. The standard-cell area target of release
1.3 includes them, as sign-off's cell area does.

Checks
~~~~~~

* Before the first whole run, ``equiv``, ``rtl`` and ``structure`` are tried on the placed
  database with spare cells, each in a ``signoff run --only`` with its own ``--out``, and
  ``constrained`` in ``signoff run --early`` on it (a whole run's ``constrained`` needs
  routed parasitics).
* ``make check-spares``, part of ``make checks``, reads the signed-off database and fails
  unless: the count of each kind equals the group list's times the mix, with no spare
  resized; spare cells are at least 1.5% of the function's placed cells; every kind lies
  within 25 um of every point of the rows; every spare cell is fixed, of its mix master and
  on its supplies, and every gate, tie and tie net dont-touch; every gate input and flop
  ``D`` is on a tie net of its own group; every gate output is open; each flop's ``CLK`` is
  on its clock's tree, ``SE`` on the ``scan_en`` tree, and ``QN`` reaches only scan inputs;
  and no tie net reaches a pin outside the spare cells. Bad databases (a spare moved out of
  its group, freed, resized, unpowered, tied to a function net or loaded) make it fail.
