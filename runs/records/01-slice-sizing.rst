Slice sizing and the scaler taps
================================

The first synthesis of the whole slice (slow corner, kit LEF, no buffers counted) was run once with
``SCALER_TAPS`` at 4 and once at 2, on the RTL of commit ``aa6a8cb``.

=================  ==========  =========  ===============  ================================
``SCALER_TAPS``    cells       registers  cell area (um2)  worst slack, synthesis estimate
=================  ==========  =========  ===============  ================================
4                  35,278      5,608      568,240          -0.29 ns
2                  28,342      4,899      472,669          -0.19 ns
=================  ==========  =========  ===============  ================================

Both miss the planned 19,000 cells. Two taps come nearest, so the slice is built with 2. The
output side then holds 14,300 cells against 21,000 at four taps. The rest of the excess is in the
input side (about 10,500 cells for the 10-line window, the classifier and the filter pipeline) and
the head registers (about 2,600 cells, mostly the 51 gamma knots), which the plan sized at 6,000 and
a few hundred. Both are function and stay. The 4-tap build is kept and passes the slice bench
(``make bench-slice-taps4``, ``line_clocks`` 1,408; since release 1.1 the whole slice bench runs at 4 taps with ``make bench-slice CONFIG=4tap``).

Cause and fix of the synthesis estimate
---------------------------------------

The first synthesis at 2 taps reported -3.07 ns on ``ftw_ready[0]``. The lane queues' ready had been
gated with ``rst_n`` to keep it low in reset, so the slice's reset input reached both a port and,
through the output side's enable, every pixel register. The ready flop now resets to 0 and rises on
the first edge after reset, and the worst synthesis estimate became -0.19 ns on a classifier
register, which placement closed.

Corrected plan
--------------

The plan's 19,000 cells a slice assumed about 6,000 for the input side and a few hundred for the head
registers. With the sizes measured above at 2 taps, the corrected planned size of a slice is:

========================================  ===============
part                                      cells
========================================  ===============
output side, 2 taps                       14,300
input side (window, classifier, filter)   10,500
head registers and gamma knots            2,600
rest of the slice, by difference          about 940
slice, corrected plan                     about 28,300
========================================  ===============

The configured ceiling (``cells`` in the slice's sign-off configuration) stays at 38,000, twice the
original plan, so the corrected plan uses 74% of it.
