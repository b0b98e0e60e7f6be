# Arvensis-VPP

Arvensis-VPP is a four-head video post-processor for a video-wall SoC in IHP SG13G2 at 108 MHz.
Each head deblocks, deinterlaces, scales and colour-converts a 720x480 or 720x576 stream to
1280x720p60 RGB with programmable gamma. The block is four copies of one hardened slice,
`vpp_slice`, in a row, and a top, `arvensis_vpp`, with the ingress port, four input FIFOs, the APB3
registers, line lock and the egress ports.

![Routed top](runs/pictures/arvensis_vpp.png)

The pictures in `runs/pictures` show the layouts of commit `f59683f` (release 1.5 in work). The
block comes in two configurations of the same RTL, ports, clocks and modes. The default builds the
slice with 2 scaler taps, the setting nearest the planned size. The 4-tap derivative has the levels
`vpp_slice_4tap` and `arvensis_vpp_4tap`, and `make CONFIG=4tap` selects it. Release 1.4, tag
`v1.4`, is the latest release. Release 1.5, in work on `main`, is a new base revision of both
levels: a memory BIST for all 20 SRAMs, spare-cell groups at both levels, and the clock gates' test
enable from `scan_en` in the RTL. The [release notes](doc/release_notes.rst) give every release.

## Targets and results

Figures of release 1.5 at commits `7d1db31` and `bc34ac1` (layouts equal to those of `f59683f`),
from the slices' whole `signoff run` (SIGNOFF PASS, 30 and 29 checks) and the 2-tap top's (SIGNOFF
PASS, 31 checks), from the 4-tap top's sign-off run of the figure checks with `--record` where a row
says `--only`, and from the own checks of `make signoff` (run record 10,
`runs/own-checks-1.5-rerun.txt`). Release 1.4's figure follows in brackets where it moved.

| target (requirements) | limit | 2-tap slice | 2-tap top, and flat | 4-tap slice | 4-tap top, and flat |
|---|---|---|---|---|---|
| setup at slow 1.08 V 125 C, `clk` | 108 MHz, 280 ps uncertainty, 5% OCV | +0.738 ns (+0.634) | +0.926 ns (+1.537), flat +0.727 | +0.670 ns (+0.590) | +1.149 ns `--only` (+1.289), flat +0.681 |
| hold at fast and slow | 50 ps uncertainty | +0.102 ns | +0.082 ns, flat +0.046 ns (egress ports; +0.133) | +0.102 ns | +0.035 ns `--only` (+0.098; FIFO 0 data input), flat +0.051 ns |
| scan shift and capture, 25 MHz, setup / hold | met | +17.23 / +0.102 ns | flat +3.491 / +0.046 ns | +16.91 / +0.102 ns | flat +4.185 / +0.051 ns |
| `scan_en` to every test enable, flat, functional / capture | timed | n/a | +1.228 / +0.116, +14.469 / +0.116 ns | n/a | +1.372 / +0.177, +14.192 / +0.177 ns |
| clock insertion delay, skew over both levels | at most 5.1 ns, 0.8 ns | 1.69 ns, 0.13 ns | flat 3.93 ns, 0.38 ns | 1.86 ns, 0.17 ns | flat 4.13 ns, 0.38 ns |
| registers on either side of a hop | within 0.2 ns | n/a | 0.171 ns worst, flat (0.173) | n/a | 0.179 ns worst, flat (0.117) |
| hold buffers | under 10% of cell area | 0.39% | 1.72% of the top's own cells, 0.48% with the slices | 0.31% | 1.76%, 0.39% with the slices |
| outline, channels | release 1.0's, slice core 1:2 at 52%, 40 um channels | unchanged: 3.203 mm2 die, utilization 52.4% (51.7%) | unchanged: 15.572 mm2, 40 um channels | unchanged: 3.417 mm2, 52.4% (51.8%) | unchanged: 16.502 mm2, 40 um channels |
| cells without buffers and ties, and spares | ceiling 38,000 a slice, 18,000 top | 29,214 (28,764), spares 510 | 5,712 of its own with buffers (4,694), spares 459 | 36,148 (35,567), spares 510; 36,598 in all | 5,695 (4,686), spares 459 |
| memory test, each of 20 SRAMs | March C-, solid and checkerboard, at speed | 20,484 clocks; a planted fault sets its own macro's flag alone | FIFOs 5,124 clocks; read gate held shut fails the BIST on the final netlists | the same | the same |
| scan capture, gate enable stuck at 0 | every gate a tester sees | 59 of 63 (54 of 58), the 4 read gates left to the BIST | 31 of 35 (24 of 28) | 59 of 63 (54 of 58) | 31 of 35 (24 of 28) |
| power, workload bench, typical corner | goals of release 1.3 | 11.07 mW (10.88) | 52.79 mW (52.10), own logic 7.67 mW | 14.36 mW (14.19) | 66.10 mW `--only` (65.27), own logic 7.88 mW |
| static IR drop | 1.5% a level | 0.064% (0.043%) | 0.088% (0.112%), estimate | 0.072% (0.058%) | release run |
| DRC and LVS | clean | clean (whole run) | clean (whole run) | clean (whole run) | release run |
| bench coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.5% / 94.8%, 28 of 30 and 18 of 20 | 99.4% / 93.4%, 27 of 30 and 20 of 20 | 99.8% / 94.9%, 28 of 30 and 18 of 20 | release run |
| line time, head alignment, latencies | 1,600 clocks, 0, 5 cycles | 1,408 | 1,415, 0; 4 and 4 cycles | 1,408 | 1,415, 0; 4 and 4 cycles |

## Status

Release 1.4 is closed in both configurations (tag `v1.4`, run record 09). Release 1.5 is open: the
BIST, its registers, the spares, the trial ECO and their tests are in, and `runs/signoff.csv` holds
release 1.5's figures. What has run:

