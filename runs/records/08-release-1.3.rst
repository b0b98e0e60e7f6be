Release 1.3: clock gating and timed scan capture
================================================

Release 1.3 cuts the slice's power on the sign-off workload by moving register enables onto clock
gates, and times scan capture at both levels. Both configurations are re-laid from the same RTL
and re-signed.

Where the power went
--------------------

Release 1.2's sign-off runs (commit ``245d948``, rebuilt at ``12f8ccb`` with the same layouts)
give these figures for the workload run at the typical corner, in mW. The top's figures are its own
part: a run of the top alone counts the slices at nothing, and the release run adds each slice's
own power to them (118.95 mW and 139.6 mW in all).

=======================  ==========  ==========  ==========  ==========
figure                   slice       slice       top         top
                         2 taps      4 taps      2 taps      4 taps
=======================  ==========  ==========  ==========  ==========
``power_mw``             27.207      32.379      10.119      10.082
clock tree               7.825       8.818       2.889       2.855
sequential               17.599      20.687      5.163       5.163
combinational            1.280       2.055       1.245       1.265
macros                   0.503       0.819       0.822       0.799
internal                 22.089      25.909      7.491       7.407
switching                5.109       6.459       2.625       2.673
leakage                  0.010       0.011       0.002       0.002
``workload_ns``          368,571     368,571     593,864     593,864
``workload_energy_nj``   10,028      11,934      6,009       5,988
=======================  ==========  ==========  ==========  ==========

``make power-breakdown`` (``tests/power_breakdown.py``) adds up each run's ``power/instances.tsv``
by unit. Flip-flops and memories go by their names, the clock tree and gates are traced back from
every clock pin, and each other cell goes with the registers, memories or ports that it feeds.

By unit, in mW (``make power-breakdown`` on release 1.2's runs and on release 1.3's release runs):

=================================================  ========  ========  ========  ========
unit                                               2 taps              4 taps
                                                   1.2       1.3       1.2       1.3
=================================================  ========  ========  ========  ========
clock tree and gates                               7.826     3.152     8.818     3.826
deblocking filter                                  3.918     0.966     3.919     0.921
line stores and their access logic                 3.549     1.539     5.099     2.400
line timing and plan                               2.475     0.219     3.152     0.224
input queue and unpacker                           2.124     0.433     2.099     0.405
colour converter and gamma                         1.584     1.585     1.648     1.645
vertical scalers and column buffers                1.334     0.584     1.638     0.893
horizontal scaler                                  1.315     1.040     2.356     1.984
output register, lane stations and feedthroughs    1.244     0.207     1.249     0.210
block classifier                                   0.893     0.417     0.892     0.403
deinterlacer                                       0.540     0.540     1.097     1.087
head registers                                     0.263     0.035     0.263     0.035
ports and feedthroughs                             0.140     0.160     0.148     0.158
=================================================  ========  ========  ========  ========

Release 1.2's top spent 3.09 mW of its own 10.12 mW in the alignment and port stations, 2.89 mW in
its clock tree and 2.17 mW in the FIFOs with their readers. Clock gating covered 780 of the 2-tap
slice's 4,900 flip-flops (15.9%) and 148 of the top's 1,322 (11.2%), and on the workload the
classifier's ring gate passed 2.7% of the clocks and the head register and bridge gates none.

