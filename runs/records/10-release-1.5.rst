Release 1.5: memory test and spare cells
========================================

Release 1.5 is a new base revision of both levels in both configurations, under the level names of
release 1.4 and on release 1.0's outlines. It adds a memory BIST for all 20 SRAMs and groups of
spare cells at both levels, and it takes every clock gate's test enable from ``scan_en`` in the RTL,
where release 1.4 made that change as a metal-only ECO. Every layer is new.

Cause
-----

Both SRAM wrappers of release 1.4 tied every ``*_BIST_*`` pin of their macros to 0, and the block
had no other path to the arrays, so neither the block nor the chip could test any of the 20 macros.
The 20 read gates of design review R5-2 were untestable by scan, because their flops hold only
memory read data. And the base layers carried no spare cells, so a later metal-only fix that needs
a gate could not be made.

The change
----------

- A BIST runs March C- on a solid and a checkerboard background, at speed on ``clk``, through a
  collar in each SRAM wrapper that takes the macro's functional pins, and compares on the wrapper's
  registered read data (specification, section Memory test). One controller in each slice tests its
  four line stores in parallel, one at the top the four FIFOs. A slice test takes 20,484 clocks from
  its start, the FIFO test 5,124. The top's registers at ``0x100`` to ``0x11C`` start the tests and
  give busy, done, a sticky fail flag for each of the 20 macros and the first failing address of
  each memory (interface, Memory test registers). The macros' own BIST pins stay tied: using them
  puts a second clock on every macro, while the collar's multiplexers sit on input paths with
  several nanoseconds to spare. 1,104 multiplexer inputs, and the logic whose only load they are,
  are tested neither by scan nor by the BIST.
- Spare-cell groups of 17 cells (specification, section Spare cells): 30 in each slice, 26 in the
  top's strip and one in its east port-register area, placed by a floorplan script as fixed cells
  before the logic, inputs tied low through tie cells, outputs open, flops off the clock trees and
  the scan chains. The hand-off lists each spare with its cell, orientation and place.
- ``test_enable = scan_en`` in the RTL of both levels; release 1.4's ECO stages left ``make
  signoff`` and build from the tag ``v1.4``. What a later metal-only ECO reuses stays: the start
  check, the layout comparison and the rewiring procedure (``flow/eco``), with their bad cases.

Review
------

The specification's sections Memory test and Spare cells were reviewed against the requirements and
the plan's base revision before the RTL, which added design review cases R6-1 to R6-17: among them
the 4-tap cell ceiling with the spares (R6-1), a second start while the top still shows the first
test's done (R6-2), short resets in mid-test and the first access after each (R6-3 to R6-5), the
controllers' gates under an unknown reset (R6-6), test reads shown to the function as stream words
(R6-7), spare flops and gates in scan, equivalence and LVS (R6-8), and a checkerboard that was in
fact column stripes (R6-11). Each serious or moderate case names the test or run that covers it.

Memory test runs
----------------

``make mbist`` runs, in both configurations:

- 15 fault runs at RTL on copies of the kit's SRAM models: a clean run of each level, a stuck bit in
  each of a slice's four line stores and in each of the four FIFOs, and address faults in both
  macro kinds (line stores A and chroma, FIFOs 1 and 3, and slice 3's line store B through the
  top). Each sets exactly its macro's flag and no other, with the first failing address the run
  expects. Bad cases: a fault that never acts, a compare of the low half of the word, and two
  macros' errors swapped.
- 10 read-gate runs on the synthesized netlists: each wrapper's read gate held shut sets its own
  macro's flag from edge 1,029 (the first read of M1) and fails at address 0. Bad case: the gate's
  test enable tied high, so that the held enable leaves the gate open.

``make mbist-gates-final`` runs the same 10 read-gate runs on both levels' final netlists, with
scan, buffers, spares and fill; all pass in both configurations (commit ``5daf547``). These runs
close R5-2. The top bench's runs ``mbist``, ``mbist_refused`` and ``mbist_reset`` and the slice
bench's ``mbist`` give the clean runs, their clock counts (``FIGURE mbist_clocks`` 20,484), the
starts while streaming, while a test runs and in the clock of a transfer or a strobe, and both
resets in mid-test with an access after each.

The first whole sign-off run of the 2-tap top at commit ``7852374`` failed ``gatesim``: the run
``mbist_refused`` failed on the synthesized and the final netlists from every start, while it passed
on the RTL. The simulator had given the memory test registers' decode of ``in_valid``, in the
flattened netlist, the value of the bench clock block's first assignment (0), so no word to heads 0
and 1 counted as streaming and a start in the clock of a transfer was taken. The bench now passes
the ingress inputs to the ports by delayed continuous assignments, in a time step of their own
(commit ``7d1db31``). In a gate-level run of the same bench on the synthesized top netlist outside
sign-off, ``mbist_refused``, ``mbist``, ``mbist_reset``, ``core_reset`` and ``backpressure`` then
passed, and ``make bench-top`` passed on the RTL. The 2-tap top's whole sign-off run at
``bc34ac1`` then passed ``gatesim``, 24 of 24 runs on the synthesized and the final netlists. The
design was not changed.