- The whole `signoff run` of both slices and of the 2-tap top gave SIGNOFF PASS, the top's with
  `record` within 2% ([excerpt](runs/arvensis_vpp-signoff-1.5-dev.txt)). The 4-tap top's figures
  come from `signoff run --only` of the figure checks with `--record`; its whole run was not made.
  A first whole run of the 2-tap top found the bench's `mbist_refused` failing on the netlists
  through a simulation fault in the bench's drive of the ingress inputs, fixed in the bench at
  `7d1db31` (record 10).
- Every own check of `make signoff-4tap` but the power breakdown passed (20 of 20), and the 2-tap
  flat timing, floorplan and hold-buffer checks. The read-gate runs passed on the final netlists
  of both configurations (`make mbist-gates-final`), which closes design review R5-2.
- The trial ECO wired a spare NAND2 and a spare flop into the routed 2-tap slice by metal alone and
  passed `frozen`, DRC and LVS ([excerpt](runs/spare-trial-1.5.txt)).
- Not yet made: the 4-tap top's whole sign-off run, the release runs `make signoff` and `make
  signoff-4tap` with `--release`, the power breakdown, the release's hand-off (`make handoff-all`
  ran on these layouts), new pictures and the tag `v1.5`.
- `.ci/run` on a clean clone of `ca1c522` passed 18 of 18 checks in 16 minutes
  ([excerpt](runs/ci-1.5-dev.txt)).

These points remain open:

- 1,104 functional inputs of the memory collars' multiplexers, and the logic whose only load they
  are, are tested neither by scan nor by the BIST (specification, section Memory test).
- The thinnest hold margins moved: +35 ps at the 4-tap top, from the ingress data register to FIFO
  0's data input at the fast corner, and +46 ps at the 2-tap egress ports in flat timing. All
  registers of the 4-tap hop from the top to `u_slice3` spread 0.202 ns together, though each
  net's pair is within 0.179 ns. The tops' IR drop is an estimate.
- Mutants that no bench can reach survive, each with its reason in records 02, 08 and 09.
- Whole frames are compared only by the long and wrap runs outside `signoff run`, with an ideal
  source and sink and one seed each. The design rule decks ran without the density rules, since
  the block carries no metal fill.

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
| [runs/README.rst](runs/README.rst), [runs/records](runs/records) | the table of runs, and the records of the runs that decided something (record 01 to 10) |
| [tools/README.rst](tools/README.rst) | the synthesis, layout, simulation and equivalence tools, their versions and steps |

## Building and testing

You need the IHP SG13G2 PDK at `$PDK_ROOT`, OpenROAD-flow-scripts at `$FLOW_HOME` (for the
platform's technology files), Yosys, Verilator, OpenROAD, KLayout, the installed sign-off command
`signoff` and the four tools that [tools/README.rst](tools/README.rst) lists.

| command | what it does |
|---|---|
| `make test` | the test command of the continuous integration (18 checks in four lanes, 935 s on a clean clone of commit `ca1c522` with an empty home folder): model check, slice bench, lock, design and bench sign-off of both 4-tap levels, latency probe, four-state reset check, slice flow to placement with its checks and equivalence, early and function sign-off of both levels, the final layouts of the 2-tap configuration with the memory test runs and the scan capture test, bad cases |
| `make signoff`, `make signoff-4tap` | build the 2-tap or 4-tap layouts from whatever the build folder holds, write the hand-off views, run `signoff run` on the slice and then the top, and the own checks (flat timing, scan flush, scan capture, four-state reset, hold-buffer area, bus plan, latency, floorplan and spare checks, port groups, long runs, wrap run, final-netlist equivalence with its bad case, memory test runs, power breakdown). `SIGNOFF_FLAGS=--release` holds both sign-off runs to the release bars. Release 1.4's ECO targets build from its tag |
| `make handoff` | the hand-off views in `build/handoff` (`build/handoff_4tap` with `CONFIG=4tap`, both with `make handoff-all`): GDS, LEF, Liberty at three corners, netlist, SPEF, SDC of the functional, shift and capture modes, and a manifest with checksums and the commit |
| `make bench-slice`, `make bench-top`, `make latency`, `make flat-ports` | the testbenches and the latency probe outside sign-off, and the worst flat slack through each slice port group |
| `make power-breakdown`, `make vpp_slice-equiv-release`, `make vpp_slice-equiv-survivors` | the power of each level by unit with the clock-gating coverage; the proof that the synthesized slice equals release 1.2's RTL (`arvensis_vpp-equiv-release` for the top); and the proof that each gate-masked mutation survivor differs from the design only in test mode |
| `make mbist`, `make scan-capture`, `make vpp_slice-spare-trial` | the memory test runs (planted stuck bits and address faults in each macro kind's model, and read gates held shut in the synthesized netlists, and in the final ones with `make mbist-gates-final`), each with its bad cases; the scan capture test of both levels; the trial ECO that wires two spares of the routed 2-tap slice by metal only (`-signoff` and `-cases` for its sign-off and bad cases) |
| `make long-top`, `make long-slice`, `make wrap-slice`, `make wrap-slice-full` | the long runs (two whole frames of the top, 34 frames of a slice), and the slice across the 16-bit wraps of its sequence counts from preloaded counters (about 1.5 minutes) or from reset (273 frames, about 50 minutes), each with its bad cases |

Every target takes `CONFIG=2tap` (the default) or `CONFIG=4tap`, which selects the configuration
package, the flow's settings in `flow/config`, the sign-off configurations and the build folders
with the suffix `_4tap`. `build/` holds every product. It is never committed, and every result
rebuilds from the committed files.
