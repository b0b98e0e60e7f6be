# Arvensis-VPP

Arvensis-VPP is a four-head video post-processor for a video-wall SoC in IHP SG13G2 at 108 MHz.
Each head deblocks, deinterlaces, scales and colour-converts a 720x480 or 720x576 stream to
1280x720p60 RGB with programmable gamma. The block is four copies of one hardened slice,
`vpp_slice`, in a row, and a top, `arvensis_vpp`, with the ingress port, four input FIFOs, the APB3
registers, line lock and the egress ports.

![Routed top](runs/pictures/arvensis_vpp.png)

## Targets and results

Measured on the final layouts. The slice figures come from its whole sign-off run at commit
`9ff1be1` (SIGNOFF PASS, excerpt in [runs/vpp_slice-signoff.txt](runs/vpp_slice-signoff.txt)). The
top's come from its whole sign-off run and from the flat timing of both levels at commit `031df8d`,
whose layouts are rebuilt byte for byte by the later commits
([runs/README.rst](runs/README.rst), records 03 and 04).

| target (requirements) | limit | slice | top, and flat over both levels |
|---|---|---|---|
| core clock `clk`, setup at slow 1.08 V 125 C | 108 MHz, 280 ps uncertainty, 5% OCV | +0.419 ns | +1.167 ns, flat +0.620 ns |
| hold at fast and slow | 50 ps uncertainty | +0.068 ns | +0.055 ns, flat +0.008 ns |
| scan shift mode, 25 MHz | setup and hold met | +16.66 / +0.068 ns | +2.73 / +0.055 ns, flat +2.835 / +0.008 ns |
| APB `pclk` | 50 MHz, asynchronous | n/a | met, crossings bounded at 9.259 ns |
| clock insertion delay | at most 5.1 ns | 1.82 ns | 3.96 ns flat |
| clock skew over both levels | at most 0.8 ns | 0.12 ns | 0.26 ns flat |
| registers on either side of a hop | within 0.2 ns | n/a | 0.11 ns worst, flat |
| hold buffers | under 10% of cell area | 0.37% | 0.49% with the four slices |
| outline | slice core 1:2 at 52%, 5 um die margin | core 1257.12 x 2517.48 um (3.165 mm2) at 52.0%, die 1267.12 x 2527.48 um (3.203 mm2) | die 5350.08 x 2910.60 um (15.572 mm2) |
| channels between slices | at most 40 um | n/a | 40 um, east margin 120 um |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 | Metal2 to Metal5 |
| static IR drop | 1.5% a level, 3% in all | 0.06% | 0.12% (estimate: the slices' power from their views) |
| FIFO read to slice input, slice output to port | at most 5 cycles, equal for all heads | n/a | 4 and 4 cycles on every head (`make latency`) |
| line time (`FIGURE line_clocks`) | at most 1,600 clocks | 1,408 | 1,415 |
| head alignment (`FIGURE head_skew`) | 0 | n/a | 0 |
| cells | plan 19,000 a slice, 9,000 at the top | 28,549 (2 scaler taps) | 4,663 of its own |
| DRC and LVS | clean | clean | LVS clean, DRC in the run below |
| bench coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 99.7% / 99.2%, 27 of 30 and 17 of 20 | top bench 26 of 30 and 15 of 20 |

## Status

Both levels are signed off. `signoff run` ends in SIGNOFF PASS on `vpp_slice` (29 checks, commit
`9ff1be1`) and on `arvensis_vpp` (30 checks, commit `a6fe969`, with the slice's pass found by its
`levels` check), and every own check of `make signoff` passes
([runs/own-checks.txt](runs/own-checks.txt), commit `3d5faa9`). One later `make signoff` at commit
`2c995da` gave SIGNOFF PASS on both levels again, with the record checks matching
`runs/signoff.csv`, and passed every own check ([runs/make-signoff.txt](runs/make-signoff.txt)).
Its hand-off step collided with a second `make handoff` started by hand and passed when run alone.
`signoff/pending` lists nothing.
The RTL is frozen: the slice outline was fixed from the first routed slice, and after freeze an RTL
change needs a reason from a report, a review or a failing test.

What these results leave open:

- The thinnest margin is flat hold at the fast corner, +8 ps at the egress ports. Sign-off of the
  top alone, which times the slices by their views, reads +55 ps.
- The top's IR drop is an estimate, because the slices' power comes from their timing views. Each
  slice's own drop (0.06%) is measured on its layout.
- The benches simulate the first lines of a frame and, in two runs, a frame end and a second frame.
  The 750-line wrap of the line counter at the top and sequence numbers past 8,192 lines are not
  simulated.
- Seven mutants survive that no bench can reach, each with its reason in record 02.
- The slice is built with 2 scaler taps. The 4-tap build passes the slice bench but has not been
  taken through layout.
- The top's decks ran the kit's main rules. The extra rules ran on each slice's layout.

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
| `make test` | the test command of the continuous integration (23 minutes on a clean clone here, 14 checks): model check, slice benches, latency probe, four-state reset check, slice flow to placement with its checks and equivalence, early sign-off of both levels, function sign-off of both levels with coverage and mutants, bad cases |
| `make signoff` | rebuilds both levels to GDS, runs `signoff run` on the slice and then the top, and the project's own checks: flat timing, scan flush, four-state reset, hold-buffer area, bus plan, latency, floorplan |
| `make handoff` | builds the hand-off views (GDS, LEF, Liberty for three corners, netlist, SPEF, SDC) of both levels into `build/handoff` |
| `make bench-slice`, `make bench-top` | the testbenches outside sign-off |

`build/` holds every product. It is never committed, and every result rebuilds from the committed
files.
