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

Survivors of the draw at commit 0ec3c51
---------------------------------------

The draw at commit ``0ec3c51`` left three survivors in each draw of the slice, and three in the
top's draw over all modules and five in its control draw. Four of the top's control survivors can
be reached from the ports, and the top bench now catches them:

- #110, the chroma phase register of ``u_slice1`` loaded while the output side is stalled. Only
  heads 2 and 3 ever saw an egress stall, so the backpressure run now pauses head 1 at random too.
- #104, the feed flag of the chroma fetch in ``u_slice1`` updated while the output side is
  stalled. It also shows only under an egress stall, and the same pauses catch it.
- #95, the luma fetch of ``u_slice1`` feeding the word after the last group instead of repeating
  pixel 719. The interlaced run paints the last block column of head 1's field, so the pair through
  the clamped pixels wins in column 719 of the built lines.
- #102, the ``line_lock`` pin register without reset. The core_reset run ends with a strobe on the
  last clock edge before ``in_ready`` rises, which must start no line.

::

    [150910 ns] ERROR head 1 line 0 pixel 84: got 3febbffe, expected 3a7e7b61
    [206128 ns] ERROR head 1 line 2 pixel 1277: got 00035000, expected 00032c00
    [532348 ns] ERROR head 0: line start before any line_lock

Each of #95, #102 and #110 has a bad case in ``make own-cases`` that edits the RTL the same way.
The slice bench was not changed. The other survivors cannot be reached by any input:

- slice #0: the fetch past the last chroma group writes columns 360 to 367 after the last read of
  the clamped column 359, and before the next line's fetch clears the column buffers. A trial run
  that ended lines 2 to 38 clocks before the next strobe showed no difference.
- slice #4: bit 13 of the chroma release target needs 8,192 chroma lines, at least 29 frames of
  720 output lines, far beyond the 60 s of a run. The long run ``long_chroma`` catches it.
- slice #26: the red column buffer's write index is cleared at every line start before a write, as
  for #25 of the earlier draw.
- slice #93: the classifier's step count is set to 0 by every start, and no step is used before one.
- slice #101: the input side reads the next frame's header only after the output side has released
  the frame that it shows, so the sequence numbers compared at two frame starts differ by 0 or 1.
- slice #102: the line marks stop only while the two-entry output register holds two pixels of the
  running line, which leaves only zero marks behind it to shift.
- top #0: the clamp of the line below at the bottom of a 480i top field selects the same field line
  either way at 2 taps, as for #0 of the earlier draw.
- top #9: bit 2 of the green sum, set to 1, never carries into the kept bits, as for #9 before.
- top #21: the APB reset synchronizer's first stage without reset, as for #20 before.
- top #109: column shifts come at least 3 clocks apart and the class ring turns only at a shift, so
  the class register, loaded on the other clocks, holds the shift's class when the filter takes it.

=================================  ===============  ===============
bench                              all (bar 26/30)  control (14/20)
=================================  ===============  ===============
slice bench at 0ec3c51             27               17
slice bench, unchanged             27               17
top bench at 0ec3c51               27               15
top bench with the new checks      27               19
=================================  ===============  ===============

The top's function checks pass with the changed bench
(``signoff run signoff/arvensis_vpp.toml --only lock,design,bench,coverage,mutants -j 4``, 10
minutes):

::

    PASS  bench        13 of 13 items passed, 104 s
    PASS  coverage     3 of 3 items passed, 144 s
    PASS  mutants      2 of 2 items passed, 615 s

The new steps add about 1 s to the top bench. ``make bench-top`` took 33.7 s in all, but 39.8 s
while a whole sign-off run shared the machine, when the bench before the change took 40.2 s and
failed its own limit of 40 s. That limit counts wall-clock time, so a loaded machine can fail it.
