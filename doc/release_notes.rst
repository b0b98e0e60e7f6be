Arvensis-VPP release notes
==========================

Arvensis-VPP is released as annotated tags. Each release below names its commit, what it changed
and the runs that back it. Run records are in ``runs/records`` and are cited by number.

=======  ========  ===========  ====================================================================
release  tag       commit       contents
=======  ========  ===========  ====================================================================
1.4      ``v1.4``  ``e391109``  A metal-only ECO of release 1.3 takes every clock gate's test
                                enable from ``scan_en``, so that scan capture tests the enables.
1.3      ``v1.3``  ``5ae942a``  Register enables move onto clock gates, which cuts each slice's
                                power by more than half, and scan capture becomes a timed mode.
1.2      ``v1.2``  ``245d948``  The 2-tap top is re-issued with 40 um channels between the slice
                                dies, and the slices of both configurations run through the 16-bit
                                wrap of their sequence counts.
1.1      ``v1.1``  ``b036ff7``  The 4-tap derivative is added beside release 1.0.
1.0      ``v1.0``  ``ab58950``  The 2-tap block.
=======  ========  ===========  ====================================================================

Release 1.5 (in work, not released)
-----------------------------------

Release 1.5 is planned as a new base revision of both levels in both configurations, under the
same level names, on release 1.0's outlines. It has no tag yet. What ``main`` holds so far:

- A memory BIST for all 20 SRAMs (specification, section Memory test): March C- on a solid and a
  checkerboard background, at speed on ``clk``, through a collar in each SRAM wrapper, compared on
  the wrapper's registered read data. One controller in each slice, one at the top for the FIFOs,
  and registers at ``0x100`` to ``0x11C`` (interface, Memory test registers).
- Spare-cell groups of 17 cells, 30 in each slice and 27 at the top, placed as fixed cells before
  the logic (specification, section Spare cells), a spare-cell list in the hand-off, and a trial
  ECO on a copy of the routed 2-tap slice that is not released.
- Every clock gate's test enable from ``scan_en`` in the RTL, in place of release 1.4's ECO, whose
  stages build from tag ``v1.4``.
- Two reset faults of the top mended in its RTL (run record 11): a head or memory test write cut
  by a short ``rst_n`` pulse could end with ``pslverr`` and still be performed, and the memory
  test registers' clock gates were shut while ``rst_n`` was low. Both tops were laid out again;
  the slices are unchanged.

Run record 10 gives the change, its review (design review R6-1 to R6-17), the memory test's fault
and read-gate runs, the capture test, the trial ECO and the margins against release 1.4, and
``runs/signoff.csv`` holds release 1.5's figures of all four levels. The read-gate runs on the
final netlists of both levels close design review R5-2. After the reset mends all four levels
gave SIGNOFF PASS in whole runs, the tops on their new layouts (record 11). The release runs with
``--release``, the hand-off of both configurations and the tag are not yet made; the README gives
what has run.

Release 1.4
-----------

Release 1.4 is the annotated tag ``v1.4`` on commit ``e391109``. It is a metal-only ECO of release
1.3's final layouts at both levels and in both configurations: release 1.3's base layers are taken
as taped out (run record 09, Release 1.4 change note).

In release 1.3 ``test_mode`` held every clock gate open in capture, so no scan pattern saw a gate's
enable (design review R4-1). The patch in ``eco/`` sets ``test_enable = scan_en`` at both levels,
and the ECO moves the ``test_mode`` input of the OR that forms the test enable onto its ``scan_en``
net. Metal1, Via1, Metal2, Via2 and Metal3 change, two nets a level are routed again, and no cell is
added, removed or moved. Each ECO level has its own sign-off configuration (``vpp_slice-eco``,
``arvensis_vpp-eco`` and their 4-tap forms) with the same limits, a ``[frozen]`` table on release
1.3's final DEF and the ECO's own goals. The capture constraints time ``scan_en`` in the tester's
window (design review R5-1).

A new scan capture simulation with each gate's enable stuck at 0 and at 1 detects none of the
stuck-at-0 faults on release 1.3's netlists and every one on the ECO's, but for the read gates of
the memories, whose flops hold memory read data (R5-2): 54 of 58 in the slice and 24 of 28 at the
top, at both tap counts.

Both configurations were rebuilt from empty build folders at commit ``e391109``.
``make signoff SIGNOFF_FLAGS=--release`` and ``make signoff-4tap SIGNOFF_FLAGS=--release`` rebuilt
release 1.3's layouts, found them equal to release 1.3's manifests, applied the ECO, gave SIGNOFF
PASS at both ECO levels and passed every own check, and ``make handoff-all`` wrote both
configurations' views (run record 09, `runs/handoff-manifest.txt <../runs/handoff-manifest.txt>`__,
`runs/handoff-4tap-manifest.txt <../runs/handoff-4tap-manifest.txt>`__, Release 1.4 change note).
The LEF of both levels and the functional and shift constraints are release 1.3's.
Later releases build and sign off the base levels again, so you rebuild release 1.4's ECO levels
from the tag ``v1.4``.