Spare cells and the trial ECO
-----------------------------

``make vpp_slice-spare-trial`` wires spare group 3's NAND2 and its first flop into the routed 2-tap
slice by metal alone: the NAND2 takes ``frame_start_q`` and a knot register bit 13.5 um away, the
flop takes its output, the nearest clock leaf and the reset. The layout comparison finds one net
added (the NAND2's output), seven nets rerouted and no component, pin, via or special net changed.
``make vpp_slice-spare-trial-signoff`` then gave ``frozen`` (10 of 10, no cell added, removed,
moved or resized), ``placement``, ``bench``, ``goals``, ``drc`` and ``lvs`` at commit ``7d1db31``
(``runs/spare-trial-1.5.txt``). The trial is not released.

Capture test
------------

``make scan-capture`` at both tap counts, on the final netlists: every stuck-at-0 enable fault of
the gates with flops a tester sees is detected, 59 of 63 in the slice (release 1.4: 54 of 58) and 31
of 35 at the top (24 of 28). The new gates are the memory test's: one of the controller and four of
the collars' compare registers in each slice and at the top, and at the top also two of its memory
test registers. Each is detected at stuck-at-0; at stuck-at-1 all but the two register gates, of
which one is power only and one undetected. The four read gates a level stay untestable by scan, and
the BIST's read-gate runs cover them. The bad cases, the head registers' access gate and a collar's
compare gate put back on ``test_mode``, fail the run by name.

Margins
-------

Release 1.4's figures come from its release runs at ``e391109`` (record 09). Release 1.5's come from
the runs named under Runs below. Slack is setup at the slow corner and hold at the fast one, in ns.

=========================================  =================  =================  =================  =================
figure                                     2 taps, 1.4        2 taps, 1.5        4 taps, 1.4        4 taps, 1.5
=========================================  =================  =================  =================  =================
flat hold at the ingress ports             +0.052             +0.071             +0.096             +0.080
flat hold at the egress ports              +0.133             +0.046             +0.062             +0.051
widest hop, per net (at most 0.2)          0.173              0.171              0.117              0.179
flat setup                                 +0.638             +0.727             +0.576             +0.681
capture, flat                              +2.556 / +0.052    +3.491 / +0.046    +4.130 / +0.062    +4.185 / +0.051
``scan_en``, flat functional               +1.773 / +0.065    +1.228 / +0.116    +1.470 / +0.142    +1.372 / +0.177
``scan_en``, flat capture                  +14.647 / +0.065   +14.469 / +0.116   +14.389 / +0.142   +14.192 / +0.177
functional, slice sign-off                 +0.634 / +0.096    +0.738 / +0.102    +0.590 / +0.082    +0.670 / +0.102
functional, top sign-off                   +1.537 / +0.100    +0.926 / +0.082    +1.289 / +0.098    +1.149 / +0.035
capture, slice sign-off                    +17.041 / +0.096   +17.225 / +0.102   +16.931 / +0.082   +16.911 / +0.102
flat insertion / skew at slow              4.01 / 0.35        3.93 / 0.38        3.92 / 0.31        4.13 / 0.38
slice cells without buffers and ties       28,764             29,214             35,567             36,148
slice spares (cells, with their ties)      none               510                none               510
top's own cells, with buffers              4,694              5,712              4,686              5,695
top's spares                               none               459                none               459
slice utilization                          51.7%              52.4%              51.8%              52.4%
hold buffers, slice / top's own            0.77% / 3.85%      0.39% / 1.72%      0.51% / 2.89%      0.31% / 1.76%
slice power (mW)                           10.88              11.07              14.19              14.36
top power with the slices (mW)             52.10              52.79              65.27              66.10
top's own logic (mW, goal 9.30 / 9.28)     7.77               7.67               7.71               7.88
=========================================  =================  =================  =================  =================

The slices' figures come from their whole sign-off runs at ``7d1db31`` (2 taps) and ``bc34ac1`` (4
taps) and the 2-tap top's at ``bc34ac1``, all SIGNOFF PASS, the 4-tap top's sign-off figures from
``signoff run --only`` of the figure checks with ``--record`` at ``bc34ac1``, and the flat figures, hops, utilization and hold buffers
from the own checks ``arvensis_vpp-flat-timing``, the floorplan checks and ``hold-area`` on the same
layouts. The cell counts without buffers and ties are those of the synthesized slices
(specification, section Spare cells); the top's count is sign-off's ``synth_cells``.

