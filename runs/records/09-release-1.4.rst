Release 1.4: scan capture tests the clock gates
===============================================

Release 1.4 takes every clock gate's test enable from ``scan_en`` alone, as a metal-only ECO of
release 1.3's final layouts at both levels and in both configurations. Release 1.3's base layers
are taken as taped out.

Cause
-----

Release 1.3 drove each gate's test enable from ``scan_en | test_mode``. The tester holds
``test_mode`` high in capture as well as in shift, so every gate stayed open in capture and no
pattern saw a gate's enable (design review R4-1). With 58 gates in front of 3,999 of the 2-tap
slice's 4,900 flip-flops and 28 at the top, a die with an enable stuck at 0, such as that of the
head registers' access gate, passed every scan pattern.

The ECO
-------

``eco/test_enable_from_scan_en.patch`` sets ``test_enable = scan_en`` in ``vpp_slice`` and
``arvensis_vpp``, and make applies it to a copy of the RTL. Each level has one two-input OR that forms
the test enable, found by tracing every gate's ``SCE`` pin back through the buffer tree. Its other
input already comes from ``scan_en``, so the ECO moves the ``test_mode`` input onto that net
(``flow/<level>/metal_eco.tcl``, ``flow/eco/rewire.tcl``).

The stage starts from release 1.3's final database, which make rebuilds with the released scripts.
``flow/eco/check_start.py`` first compares the rebuilt GDS, netlist, parasitics, LEF and the three
Liberty views of the level with release 1.3's hand-off manifest (``runs/handoff-manifest-1.3.txt``,
``runs/handoff-4tap-manifest-1.3.txt``), sizes and SHA-256 included. Every file of every level
matched in both release runs, and the 2-tap levels' files also in the continuous integration's
clean clone, which builds only that configuration.

The router keeps every sound wire and routes only what a changed pin needs, so the net that gains
the pin keeps its wiring and gets a short branch from the ``scan_en`` wires beside the OR. The net
that loses the pin needs its vias off the pin removed first, or the pin has no access point
(``DRT-0073`` in the first trial). The stage removes the vias from Metal1 and the Metal2 patches and
vias above them at the pin, and on the 4-tap slice, where a Metal2 wire came down to the pin from a
via 63 um away, that wire and its via as well: the via alone broke Metal2's minimum area in the
trial. The router then took the rest of the cut branch off as a dead end, Via3 to Metal5 on the
2-tap top, so the stage writes the cut net's remaining wires back after routing. The open end stays
on the net: on the slice a net of one pin, the static ``test_mode`` strap, on the top a net that is
static in operation. ``flow/eco/compare_def.py`` then compares the ECO's DEF with the start:

============  ==========================  ===================================  ==================
level         OR, pin                     removed from the cut net              masks changed
============  ==========================  ===================================  ==================
2-tap slice   ``_26387_`` A, 58 gates     Via1, Metal2 patch, Via2 at the pin  Metal1 to Metal3,
                                                                               Via1, Via2
2-tap top     ``_04390_`` A, 28 gates     Via1, Metal2 patch, Via2 at the pin  the same
4-tap slice   ``_33052_`` A, 58 gates     Via1, a 63 um Metal2 wire, its Via2  the same
4-tap top     ``_04362_`` A, 28 gates     Via1, Metal2 patch, Via2 at the pin  the same
============  ==========================  ===================================  ==================

On the 4-tap top the path from ``scan_en`` to the OR starts with a delay cell, which the first trial
of the trace did not take as a repeater.

Frozen figures
--------------

Sign-off's ``frozen`` check holds each ECO level against release 1.3's final DEF: ports, pins, pin
order, outline, placement, base layers and clock tree, and the masks Via3 to TopMetal2. Its figures,
the goals of ``signoff/parts/eco.toml``, are the same at all four levels:

==================  =====  ==========
figure              goal   ECO
==================  =====  ==========
``cells_added``     0      0
``cells_removed``   0      0
``cells_moved``     0      0
``cells_resized``   0      0
``nets_rerouted``   2      2
==================  =====  ==========

Each ECO configuration plants two faults, a cell moved by one site and a Metal5 wire moved by one
track, and ``frozen`` fails on both. The LEF of both levels is unchanged. The Liberty views change:
the slice's ``test_mode`` pin keeps no timing arc, and the top's views follow its own and its
slices' wiring.

