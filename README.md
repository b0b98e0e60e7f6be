# Arvensis-VPP

Arvensis-VPP is a four-head video post-processor for a video-wall SoC in IHP SG13G2 at 108 MHz.
Each head deblocks, deinterlaces, scales and colour-converts a 720x480 or 720x576 stream to
1280x720p60 RGB with programmable gamma. The block is four copies of one hardened slice,
`vpp_slice`, in a row, and a top, `arvensis_vpp`, with the ingress port, four input FIFOs, the APB3
registers, line lock and the egress ports.

![Routed top](runs/pictures/arvensis_vpp.png)

The block comes in two configurations of the same RTL, ports, clocks and modes. The default builds
the slice with 2 scaler taps, the setting nearest the planned size. The 4-tap derivative, added in
release 1.1, has the levels `vpp_slice_4tap` and `arvensis_vpp_4tap`, and `make CONFIG=4tap`
selects it.

| release | commit (annotated tag) | contents |
|---|---|---|
| 1.2 | `245d948` (`v1.2`) | the 2-tap top re-issued with 40 um channels between the slice dies; both configurations' slices run through the 16-bit wrap of their sequence counts |
| 1.1 | `b036ff7` (`v1.1`) | the 4-tap derivative beside release 1.0 |
| 1.0 | `ab58950` (`v1.0`) | the 2-tap block |

## Release 1.2

Release 1.2 is the annotated tag `v1.2` on commit `245d948`. It changes the 2-tap top and the
benches, and no RTL:

- The top places every slice by its die. The 2-tap slice's die starts 0.28 um and 2.56 um inside
  its abstract, so release 1.0's channels measured 40.28 um between the dies, over the 40 um
  allowed (design review R3-1). Its slices now stand 0.28 um a slice further west and 2.56 um
  further south, the channels between the dies are 40.00 um, and the top's die, the slice's
  layout and the derivative's layouts are unchanged (record 07).
- Both configurations finish from the trunk ECO on the routed top. On the 2-tap top it added one
  delay buffer, which took flat hold at the egress ports from +4 ps to +49 ps
  (integration notes, Hold at the egress ports).
- The slice bench runs through the 16-bit wrap of the deblocked and chroma line counts at both tap
  counts, with a gapped source and a stalled sink. A run of 273 frames from reset with no
  register forced (`make wrap-slice-full`, 2,899 s at 2 taps and 2,986 s at 4,
  [runs/wrap-slice-full.txt](runs/wrap-slice-full.txt)) and a run from preloaded counters that
  `make signoff` runs (`make wrap-slice`) passed at 2 and 4 taps at commit `245d948`, and no line
  differed from the model at any wrap, so the design needs no ECO (record 07).
- The top bench holds each run to a budget of simulated clocks built from the 2,400-clock line
  time, instead of 40 s of wall-clock time.

At commit `245d948`, `make signoff SIGNOFF_FLAGS=--release` rebuilt the 2-tap block from an empty
build folder, and `make signoff-4tap SIGNOFF_FLAGS=--release` the derivative from another. Both
gave SIGNOFF PASS with `--release` at both levels and passed every own check, the floorplan
checks, the long runs and the wrap run from preloaded counters included
([runs/make-signoff-1.2.txt](runs/make-signoff-1.2.txt),
[runs/make-signoff-4tap-1.2.txt](runs/make-signoff-4tap-1.2.txt), record 07).
`make handoff-all` writes both configurations' views: the 2-tap views of
[runs/handoff-manifest.txt](runs/handoff-manifest.txt), whose slice views are release 1.0's, and
the derivative's of [runs/handoff-4tap-manifest.txt](runs/handoff-4tap-manifest.txt), byte for
byte those of release 1.1.

## Release 1.1

