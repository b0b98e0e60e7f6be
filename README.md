# Arvensis-VPP

Arvensis-VPP is a four-head video post-processor for a video-wall SoC in IHP SG13G2 at 108 MHz.
Each head deblocks, deinterlaces, scales and colour-converts a 720x480 or 720x576 stream to
1280x720p60 RGB with programmable gamma. The block is four copies of one hardened slice,
`vpp_slice`, in a row, and a top, `arvensis_vpp`, with the ingress port, four input FIFOs, the APB3
registers, line lock and the egress ports.

![Routed top](runs/pictures/arvensis_vpp.png)

The pictures in `runs/pictures` show the slices of commit `f59683f` and the tops of commit `3b1687a`
(release 1.5 in work). The block comes in two configurations of the same RTL, ports, clocks and
modes. The default builds the slice with 2 scaler taps, the setting nearest the planned size. The
4-tap derivative has the levels `vpp_slice_4tap` and `arvensis_vpp_4tap`, and `make CONFIG=4tap`
selects it. Release 1.4, tag `v1.4`, is the latest release. Release 1.5, in work on `main`, is a new
base revision of both levels: a memory BIST for all 20 SRAMs, spare-cell groups at both levels, and
the clock gates' test enable from `scan_en` in the RTL. The [release notes](doc/release_notes.rst)
give every release.

## Targets and results

Figures of release 1.5 with the top's reset mends (run record 11). The slices' layouts are those of
`f59683f` and their columns come from record 10's runs, repeated with the same figures in whole
runs started at `77dfd6d` and `7e62a2f` (SIGNOFF PASS, 30 checks each). The top columns come from
the tops' whole `signoff run`s with `--record` on the tops laid out at `3b1687a`, the 2-tap one
started at `8342cd2` and the 4-tap one at `e862d33` (SIGNOFF PASS, 30 checks each), and the flat
figures of both tops from the own checks of `make signoff` started at `3b1687a`
(`runs/own-checks-reset-fix.txt`). Release 1.4's figure follows in brackets where it moved.

| target (requirements) | limit | 2-tap slice | 2-tap top, and flat | 4-tap slice | 4-tap top, and flat |
|---|---|---|---|---|---|
| setup at slow 1.08 V 125 C, `clk` | 108 MHz, 280 ps uncertainty, 5% OCV | +0.738 ns (+0.634) | +0.808 ns (+1.537), flat +0.727 | +0.670 ns (+0.590) | +0.772 ns (+1.289), flat +0.681 |
| hold at fast and slow | 50 ps uncertainty | +0.102 ns | +0.071 ns, flat +0.059 ns (egress ports; +0.133) | +0.102 ns | +0.084 ns (+0.098), flat +0.069 ns (ingress ports) |
| scan shift and capture, 25 MHz, setup / hold | met | +17.23 / +0.102 ns | flat +3.997 / +0.059 ns | +16.91 / +0.102 ns | flat +3.713 / +0.069 ns |
| `scan_en` to every test enable, flat, functional / capture | timed | n/a | +0.967 / +0.146, +14.226 / +0.146 ns | n/a | +1.069 / +0.074, +14.356 / +0.074 ns |
| clock insertion delay, skew over both levels | at most 5.1 ns, 0.8 ns | 1.69 ns, 0.13 ns | flat 3.88 ns, 0.33 ns | 1.86 ns, 0.17 ns | flat 4.16 ns, 0.35 ns |
| registers on either side of a hop | within 0.2 ns | n/a | 0.120 ns worst, flat (0.173) | n/a | 0.122 ns worst, flat (0.117) |
| hold buffers | under 10% of cell area | 0.39% | 2.21% of the top's own cells, 0.52% with the slices | 0.31% | 2.25%, 0.43% with the slices |
| outline, channels | release 1.0's, slice core 1:2 at 52%, 40 um channels | unchanged: 3.203 mm2 die, utilization 52.4% (51.7%) | unchanged: 15.572 mm2, 40 um channels | unchanged: 3.417 mm2, 52.4% (51.8%) | unchanged: 16.502 mm2, 40 um channels |
| cells without buffers and ties, and spares | ceiling 38,000 a slice, 18,000 top | 29,214 (28,764), spares 510 | 5,712 of its own with buffers (4,694), spares 459 | 36,148 (35,567), spares 510; 36,598 in all | 5,713 of its own with buffers (4,686), spares 459 |
| memory test, each of 20 SRAMs | March C-, solid and checkerboard, at speed | 20,484 clocks; a planted fault sets its own macro's flag alone | FIFOs 5,124 clocks; read gate held shut fails the BIST on the final netlists | the same | the same |
| scan capture, gate enable stuck at 0 | every gate a tester sees | 59 of 63 (54 of 58), the 4 read gates left to the BIST | 31 of 35 (24 of 28) | 59 of 63 (54 of 58) | 31 of 35 (24 of 28) |
| power, workload bench, typical corner | goals of release 1.3 | 11.07 mW (10.88) | 53.34 mW (52.10), own logic 8.23 mW | 14.36 mW (14.19) | 66.11 mW (65.27), own logic 7.88 mW |
| static IR drop | 1.5% a level | 0.064% (0.043%) | 0.091% (0.112%), estimate | 0.072% (0.058%) | 0.097% (0.074%), estimate |
| DRC and LVS | clean | clean (whole run) | clean (whole run) | clean (whole run) | clean (whole run) |
| bench coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.5% / 94.8%, 28 of 30 and 18 of 20 | 99.4% / 93.5%, 27 of 30 and 20 of 20 | 99.8% / 94.9%, 28 of 30 and 18 of 20 | 99.7% / 93.6%, 27 of 30 and 20 of 20 |
| line time, head alignment, latencies | 1,600 clocks, 0, 5 cycles | 1,408 | 1,415, 0; 4 and 4 cycles | 1,408 | 1,415, 0; 4 and 4 cycles |

