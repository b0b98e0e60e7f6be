# Arvensis-VPP

Arvensis-VPP is a four-head video post-processor for a video-wall SoC in IHP SG13G2 at 108 MHz.
Each head deblocks, deinterlaces, scales and colour-converts a 720x480 or 720x576 stream to
1280x720p60 RGB with programmable gamma. The block is four copies of one hardened slice,
`vpp_slice`, in a row, and a top, `arvensis_vpp`, with the ingress port, four input FIFOs, the APB3
registers, line lock and the egress ports.

![Routed top](runs/pictures/arvensis_vpp.png)

The block comes in two configurations of the same RTL, ports, clocks and modes. Release 1.0 builds
the slice with 2 scaler taps, the setting nearest the planned size. Release 1.1 adds the 4-tap
derivative, whose levels are `vpp_slice_4tap` and `arvensis_vpp_4tap`. `make CONFIG=4tap` selects
it; the default is release 1.0.

## Release 1.1

Release 1.1 is the annotated tag `v1.1` on commit `b036ff7`. It adds the 4-tap derivative and leaves
release 1.0 as it was: the 2-tap synthesized netlists and the final DEF and GDS of both levels are
the files of record 05, and `make handoff` still writes the 18 views of
[runs/handoff-manifest.txt](runs/handoff-manifest.txt) byte for byte (record 06). At commit `b036ff7`,
`make signoff-4tap SIGNOFF_FLAGS=--release` rebuilt both derivative levels from an empty build
folder, gave SIGNOFF PASS with `--release` on `vpp_slice_4tap` and `arvensis_vpp_4tap`, and passed
every own check ([runs/make-signoff-4tap.txt](runs/make-signoff-4tap.txt),
[runs/vpp_slice_4tap-release.txt](runs/vpp_slice_4tap-release.txt),
[runs/arvensis_vpp_4tap-release.txt](runs/arvensis_vpp_4tap-release.txt)).
`make handoff CONFIG=4tap` writes the derivative's views
([runs/handoff-4tap-manifest.txt](runs/handoff-4tap-manifest.txt)). The derivative's outline,
first layout and closure are in run record 06, and its layout pictures in
[runs/pictures](runs/pictures) (`arvensis_vpp_4tap.png`, `vpp_slice_4tap.png`).

## Release 1.0

Release 1.0 is the annotated tag `v1.0` on commit `ab58950`. At that commit `signoff run --release`
gave SIGNOFF PASS on both levels ([runs/vpp_slice-release.txt](runs/vpp_slice-release.txt),
[runs/arvensis_vpp-release.txt](runs/arvensis_vpp-release.txt)), and `make handoff` built the views
of both levels from an empty build folder ([runs/handoff-manifest.txt](runs/handoff-manifest.txt)).
Release 1.0's figures below come from one `make signoff` from an empty build folder at commit `0ec3c51`, which
gave SIGNOFF PASS on both levels and passed every own check
([runs/make-signoff.txt](runs/make-signoff.txt)). The commits from `0ec3c51` to `ab58950` change the
top bench and its bad cases, take out a setting of the top's sign-off configuration that had no
effect, and change documents. They change no input of the layouts, which are byte for byte those
signed off at commit `2c995da` (record 05), and the release runs gave the same figures. Later
commits change the records, the README, the set-up of the two flat timing scripts (same reports as
before) and the benches' shell scripts, which now share the step that edits a copy of the RTL for a
bad case (every bench run and bad case passes as before). Release 1.1 changes no input of release
1.0's layouts, and its `make signoff` and `make handoff` still build release 1.0 (Status).

## Targets and results

Release 1.0's columns are measured on the final layouts in the whole sign-off runs of
`make signoff` at commit `0ec3c51`, and by the own checks of the same run. The 4-tap columns come
from `make signoff-4tap SIGNOFF_FLAGS=--release` at commit `b036ff7`: its two release sign-off runs
and its own checks (excerpts in [runs/](runs/)).