The utilization of release 1.0's outline rises by 0.7 points at 2 taps and 0.6 at 4 taps: the spares
take 0.29 and 0.27 points, the memory test's controller, collars and registers the rest. The slices'
setup slack grew by 0.08 to 0.10 ns. The tops' fell, from +1.537 to +0.926 ns at 2 taps and from
+1.289 to +1.149 ns at 4 taps: at both the worst path now runs from the ``scan_en`` input, with its
budget of 2 ns, to the scan enables of the APB slave's flops. The thinnest hold is now at the tops,
from the ingress data register to FIFO 0's data input through its collar's multiplexer: +82 ps at 2
taps and +35 ps at the fast corner with the 50 ps uncertainty taken; flat, it is the 2-tap egress
ports at +46 ps. The widest hop at 4 taps grew from 0.117 to 0.179 ns, from the top to ``u_slice3``;
all registers of that hop together spread 0.202 ns, and 0.201 ns on the way back, while the
requirement holds each net's pair within 0.2 ns (``runs/own-checks-1.5-rerun.txt``).

Runs
----

Both configurations' layouts were built from an empty build folder at commit ``7852374``, and later
commits up to ``ca1c522`` change no RTL, constraint or flow script, so their layouts are those of
commit ``f59683f``. On them:

- the 2-tap slice's whole ``signoff run`` gave SIGNOFF PASS with 30 checks at ``7d1db31``, its
  ``record`` within 2% of the rows written at ``f59683f``
  (``runs/vpp_slice-signoff-1.5-rerun.txt``), and the 4-tap slice's gave SIGNOFF PASS with 29
  checks and ``--record`` at ``bc34ac1`` (``runs/vpp_slice_4tap-signoff-1.5-dev.txt``);
- ``signoff run --only`` of the checks that give the main figures (size, bench, placement, routing,
  power, slack, exceptions, constrained, corners, parasitics, clocks, goals) with ``--record``
  renewed the rows of ``arvensis_vpp`` and ``arvensis_vpp_4tap`` in ``runs/signoff.csv`` at
  ``bc34ac1`` (commit ``c61de7c``, ``runs/record-runs-1.5.txt``), each top after its slice's whole
  run in the same build folder, since a top counts each slice copy with that run's power; a run of
  the same checks on ``vpp_slice_4tap`` was overwritten by that slice's whole run, with the same
  figures;
- every own check of ``make signoff-4tap`` but the power breakdown passed at ``5daf547``, 20 of 20
  (``runs/own-checks-1.5-rerun.txt``),
  the memory test runs, scan capture, both levels' final-netlist proofs and the long and wrap runs
  included; at 2 taps the flat timing, the floorplan checks, hold-buffer area and scan capture ran;
- the 2-tap top's whole ``signoff run`` at ``bc34ac1``, after the slice's whole run in the same
  build folder, gave SIGNOFF PASS with 31 checks, ``gatesim`` (24 of 24), ``lvs``, ``drc`` and
  ``record`` within 2% of the rows just written included (``runs/arvensis_vpp-signoff-1.5-dev.txt``);
- the trial ECO and its sign-off (``runs/spare-trial-1.5.txt``);
- ``make handoff-all``, which wrote both configurations' views, spare-cell lists and manifests in
  the same build folder; the release's hand-off is written after its release runs.

The first whole run of the 2-tap top, at ``7852374``, was stopped in ``drc``: besides the bench
fault above, its ``lvs`` found no sign-off run of the slice in that build folder, which ``make
signoff`` runs first. ``.ci/run`` on a clean clone passed 18 of 18 checks in 981 s at ``f59683f``.
A rehearsal at ``bc34ac1`` is not counted: a first invocation, stopped by hand, went on running in
the same clone, so two runs shared its build folder, and the top's ``mutants`` check failed reading
a file that the other run most likely removed; run alone it passed. ``.ci/run`` on a new clean clone of
``ca1c522`` then passed 18 of 18 checks in 935 s (``runs/ci-1.5-dev.txt``).

What was not done or stays open
-------------------------------

- The release runs ``make signoff`` and ``make signoff-4tap`` with ``--release``, the power
  breakdown, the release's hand-off and pictures and the tag ``v1.5`` are not yet made. The 4-tap
  top's whole sign-off run was not made, so its DRC, LVS, IR drop, coverage, mutants and gate-level
  runs are not yet judged on release 1.5.
- 1,104 functional inputs of the memory collars' multiplexers, and the logic whose only load they
  are, are tested neither by scan nor by the BIST.
- The hold margin of the ingress data into the FIFOs through the collars is the thinnest of the
  block at the fast corner (+35 ps at the 4-tap top), and all registers of the 4-tap hop from the
  top to ``u_slice3`` spread 0.202 ns together (0.201 ns back).
- The simulator's handling of the top bench's clock block, which gave a wrong value to logic that
  the netlist reads straight from an input, is worked round in the bench, not removed; a bench that
  drives the ports the old way would see it again.
- Release 1.4's other open points stand (README, Status).