Capture test
------------

``make scan-capture`` runs ``tests/scan/scan_capture.sh`` on release 1.3's final netlists and on
the ECO's, at both levels. Each gate's enable is stuck at 0 and then at 1, on 32 to 34 patterns
chosen from a pool of 256 random loads, and a fault counts as detected when any unloaded bit
differs from the fault-free run. At the top the slices are simulated from their netlists and the
top's 28 gates are tested, 26 on ``clk`` and 2 on ``pclk``, each clock pulsed on its own.

==========================  ===============  ===============  ===============  ===============
figure                      slice, 1.3       slice, ECO       top, 1.3         top, ECO
==========================  ===============  ===============  ===============  ===============
stuck-at-0 detected         0 of 58          54 of 58         0 of 28          24 of 28
stuck-at-1 detected         0 of 58          1 of 58          0 of 28          4 of 28
stuck-at-1, power only      52               52               20               20
untestable, memory data     4                4                4                4
==========================  ===============  ===============  ===============  ===============

The figures are the same at both tap counts. Before the ECO every stuck-at-0 fault is missed because
``SCE`` is 1 in every capture, as R4-1 predicted. After it every stuck-at-0 fault is detected except
those of the read gates of the four line stores (slice) and the four FIFOs (top), whose flops take
only memory read data, which a tester sees as unknown (R5-2). A stuck-at-1 fault counts as power only
when the flops behind the gate never change while it is forced open with its enable at 0: they keep
their own load condition, so no pattern can see it. Of the others, the slice's
``u_input.u_classifier.u_ring_gate`` and the top's two bridge gates and two gates of the
configuration master are detected after the ECO. ``u_output.u_timing.u_release_gate`` is closed in
none of the 256 pool patterns, because with ``rst_n`` high its enable is an OR of four terms, so its
stuck-at-1 fault stays undetected. The bad case, the head registers' access gate put back on
``test_mode``, fails the run by name:

::

    scan_capture: FAIL: stuck-at-0 of u_regs.u_access_gate.u_cell is not detected (SCE was 1 in every capture, so the gate was open anyway)
    bad case capture_gate_on_test_mode: caught, as it must be

Margins
-------

Release 1.3's figures come from its release runs at commit ``5ae942a`` (record 08), the ECO's
from the release runs of release 1.4 at commit ``e391109``. Slack is setup at the slow corner and
hold at the fast one, in ns.

=========================================  =================  =================  =================  =================
figure                                     2 taps, 1.3        2 taps, 1.4        4 taps, 1.3        4 taps, 1.4
=========================================  =================  =================  =================  =================
flat hold at the ingress ports             +0.052             +0.052             +0.096             +0.096
flat hold at the egress ports              +0.133             +0.133             +0.062             +0.062
widest hop (at most 0.2)                   0.173              0.173              0.117              0.117
capture, slice sign-off                    +17.041 / +0.096   +17.041 / +0.096   +16.931 / +0.082   +16.931 / +0.082
capture, top sign-off                      +2.415 / +0.100    +2.415 / +0.100    +4.739 / +0.098    +4.739 / +0.098
capture, flat                              +2.556 / +0.052    +2.556 / +0.052    +4.130 / +0.063    +4.130 / +0.062
``scan_en``, flat functional               n/a                +1.773 / +0.065    n/a                +1.470 / +0.142
``scan_en``, flat capture                  held at 0          +14.647 / +0.065   held at 0          +14.389 / +0.142
functional, slice sign-off                 +0.634 / +0.096    +0.634 / +0.096    +0.590 / +0.082    +0.590 / +0.082
functional, top sign-off                   +1.538 / +0.100    +1.537 / +0.100    +1.289 / +0.098    +1.289 / +0.098
flat setup                                 +0.638             +0.638             +0.576             +0.576
slice / top power (mW)                     10.88 / 52.10      10.88 / 52.10      14.19 / 65.27      14.19 / 65.27
static IR drop, slice / top (estimate)     0.043% / 0.112%    0.043% / 0.112%    0.058% / 0.074%    0.058% / 0.074%
mutants caught, slice                      27 / 30, 18 / 20   28 / 30, 18 / 20   27 / 30, 18 / 20   28 / 30, 18 / 20
mutants caught, top                        27 / 30, 19 / 20   27 / 30, 19 / 20   27 / 30, 19 / 20   27 / 30, 20 / 20
=========================================  =================  =================  =================  =================