Release 1.3
-----------

Release 1.3 is the annotated tag ``v1.3`` on commit ``5ae942a``. It changes the RTL of both
levels, so both configurations are re-laid and re-signed (run record 08).

Most slice registers load on a small share of the clocks, yet were clocked on every cycle. Their
enables now open clock gates behind the wrapper ``vpp_clock_gate`` (specification, section Clock
gating): 58 gates clock 3,999 of the 2-tap slice's 4,900 flip-flops, and 28 gates 916 of the top's
1,322. Every register keeps its next state, which the equivalence of each level's netlist with the
RTL of release 1.2 shows (``make vpp_slice-equiv-release``, ``make arvensis_vpp-equiv-release``).
The design review of the gating added cases R4-1 to R4-7.

On the sign-off workload at the typical corner, with ``workload_ns`` unchanged at 368,571 ns:

========================================  ==============  ==============
power (mW)                                release 1.2     release 1.3
========================================  ==============  ==============
2-tap slice                               27.21           10.88
4-tap slice                               32.38           14.19
2-tap top, with its four slices           118.95          52.10
4-tap top, with its four slices           139.6           65.27
2-tap top's own logic                     9.30            7.77
4-tap top's own logic                     9.28            7.71
========================================  ==============  ==============

Scan capture (``test_mode`` 1, ``scan_en`` 0) has its own constraints at both levels and is a
sign-off mode of both configurations, and its constraints join the hand-off views (20 a
configuration). The pending list moves to ``tb/pending`` beside the locked benches and the
reference model. The slice's route stage brings early port registers to the clock mean, and the
top's trunk ECO counts the wires of the buffers that it considers.

Both configurations were rebuilt from empty build folders at commit ``5ae942a``.
``make signoff SIGNOFF_FLAGS=--release`` and ``make signoff-4tap SIGNOFF_FLAGS=--release`` gave
SIGNOFF PASS at both levels and passed every own check, and ``make handoff-all`` wrote both
configurations' views (run record 08, `runs/handoff-manifest.txt <../runs/handoff-manifest.txt>`__,
`runs/handoff-4tap-manifest.txt <../runs/handoff-4tap-manifest.txt>`__).

Release 1.2
-----------

Release 1.2 is the annotated tag ``v1.2`` on commit ``245d948``. It changes the 2-tap top and the
benches, and no RTL.

The top now places every slice by its die. The 2-tap slice's die starts 0.28 um and 2.56 um inside
its abstract, so release 1.0's channels measured 40.28 um between the dies, over the 40 um allowed
(design review R3-1). The slices now stand 0.28 um a slice further west and 2.56 um further south,
and the channels between the dies are 40.00 um. The top's die, the slice's layout and the
derivative's layouts are unchanged (run record 07).

Both configurations now finish from the trunk ECO on the routed top. On the 2-tap top it added one
delay buffer, which took flat hold at the egress ports from +4 ps to +49 ps (integration notes, Hold
at the ingress and egress ports). The buffer gave a slow-corner offset of -0.067 ns where its estimate on
placement wires gave -0.039 ns, so the registers on either side of a hop between the levels differ
by up to 0.155 ns, against 0.101 ns before the ECO.

The slice bench runs through the 16-bit wrap of the deblocked and chroma line counts at both tap
counts, with a gapped source and a stalled sink. Two runs passed at 2 and 4 taps at commit
``245d948``, and no line differed from the model at any wrap, so the design needs no ECO (run
record 07):

- a run of 273 frames from reset with no register forced (``make wrap-slice-full``, 2,899 s at
  2 taps and 2,986 s at 4, `runs/wrap-slice-full.txt <../runs/wrap-slice-full.txt>`__),
- a run from preloaded counters that ``make signoff`` runs (``make wrap-slice``).

The top bench holds each run to a budget of simulated clocks built from the 2,400-clock line time,
instead of 40 s of wall-clock time.

At commit ``245d948``, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt the 2-tap block from an
empty build folder, and ``make signoff-4tap SIGNOFF_FLAGS=--release`` rebuilt the derivative from
another. Both gave SIGNOFF PASS with ``--release`` at both levels and passed every own check,
including the floorplan checks, the long runs and the wrap run from preloaded counters (run record
07):

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - configuration
     - make and own checks
     - sign-off runs
   * - 2 taps
     - `runs/make-signoff-1.2.txt <../runs/make-signoff-1.2.txt>`__,
       `runs/own-checks-1.2.txt <../runs/own-checks-1.2.txt>`__
     - `runs/vpp_slice-release-1.2.txt <../runs/vpp_slice-release-1.2.txt>`__,
       `runs/arvensis_vpp-release-1.2.txt <../runs/arvensis_vpp-release-1.2.txt>`__
   * - 4 taps
     - `runs/make-signoff-4tap-1.2.txt <../runs/make-signoff-4tap-1.2.txt>`__,
       `runs/own-checks-4tap-1.2.txt <../runs/own-checks-4tap-1.2.txt>`__
     - `runs/vpp_slice_4tap-release-1.2.txt <../runs/vpp_slice_4tap-release-1.2.txt>`__,
       `runs/arvensis_vpp_4tap-release-1.2.txt <../runs/arvensis_vpp_4tap-release-1.2.txt>`__

