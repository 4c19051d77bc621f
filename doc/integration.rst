Integration notes
=================

The SoC places ``ranging_estimator`` three times, once for each radio. All three are the
same hardened macro, with the same GDS, LEF and Liberty views. Nothing in the block is
configured by instance: the lane count is fixed in the layout.

Views
-----

=========================  ==========================================================
View                       Use
=========================  ==========================================================
GDS                        layout of the macro, standard cells as kit instances, the
                           SRAM macros as the kit's abstracts
LEF abstract               pins, obstructions on M1 to M7, supply pins on M8 and M9
Liberty, SS and FF         timing views for the parent, written without the input
                           driver so that the parent adds its own
scan-inserted netlist      gate-level netlist with the scan chains
SDC                        the block's constraints by mode, for reference at the parent
=========================  ==========================================================

The SRAM views are typical only. Timing that rests on them is an estimate, and the block
derates them by 10%.

Placement and pins
------------------

* Channel estimates (``est_*``) and ``pause`` are on the west edge above the macro row.
  Place the receive chain's channel estimator to the west.
* Results (``res_*``) are on the east edge. Place the station timing-correction logic to
  the east.
* The AHB-Lite port is on the north edge at its east end, ``clk`` and ``rst_n`` at the
  middle of the north edge, and the test ports on the west half of the north edge.
* Supply pins are the M8 and M9 mesh (``VDD``, ``VSS``). The parent's grid joins them from
  above. The block's own static drop is budgeted inside the 3% limit of each rail, so the
  parent must keep its own share of the drop below the remainder.
* The parent must not route over the block on M1 to M7.

Clocks
------

* ``clk`` must be 1.12 GHz or slower and ``hclk`` 400 MHz or slower. The two are
  asynchronous, and the block needs no phase relation between them.
* Both clocks must run during their resets.
* The Liberty views include the block's clock insertion delay. The parent balances its
  own registers that talk to the block's ports against it.

Resets
------

* ``rst_n`` may be asserted and released asynchronously. It takes effect and ends on
  the second ``clk`` edge after it changes. It must stay low for at least 16 ``clk`` cycles.
* ``hresetn`` must be released synchronously to ``hclk``, as AHB-Lite requires, and stay low
  for at least 5 ``hclk`` cycles.
* A reset of either domain alone is allowed at any time. What each one does to the ports
  and registers is listed in :doc:`interface`.

Channel estimate source
-----------------------

The source must mark beat 0 of each station's stream with ``est_first``. After a core
reset the block discards a station's beats until its next ``est_first``, so a source that
is not itself reset with the core simply restarts its streams in the next round.

Pause
-----

``pause`` is synchronous to ``clk``. The block is frozen from the second edge after the
edge on which ``pause`` is sampled high, and resumes two edges after it is sampled low.
Both stream ports keep their handshake rules during a pause, so neither neighbour needs to
know about it.

Test
----

In functional operation ``scan_en``, ``test_mode`` and ``scan_in`` must be held low. In scan
shift, ``scan_en`` and ``test_mode`` are held high and both clocks run at up to 100 MHz.
The block has eight chains, each within one clock domain. The chain outputs are inverting
where a chain has an odd number of flops, since every ASAP7 scan flop has an inverted
output. The chain lengths and orders are listed in the scan report of the hand-off.