The ECO moves no margin by more than 2 ps. ``scan_en`` was held at 0 in release 1.3's capture
constraints, so its paths were timed only in the functional mode, against ``clk``. Coverage, line
time, head alignment, latencies, outlines, die areas, channels, hold-buffer area and DRC and LVS
are those of release 1.3.

The patch changes the text of one expression at each level, so the draws differ from release
1.3's only where the numbering moved. Release 1.3's slice survivor #6 (``skid_valid_q`` stuck at 1
in a lane station) and the top's control survivor #104 (#105 at 4 taps) changed the design only
while a gate's test enable was high in test mode. Sign-off now sets them aside by its rule for
mutants that show only when a clock gate's test pin rises, because that pin is ``scan_en``, which
it holds at 0. That adds a mutant caught in each slice's draw and in the 4-tap top's control draw.
One control survivor is new in the 2-tap top's draw, #90, ``rd_pending_q`` of the chroma line store
in ``u_slice2`` stuck at 1. Release 1.3's runs proved it equivalent and drew another in its place;
the ECO's runs, the trial and the release run, did not finish that proof in its time and kept it as
a survivor. The read data register then loads the macro's output on
every clock, and the macro keeps its last read word on that output until the next read, so no
output of the block changes. The other survivors are those of records 02 and 08.

Review
------

The review of the change (design review R5-1 to R5-3) found that the capture constraints held
``scan_en`` at 0, although each gate now reads it up to 3.6 ns after the clock pin's edge, and that
the read gates of the memories are seen only through unknown read data. ``scan_en`` is timed in
capture since commit ``65a24d1``, and the capture test leaves memory read data out of its
comparison.

Runs
----

The release runs were made from empty build folders at commit ``e391109``, one whole sign-off run
at a time: ``make signoff SIGNOFF_FLAGS=--release`` passed 25 of 25 steps in 5,187 s, and
``make signoff-4tap SIGNOFF_FLAGS=--release``, whose layouts ``make handoff CONFIG=4tap`` built first
while the 2-tap sign-off ran, passed 25 of 25 steps in 5,495 s. Each rebuilt release 1.3's layouts, found them equal to release
1.3's manifest, applied the ECO and gave SIGNOFF PASS with ``--release`` at both ECO levels,
``lock``, ``frozen`` and ``record`` included (``runs/*-eco-release-1.4.txt``,
``runs/make-signoff-1.4.txt``, ``runs/make-signoff-4tap-1.4.txt``, ``runs/own-checks-1.4.txt``,
``runs/own-checks-4tap-1.4.txt``). The ECO's layouts and views equal those of the trial runs byte
for byte. ``make handoff-all`` in the 2-tap run's folder then wrote both configurations' 20 views
(``runs/handoff-manifest.txt``, ``runs/handoff-4tap-manifest.txt``), and ``make pictures`` there
gives the pictures in ``runs/pictures``. Before the release runs, a trial of each configuration with
``SIGNOFF_FLAGS=--record`` wrote the ECO levels' rows of ``runs/signoff.csv`` (commit ``e391109``),
and ``.ci/run`` on a clean clone passed 19 of 19 checks in 25 minutes at ``a871142`` and
``e391109``. Release 1.4 is the annotated tag ``v1.4`` on ``e391109``.

What was not done or stays open:

- The read gates of the line stores and FIFOs, 20 in the block, stay untestable by scan, because
  their flops hold only memory read data. Release 1.5's memory BIST covers them (``make mbist``,
  its read-gate fault runs).
- The capture test's patterns are random loads chosen for each gate, not a pattern set from an
  ATPG tool, and the test covers the gates' enables only, not the other stuck-at faults.
- The cut ``test_mode`` wiring stays on its net as an open end at each level.
- The base layers carry no spare cells, so a later metal-only ECO that needs new logic can't be made
  on this base.
- The ECO leaves release 1.3's other open points as they were (README, Status).
