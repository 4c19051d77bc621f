Placement at six lanes
======================

The first placement of the six-lane design on the designed floorplan (``make place``,
eight threads, 1,404 s). The RTL was that of commit e255699, before its two indexed writes
were rewritten as loops, which changes no function. Clocks are ideal at this stage, and
parasitics are estimated from placement.

::

   cells        68082
   cell area    10217.0 um2
   slow    setup  WNS     41.2 ps  TNS         0.0 ps
   slow    hold   WNS     11.7 ps  TNS         0.0 ps
   fast    setup  WNS    248.5 ps  TNS         0.0 ps
   fast    hold   WNS    -14.5 ps  TNS    -10119.0 ps

=====================  ==================================================
Item                   Value
=====================  ==================================================
placed cells           68,082 (72,349 with taps), 10.5% SLVT
utilization            58.0% of the core, cells fill 45.6% of the rows
north band             42.4%
east column            49.1%
pair channels          53.7%, 51.9%, 57.7%
scan                   10,601 flops on 8 chains: 7 clk chains of 1,444,
                       the hclk chain of 485
=====================  ==================================================

Setup is met at both corners. The worst paths run from the shadow mask to the canceller's
Booth digit registers (+41 ps), which is the fan-out of the mask across the east column.
The tone broadcast and the lane multipliers close with more margin. The fast-corner hold
misses are the ones that the clock tree step repairs.

The placed count is 36% above the 50,000 of the estimate, for the reasons given in the
synthesis record. The layout picture is ``runs/place.png``.

Not checked at this stage: clock skew, routing, IR drop. The floorplan and scan target
check (``scripts/check_floorplan.tcl``) passed 16 of 16 on the eight-lane trial
placement; on this database it is run by CI.

The placement was repeated at commit 35f7d09, with the final RTL of this round (the indexed
writes as loops, the detector's reset gating), for the clock tree run: 67,550 cells,
+25.2 ps of setup at SS, densities within 0.5 points of those above.
