RTL freeze
==========

The RTL is frozen at commit 526fcb7. Later RTL changes need a reason from a report, a
review finding or a failing test, and are listed here with it.

The last changes before the freeze came from the clock tree runs (``clock_tree_balance.rst``)
and from the duplicate-code report:

* The SRAM wrapper's hold register (832 flops) gets a clock gate of its own. It had run on
  the free clock only to load during a pause and made up most of the late free-running
  tree.
* The two SRAM wrappers become one parameterized wrapper, and the Booth digit, row and
  carry-save logic of the lanes, the updater, the canceller and the path search moves into
  shared modules. A register-matched equivalence proof of the whole design against the
  previous RTL held.

Synthesis of the frozen RTL (``make synth``, eight threads, 83 s):

=========================  ==============
Item                       Value
=========================  ==============
standard cells             67,477
standard-cell area         9,372.8 um2
SLVT cells                 11,924 (17.7%)
flops                      10,601
clock gates                158
macros                     7, 8,788.0 um2
=========================  ==============

Outline at 56% utilization and 3:2, rounded up to the site and row grid:

=========================  ======================================
Item                       Value
=========================  ======================================
core area needed           (9,372.8 + 8,788.0) / 0.56 = 32,430 um2
core                       220.752 x 147.420 um (32,543 um2)
utilization at synthesis   55.8%
die                        225.072 x 151.740 um (34,153 um2), 1.483:1
=========================  ======================================

The outline is set in ``flow/setup.tcl`` and never grows. Coverage stands at 100% of lines
and branches from the freeze on, and CI runs it (``build/signoff/main_src``: lines 100%,
branches 100%, mutants 27 of 30 and 18 of 20; 28 of 30 after the ``rounding`` case).

Changes after the freeze
------------------------

The first whole sign-off run on the routed database found the tie-low net over the slew
limit at the fast corner (0.361 ns against 0.32 ns). It reached 80 pins, and 16 of them
were the D inputs of ``u_leakage_canceller.u_profile_memory.request_wdata[63:48]``, flops
that only ever load zero. The profile memory stores 48 bits in a 64-bit macro, and the
unused bits are tied low where the canceller instantiates the wrapper. Synthesis maps each
unit on its own, so the constant never reached the wrapper's request register, and the
last lane's constant inputs kept 22 AND gates the same way. The RTL stays as it is.
Synthesis now gives every instance a module of its own (``uniquify``) and carries
constants across unit boundaries (``opt_hier``) before mapping, and each constant pin gets
a tie cell of its own (``hilomap`` without ``-singleton``).

The die was made 3:2 as well, keeping the core (Outline in the floorplan note).

=========================  ==========================  ==========================
Item                       Freeze                      Now
=========================  ==========================  ==========================
standard cells             67,477                      67,459
standard-cell area         9,372.8 um2                 9,382.4 um2
flops                      10,601                      10,585
tie cells                  1 (80 loads)                37 (one load each)
utilization at synthesis   55.8%                       55.8%
die                        225.072 x 151.740 um        225.936 x 150.660 um
                           (34,153 um2, 1.483:1)       (34,040 um2, 1.4996:1)
=========================  ==========================  ==========================

The figures of the "Now" column are from ``make synth`` and ``make floorplan`` on the
working tree that follows commit ab37032. The equivalence and bench results of the new
netlist are in the run record of the whole sign-off.

Release 1.2 folded in
---------------------

The freeze moves to the commit that folds release 1.2's ECO into the RTL, at the
base-layer revision of release 1.3. Release 1.2 had changed the layout of release 1.1 by
a patch on its database, with the RTL and testbench changes kept as patches applied to a
copy. For the new base layers the block is rebuilt from synthesis, so the patched RTL and
testbench become the sources:

* The register file maps PATHS at word 8 (0x020), 2 bits, reset to 3.
* The configuration and shadow buses grow from 460 to 462 bits.
* The detector evaluates paths 0 to PATHS and reloads the station threshold at path PATHS.
* The testbench runs release 1.2's twelve runs with ``PATHS_REGISTER`` defined, and reads
  its cases from ``tests/cases`` and ``tests/cases/paths``.

From this commit the RTL stays as it is.

Synthesis of the folded RTL (``make synth``, four threads, 60 s), against the last figures
above:

=========================  ==========================  ==========================
Item                       Release 1.1                 Folded (release 1.3)
=========================  ==========================  ==========================
standard cells             67,459                      67,294
standard-cell area         9,382.4 um2                 9,364.6 um2
flops                      10,585                      10,589
clock gates                158                         158
SLVT cells                 not recorded                12,031 (17.9%)
=========================  ==========================  ==========================

The four new flops are PATHS in the register file and its shadow in the sequencer. The
outline stays as it is.

Reset mend
----------

The freeze moves to commit 3a3c3d6, for two faults of the reset logic found after the
fold:

* A core reset could take effect on the clk edge on which the sequencer took a start
  request. The acknowledge then lasted one clk cycle, and the register file dropped or kept
  the request depending on whether an hclk edge fell inside it, so a START could be lost.
  The acknowledge that returns to hclk is now a flop of its own on the free clock. It rises
  only if the take came before the reset took effect, and once risen it has no reset and
  holds until the request is seen low.
* The configuration write enable came straight from the ``hresetn`` pin, so an
  asynchronously asserted fabric reset could tear a configuration word that the reset then
  kept. ``hresetn`` now enters a two-flop synchronizer, the bus state is cleared through one
  kit NOR2 of the pin and the synchronizer output, and the configuration registers see
  only synchronized signals.

The behaviour is stated in the interface's reset table, the specification's Clocks and
resets and the integration notes' Start handshake.

The first whole run of 3a3c3d6 failed sign-off's gate simulation: from a random start, the
two AHB-Lite response flops kept their state for two edges of the power-up fabric reset,
since they were cleared behind the ``hresetn`` synchronizer with the rest of the bus state
(``runs/reset_mend.rst``). Commit 782d82d clears them straight from the pin again, and
a41f755 corrects the comment above the synchronizer. The freeze stands at a41f755, and from
there the RTL stays as it is.

Synthesis of the mended RTL (``make synth`` in each whole run's own checkout, 76 s at
eight threads and 81 s at twelve), against the folded RTL:

=========================  ==================  ==================  ==================
Item                       Folded (697ed11)    3a3c3d6             a41f755
=========================  ==================  ==================  ==================
standard cells             67,294              67,577              67,791
standard-cell area         9,364.6 um2         9,398.2 um2         9,407.8 um2
flops                      10,589              10,592              10,592
clock gates                158                 158                 158
SLVT cells                 12,031 (17.9%)      11,684 (17.3%)      12,439 (18.3%)
=========================  ==================  ==================  ==================

The three new flops are the two stages of the ``hresetn`` synchronizer and the returned
acknowledge. The other differences come from the logic optimizer's different choices on
the changed register file, and the outline stays as it is.