Sequential power was two thirds of the slice. Of the 2-tap slice's 4,900 flip-flops, 3,873 were
enable flops on the free clock, and their outputs toggled on 1.3% of the clocks on average (the
activity of release 1.2's workload run). Each one costs about 4.2 uW for its clock pin alone,
loaded or not. Only the gamma knots and the
classifier's ring, 780 flip-flops, were behind the four gates of release 1.0. The largest consumers
were the clock tree (7.8 mW), the deblocking filter (3.9 mW), the line stores with their fetches
(3.5 mW), the line timing and plan (2.5 mW) and the input queue and unpacker (2.1 mW). The input
side works only while source words arrive, about 6% of the clocks, and the line timing loads once a
line.

Changes
-------

Each change moves enables onto gates and keeps every register's next state. The benches, coverage
and mutants are those of release 1.2, and ``make vpp_slice-equiv-release`` and
``make arvensis_vpp-equiv-release`` prove each level's synthesized netlist equal to the RTL of
release 1.2 with its registers.

======================================  =========  ===============================================
change                                  commit     figure it moves (2-tap slice, alone)
======================================  =========  ===============================================
line stores' and FIFOs' read data       107fb5e    line store wrappers 1.06 to 0.64 mW
head registers' access and read data    e72984b    head registers 0.26 to 0.03 mW
skid queues (lanes, stations)           5f17a59    lane stations 0.93 to 0.04 mW, output
                                                   register 0.31 to 0.10 mW
input side, 18 gates                    ed0a37e    slice 27.21 to 19.78 mW with these alone,
                                                   input side flip-flops 6.63 to 1.54 mW
output side                             3b626c6    slice 27.21 to about 20 mW with these alone,
                                                   line timing and plan 2.35 to 0.11 mW
skid enables without ``out_ready``      da8a8f6    mutation check's backpressure run passes
column buffers through one gate         d2064b4    mutation prover can model the slice again
======================================  =========  ===============================================

The skid queue's first enables read ``out_ready``. The mutation check simulates the cells without
delays, and there the gate's latch took the bench's ready, which changes on the clock edge, on the
same edge: the output register lost words in the backpressure run with no mutant on. The enables
now open on any word held or arriving, which covers every load without reading a ready input.

A gate for each column buffer entry made the entries a memory with a write clock for each, which
the mutation check's prover could not model. No survivor could then be proved equivalent, and the
top's draw fell to 25 of 30. One gate opened by any write keeps the entries one memory, and the
prover then replaced two of the top's draw and three of its control draw as equivalent.

Gamma, the colour converter, the deinterlacer and the vertical filters load whenever the output side
advances, so they stay on the free clock. The power of the clock tree that remains is the next
target.

Closure
-------

With most registers behind gates, the slice's mean clock arrival moved about a gate's delay later
than the free branches. On the routed 2-tap slice the free port registers (the source credit, the
line strobes and the lane handshakes) came up to 0.13 ns before the mean, and the top's hops to and
from them spread 0.228 ns in flat timing, over the 0.2 ns budget. The slice's route stage now puts a
delay buffer ahead of each leaf's port registers that come more than 0.04 ns early after global
routing (commit ``72f9b59``).

The top's trunk ECO estimates each delay buffer on placement parasitics, where the buffer has no
wires. On the 2-tap tops of releases 1.2 and 1.3 each buffer came out 0.027 ns (slow) and 0.010 ns
(fast) later than estimated, so the ECO took a second buffer that the estimate favoured by 7 ps and
left the top 0.071 ns late. It now counts the buffer's wires (commit ``0991d56``). On the final
layouts the routed trunk needed no ECO buffer in either configuration.

Capture mode
------------

Capture (``test_mode`` 1, ``scan_en`` 0, 25 MHz on both clock pins) has its own constraints at each
level and is a sign-off mode of all four configurations. The tester pulses ``clk`` or ``pclk`` in a
capture cycle, never both, so only the hold check from ``pclk`` to ``clk`` is cut (integration
notes, Test). Without that cut the top misses hold by up to 2.85 ns (2.68 ns at 4 taps), because
the ``clk`` tree reaches the bridge registers about 3.5 ns after the ``pclk`` tree (3.48 ns and
3.27 ns on the worst path, flat timing of the release layouts).

Results
-------

The release runs were first made at commit ``e6a7116``. The 2-tap run gave SIGNOFF PASS with
``--release`` at both levels and passed every own check but the power breakdown, whose script did
not count the slices' own power in the top's total (8.586 mW of 52.101 mW). Commit ``e80d67d``
fixes the script and changes no other file. That run's build folder lay where the sign-off command
did not find the locked files, so its ``lock`` check was not applicable, and the 4-tap run was cut
off by a machine stop during its top's sign-off.

Both release runs were then made again on a new machine, each from an empty build folder at commit
``5ae942a``: ``make signoff SIGNOFF_FLAGS=--release`` and ``make signoff-4tap
SIGNOFF_FLAGS=--release``. The 4-tap run built its layouts first (``make handoff CONFIG=4tap``, in
the same folder) while the 2-tap sign-off ran, and started once the 2-tap top's sign-off had ended,
so that one sign-off run went at a time. Both gave SIGNOFF PASS with ``--release`` at both levels,
``lock`` included, and passed every own check (``runs/*-release-1.3.txt``,
``runs/make-signoff-1.3.txt``, ``runs/make-signoff-4tap-1.3.txt``, ``runs/own-checks-1.3.txt``,
``runs/own-checks-4tap-1.3.txt``). The 2-tap sign-off runs' figures, notes and survivors equal those
of the first run at ``e6a7116`` line for line. ``make handoff-all`` in the 2-tap run's folder then
wrote both configurations' 20 views, building the derivative there from nothing, and its views equal
the 4-tap run's byte for byte (``runs/handoff-manifest.txt``, ``runs/handoff-4tap-manifest.txt``).
``make pictures`` in the 2-tap release folder, for both configurations, gives the pictures in
``runs/pictures`` byte for byte. Release 1.3 is the annotated tag ``v1.3`` on ``5ae942a``.

=========================================  ===============  ===============  ===============  ===============
figure                                     2 taps, 1.2      2 taps, 1.3      4 taps, 1.2      4 taps, 1.3
=========================================  ===============  ===============  ===============  ===============
slice power (mW)                           27.21            10.88            32.38            14.19
top power with the slices (mW)             118.95           52.10            139.6            65.27
top's own logic (mW)                       9.30             7.77             9.28             7.71
slice setup, slow / hold, fast (ns)        +0.419 / +0.068  +0.634 / +0.096  +0.715 / +0.057  +0.590 / +0.082
top setup / hold (ns)                      +1.304 / +0.069  +1.538 / +0.100  +1.220 / +0.101  +1.289 / +0.098
flat setup (ns)                            +0.620           +0.638           +0.700           +0.576
flat hold, ingress / egress (ns)           n/a / +0.049     +0.052 / +0.133  n/a / +0.028     +0.096 / +0.062
widest hop (ns, at most 0.2)               0.155            0.173            0.102            0.117
flat insertion / skew (ns)                 4.13 / 0.31      4.01 / 0.35      3.86 / 0.31      3.92 / 0.31
slice cell area (um2)                      590,300          597,204          706,680          708,743
top's own cell area (um2)                  149,330          157,659          150,050          156,975
hold buffers, slice / top's own            0.38% / 2.50%    0.77% / 3.85%    0.35% / 2.41%    0.51% / 2.89%
static IR drop, slice / top (estimate)     0.060% / 0.134%  0.043% / 0.112%  0.083% / 0.118%  0.058% / 0.074%
slice coverage, lines / branches           99.7% / 99.2%    99.7% / 94.6%    100.0% / 99.6%   100.0% / 94.7%
=========================================  ===============  ===============  ===============  ===============

Release 1.2's ingress hold was not recorded. In release 1.3 the thinnest flat hold is at the ingress
ports of the 2-tap block, where the input delay starts at the reference register's early clock and
nothing is given back (integration notes, Hold at the ingress and egress ports). Line time, head
alignment, the latencies of 4 and 4 cycles, the outlines, the die areas and the 40 um channels are
those of release 1.2.

The slices' branch coverage fell from 99.2% to 94.6% (99.6% to 94.7% at 4 taps). A gated block
runs only on clocks on which its gate is open, so the hold arm of its own load condition is reached
only in reset or test, which the benches do not time.

The mutation draws moved with the new expressions. The slice keeps 27 of 30 and 18 of 20 at both
tap counts and the top 27 of 30 and 19 of 20. The prover replaced one and two mutants as equivalent
in each slice's draws, two and three in the 2-tap top's and one and two in the 4-tap top's. Most survivors are mutants that release 1.2 listed, under new numbers (record
02). Two are new, and each sits in a load condition that a gate now covers: slice #6,
``skid_valid_q`` stuck at 1 in the load condition of a lane station's output register, and the
top's control #104 (#105 at 4 taps), the output side's advance stuck at 1 in the chroma fetch's
group block, which
the top bench caught in release 1.2. With the gate in front, each condition adds nothing unless
``test_mode`` holds the gate open. ``make vpp_slice-equiv-survivors`` (commit ``fd6aae0``, edits
``tests/cases/equiv_survivor_*.sed``) applies each edit to every instance of its module, and for
#104 to all four registers of the group block rather than ``feed_valid_q`` alone. It proves the
slice unequal to release 1.2's RTL with ``scan_en`` held at 0, and equal with ``test_mode`` held at
0 as well, at both tap counts (``tools/excerpts/equiv-release-1.3.txt``). With ``test_mode`` held
at 0 the proof still fails on the bad case ``equiv_read_gate_early``, so it tells a real change
apart. No functional bench can catch these two mutants; only a scan test that checks the gates
could (design review R4-1).

``make wrap-slice-full`` at both tap counts on the RTL of release 1.3 compared all 196,560 lines of
273 frames from reset with none wrong and no register wrong at the three drain points, as in release
1.2 (``runs/wrap-slice-full-1.3.txt``).

What was not done or stays open:

- Scan does not test the clock gates' enables (design review R4-1).
- The trunk ECO judges the trunk by the slices' timing views, which put the slices' mean 0.03 to
  0.05 ns later than flat timing does. Both routed trunks came out within 0.02 ns by that measure,
  and flat timing reads the top's registers 0.047 ns (2 taps) and 0.039 ns (4 taps) after the
  slices'.
- The top's IR drop is still an estimate from the slices' views, and no metal fill was drawn.
- Each wrap run uses one seed, and the 2-tap wrap case's blind spot of record 07 stays: no run of
  whole frames at 2 taps shows the chroma room check compared without its modulus.
- The clock tree and the output side's datapath (gamma, colour converter, deinterlacer, filters),
  which load whenever the output side advances, are the largest remaining consumers.