| target (requirements) | limit | slice | top, and flat over both levels | 4-tap slice | 4-tap top, and flat over both levels |
|---|---|---|---|---|---|
| core clock `clk`, setup at slow 1.08 V 125 C | 108 MHz, 280 ps uncertainty, 5% OCV | +0.419 ns | +1.167 ns, flat +0.620 ns | +0.715 ns | +1.220 ns, flat +0.700 ns |
| hold at fast and slow | 50 ps uncertainty | +0.068 ns | +0.055 ns, flat +0.008 ns | +0.057 ns | +0.101 ns, flat +0.028 ns |
| scan shift mode, 25 MHz | setup and hold met | +16.66 / +0.068 ns | +2.73 / +0.055 ns, flat +2.835 / +0.008 ns | +16.98 / +0.057 ns | +2.25 / +0.101 ns, flat +2.343 / +0.028 ns |
| APB `pclk` | 50 MHz, asynchronous | n/a | met, crossings bounded at 9.259 ns | n/a | met, crossings bounded at 9.259 ns |
| clock insertion delay | at most 5.1 ns | 1.82 ns | 3.96 ns flat | 1.65 ns | 3.86 ns flat |
| clock skew over both levels | at most 0.8 ns | 0.12 ns | 0.26 ns flat | 0.15 ns | 0.31 ns flat |
| registers on either side of a hop | within 0.2 ns | n/a | 0.11 ns worst, flat | n/a | 0.11 ns worst, flat |
| hold buffers | under 10% of cell area | 0.38% | 2.28% of the top's own cells, 0.49% with the four slices | 0.35% | 2.41% of the top's own cells, 0.45% with the four slices |
| outline | slice core 1:2 at 52%, 5 um die margin | core 1257.12 x 2517.48 um (3.165 mm2) at 52.0%, die 1267.12 x 2527.48 um (3.203 mm2) | die 5350.08 x 2910.60 um (15.572 mm2) | core 1299.36 x 2596.86 um (3.374 mm2) at 52.3%, die 1309.64 x 2609.42 um (3.417 mm2), margins 5 to 7.56 um | die 5519.04 x 2989.98 um (16.502 mm2) |
| channels between slices | at most 40 um | n/a | 40 um, east margin 120 um | n/a | 40.00 um between the slice dies (release 1.0: 40.28 um between its dies, design review R3-1), east margin 120 um |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 | Metal2 to Metal5 | Metal2 to Metal5 | Metal2 to Metal5 |
| static IR drop | 1.5% a level, 3% in all | 0.06% | 0.12% (estimate: the slices' power from their views) | 0.08% | 0.12% (estimate, as for release 1.0) |
| FIFO read to slice input, slice output to port | at most 5 cycles, equal for all heads | n/a | 4 and 4 cycles on every head (`make latency`) | n/a | 4 and 4 cycles on every head (`make latency CONFIG=4tap`) |
| line time (`FIGURE line_clocks`) | at most 1,600 clocks | 1,408 | 1,415 | 1,408 | 1,415 |
| head alignment (`FIGURE head_skew`) | 0 | n/a | 0 | n/a | 0 |
| cells, without buffers and ties | plan 19,000 a slice, corrected to about 28,300 (record 01); ceiling 38,000; 9,000 planned at the top, ceiling 18,000 | 28,549 (2 scaler taps; 30,292 with buffers) | 4,662 of its own, with buffers | 35,250 (4 scaler taps; 37,501 with buffers) | 4,670 of its own, with buffers |
| DRC and LVS | clean | DRC clean, 862 rules of the kit's main and extra decks (the release run: the 590 main rules, as at any release over 10,000 cells); LVS clean | DRC clean, 862 rules of the main and extra decks, the slices checked in their own run; LVS clean | DRC clean, the 590 main rules in the release run, as at any release over 10,000 cells (862 main and extra rules in the run with `--record` at `6118c87`, on the same layout); LVS clean | DRC clean, 862 rules of the main and extra decks, the slices checked in their own run; LVS clean |
| bench coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 99.7% / 99.2%, 27 of 30 and 17 of 20 | 99.5% / 98.4%, 27 of 30 and 15 of 20; 27 of 30 and 19 of 20 with the bench of the release commit | 100.0% / 99.6%, 27 of 30 and 17 of 20 | 99.8% / 98.8%, 27 of 30 and 19 of 20 |

## Status

Release 1.0: both levels are signed off at commit `0ec3c51`, and with `--release` at `ab58950`.
`make signoff` from an empty build folder rebuilt both levels and gave SIGNOFF PASS on `vpp_slice`
(30 checks) and on `arvensis_vpp` (31 checks, with the die-area goals held and the slice's pass
found by `levels`). The record checks matched `runs/signoff.csv`. Every own check passed at that
commit: flat timing in both modes and corners, scan flush of all six chains, four-state reset,
hold-buffer area, bus plan, latency, both floorplan checks, the port-group report and the long runs.
With release 1.1 in place, `make signoff` from an empty build folder at commit `bb4043c` rebuilt
release 1.0 with the same hand-off views, gave SIGNOFF PASS on `vpp_slice` (30 checks) and
`arvensis_vpp` (31 checks), with the record checks matched, and passed every own check but the top
floorplan check, which now also measures the channels between the slices' dies and finds 40.28 um
(see below, [runs/make-signoff-2tap-1.1.txt](runs/make-signoff-2tap-1.1.txt) and
[runs/own-checks-2tap-rerun.txt](runs/own-checks-2tap-rerun.txt)). The RTL is frozen. Its one
change after freeze (record 05) moved shared functions into a package, with the synthesized netlist
unchanged and equivalence proved. Release 1.1 takes the scaler taps from a configuration package, with the 2-tap netlist
unchanged.

The 4-tap derivative: both levels are signed off with `--release` at commit `b036ff7`, in a
`make signoff-4tap` from an empty build folder that also passed every own check listed above,
including both long runs, and `make handoff CONFIG=4tap`. Its die-area goals and record rows are in
its configurations and `runs/signoff.csv`. `signoff/pending` lists nothing.

What these results leave open:

- The thinnest margin is flat hold at the fast corner at the egress ports: +8 ps in release 1.0,
  +28 ps in the derivative after its trunk ECO. Sign-off of the top alone reads more, because the
  budgets count from another reference register (integration notes, Hold at the egress ports).
- In release 1.0 the slice's die starts 0.28 um and 2.56 um inside its abstract, so the channels
  between the slices' dies are 40.28 um, against the requirements' 40 um at most (design review
  R3-1). The released layout is left as it is; the derivative's channels are 40.00 um.
- The top's IR drop is an estimate in both configurations, because the slices' power comes from
  their timing views. Each slice's own drop is measured on its layout.
- The long runs reach the 750-line wrap of the top's line counter twice and the slice past 8,192
  chroma lines. The 16-bit wrap of the slice's sequence counters at 65,536 lines is not simulated,
  and the long runs use an ideal source and sink.
- Mutants that no bench can reach survive in the draws, each with its reason in record 02: three
  of the slice's 30 and three of its 20 control mutants, and three of the top's 30 and one of its
  20. The 4-tap draws leave the same survivors at both levels (record 06). The slice's #4 (bit 13 of the
  chroma release target) is caught by the long slice run, which sign-off does not run. Five of the
  reasons (slice #0, #93, #101, #102 and top #109) rest on reading the design and short trial
  runs, not on a proof, and their hold at 4 taps rests on reading too.
- The slice bench compares only the first lines of a 480i field. The bottom lines are compared by
  the top's long run, outside sign-off, and were checked at 4 taps by a trial run (record 06).
- The design rule decks ran without the density rules, since the block carries no metal fill.
- Capture with `test_mode` high and `scan_en` low is not a timed mode of its own.
- The top bench's own limit of 40 s counts wall-clock time and can fail on a loaded machine.

## Documents

| document | contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | the specification: algorithms, stream format, line stores, timing, floorplan, power |
| [doc/interface.rst](doc/interface.rst) | ports and registers of both levels, and the outcome where requests meet |
| [doc/bus_plan.rst](doc/bus_plan.rst) | width, layers, stations and cycles of every long bus |
| [doc/design_review.rst](doc/design_review.rst) | the review's failing cases, fixes and the runs that cover them |
| [doc/integration.rst](doc/integration.rst) | what chip integration needs: views, pins, power, clock, test |
| [runs/README.rst](runs/README.rst) | the table of runs and the records of the runs that decided something |
| [tools/README.rst](tools/README.rst) | the synthesis, layout, simulation and equivalence tools, their versions and steps |

## Building and testing

You need the IHP SG13G2 PDK at `$PDK_ROOT`, OpenROAD-flow-scripts at `$FLOW_HOME` (for the
platform's technology files), Yosys, Verilator, OpenROAD, KLayout, the installed sign-off command
`signoff` and the four tools that [tools/README.rst](tools/README.rst) lists.

| command | what it does |
|---|---|
| `make test` | the test command of the continuous integration (14 checks, 12 minutes on a clean clone of commit `b036ff7` with an empty home folder): model check, slice bench, lock, design and bench sign-off of both 4-tap levels, latency probe, four-state reset check, slice flow to placement with its checks and equivalence, early sign-off of both levels, function sign-off of both levels with coverage and mutants, bad cases |
| `make signoff` | release 1.0: rebuilds both levels to GDS, builds the hand-off views, runs `signoff run` on the slice and then the top, and the project's own checks: flat timing, scan flush, four-state reset, hold-buffer area, bus plan, latency, floorplan, port groups, long runs |
| `make signoff-4tap` | the same for the 4-tap derivative; `SIGNOFF_FLAGS=--release` holds both sign-off runs to the release bars |
| `make handoff` | builds the hand-off views of both levels into `build/handoff`: GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of both modes, and a manifest with checksums and the commit; `CONFIG=4tap` writes the derivative's into `build/handoff_4tap`, and `make handoff-all` both |
| `make bench-slice`, `make bench-top` | the testbenches outside sign-off, at 2 taps or with `CONFIG=4tap` at 4 |
| `make long-top`, `make long-slice` | the long bench runs, two whole frames of the top and 34 frames of a slice, with their bad cases |
| `make flat-ports` | the worst flat slack through each slice port group |

Every target takes `CONFIG=2tap` (the default, release 1.0) or `CONFIG=4tap`, which selects the
configuration package, the flow's settings in `flow/config`, the sign-off configurations and
build folders with the suffix `_4tap`.

`build/` holds every product. It is never committed, and every result rebuilds from the committed
files.
