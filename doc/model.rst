Reference model
===============

The reference model computes the results of a round bit for bit from the register writes
and the beats. It follows the arithmetic of the Ranging estimator specification (sections
Tones, Arithmetic and Round) and the register and ingest rules of the Interface document.
Every value is a Python integer, and every shift is Python's ``>>``, which floors like the
hardware's ``>>>``. The lane count is a parameter from 6 to 10 and defaults to 8.

The model computes the quarter-wave table ``T`` and the kernel ``K`` once, and
``model/gen_tables.py`` writes the same integers into the ROMs ``rtl/quarter_wave_table.v``
and ``rtl/kernel_table.v``. Both tables round half away from zero. The nearest value to a
rounding boundary is 1.2e-5 away for ``T`` and 3.3e-3 for ``K``, so the tables do not depend
on the floating-point library.

Organization
------------

``model/ranging_model.py`` has one function for each step of the round.

=========================  ==========================================================
Function or class          Step
=========================  ==========================================================
``RegisterFile``           configuration registers, including ignored and unmapped
                           writes, decoded into a ``Config``
``Ingest``                 beat counters, ``est_first``, discards and the end of ingest
``correlate``              one pass over 996 tones for a list of delays
``coarse_search``          32-tap profile of one station
``cancel_leakage``         leakage cancellation over the stations in the mask
``fine_rounds``            fine rounds of one path
``update_profile``         profile update with ``K``
``scale_amplitude``        ``As = sat16((A * 528) >>> 16)``
``residual_update``        residual tones for the next path
``detect``                 detection and the result word
``run_round``              a round from a ``Config`` and the station tones
``run_registers``          a round from register writes and the 996 beat words
=========================  ==========================================================

``run_round`` returns a trace dictionary with every intermediate value: the coarse and
cancelled profiles, and for each path the profile it was searched in, its tap, every fine
round (spacing, centre, candidate delays, results, magnitudes and best lane), the delay,
the amplitude, its magnitude and ``As``. It also counts the saturations of the canceller,
the profile update, ``As`` and the residual tones.

Running it
----------

These commands are run from the repository root.

.. code-block:: sh

   python3 model/ranging_model.py --lanes 6 --check tests/cases/workload4
   python3 model/ranging_model.py --lanes 6 --run tests/cases/workload4 --trace
   python3 tests/cases/check_cases.py
   python3 tests/cases/gen_cases.py
   python3 model/gen_tables.py

``--check`` recomputes ``NAME.results.hex`` and exits with 1 on any difference, printing the
first differing words with their decoded fields. ``--run`` prints the results in the same
format. ``--trace`` prints the trace before either. ``check_cases.py`` checks every case
in a directory (default ``tests/cases``) and exits with 1 if any fails or if it finds no
case.

The committed results are for six lanes, the design's lane count. At another lane count the fine rounds differ,
so ``gen_cases.py --lanes N --out DIR`` writes a separate set.

The model takes the beats in station order, each station's stream starting with
``est_first``. Any other order gives the same results, as long as every station in the
mask gets its 249 beats in order after its last ``est_first``. A round with four stations
takes about 0.5 s.

Case files
----------

Every file has one word a line in lower-case hex, at a fixed width with no prefix or
comment, so it can be read with ``$readmemh``.

=====================  =======  ==========================================================
File                   Width    Content
=====================  =======  ==========================================================
``NAME.regs.hex``      64 bit   ``{address, data}`` of each configuration write before
                                ``START``, in order, then ``ffffffffffffffff``
``NAME.beats.hex``     128 bit  996 lines, beat ``b`` of station ``s`` on line ``249 * s + b``
``NAME.results.hex``   64 bit   the number of results, then the results in the order
                                the block sends them
=====================  =======  ==========================================================

Every case writes ``MASK``, ``THRESHOLD``, the four ``WINDOW_s`` and all twelve coupling
registers, so its results do not depend on an earlier round. Stations outside the mask
carry a strong single path in the beats file, which will show if the block uses them.

Path count
----------

The model also implements release 1.2's ``PATHS`` register (0x020, cleared to 3): a write
sets the number of paths searched for each station, less one, and the search and the
detection run over that many paths. The cases of release 1.1 never write 0x020, so they
recompute unchanged (``tests/cases/check_cases.py``). The cases of release 1.2 are in
``tests/cases/paths`` and come from ``tests/cases/paths/gen_path_cases.py``, which writes
them with the model (``check_cases.py tests/cases/paths`` recomputes them).

Test cases
----------

``tests/cases/gen_cases.py`` builds each channel from a few paths (delay ``tau`` in samples,
complex amplitude ``a``) as ``H[k] = sum of a * exp(-j * 2 * pi * k * tau / 1024)``, adds
leakage from the other stations and Gaussian noise from a fixed seed, and scales each
station to a peak of half of full scale before rounding and saturating to Q1.15. The
coupling registers hold the leakage coefficients corrected for the scale of each station.
Running the generator again gives identical files.

==============  ======  ========================================================  =============
Case            Mask    Purpose                                                   Reported
==============  ======  ========================================================  =============
``workload4``   0xF     2 to 4 paths a station, leakage, thresholds near 25%      211, 934,
                                                                                  -345, 6685
``single0``     0x1     one station, for the pause regression                     111
``single1``     0x2     the same with another station and channel                 1541
``single2``     0x4     the same with another station and channel                 -6115
``single3``     0x8     the same with another station and channel                 19520
``fourpath``    0x2     four separated paths, so every residual bank is used      1236
``sidelobe``    0x1     direct path at 5 samples (0.12) under the sidelobe of a   320
                        reflection at 10.5 samples (1.0), threshold 26
``extremes_a``  0xF     thresholds 0 and 255, couplings of 0x7FFF and 0x8000,     -31701, 31490,
                        windows -512 and 480, clipped tones, every saturation     768, -511
``extremes_b``  0x5     windows 511 and 500 across the wrap, an unmapped and a    -32757,
                        diagonal write                                            -32627
``emptymask``   0x0     no beats taken, no result                                 none
``stale``       0x1     station 0 alone, to follow ``workload4``, with nonzero    2867
                        couplings to the absent stations
``ties``        0xF     near-ties of taps after cancellation and after the first  -420, 321,
                        profile update, and a path 36/64 sample below the window  320, 320
==============  ======  ========================================================  =============

Delays are in 1/64 sample, one per station in the mask. The first paths of ``workload4`` are
found within 2/64 sample of the channel. ``extremes_a`` saturates the canceller, the
profile update, ``As`` and the residual tones at least once each, so its delays are not
estimates of its channels.

Expected behaviour
------------------

Some results follow from the arithmetic and are not errors of the block.

* Fine candidates stand at the centres of equal cells around each round's centre, so at
  six lanes a clean single path is found within 1 unit of 1/64 sample.
* Without the profile update every path of ``sidelobe`` would be searched at the taps of
  the reflection at 10.5 samples, and the block would report it. With the update, path 2
  is searched at tap 5 and 320 is reported.
* Delays are compared as signed numbers, so a path just past 512 samples wraps to about
  -512 and is reported as the earliest. In ``extremes_b`` station 2 reports -32627 (514.2
  samples) although a path at 509.7 samples is found too.
* Two paths closer than about one sample are not resolved. In ``extremes_b`` station 0
  merges the paths at 511.2 and 512.0 samples into one at 512.17.