Release 1.1 is the annotated tag `v1.1` on commit `b036ff7`. It adds the 4-tap derivative and leaves
release 1.0 as it was: the 2-tap synthesized netlists and the final DEF and GDS of both levels are
the files of record 05, and `make handoff` still writes the 18 views of
[runs/handoff-manifest-1.0.txt](runs/handoff-manifest-1.0.txt) byte for byte (record 06). At commit `b036ff7`,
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
of both levels from an empty build folder ([runs/handoff-manifest-1.0.txt](runs/handoff-manifest-1.0.txt)).
Release 1.0's figures come from one `make signoff` from an empty build folder at commit `0ec3c51`
(record 05; the 2-tap slice's also stand in the table below), which gave SIGNOFF PASS on both levels and passed every own check
([runs/make-signoff.txt](runs/make-signoff.txt)). The commits from `0ec3c51` to `ab58950` change the
top bench and its bad cases, take out a setting of the top's sign-off configuration that had no
effect, and change documents. They change no input of the layouts, which are byte for byte those
signed off at commit `2c995da` (record 05), and the release runs gave the same figures. Later
commits change the records, the README, the set-up of the two flat timing scripts (same reports as
before) and the benches' shell scripts, which now share the step that edits a copy of the RTL for a
bad case (every bench run and bad case passes as before). Release 1.1 changes no input of release
1.0's layouts. Release 1.2 re-places release 1.0's slices at the top, so release 1.0 is built from
its own commit: in a checkout of `v1.0`, `make handoff` (or `make signoff`) from an empty build
folder gave record 05's netlists, DEF and GDS and the 18 views of its manifest byte for byte
(record 07). Use those targets there, since `make arvensis_vpp-final`
alone fails in an empty build folder at that commit.

## Targets and results

Every figure below comes from the release runs at commit `245d948`, each from an empty build
folder: the 2-tap columns from `make signoff SIGNOFF_FLAGS=--release`, the 4-tap columns from
`make signoff-4tap SIGNOFF_FLAGS=--release`, with their two release sign-off runs and their own
checks (excerpts in [runs/](runs/)). The 2-tap slice and the derivative's layouts are byte for byte
those of releases 1.0 and 1.1, whose runs at `0ec3c51` and `b036ff7` gave the same figures.
Release 1.0's top read +1.167 ns and +0.055 ns alone, and flat +0.620 ns and +0.008 ns, with
40.28 um between the slice dies ([runs/make-signoff.txt](runs/make-signoff.txt), record 05).

| target (requirements) | limit | 2-tap slice | 2-tap top, and flat over both levels | 4-tap slice | 4-tap top, and flat over both levels |
|---|---|---|---|---|---|
| core clock `clk`, setup at slow 1.08 V 125 C | 108 MHz, 280 ps uncertainty, 5% OCV | +0.419 ns | +1.304 ns, flat +0.620 ns | +0.715 ns | +1.220 ns, flat +0.700 ns |
| hold at fast and slow | 50 ps uncertainty | +0.068 ns | +0.069 ns, flat +0.049 ns | +0.057 ns | +0.101 ns, flat +0.028 ns |
| scan shift mode, 25 MHz | setup and hold met | +16.66 / +0.068 ns | +2.68 / +0.069 ns, flat +2.764 / +0.049 ns | +16.98 / +0.057 ns | +2.25 / +0.101 ns, flat +2.343 / +0.028 ns |
| APB `pclk` | 50 MHz, asynchronous | n/a | met, crossings bounded at 9.259 ns | n/a | met, crossings bounded at 9.259 ns |
| clock insertion delay | at most 5.1 ns | 1.82 ns | 4.13 ns flat | 1.65 ns | 3.86 ns flat |
| clock skew over both levels | at most 0.8 ns | 0.12 ns | 0.31 ns flat | 0.15 ns | 0.31 ns flat |
| registers on either side of a hop | within 0.2 ns | n/a | 0.155 ns worst, flat | n/a | 0.102 ns worst, flat |
| hold buffers | under 10% of cell area | 0.38% | 2.50% of the top's own cells, 0.50% with the four slices | 0.35% | 2.41% of the top's own cells, 0.45% with the four slices |
| outline | slice core 1:2 at 52%, 5 um die margin | core 1257.12 x 2517.48 um (3.165 mm2) at 52.0%, die 1267.12 x 2527.48 um (3.203 mm2) | die 5350.08 x 2910.60 um (15.572 mm2) | core 1299.36 x 2596.86 um (3.374 mm2) at 52.3%, die 1309.64 x 2609.42 um (3.417 mm2), margins 5 to 7.56 um | die 5519.04 x 2989.98 um (16.502 mm2) |
| channels between slices | at most 40 um | n/a | 40.00 um between the slice dies, 40.00 um west margin, east margin 121.60 um | n/a | 40.00 um between the slice dies, 40.00 um west margin, east margin 120.48 um |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 | Metal2 to Metal5 | Metal2 to Metal5 | Metal2 to Metal5 |
| static IR drop | 1.5% a level, 3% in all | 0.06% | 0.13% (estimate: the slices' power from their views) | 0.08% | 0.12% (estimate, as at 2 taps) |
| FIFO read to slice input, slice output to port | at most 5 cycles, equal for all heads | n/a | 4 and 4 cycles on every head (`make latency`) | n/a | 4 and 4 cycles on every head (`make latency CONFIG=4tap`) |
| line time (`FIGURE line_clocks`) | at most 1,600 clocks | 1,408 | 1,415 | 1,408 | 1,415 |
| head alignment (`FIGURE head_skew`) | 0 | n/a | 0 | n/a | 0 |
| cells, without buffers and ties | plan 19,000 a slice, corrected to about 28,300 (record 01); ceiling 38,000; 9,000 planned at the top, ceiling 18,000 | 28,549 (2 scaler taps; 30,292 with buffers) | 4,662 of its own, with buffers | 35,250 (4 scaler taps; 37,501 with buffers) | 4,670 of its own, with buffers |
| DRC and LVS | clean | DRC clean, the 590 main rules, as at any release over 10,000 cells (862 main and extra rules at `0ec3c51`, on the same layout); LVS clean | DRC clean, 862 rules of the main and extra decks, the slices checked in their own run; LVS clean | DRC clean, the 590 main rules, as at any release over 10,000 cells (862 main and extra rules at `6118c87`, on the same layout); LVS clean | DRC clean, 862 rules of the main and extra decks, the slices checked in their own run; LVS clean |
| bench coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 99.7% / 99.2%, 27 of 30 and 17 of 20 | 99.5% / 98.4%, 27 of 30 and 19 of 20 | 100.0% / 99.6%, 27 of 30 and 17 of 20 | 99.8% / 98.8%, 27 of 30 and 19 of 20 |

## Status

Release 1.2, the 2-tap configuration (commit `245d948`): closed. `make signoff SIGNOFF_FLAGS=--release`
from an empty build folder rebuilt both levels, gave SIGNOFF PASS with `--release` on `vpp_slice`
(30 checks) and on `arvensis_vpp` (31 checks, with the die-area goals held, the record within its
bounds and the slice's pass found by `levels`), and passed every own check, both floorplan checks
with 40.00 um between the slice dies, the long runs and the wrap run among them
([runs/make-signoff-1.2.txt](runs/make-signoff-1.2.txt),
[runs/vpp_slice-release-1.2.txt](runs/vpp_slice-release-1.2.txt),
[runs/arvensis_vpp-release-1.2.txt](runs/arvensis_vpp-release-1.2.txt),
[runs/own-checks-1.2.txt](runs/own-checks-1.2.txt)). The slice's layout is release 1.0's; the top's
layout is new, and its picture is [runs/pictures/arvensis_vpp.png](runs/pictures/arvensis_vpp.png).

The 4-tap derivative (commit `245d948`): closed. `make signoff-4tap SIGNOFF_FLAGS=--release` from
an empty build folder rebuilt the layouts of release 1.1 byte for byte, gave SIGNOFF PASS with
`--release` on `vpp_slice_4tap` (30 checks) and `arvensis_vpp_4tap` (31 checks), and passed every
own check ([runs/make-signoff-4tap-1.2.txt](runs/make-signoff-4tap-1.2.txt),
[runs/vpp_slice_4tap-release-1.2.txt](runs/vpp_slice_4tap-release-1.2.txt),
[runs/arvensis_vpp_4tap-release-1.2.txt](runs/arvensis_vpp_4tap-release-1.2.txt),
[runs/own-checks-4tap-1.2.txt](runs/own-checks-4tap-1.2.txt)). Its die-area goals are in the
locked limits.

Releases 1.0 (`ab58950`) and 1.1 (`b036ff7`) stand as released. Release 1.0's 2-tap top is
superseded by release 1.2's, because its slice dies stand 40.28 um apart (design review R3-1).
The RTL is frozen. Its one change after freeze (record 05) moved shared functions into a package,
with the synthesized netlist unchanged and equivalence proved, and release 1.1 takes the scaler
taps from a configuration package, with the 2-tap netlist unchanged. `signoff/pending` lists
nothing.

What these results leave open:

- The thinnest margin is flat hold at the fast corner at the egress ports: +49 ps in release 1.2
  and +28 ps in the derivative, both after the trunk ECO (+8 ps in release 1.0). Sign-off of the
  top alone reads more, because the budgets count from another reference register (integration
  notes, Hold at the egress ports).
- The trunk ECO's buffer on the 2-tap top gave a slow-corner offset of -0.067 ns where its
  estimate on placement wires gave -0.039 ns, so the registers on either side of a hop between
  the levels differ by up to 0.155 ns (0.101 ns before the ECO), against the 0.2 ns allowed.
- The top's IR drop is an estimate in both configurations, because the slices' power comes from
  their timing views. Each slice's own drop is measured on its layout.
- Mutants that no bench can reach survive in the draws, each with its reason in record 02: three
  of the slice's 30 and three of its 20 control mutants, and three of the top's 30 and one of its
  20. The 4-tap draws leave the same survivors at both levels (record 06). The slice's #4 (bit 13 of the
  chroma release target) is caught by the long slice run, which sign-off does not run. Five of the
  reasons (slice #0, #93, #101, #102 and top #109) rest on reading the design and short trial
  runs, not on a proof, and their hold at 4 taps rests on reading too.
- Sign-off's `rtl` check leaves 54 of the 2-tap slice's 16,127 compare points and 90 of the 4-tap
  slice's 18,249 to 20,000 random cycles rather than a proof: registers behind multipliers and
  sums, mostly product bits of the vertical filters and gamma. The project's own equivalence run
  proved the final netlists of both slices equal to the RTL with `scan_en` at 0 (record 07).
- The slice bench of sign-off compares only the first lines of a 480i field. Whole frames are
  compared by the top's long run and by the slice's long and wrap runs, which `make signoff` runs
  outside `signoff run`.
- The long runs (`make long-top`, `make long-slice`) use an ideal source and sink; the wrap runs
  use the short benches' gaps and stalls. Each wrap run uses one seed, and the run from reset
  (`make wrap-slice-full`, about 50 minutes) is not part of `make signoff`, which runs the case from
  preloaded counters.
- Comparing the chroma count without its modulus in the chroma room check is caught by the wrap
  run at 4 taps, not at 2 taps, where no run of whole frames can show it (record 07).
- The top bench's long run uses 3,645,240 of its budget of 3,648,800 clocks, so a change that
  slows a frame by more than about one and a half lines fails it.
- The design rule decks ran without the density rules, since the block carries no metal fill.
- Capture with `test_mode` high and `scan_en` low is not a timed mode of its own.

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
| `make test` | the test command of the continuous integration (14 checks, 13 minutes on a clean clone of commit `af76ad7` with an empty home folder): model check, slice bench, lock, design and bench sign-off of both 4-tap levels, latency probe, four-state reset check, slice flow to placement with its checks and equivalence, early sign-off of both levels, function sign-off of both levels with coverage and mutants, bad cases |
| `make signoff` | the 2-tap configuration: rebuilds both levels to GDS, builds the hand-off views, runs `signoff run` on the slice and then the top, and the project's own checks: flat timing, scan flush, four-state reset, hold-buffer area, bus plan, latency, floorplan, port groups, long runs, the wrap run from preloaded counters |
| `make signoff-4tap` | the same for the 4-tap derivative; `SIGNOFF_FLAGS=--release` holds both sign-off runs to the release bars |
| `make handoff` | builds the hand-off views of both levels into `build/handoff`: GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of both modes, and a manifest with checksums and the commit; `CONFIG=4tap` writes the derivative's into `build/handoff_4tap`, and `make handoff-all` both |
| `make bench-slice`, `make bench-top` | the testbenches outside sign-off, at 2 taps or with `CONFIG=4tap` at 4 |
| `make long-top`, `make long-slice` | the long bench runs, two whole frames of the top and 34 frames of a slice, with their bad cases |
| `make wrap-slice` | the slice across the 16-bit wraps of its sequence counts from preloaded counters, about 1.5 minutes, with its two bad cases |
| `make wrap-slice-full` | the slice from reset through every wrap, 273 frames with no register forced, about 50 minutes, after a plan cut to two frames has failed the wrap check |
| `make flat-ports` | the worst flat slack through each slice port group |

Every target takes `CONFIG=2tap` (the default, releases 1.0 and 1.2) or `CONFIG=4tap`, which selects the
configuration package, the flow's settings in `flow/config`, the sign-off configurations and
build folders with the suffix `_4tap`.

`build/` holds every product. It is never committed, and every result rebuilds from the committed
files.