## Status

Release 1.4 is closed in both configurations (tag `v1.4`, run record 09). Release 1.5 is open: the
BIST, its registers, the spares, the trial ECO and their tests are in (record 10). Two reset faults
of the top are mended in its RTL at `9a819c1` (record 11): a head or memory test write cut by a
short `rst_n` pulse could end with `pslverr` and still be performed, and the memory test registers'
clock gates were shut while `rst_n` was low. The top bench's runs `reset_cut` and `power_up` fail
on the RTL before the mends and pass after them. Both tops were laid out again. What has run on
these layouts:

- The whole `signoff run` of each of the four levels gave SIGNOFF PASS with 30 checks, the tops'
  with `--record` ([excerpt](runs/arvensis_vpp-signoff-reset-fix.txt)): the slices' unchanged
  layouts in runs started at `77dfd6d` and `7e62a2f`, then the 2-tap top's at `8342cd2` and the
  4-tap top's at `e862d33`, each after its slice's in the same build folder.
- Every own check of `make signoff` but the two sign-off runs passed in both configurations, 21 of
  21 each with the bench bad cases, and the power breakdown at both tap counts
  ([excerpt](runs/own-checks-reset-fix.txt)).
- `.ci/run` on clean clones of `7e62a2f`, `8c2a052` and `e862d33` passed 18 of 18 checks in 27,
  22 and 21 minutes, beside sign-off runs, and of `84d7575` in 19 minutes alone.
- Not made: the release runs with `--release`, the release's hand-off and the tag `v1.5`.
- Release 1.4's ECO scripts and patch (`eco/`, `flow/eco`, the `*-eco` sign-off configurations),
  which the new base no longer needs, stay in the tree outside `make signoff` and CI, and run at
  the tag `v1.4` (commit `e391109`). The trial ECO of the spares runs on the 2-tap slice of
  `f59683f` ([excerpt](runs/spare-trial-1.5.txt)).

These points remain open:

- 1,104 functional inputs of the memory collars' multiplexers, and the logic whose only load they
  are, are tested neither by scan nor by the BIST (specification, section Memory test).
- The bridge relies on `pclk` being the slower clock (specification, section Configuration
  bridge). The thinnest flat hold is +59 ps at the 2-tap egress ports, and the top's own logic
  drew 8.23 mW at 2 taps, 0.56 mW more than before the mend and within its goal of 9.30 mW (7.88
  mW at 4 taps, as before, goal 9.28 mW). The tops' IR drop is an estimate.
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
| [runs/README.rst](runs/README.rst), [runs/records](runs/records) | the table of runs, and the records of the runs that decided something (record 01 to 11) |
| [tools/README.rst](tools/README.rst) | the synthesis, layout, simulation and equivalence tools, their versions and steps |

## Building and testing

You need the IHP SG13G2 PDK at `$PDK_ROOT`, OpenROAD-flow-scripts at `$FLOW_HOME` (for the
platform's technology files), Yosys, Verilator, OpenROAD, KLayout, the installed sign-off command
`signoff` and the four tools that [tools/README.rst](tools/README.rst) lists.

| command | what it does |
|---|---|
| `make test` | the test command of the continuous integration (18 checks in four lanes, 19 minutes on a clean clone of commit `84d7575` with an empty home folder): model check, slice bench, lock, design and bench sign-off of both 4-tap levels, latency probe, four-state reset check, slice flow to placement with its checks and equivalence, early and function sign-off of both levels, the final layouts of the 2-tap configuration with the memory test runs and the scan capture test, bad cases |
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
