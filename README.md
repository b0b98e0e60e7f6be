# Arvensis-VPP

Arvensis-VPP is a four-head video post-processor for a video-wall SoC in IHP SG13G2 at 108 MHz.
Each head deblocks, deinterlaces, scales and colour-converts a 720x480 or 720x576 stream to
1280x720p60 RGB with programmable gamma. The block is four copies of one hardened slice,
`vpp_slice`, in a row, and a top, `arvensis_vpp`, with the ingress port, four input FIFOs, the APB3
registers, line lock and the egress ports.

![Routed top](runs/pictures/arvensis_vpp.png)

The pictures in `runs/pictures` show the layouts of commit `f59683f` (release 1.5 in work).

The block comes in two configurations of the same RTL, ports, clocks and modes. The default builds
the slice with 2 scaler taps, the setting nearest the planned size. The 4-tap derivative has the
levels `vpp_slice_4tap` and `arvensis_vpp_4tap`, and `make CONFIG=4tap` selects it. Release 1.4 is
the latest release: a metal-only ECO of release 1.3's layouts that takes every clock gate's test
enable from `scan_en`; its tag `v1.4` rebuilds it. Release 1.5, in work on `main`, is a new base
revision of both levels: a memory BIST for all 20 SRAMs, spare-cell groups at both levels, and the
test enable from `scan_en` in the RTL. The releases and what each changed are in the
[release notes](doc/release_notes.rst).

## Targets and results

The table gives the figures of release 1.4, the annotated tag `v1.4` on commit `e391109`. Each
column comes from the release run named in its first row, made from an empty build folder at that
commit, which rebuilds release 1.3's databases, applies the ECO and signs off the ECO levels, with
their own checks (excerpts in [runs/](runs/), run record 09). Flat figures cover both levels.

| target (requirements) | limit | 2-tap slice | 2-tap top, and flat | 4-tap slice | 4-tap top, and flat |
|---|---|---|---|---|---|
| release run, commit | | `make signoff`, `e391109` | `make signoff`, `e391109` | `make signoff-4tap`, `e391109` | `make signoff-4tap`, `e391109` |
| core clock `clk`, setup at slow 1.08 V 125 C | 108 MHz, 280 ps uncertainty, 5% OCV | +0.634 ns | +1.537 ns, flat +0.638 ns | +0.590 ns | +1.289 ns, flat +0.576 ns |
| hold at fast and slow | 50 ps uncertainty | +0.096 ns | +0.100 ns, flat +0.052 ns | +0.082 ns | +0.098 ns, flat +0.062 ns |
| scan shift and capture, 25 MHz, setup / hold | met | +17.04 / +0.096 ns | +2.41 / +0.100 ns, flat +2.556 / +0.052 ns | +16.93 / +0.082 ns | +4.74 / +0.098 ns, flat +4.130 / +0.062 ns |
| `scan_en` to every scan and gate test enable, functional / capture, setup / hold | timed | n/a | flat +1.773 / +0.065, +14.647 / +0.065 ns | n/a | flat +1.470 / +0.142, +14.389 / +0.142 ns |
| APB `pclk` | 50 MHz, asynchronous | n/a | met, crossings bounded at 9.259 ns | n/a | met, crossings bounded at 9.259 ns |
| clock insertion delay, skew over both levels | at most 5.1 ns, 0.8 ns | 1.82 ns, 0.23 ns | 4.01 ns, 0.35 ns flat | 1.72 ns, 0.19 ns | 3.92 ns, 0.31 ns flat |
| registers on either side of a hop | within 0.2 ns | n/a | 0.173 ns worst, flat | n/a | 0.117 ns worst, flat |
| hold buffers | under 10% of cell area | 0.77% | 3.85% of the top's own cells, 0.96% with the slices | 0.51% | 2.89% of the top's own cells, 0.63% with the slices |
| outline | slice core 1:2 at 52%, 5 um die margin | core 1257.12 x 2517.48 um, die 1267.12 x 2527.48 um (3.203 mm2) | die 5350.08 x 2910.60 um (15.572 mm2) | core 1299.36 x 2596.86 um, die 1309.64 x 2609.42 um (3.417 mm2) | die 5519.04 x 2989.98 um (16.502 mm2) |
| channels between slices | at most 40 um | n/a | 40.00 um between the dies, west margin 40.00 um, east margin 121.60 um | n/a | 40.00 um between the dies, west margin 40.00 um, east margin 120.48 um |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 | Metal2 to Metal5 | Metal2 to Metal5 | Metal2 to Metal5 |
| ECO against release 1.3 (`frozen`) | goals: no cell added, removed, moved or resized, 2 nets rerouted | 0, 0, 0, 0, 2; Metal1 to Metal3, Via1 and Via2 changed | 0, 0, 0, 0, 2; the same masks | 0, 0, 0, 0, 2; the same masks | 0, 0, 0, 0, 2; the same masks |
| scan capture with each gate enable stuck at 0 | R4-1: every one detected | 54 of 58 (1.3: 0), 4 read gates untestable | 24 of 28 (1.3: 0), 4 read gates untestable | 54 of 58 (1.3: 0) | 24 of 28 (1.3: 0) |
| static IR drop | 1.5% a level, 3% in all | 0.043% | 0.112% (estimate) | 0.058% | 0.074% (estimate) |
| power, workload bench, typical corner | goals of release 1.3: slice 10% under release 1.2, top's own logic not above it | 10.88 mW (goal 24.49, release 1.2 27.21) | 52.10 mW, own logic 7.77 mW (goal 9.30) | 14.19 mW (goal 29.14, release 1.2 32.38) | 65.27 mW, own logic 7.71 mW (goal 9.28) |
| clock gating | none set | 3,999 of 4,900 flip-flops behind 58 gates | 916 of 1,322 of its own behind 28 gates | 4,445 of 5,609 behind 58 gates | 916 of 1,322 behind 28 gates |
| FIFO read to slice input, slice output to port | at most 5 cycles, equal for all heads | n/a | 4 and 4 cycles on every head | n/a | 4 and 4 cycles on every head |
| line time (`FIGURE line_clocks`), head alignment (`FIGURE head_skew`) | at most 1,600 clocks, 0 | 1,408 | 1,415, 0 | 1,408 | 1,415, 0 |
| cells, without buffers and ties, in release 1.3's netlists, which the ECO keeps | 19,000 planned a slice, about 28,300 corrected (record 01), ceiling 38,000. 9,000 planned at the top, ceiling 18,000 | 28,764 (30,713 with buffers) | 4,694 of its own, with buffers | 35,567 (37,701 with buffers) | 4,686 of its own, with buffers |
| DRC and LVS | clean | DRC clean on the 590 main rules, as for any release over 10,000 cells, and LVS clean | DRC clean on 862 rules of the main and extra decks, the slices checked in their own run, and LVS clean | DRC clean on the 590 main rules, and LVS clean | DRC clean on 862 rules, the slices checked in their own run, and LVS clean |
| bench coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 99.7% / 94.6%, 28 of 30 and 18 of 20 | 99.5% / 92.9%, 27 of 30 and 19 of 20 | 100.0% / 94.7%, 28 of 30 and 18 of 20 | 99.8% / 93.0%, 27 of 30 and 20 of 20 |

