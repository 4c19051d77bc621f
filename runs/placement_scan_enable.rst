Placement: the scan enable in the functional clock
==================================================

The first placement at six lanes (make place, commit a499ddc) ended with

::

   slow    setup  WNS   -646.6 ps  TNS  -2628007.2 ps
   fast    setup  WNS   -490.7 ps  TNS   -608542.3 ps

Every failing path started at ``scan_en`` and ended at a flop's scan enable, for example
``scan_en -> u_register_file.cfg[386]_reg`` at -646.6 ps. The flow lifts the SDC's case
analysis on ``scan_en`` and ``test_mode``, so that repair buffers the 11,000-pin enable net
and hold repair sees the shift paths. With the case analysis gone, the enable was timed at
the 892.857 ps functional clock behind its 40% input budget, which no buffer tree of that
size meets.

Shifting runs at 10 ns and is signed off in its own mode, so the fix is a setup false path
from the two test pins in the flow session only (flow/place.tcl). Sign-off reads the
committed SDC, which keeps the case analysis. The false path is not in the SDC.

With that, the eight-lane trial placement showed only one failing path pair, which the
next record covers.
