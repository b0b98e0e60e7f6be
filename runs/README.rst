Runs
====

Each row is a run that reached a stage or decided something. Slack and hold are the worst of the
slow setup and fast hold corners, in ns, as sign-off reports them unless the row says otherwise.
Area is the core. Records of the decisive runs are in ``runs/records``, sign-off excerpts beside
this file, and ``runs/signoff.csv`` holds the figures that sign-off's ``record`` check compares.
The pictures in ``runs/pictures`` are made by ``make pictures`` from the routed layouts, at present
those of commit ``f59683f`` for the slices and ``3b1687a`` for the tops (release 1.4's are at its
tag);
``arvensis_vpp-1.0.png`` is release 1.0's top, as made at commit ``1733534`` (record 07).

.. list-table::
   :header-rows: 1
   :widths: 18 9 16 8 6 8 8 6 11

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (mm2)
   * - slice synthesis, 4 taps (record 01)
     - aa6a8cb
     - synthesis
     - -0.29 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0.568 cells
   * - slice synthesis, 2 taps (record 01)
     - c7abbcf
     - synthesis
     - -0.19 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0.473 cells
   * - slice layout before freeze (record 03)
     - 541f27a RTL, scripts as in 90fad22
     - GDS, sign-off timing, layout, decks
     - +0.659
     - 0
     - +0.056
     - 0
     - 0
     - 3.265
   * - slice at RTL freeze, whole sign-off (record 03)
     - 9ff1be1
     - SIGNOFF PASS
     - +0.419
     - 0
     - +0.068
     - 0
     - 0
     - 3.165
   * - top layout, sign-off timing and layout (record 04)
     - 031df8d
     - GDS, sign-off timing and layout
     - +1.167
     - 0
     - +0.055
     - 0
     - not run
     - 15.46
   * - top flat timing of both levels (record 04)
     - 031df8d
     - flat timing, both modes and corners
     - +0.620
     - 0
     - +0.008
     - n/a
     - n/a
     - n/a
   * - top, whole sign-off
     - a6fe969
     - SIGNOFF PASS
     - +1.167
     - 0
     - +0.055
     - 0
     - 0
     - 15.46
   * - make signoff, both levels and the own checks
     - 2c995da
     - SIGNOFF PASS on both levels
     - +0.419 / +1.167
     - 0
     - +0.068 / +0.055
     - 0
     - 0
     - 3.165 / 15.46
   * - rebuild of the signed-off commit from a clean checkout (record 05)
     - 2c995da
     - GDS of both levels
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 3.165 / 15.46
   * - make signoff from an empty build folder, both levels and the own checks (record 05)
     - 0ec3c51
     - SIGNOFF PASS on both levels, every own check passed
     - +0.419 / +1.167
     - 0
     - +0.068 / +0.055
     - 0
     - 0
     - 3.165 / 15.46
   * - slice, ``signoff run --release`` (runs/vpp_slice-release.txt)
     - ab58950
     - SIGNOFF PASS, release; the 590 main rules
     - +0.419
     - 0
     - +0.068
     - 0
     - 0
     - 3.165
   * - top, ``signoff run --release`` (runs/arvensis_vpp-release.txt)
     - ab58950
     - SIGNOFF PASS, release; 862 main and extra rules
     - +1.167
     - 0
     - +0.055
     - 0
     - 0
     - 15.46
   * - make handoff from an empty build folder (runs/handoff-manifest-1.0.txt)
     - ab58950
     - 18 views, equal to those of 0ec3c51
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - release 1.0 rebuilt with the configuration package and settings (record 06)
     - 32de70e
     - synthesized netlists, DEF and GDS of both levels and the 18 hand-off views equal to record 05
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - slice synthesis at the frozen RTL, 4 taps (record 06)
     - a226ec3
     - synthesis
     - -0.69 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0.568 cells
   * - 4-tap slice, first layout, whole sign-off (record 06)
     - 5a04f01
     - all 29 checks passed but record, which had no row
     - +0.656
     - 0
     - +0.068
     - 0
     - 0
     - 3.392
   * - 4-tap slice at freeze, whole sign-off with ``--record`` (record 06)
     - 6118c87
     - SIGNOFF PASS
     - +0.715
     - 0
     - +0.057
     - 0
     - 0
     - 3.374
   * - 4-tap top before the trunk ECO, flat timing (record 06)
     - 6118c87
     - flat hold missed at the egress ports
     - +0.700 flat
     - 0
     - -0.010 flat
     - 0
     - n/a
     - 16.39
   * - 4-tap top after the trunk ECO, whole sign-off with ``--record`` (record 06)
     - 32de70e
     - SIGNOFF PASS, flat hold +0.028
     - +1.220
     - 0
     - +0.101
     - 0
     - 0
     - 16.39
   * - ``make signoff-4tap SIGNOFF_FLAGS=--release`` from an empty build folder (runs/make-signoff-4tap.txt)
     - b036ff7
     - 14 of 14 steps; SIGNOFF PASS with ``--release`` on both levels (590 main rules for the slice, 862 for the top), every own check passed
     - +0.715 / +1.220
     - 0
     - +0.057 / +0.101
     - 0
     - 0
     - 3.374 / 16.39
   * - release 1.0, own checks of make signoff again on the rebuilt layouts (runs/own-checks-2tap-rerun.txt)
     - b036ff7
     - 10 of 11 passed; the top floorplan check finds 40.28 um between the slice dies (design review R3-1)
     - +0.620 flat
     - 0
     - +0.008 flat
     - n/a
     - n/a
     - n/a
   * - release 1.0, ``make signoff`` from an empty build folder (runs/make-signoff-2tap-1.1.txt)
     - bb4043c
     - 13 of 14 steps; SIGNOFF PASS on both levels, the 18 hand-off views unchanged; the top floorplan check fails on 40.28 um between the slice dies
     - +0.419 / +1.167
     - 0
     - +0.068 / +0.055
     - 0
     - 0
     - 3.165 / 15.46
   * - release 1.0 rebuilt at its own commit with ``make handoff`` from an empty build folder (record 07)
     - ab58950
     - hand-off views; synthesized netlists, final DEF and GDS of both levels and the 18 views equal to record 05 and runs/handoff-manifest-1.0.txt
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 3.165 / 15.46
   * - 2-tap top placed by the slice dies, finished from the routes, flat timing (record 07)
     - 4089169
     - final; channels 40.00 um between the dies, flat egress hold +0.004
     - +0.620 flat
     - 0
     - +0.004 flat
     - 0
     - 0
     - 15.46
   * - 2-tap top placed by the slice dies, after the trunk ECO, whole sign-off (record 07)
     - 4089169
     - SIGNOFF PASS, 31 checks, record within 2%; flat hold +0.049, hops 0.155
     - +1.304
     - 0
     - +0.069
     - 0
     - 0
     - 15.46
   * - 4-tap top rebuilt with the placement by dies (record 07)
     - 4089169
     - final; DEF, GDS, netlist, SPEF and the 18 hand-off views byte for byte those of record 06
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 16.39
   * - ``make wrap-slice-full``, 2 taps (runs/wrap-slice-full.txt, record 07)
     - 245d948
     - 273 frames from reset, no register forced: every wrap crossed, 196,560 lines compared, none wrong, PASS in 2,899 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``make wrap-slice-full``, 4 taps (runs/wrap-slice-full.txt, record 07)
     - 245d948
     - 273 frames from reset, no register forced: every wrap crossed, 196,560 lines compared, none wrong, PASS in 2,986 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - release 1.2, ``make signoff SIGNOFF_FLAGS=--release`` from an empty build folder (runs/make-signoff-1.2.txt, record 07)
     - 245d948
     - 15 of 15 steps; SIGNOFF PASS with ``--release`` on both levels (590 main rules for the slice, 862 for the top), every own check passed; 40.00 um between the slice dies, flat hold +0.049
     - +0.419 / +1.304
     - 0
     - +0.068 / +0.069
     - 0
     - 0
     - 3.165 / 15.46
   * - release 1.2, ``make signoff-4tap SIGNOFF_FLAGS=--release`` from an empty build folder (runs/make-signoff-4tap-1.2.txt, record 07)
     - 245d948
     - 15 of 15 steps; layouts byte for byte release 1.1's; SIGNOFF PASS with ``--release`` on both levels (590 main rules for the slice, 862 for the top), every own check passed
     - +0.715 / +1.220
     - 0
     - +0.057 / +0.101
     - 0
     - 0
     - 3.374 / 16.39
   * - release 1.2, ``make handoff-all`` in the 2-tap release run's build folder (record 07)
     - 245d948
     - 36 views: the 2-tap views of runs/handoff-manifest-1.2.txt, and the derivative's, built there from nothing, byte for byte runs/handoff-4tap-manifest-1.2.txt
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 3.165 / 15.46, 3.374 / 16.39
   * - ``make wrap-slice-full`` at both tap counts with the bench's shared frame schedule (runs/wrap-slice-full.txt, record 07)
     - 4ac099c
     - logs equal line for line to those at 245d948 apart from run times; PASS in 2,230 s and 2,278 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - power of release 1.2's layouts, rebuilt unchanged, ``signoff run --only power`` of all four levels (record 08)
     - 12f8ccb
     - slices 27.21 and 32.38 mW, the tops' own part 10.12 and 10.08 mW; the breakdown by unit of record 08
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 2-tap slice and top with the gates of the memory wrappers, head registers and skid queues, ``--only power,slack`` (record 08)
     - 5f17a59
     - slice 23.90 mW, the top's own part 7.31 mW; flat hold +0.006 on a core reset removal path before the top's trunk was balanced again
     - +0.725 / +1.272
     - 0
     - +0.047 / +0.070
     - 0
     - n/a
     - 3.165 / 15.46
   * - 2-tap slice with the input side's gates alone, and with the output side's gates alone (record 08)
     - ed0a37e, 3b626c6
     - slice 19.78 mW and 20.31 mW
     - +0.553, +0.652
     - 0
     - +0.074, +0.081
     - 0
     - n/a
     - 3.165
   * - ``signoff run --only mutants`` on the gated RTL (record 08)
     - 3b626c6
     - slice: the backpressure run failed with no mutant on, because a gate enable read ``out_ready``; after da8a8f6 the top reached 25 of 30, because the prover could not model the column buffers' memories; after d2064b4 both levels passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - flat timing of both 2-tap levels (record 08)
     - d2064b4
     - FLAT-FAIL: hops of 0.224 and 0.228 ns at ``u_slice2``, because free port registers of the slice came 0.13 ns early; passed after 72f9b59 with 0.173 ns
     - +0.627
     - 0
     - +0.067
     - n/a
     - n/a
     - n/a
   * - ``signoff run --record`` of the figures that moved, and whole runs of both slices (record 08)
     - bdefd63
     - SIGNOFF PASS on ``vpp_slice`` and ``vpp_slice_4tap``; runs/signoff.csv renewed in e6a7116
     - +0.634 / +0.590
     - 0
     - +0.096 / +0.082
     - 0
     - 0
     - 3.165 / 3.374
   * - ``make wrap-slice-full`` at both tap counts on release 1.3's RTL (runs/wrap-slice-full-1.3.txt, record 08)
     - bdefd63
     - 273 frames from reset, 196,560 lines compared, none wrong; PASS in 2,479 s and 2,497 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - release 1.3, first ``make signoff SIGNOFF_FLAGS=--release`` from an empty build folder (record 08)
     - e6a7116
     - 18 of 19 steps; SIGNOFF PASS with ``--release`` on both levels, ``lock`` not applicable there; ``power-breakdown`` failed, its script not counting the slices (fixed in e80d67d, passed there); the 4-tap run was cut off by a machine stop
     - +0.634 / +1.538
     - 0
     - +0.096 / +0.100
     - 0
     - 0
     - 3.165 / 15.46
   * - ``make vpp_slice-equiv-survivors`` at both tap counts (tools/excerpts/equiv-release-1.3.txt, record 08)
     - fd6aae0
     - both gate-masked survivors unequal to release 1.2's RTL with ``scan_en`` at 0, equal with ``test_mode`` at 0 too; the bad case ``equiv_read_gate_early`` still caught with ``test_mode`` at 0
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - release 1.3, ``make signoff SIGNOFF_FLAGS=--release`` from an empty build folder (runs/make-signoff-1.3.txt, record 08)
     - 5ae942a
     - 19 of 19 steps; SIGNOFF PASS with ``--release`` on both levels, ``lock`` included (590 main rules for the slice, 862 for the top), every own check passed
     - +0.634 / +1.538
     - 0
     - +0.096 / +0.100
     - 0
     - 0
     - 3.165 / 15.46
   * - release 1.3, ``make signoff-4tap SIGNOFF_FLAGS=--release`` from an empty build folder, its layouts built first by ``make handoff CONFIG=4tap`` (runs/make-signoff-4tap-1.3.txt, record 08)
     - 5ae942a
     - 19 of 19 steps; SIGNOFF PASS with ``--release`` on both levels, ``lock`` included (590 main rules for the slice, 862 for the top), every own check passed
     - +0.590 / +1.289
     - 0
     - +0.082 / +0.098
     - 0
     - 0
     - 3.374 / 16.39
   * - release 1.3, ``make handoff-all`` in the 2-tap release run's build folder (record 08)
     - 5ae942a
     - 40 views: the 2-tap views of runs/handoff-manifest.txt, and the derivative's, built there from nothing, byte for byte those of the 4-tap release run (runs/handoff-4tap-manifest.txt)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 3.165 / 15.46, 3.374 / 16.39
   * - ECO trials on the 2-tap slice's released database (record 09)
     - 331b3ea scripts before their commit
     - rewired and routed in 2 s; with the pin moved inside an incremental session the router rerouted the whole ``scan_en`` net (Metal2 to Metal5 changed); with the move before it, ``DRT-0073`` until the old net's vias were cut off the pin; then two nets and Metal1 to Metal3 only; slack from the flow's own timing
     - +0.638
     - 0
     - +0.095
     - 0
     - 0
     - 3.165
   * - ECO of the 2-tap top and of both 4-tap levels (record 09)
     - 331b3ea scripts before their commit
     - the router took the 2-tap top's cut branch off as a dead end (Via3 to Metal5 changed), so the stage writes it back; the 4-tap slice's cut left a Metal2 wire on the pin (``DRT-0073``) and then a lone via (Metal2 minimum area); the 4-tap top's trace stopped at a delay cell; after these, two nets a level and Metal1 to Metal3, Via1, Via2; slack from the flow's own timing
     - +1.709 / +0.590 / +1.289
     - 0
     - +0.081 / +0.082 / +0.098
     - 0
     - 0
     - 15.46 / 3.374 / 16.39
   * - first whole sign-off of ``vpp_slice-eco``
     - 735cba8
     - SIGNOFF FAIL on ``record`` alone, which has no row for a new name; ``frozen``: 0 cells added, removed, moved, resized, 2 nets rerouted
     - +0.634
     - 0
     - +0.096
     - 0
     - 0
     - 3.165
   * - ``signoff run --only slack,sdc,constrained,exceptions,clocks,crossings`` on both 2-tap ECO levels with ``scan_en`` timed in capture (design review R5-1)
     - 65a24d1
     - passed; capture setup / hold unchanged, +17.04 / +0.096 (slice) and +2.41 / +0.100 (top)
     - +0.634 / +1.537
     - 0
     - +0.096 / +0.100
     - n/a
     - n/a
     - 3.165 / 15.46
   * - ``make scan-capture`` at both tap counts on release 1.3's and the ECO's netlists (record 09)
     - c06a56f
     - before: 0 of 58 and 0 of 28 stuck-at-0 faults detected; after: 54 of 58 and 24 of 28, the 4 read gates a level untestable; bad case caught; 198 s and 308 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``make signoff SIGNOFF_FLAGS=--record`` and ``make signoff-4tap SIGNOFF_FLAGS=--record`` in one build folder (record 09)
     - 65a24d1 (2 taps), a871142 (4 taps)
     - SIGNOFF PASS on all four ECO levels, figures recorded in e391109; of the own checks only the slice's equivalence bad case failed, its proof ending with no answer (mended in 2ed8c64 and 63cd03c)
     - +0.634 / +1.537, +0.590 / +1.289
     - 0
     - +0.096 / +0.100, +0.082 / +0.098
     - 0
     - 0
     - 3.165 / 15.46, 3.374 / 16.39
   * - ``.ci/run`` on a clean clone with an empty home folder
     - a871142
     - 19 of 19 checks in 25.5 minutes, the 2-tap ECO's start check against release 1.3's manifest included
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - release 1.4, ``make signoff SIGNOFF_FLAGS=--release`` from an empty build folder (runs/make-signoff-1.4.txt, record 09)
     - e391109
     - 25 of 25 steps in 5,187 s; release 1.3's layouts rebuilt equal to its manifest, the ECO applied, SIGNOFF PASS with ``--release`` on ``vpp_slice-eco`` and ``arvensis_vpp-eco``, ``lock``, ``frozen`` and ``record`` included, every own check passed
     - +0.634 / +1.537
     - 0
     - +0.096 / +0.100
     - 0
     - 0
     - 3.165 / 15.46
   * - release 1.4, ``make signoff-4tap SIGNOFF_FLAGS=--release`` from an empty build folder, its layouts built first by ``make handoff CONFIG=4tap`` (runs/make-signoff-4tap-1.4.txt, record 09)
     - e391109
     - 25 of 25 steps in 5,495 s; release 1.3's layouts rebuilt equal to its manifest, the ECO applied, SIGNOFF PASS with ``--release`` on ``vpp_slice_4tap-eco`` and ``arvensis_vpp_4tap-eco``, ``lock``, ``frozen`` and ``record`` included, every own check passed
     - +0.590 / +1.289
     - 0
     - +0.082 / +0.098
     - 0
     - 0
     - 3.374 / 16.39
   * - release 1.4, ``make handoff-all`` and ``make pictures`` in the 2-tap release run's build folder (record 09)
     - e391109
     - 40 views, the derivative's built there from nothing and byte for byte those of the 4-tap release run (runs/handoff-manifest.txt, runs/handoff-4tap-manifest.txt); against release 1.3, LEF, functional and shift constraints unchanged; the pictures in runs/pictures byte for byte
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 3.165 / 15.46, 3.374 / 16.39
   * - release 1.5 in work, layouts of both configurations from an empty build folder, then ``signoff run signoff/vpp_slice.toml --record`` (runs/vpp_slice-signoff-1.5-dev.txt), own checks of ``make signoff`` (runs/own-checks-1.5-dev.txt) and ``make pictures`` for both configurations
     - f59683f
     - SIGNOFF PASS on ``vpp_slice``, 29 checks, its rows of ``runs/signoff.csv`` renewed; 19 own checks passed, the memory test runs, scan capture and final-netlist proofs included; the power breakdown and the other three levels' sign-off not run to their end
     - +0.738
     - 0
     - +0.102
     - 0
     - 0
     - 3.165
   * - release 1.5 in work, memory test read-gate runs on the final netlists (``make mbist-gates-final``) of both configurations, and every own check of ``make signoff-4tap`` but the power breakdown (runs/own-checks-1.5-rerun.txt, record 10)
     - 5daf547
     - 10 of 10 read-gate runs passed at each configuration; 20 of 20 own checks of the 4-tap configuration passed
     - +0.681 flat (4 taps)
     - 0
     - +0.051 flat
     - 0
     - n/a
     - 3.374 / 16.39
   * - release 1.5 in work, whole ``signoff run signoff/arvensis_vpp.toml --record`` in a build folder without the slice's sign-off run (record 10)
     - 7852374
     - stopped in ``drc`` after 2 h; ``gatesim`` failed ``mbist_refused`` on both netlists through the bench's drive of the ingress inputs, and ``lvs`` found no sign-off run of the slice; its figures were not kept
     - n/a
     - n/a
     - n/a
     - 0
     - not run
     - 15.46
   * - release 1.5 in work, whole ``signoff run signoff/vpp_slice.toml`` (2 taps, runs/vpp_slice-signoff-1.5-rerun.txt)
     - 7d1db31
     - SIGNOFF PASS, 30 checks, ``record`` within 2% of the rows written at ``f59683f``
     - +0.738
     - 0
     - +0.102
     - 0
     - 0
     - 3.165
   * - release 1.5 in work, whole ``signoff run signoff/vpp_slice_4tap.toml --record`` (runs/vpp_slice_4tap-signoff-1.5-dev.txt)
     - bc34ac1
     - SIGNOFF PASS, 29 checks, its rows of ``runs/signoff.csv`` renewed (commit c61de7c)
     - +0.670
     - 0
     - +0.102
     - 0
     - 0
     - 3.374
   * - release 1.5 in work, ``signoff run --only`` of the figure checks with ``--record`` on ``arvensis_vpp``, ``vpp_slice_4tap`` and ``arvensis_vpp_4tap``, each top after its slice's whole run (runs/record-runs-1.5.txt, record 10); the slice's rows were then written again by its whole run
     - bc34ac1
     - SIGNOFF PARTIAL, figures written to ``runs/signoff.csv`` (commit c61de7c); goals met (own logic 7.67 and 7.88 mW)
     - +0.926 / +0.670 / +1.149
     - 0
     - +0.082 / +0.102 / +0.035
     - 0
     - not run
     - 15.46 / 3.374 / 16.39
   * - release 1.5 in work, trial ECO ``make vpp_slice-spare-trial``, ``-signoff`` and ``-cases`` on the routed 2-tap slice (runs/spare-trial-1.5.txt, record 10)
     - 7d1db31
     - a spare NAND2 and flop wired by metal alone: 1 net added, 7 rerouted, no component changed; ``frozen``, ``placement``, ``bench``, ``goals``, ``drc`` and ``lvs`` passed; both bad cases caught
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 3.165
   * - release 1.5 in work, whole ``signoff run signoff/arvensis_vpp.toml`` after the slice's whole run in the same build folder (runs/arvensis_vpp-signoff-1.5-dev.txt, record 10)
     - bc34ac1
     - SIGNOFF PASS, 31 checks, ``gatesim`` 24 of 24 and ``record`` within 2% of the rows renewed in c61de7c
     - +0.926
     - 0
     - +0.082
     - 0
     - 0
     - 15.46
   * - release 1.5 in work, ``.ci/run`` on a clean clone with an empty home folder (runs/ci-1.5-dev.txt)
     - ca1c522
     - 18 of 18 checks in 935 s; an earlier rehearsal at bc34ac1, in which a stopped first invocation kept running in the same clone, is not counted
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - top reset mends, 2-tap top laid out again from the mended RTL, bus plan check (record 11)
     - 9a819c1
     - final layout; bus plan FAIL, one memory test net 35.6 um on Metal4
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 15.46
   * - top reset mends, 2-tap slice whole ``signoff run`` (runs/arvensis_vpp-signoff-reset-fix.txt, record 11)
     - 77dfd6d, layout of f59683f
     - SIGNOFF PASS, 30 checks, ``record`` within 2%
     - +0.738
     - 0
     - +0.102
     - 0
     - 0
     - 3.165
   * - top reset mends, 2-tap top whole ``signoff run --record`` on the top laid out at 3b1687a (runs/arvensis_vpp-signoff-reset-fix.txt, record 11)
     - 8342cd2
     - SIGNOFF PASS, 30 checks, ``gatesim`` 24 of 24, rows renewed in fef872f
     - +0.808
     - 0
     - +0.071
     - 0
     - 0
     - 15.46
   * - top reset mends, 4-tap top laid out at 3b1687a, ``signoff run --only slack`` (runs/own-checks-reset-fix.txt, record 11)
     - 3b1687a
     - slack only, before the whole run
     - +0.772
     - 0
     - +0.084
     - 0
     - 0
     - 16.39
   * - top reset mends, 4-tap slice whole ``signoff run`` (runs/arvensis_vpp-signoff-reset-fix.txt, record 11)
     - 7e62a2f, layout of f59683f
     - SIGNOFF PASS, 30 checks, ``record`` within 2%
     - +0.670
     - 0
     - +0.102
     - 0
     - 0
     - 3.374
   * - top reset mends, 4-tap top whole ``signoff run --record`` on the top laid out at 3b1687a (runs/arvensis_vpp-signoff-reset-fix.txt, record 11)
     - e862d33
     - SIGNOFF PASS, 30 checks, ``gatesim`` 24 of 24, rows renewed in 28cc4e8
     - +0.772
     - 0
     - +0.084
     - 0
     - 0
     - 16.39
   * - top reset mends, power breakdown at 4 taps and ``.ci/run`` on clean clones of e862d33 and 84d7575 (runs/own-checks-reset-fix.txt)
     - 28cc4e8, e862d33, 84d7575
     - breakdown 66.11 mW, own logic 7.88 mW; CI 18 of 18 in 21 and 19 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - top reset mends, own checks of ``make signoff`` in both configurations and ``.ci/run`` on a clean clone of 7e62a2f (runs/own-checks-reset-fix.txt)
     - 3b1687a to 8342cd2
     - 21 of 21 checks at each tap count; CI 18 of 18 in 27 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