## Status

Release 1.4 is closed in both configurations: both release runs at `e391109` gave SIGNOFF PASS
with `--release` at both ECO levels and passed every own check.

Release 1.5 is open. On `main` the BIST, its registers, the spare cells, the trial ECO and their
tests are in, and `make test` passed on a clean clone of `f59683f`. What is run and what is not:

- At commit `f59683f`, from an empty build folder, both configurations' layouts rebuilt with the
  memory test and the spares. The 2-tap slice's whole `signoff run` with `--record` gave SIGNOFF
  PASS (29 checks, [excerpt](runs/vpp_slice-signoff-1.5-dev.txt)): setup +0.738 ns, hold +0.102 ns,
  power 11.07 mW, 31,232 cells, BIST 20,484 clocks. Its figures renew the slice's rows of
  `runs/signoff.csv`. Every own check of `make signoff` at this commit passed
  ([list](runs/own-checks-1.5-dev.txt)), the memory test runs, scan capture and both levels'
  final-netlist proofs included, but the power breakdown, which needs the top's sign-off run. The
  2-tap top's sign-off and the 4-tap levels were not run to their end.
- Cell area grew from 5.972e5 to 6.171e5 um2 with the BIST and the spares.
- Not yet made: the whole `make signoff` and `make signoff-4tap` of release 1.5, the release runs
  with `--release`, the top's and the 4-tap levels' rows of `runs/signoff.csv`, run record 10 with
  the margins table, `make handoff-all` and the tag `v1.5`. The figures below are release 1.4's.

These points remain open:

- The 1,104 functional inputs of the memory collars' multiplexers, and the logic whose only load
  they are, are tested neither by scan nor by the BIST (specification, section Memory test).
  The 20 read gates of design review R5-2 are tested by the BIST (`make mbist`, its read-gate runs
  on the synthesized netlists); the run on the final netlists waits for the release runs.
- The thinnest hold margins of release 1.4 are in flat timing at the fast corner: +52 ps at the
  2-tap ingress ports and +62 ps at the 4-tap egress ports. A hop's registers differ by up to
  0.173 ns (0.2 ns allowed). Release 1.5's figures are not yet made. The top's IR drop is an
  estimate, because the slices' power comes from their timing views.
