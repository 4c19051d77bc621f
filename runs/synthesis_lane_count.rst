Synthesis and the lane count
============================

The first synthesis of the full RTL (flow/synth.tcl, SS corner, LVT and SLVT, ABC delay
target 700 ps) was run at eight lanes and again at six, to choose ``LANES``.

======  ==========  ==========  ======  ===========  =====
LANES   Cells       Cell area   Flops   Clock gates  SLVT
======  ==========  ==========  ======  ===========  =====
8       79,913      10,895 um2  11,537  163          15.8%
6       70,324      9,618 um2   10,601  143          16.1%
======  ==========  ==========  ======  ===========  =====

A lane costs about 4,800 cells, so ten lanes would give about 89,500. Six lanes come
nearest to the 50,000 placed cells of the estimate, so ``LANES`` is 6.

The count is still about 40% above the estimate at six lanes, and placement adds buffers
and the clock tree on top. The reasons are in the units around the lanes rather than in
the lanes:

* the search units (canceller with its complex multiplier, path search with the kernel
  table and its multipliers, detector) come to about 19,000 cells
* the residual updater has a multiplier of its own (4,600 cells)
* the seven SRAM wrappers hold a request, a capture and a hold register each, about 2,800
  flops in all
* the configuration is held twice, in the register file and in the core's shadow (920
  flops)

The round at six lanes takes 24 coarse and 48 fine passes. The testbench's workload run
measured 76,602 cycles against the scaled target of 85,333 (64,000 x 8 / 6). The locked
goal of 64,000 is for eight lanes, so ``bench_round_cycles`` is listed as pending with
the scaled target.

The flow's own synthesis of commit a499ddc gave 69,754 cells and 9,550 um2, which sized
the outline (see the floorplan note).
