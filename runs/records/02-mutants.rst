Mutants and the testbenches
===========================

The first sign-off mutant run of the slice (``signoff run --only coverage,mutants``) stopped before
any mutant: with no mutant on, the workload run failed on the RTL as Yosys reads it.

::

    ERROR cycle 12572: offset 2 reads 00000000, expected 00020003 (mask 03ff0007)
    error run: with no mutant on, run test=workload of vpp_slice_tb does not pass

A trace of that build showed ``cfg_rvalid`` one clock after ``cfg_valid`` instead of two. The
bench's register task set the access with non-blocking assignments from the test sequence, right
after a rising edge. In the flat build the design's registers took the new value on the same edge.
The task now drives the access on falling edges, and every run passes in both builds.

The draws then showed these scores. A survivor got a better test, never a design change.

=================================================  ===============  ===============
bench                                              all (bar 26/30)  control (14/20)
=================================================  ===============  ===============
slice bench, first run                             24               17
slice bench with lane data hold and chroma rule    27               17
top bench, first run                               24               15
top bench with flags on every head, second frame   26               15
=================================================  ===============  ===============

Survivors that no bench can reach, with the reason found for each:

- slice #0: the chroma fetch past the last group reads words that no stage uses before the next
  line start clears the column buffers.
- slice #4: bit 13 of the chroma release target needs 8,192 chroma lines, about 35 frames.
- slice #25: the red column buffer's write index is cleared at every line start before a write.
- top #9: bit 2 of the green sum before rounding, set to 1, never carries into the kept bits
  [20:8] (checked over all 2^21 sums).
- top #0: the clamp of the line below at the bottom of a 480i top field selects the same field
  line either way at 2 taps.
- top #20: the APB reset synchronizer's first stage without reset releases the APB domain one
  ``pclk`` early, which the specification does not fix.
- top #30: ``test_mode`` at a clock gate's test enable acts only in test mode.