- Mutants that no bench can reach survive, each with its reason in records 02, 08 and 09, and
  sign-off's `rtl` check leaves some compare points of each slice to random cycles, where the
  project's own equivalence runs give proofs.
- Whole frames are compared only by the long and wrap runs outside `signoff run`, with an ideal
  source and sink and one seed each. The 2-tap wrap run can't show the chroma room check compared
  without its modulus (record 07). The design rule decks ran without the density rules, since the
  block carries no metal fill.

## Documents

| document | contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | the specification: algorithms, stream format, line stores, timing, floorplan, power |
| [doc/interface.rst](doc/interface.rst) | ports and registers of both levels, and the outcome where requests meet |
| [doc/bus_plan.rst](doc/bus_plan.rst) | width, layers, stations and cycles of every long bus |
| [doc/design_review.rst](doc/design_review.rst) | the review's failing cases, fixes and the runs that cover them |
| [doc/integration.rst](doc/integration.rst) | what chip integration needs: views, pins, power, clock, test |
| [doc/release_notes.rst](doc/release_notes.rst) | the releases, their commits and tags, what each changed and the runs behind it |
| [doc/change_note_1.4.rst](doc/change_note_1.4.rst) | release 1.4's ECO for chip integration: masks, nets, views and what to redo |
| [runs/README.rst](runs/README.rst), [runs/records](runs/records) | the table of runs, and the records of the runs that decided something (record 01 to 09) |
| [tools/README.rst](tools/README.rst) | the synthesis, layout, simulation and equivalence tools, their versions and steps |

## Building and testing

You need the IHP SG13G2 PDK at `$PDK_ROOT`, OpenROAD-flow-scripts at `$FLOW_HOME` (for the
platform's technology files), Yosys, Verilator, OpenROAD, KLayout, the installed sign-off command
`signoff` and the four tools that [tools/README.rst](tools/README.rst) lists.

| command | what it does |
|---|---|
| `make test` | the test command of the continuous integration (18 checks in four lanes, 981 s on a clean clone of commit `f59683f` with an empty home folder): model check, slice bench, lock, design and bench sign-off of both 4-tap levels, latency probe, four-state reset check, slice flow to placement with its checks and equivalence, early and function sign-off of both levels, the final layouts of the 2-tap configuration with the memory test runs and the scan capture test, bad cases |
| `make signoff`, `make signoff-4tap` | build the 2-tap or 4-tap layouts from whatever the build folder holds, write the hand-off views, run `signoff run` on the slice and then the top, and the own checks (flat timing, scan flush, scan capture, four-state reset, hold-buffer area, bus plan, latency, floorplan and spare checks, port groups, long runs, wrap run, final-netlist equivalence with its bad case, memory test runs, power breakdown). `SIGNOFF_FLAGS=--release` holds both sign-off runs to the release bars. Release 1.4's ECO targets build from its tag |
| `make handoff` | the hand-off views in `build/handoff` (`build/handoff_4tap` with `CONFIG=4tap`, both with `make handoff-all`): GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of the functional, shift and capture modes, and a manifest with checksums and the commit |
| `make bench-slice`, `make bench-top`, `make latency`, `make flat-ports` | the testbenches and the latency probe outside sign-off, and the worst flat slack through each slice port group |
| `make power-breakdown`, `make vpp_slice-equiv-release`, `make vpp_slice-equiv-survivors` | the power of each level by unit with the clock-gating coverage; the proof that the synthesized slice equals release 1.2's RTL (`arvensis_vpp-equiv-release` for the top); and the proof that each gate-masked mutation survivor differs from the design only in test mode |
| `make mbist`, `make scan-capture`, `make vpp_slice-spare-trial` | the memory test runs (planted stuck bits and address faults in each macro kind's model, and read gates stuck at 0 in the synthesized netlists), each with its bad cases; the scan capture test of both levels; the trial ECO that wires two spares of the routed 2-tap slice by metal only (`-signoff` and `-cases` for its sign-off and bad cases) |
| `make long-top`, `make long-slice`, `make wrap-slice`, `make wrap-slice-full` | the long runs (two whole frames of the top, 34 frames of a slice), and the slice across the 16-bit wraps of its sequence counts from preloaded counters (about 1.5 minutes) or from reset (273 frames, about 50 minutes), each with its bad cases |

Every target takes `CONFIG=2tap` (the default) or `CONFIG=4tap`, which selects the configuration
package, the flow's settings in `flow/config`, the sign-off configurations and the build folders
with the suffix `_4tap`. `build/` holds every product. It is never committed, and every result
rebuilds from the committed files.