The 2-tap slice's layout is release 1.0's and the top's layout is new. The derivative's layouts are
those of release 1.1 byte for byte. ``make handoff-all`` writes the views of both configurations:
the 2-tap views of `runs/handoff-manifest-1.2.txt <../runs/handoff-manifest-1.2.txt>`__, whose slice views
are release 1.0's, and the derivative's of `runs/handoff-4tap-manifest-1.2.txt
<../runs/handoff-4tap-manifest-1.2.txt>`__, byte for byte those of release 1.1.

Release 1.1
-----------

Release 1.1 is the annotated tag ``v1.1`` on commit ``b036ff7``. It adds the 4-tap derivative and
leaves release 1.0 as it was. The RTL takes the scaler taps from a configuration package, with the
2-tap netlist unchanged. The 2-tap synthesized netlists and the final DEF and GDS of both levels
are the files of run record 05, and ``make handoff`` still writes the 18 views of
`runs/handoff-manifest-1.0.txt <../runs/handoff-manifest-1.0.txt>`__ byte for byte (run record 06).

At commit ``b036ff7``, ``make signoff-4tap SIGNOFF_FLAGS=--release`` rebuilt both derivative levels
from an empty build folder, gave SIGNOFF PASS with ``--release`` on ``vpp_slice_4tap`` and
``arvensis_vpp_4tap``, and passed every own check (`runs/make-signoff-4tap.txt
<../runs/make-signoff-4tap.txt>`__, `runs/vpp_slice_4tap-release.txt
<../runs/vpp_slice_4tap-release.txt>`__, `runs/arvensis_vpp_4tap-release.txt
<../runs/arvensis_vpp_4tap-release.txt>`__). This run gave the same figures as release 1.2's run on
the same layouts. The design rule check of the 4-tap slice ran 862 main and extra rules at commit
``6118c87`` on the same layout. ``make handoff CONFIG=4tap`` writes the derivative's views
(`runs/handoff-4tap-manifest-1.2.txt <../runs/handoff-4tap-manifest-1.2.txt>`__). The derivative's outline,
first layout and closure are in run record 06, and its layout pictures are in `runs/pictures
<../runs/pictures>`__ (``arvensis_vpp_4tap.png``, ``vpp_slice_4tap.png``).

Release 1.0
-----------

Release 1.0 is the annotated tag ``v1.0`` on commit ``ab58950``. At that commit
``signoff run --release`` gave SIGNOFF PASS on both levels (`runs/vpp_slice-release.txt
<../runs/vpp_slice-release.txt>`__, `runs/arvensis_vpp-release.txt
<../runs/arvensis_vpp-release.txt>`__), and ``make handoff`` built the views of both levels from an
empty build folder (`runs/handoff-manifest-1.0.txt <../runs/handoff-manifest-1.0.txt>`__).

The RTL was frozen before this release. Its one change after freeze (run record 05) moved shared
functions into a package, with the synthesized netlist unchanged and equivalence proved.

Release 1.0's figures come from one ``make signoff`` from an empty build folder at commit
``0ec3c51`` (run record 05), which gave SIGNOFF PASS on both levels and passed every own check
(`runs/make-signoff.txt <../runs/make-signoff.txt>`__). For the 2-tap slice it gave the same figures
as release 1.2's run on the same layout. The slice's design rule check ran 862 main and extra
rules at ``0ec3c51``. The top's figures differ from release 1.2's:

================================  ==============================
figure                            release 1.0 top
================================  ==============================
setup, the top alone              +1.167 ns
hold, the top alone               +0.055 ns
flat setup over both levels       +0.620 ns
flat hold over both levels        +0.008 ns, at the egress ports
channels between the slice dies   40.28 um
================================  ==============================

The commits from ``0ec3c51`` to ``ab58950`` change the top bench and its bad cases, take out a
setting of the top's sign-off configuration that had no effect, and change documents. They change
no input of the layouts, which are byte for byte those signed off at commit ``2c995da`` (run record
05), and the release runs gave the same figures. Later commits change the records, the README, the
set-up of the two flat timing scripts (with the same reports as before) and the benches' shell
scripts, which now share the step that edits a copy of the RTL for a bad case. Every bench run and
bad case passes as before.

Release 1.1 changes no input of release 1.0's layouts. Release 1.2 re-places release 1.0's slices
at the top and supersedes its 2-tap top, because release 1.0's slice dies stand 40.28 um apart
(design review R3-1). Release 1.0 is therefore built from its own commit. In a checkout of
``v1.0``, ``make handoff`` (or ``make signoff``) from an empty build folder gave run record 05's
netlists, DEF and GDS and the 18 views of its manifest byte for byte (run record 07). Use those
targets there, since ``make arvensis_vpp-final`` alone fails in an empty build folder at that
commit. Releases 1.0 and 1.1 stand as released.
