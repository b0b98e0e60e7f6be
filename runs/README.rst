Runs
====

Each row is a run that reached a stage or decided something. Slack and hold are the worst of the
slow setup and fast hold corners, in ns, as sign-off reports them unless the row says otherwise.
Area is the core. Records of the decisive runs are in ``runs/records``, sign-off excerpts beside
this file, and ``runs/signoff.csv`` holds the figures that sign-off's ``record`` check compares.
The pictures in ``runs/pictures`` are made by ``make pictures`` from the routed layouts.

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
   * - make handoff from an empty build folder (runs/handoff-manifest.txt)
     - ab58950
     - 18 views, equal to those of 0ec3c51
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
