Release 1.2: slices placed by their dies, and the sequence wrap
================================================================

Release 1.2 re-issues the 2-tap top so that the plain channels between the slices are 40 um, and
runs the slice through the 16-bit wrap of its sequence counters at both tap counts. The 2-tap
slice, the derivative's layouts and the RTL are unchanged.

Cause
-----

The 2-tap slice's die starts 0.28 um east and 2.56 um north of its abstract's origin, because its
rows start on the site and row grid and the die lies 5 um around them. Release 1.0's top spaced the
abstracts 40 um apart, so the dies stood 40.28 um apart, over the requirements' 40 um (design
review R3-1). The slice's outline was fixed at RTL freeze and its layout is signed off, so the fix
is in the top.

Fix
---

The top floorplan now reads the slice's die from its final DEF and places every slice by its die:
the first die 40 um from the west edge, 40 um between the dies, and 40 um between the strip and
the dies. The top's die is still sized from the abstracts, so it keeps its 5350.08 x 2910.60 um.
The derivative's dies start at the origin, so its slices stay where they were, and its top was
rebuilt byte for byte (DEF ``dc1b3cdc7feb1458``, GDS ``5e46b5096a8f7d8c``, netlist and SPEF as in
``runs/handoff-4tap-manifest-1.2.txt``).

===============================  ========================  ========================
slice origin (um)                release 1.0               release 1.2
===============================  ========================  ========================
``u_slice0``                     40.00, 340.00             39.72, 337.44
``u_slice1``                     1347.40, 340.00           1346.84, 337.44
``u_slice2``                     2654.80, 340.00           2653.96, 337.44
``u_slice3``                     3962.20, 340.00           3961.08, 337.44
west margin to the first die     40.28                     40.00
channels between the dies        40.28                     40.00
strip to the dies                42.56                     40.00
east margin                      120.48                    121.60
===============================  ========================  ========================

``runs/pictures/arvensis_vpp-1.0.png`` is release 1.0's routed top, as ``make pictures`` made it
at commit ``1733534``, and ``runs/pictures/arvensis_vpp.png`` release 1.2's, made by ``make pictures``
at commit ``245d948``. At their scale of about 5.6 um a pixel the two look the same: the slices
moved by 0.28 um to 1.12 um west and 2.56 um south inside the same die, which the table above
gives in figures.

None of the slice pins lies on the top's routing tracks in either release, or in the derivative:
the slice's tracks start 0.76 um and 2.98 um from its origin on the 0.48 um and 0.42 um pitches,
and no slice origin puts them on the top's grid. ``tests/slice_pin_tracks.py`` counts every Metal3
and Metal4 pin of the four instances against the top's tracks. It gave 0 of 361 a slice on the
final DEF of release 1.0, of release 1.2 and of the derivative, so no pin had to be kept on its
track. Moved to 40.04, 340.16 um in a scratch copy of release 1.0's DEF, ``u_slice0`` counted 361
of 361. The router reaches the pins off the grid, as in release 1.0, and the routed top has no
router violations.

The top floorplan check now needs the slice's DEF and measures the west margin, the channels and
the channel to the strip against the dies, in both configurations. Its bad case
``floorplan_slice_dies_apart`` moves the slices back to release 1.0's spacing and fails on
40.28 um. The bus plan check accepts an east margin wider than the plan's 120 um, since a wider
margin only adds tracks.

Trunk ECO
---------

Both configurations now finish from the trunk ECO stage (``flow/arvensis_vpp/eco.tcl``), as the
derivative did in release 1.1. On the re-placed 2-tap top the routed trunk left the slices' registers
behind the top's, and the ECO added one delay buffer ahead of the top's tree. Its estimate on
placement wires gave -0.039 ns at the slow corner, and the routed buffer gave -0.067 ns, so the
slow offset ended larger than before while the fast one fell to -0.004 ns. Flat hold at the egress
ports is set by the trunk, because the egress budgets count from a slice register near the mean
of both levels (integration notes, Hold at the egress ports):

=================================  ==================  ==================  ==================
figure                             release 1.0         1.2, as routed      1.2, after ECO
=================================  ==================  ==================  ==================
trunk offset, slow / fast (ns)     +0.043 / +0.036     +0.056 / +0.047     -0.067 / -0.004
flat hold at the egress (ns)       +0.008              +0.004              +0.049
flat hold, worst port              ``eg1_data[15]``    ``eg0_data[28]``    ``eg0_data[28]``
flat setup, slow (ns)              +0.620              +0.620              +0.620
hop between levels, worst (ns)     0.101               0.101               0.155
top's own setup / hold (ns)        +1.167 / +0.055     n/a                 +1.304 / +0.069
=================================  ==================  ==================  ==================

The "as routed" column comes from a second build of the same commit that finished from the routes
(``TOP_FINISH_FROM=route``). The hop figure stays within the 0.2 ns allowed.

The whole sign-off of the new top (``signoff run signoff/arvensis_vpp.toml`` at commit
``4089169``, before the release run) gave SIGNOFF PASS with 31 checks, the record check within 2%
of release 1.0's row, DRC and LVS clean, IR drop 0.134% (estimate) and 118.95 mW.

Release runs
------------

Both release runs started from empty build folders at the release commit ``245d948``.
``make signoff SIGNOFF_FLAGS=--release`` ran the 2-tap configuration's 15 steps in 4,896 s
(``runs/make-signoff-1.2.txt``). In the derivative's build folder, ``make handoff CONFIG=4tap``
first built both levels and their views while the 2-tap run worked, and
``make signoff-4tap SIGNOFF_FLAGS=--release`` then ran its 15 steps there in 4,557 s, started after
the 2-tap run's sign-off of the top, so that one sign-off run ran at a time
(``runs/make-signoff-4tap-1.2.txt``). ``make handoff-all`` then ran in the 2-tap run's build
folder: it kept the 2-tap views and built the derivative's from nothing in 313 s, byte for byte
those of ``runs/handoff-4tap-manifest-1.2.txt``. Both manifests name the release commit in their first
line.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - step
     - 2 taps
     - 4 taps
   * - layouts
     - top DEF ``40fdaa89313ec504``, GDS ``ce223e6861a28da2``; slice and netlists as in record 05
     - byte for byte release 1.1's (record 06)
   * - hand-off views
     - 18, ``runs/handoff-manifest-1.2.txt``
     - 18, ``runs/handoff-4tap-manifest-1.2.txt``
   * - slice ``--release``
     - SIGNOFF PASS, 30 checks, the 590 main rules, record matched
     - SIGNOFF PASS, 30 checks, the 590 main rules, record matched
   * - top ``--release``
     - SIGNOFF PASS, 31 checks, 862 rules, die-area goals held, record matched, the slice's pass found by ``levels``
     - the same
   * - flat timing, both modes, corners
     - setup +0.620 ns, hold +0.049 ns, shift +2.764 / +0.049 ns, hops within 0.155 ns
     - setup +0.700 ns, hold +0.028 ns, shift +2.343 / +0.028 ns, hops within 0.102 ns
   * - scan flush
     - 6 chains, longest 4,900 flops, 576 bits, none wrong
     - 6 chains, longest 5,612 flops, 576 bits, none wrong
   * - four-state reset, latency
     - passed, 4 and 4 cycles on every head
     - passed, 4 and 4 cycles on every head
   * - hold-buffer area
     - 0.38% of the slice, 2.50% of the top's own cells
     - 0.35% of the slice, 2.41% of the top's own cells
   * - bus plan, floorplan checks
     - passed; 40.00 um between the slice dies, west margin 40.00 um, strip channel 40.00 um, east margin 121.60 um
     - passed; 40.00 um between the slice dies, west margin 40.00 um, east margin 120.48 um
   * - port groups
     - the table of the integration notes
     - passed, with both bad cases
   * - ``long_frames`` (top)
     - 1,512 strobes, 2 wraps, 5,808 lines compared, 3,645,240 of 3,648,800 clocks
     - the same
   * - ``long_chroma`` (slice)
     - 34 frames, 24,480 lines checked, 400 past chroma line 8,192; both bad cases caught
     - 34 frames, 24,480 lines checked, 397 past chroma line 8,192; both bad cases caught
   * - ``wrap`` (slice)
     - PASS, 63 s, 4,320 lines compared; both bad cases caught
     - PASS, 52 s, 4,320 lines compared; both bad cases caught

The own checks' excerpts are in ``runs/own-checks-1.2.txt`` and ``runs/own-checks-4tap-1.2.txt``,
and the sign-off runs' in ``runs/*-release-1.2.txt``. The record checks found every figure within
its bound of the rows of ``runs/signoff.csv``, which therefore gets no new row. The slices' ``rtl`` check notes that
54 of 16,127 compare points of the 2-tap slice rest on 20,000 random cycles rather than a proof,
and 90 of 18,249 of the 4-tap slice: registers behind multipliers and sums, mostly product bits of
the vertical filters and of gamma (47 and 71), with the interpolators' weights and the block
classifier's sums (``rtl/points.txt`` in each run's sign-off folder). The project's own equivalence run,
``make vpp_slice-equiv-netlist`` on each release run's final slice netlist, proved both equal to
the RTL with ``scan_en`` at 0 (excerpt in ``tools/excerpts``).

Release 1.0 from its own commit
-------------------------------

Release 1.0 still builds from its tag. In a work tree of ``v1.0`` (commit ``ab58950``) with an
empty build folder, ``make handoff`` gave synthesized netlists, final DEF and GDS of both levels
with record 05's checksums (``beec74a5c221cfab``, ``b407ee750f089fc9``, ``b83cf7911ae11942``,
``7c532bf92502318a``, ``14ae85ec93d15c34``, ``7fafc93794344e47``), and the 18 views of its
manifest byte for byte. That manifest is now ``runs/handoff-manifest-1.0.txt``;
``runs/handoff-manifest-1.2.txt`` holds release 1.2's. At that commit ``make arvensis_vpp-final``
alone fails in an empty build folder, because the slice's synthesis then also reads the top's
list of libraries, which names the slice's own timing view before it exists. ``make handoff`` and
``make signoff`` build the slice first and pass; release 1.1 made that list private to the top.

Sequence wrap
-------------

The slice numbers its deblocked lines and its chroma lines with 16-bit counts, which every
consumer compares through a 16-bit difference. The deblocked count wraps after 65,536 lines, about
134 frames of mixed formats, and the chroma count after 65,536 chroma lines, about 269 frames. No
earlier run had crossed either wrap.

Two slice bench runs now cross them, with the source gapped on 30% of clocks, the output lanes
ready on 80% and the neighbouring lanes' traffic on, as in the short runs:

- ``wrap_full`` (``make wrap-slice-full``) runs 273 frames from reset with no register forced:
  196,560 output lines, 132,768 deblocked and 66,384 chroma lines, 491,417,098 clocks. It crosses
  the deblocked wrap twice (frames 134 and 269) and the chroma wrap once (frame 269), and the 8-bit
  header sequence at frame 255. Every active line of every frame is compared pixel by pixel with
  the model. A frame whose source lines come within 576 deblocked lines of a wrap is near it, and
  the run fails unless every line of a near frame is compared and each wrap has at least 720
  compared lines that read only lines before it, one that reads lines on both sides and 720 that
  read only lines after it. Every 100 frames and at the end, the bench drains the slice and checks
  its 34 sequence registers against the lines taken.
- ``wrap`` (``make wrap-slice``, part of ``make signoff``) starts from preloaded registers and runs
  two parts of three frames with a reset between them: from deblocked line 64,800 after 254
  frames, across deblocked line 65,536 and the header sequence's wrap, and from deblocked line
  130,320 after 300 frames, across deblocked line 131,072 and chroma line 65,536. It takes about
  1.5 minutes.

The preload writes the state of a slice drained at a frame boundary after F frames and L deblocked
lines, with C = L / 2 chroma lines, since every format has half as many chroma lines as lines:

==================================  =================================================  ================================
unit                                registers                                          value
==================================  =================================================  ================================
``u_input.u_unpacker``              ``frame_id_q``                                     F mod 2
\                                   ``header_seq_q``                                   F mod 256
\                                   ``header_dbk_base_q``, ``header_chroma_base_q``    first line of the last frame
\                                   ``header_dbk_slot_q``, ``header_chroma_slot_q``    the same, mod 5
\                                   ``next_dbk_base_q``, ``next_chroma_base_q``        L, C mod 65,536
\                                   ``next_dbk_slot_q``                                L mod 5
\                                   ``chroma_seq_q``, ``chroma_written_q``             C mod 65,536
\                                   ``chroma_seq_mod_q``, ``chroma_slot_q``            C mod 5
``u_input.u_filter``                ``frame_id_q``                                     F mod 2
\                                   ``seq_q``, ``dbk_written_q``                       L mod 65,536
\                                   ``seq_mod_q``, ``seq_slot_q``                      L mod 5
``u_output.u_timing``               ``seen_seq_q``                                     F mod 256
\                                   ``dbk_seq_base_q``, ``chroma_seq_base_q``          first line of the last frame
\                                   ``dbk_slot_q``, ``chroma_slot_q``                  the same, mod 5
\                                   ``dbk_written_q``, ``dbk_target_q``,               L mod 65,536
                                    ``dbk_released``
\                                   ``chroma_written_q``, ``chroma_target_q``,         C mod 65,536
                                    ``chroma_released``
``u_output.u_timing.u_plan``        ``s2_chroma_target_q``, ``s3_chroma_target_q``,    C mod 65,536
                                    ``chroma_target``
\                                   ``s3_dbk_target_q``, ``dbk_target``                L mod 65,536
==================================  =================================================  ================================

The full run reaches this state: it drains the slice at its check points and reads the same 34
registers, with nothing under way, against the same function of F and L, and they matched at all
three points (at the end ``seq_q`` was 1,696, which is 132,768 mod 65,536). The preloaded run
reads the registers back after writing them and checks them again after each part. The bench
refuses a preload that no run of whole frames can reach (L a multiple of 48, 240 to 576 lines in
each earlier frame); the two parts stand for 238 frames of 480i and 16 of 480p, and for 123 of
480i, 4 of 576i and 173 of 576p. The plan's margins are not preloaded, because every strobe
computes them again before the underflow check reads them, and frame-local registers keep their
reset values until the next header or frame start loads them. The register access lives in
``tb/vpp_slice_sequence.svh``, which only the bench script's build includes, because sign-off
builds the bench without reaching inside the design.

================  ============  ==================  =======================  ========  ==========
run               taps          deblocked 65,536    deblocked 131,072        chroma    result
                                (before/across/     (before/across/after)    65,536
                                after)
================  ============  ==================  =======================  ========  ==========
``wrap_full``     2             1099 / 1 / 1780     1055 / 1 / 1104          1053 /    PASS,
                                                                             3 / 1104  2,899 s
``wrap_full``     4             1098 / 4 / 1778     1053 / 5 / 1102          1050 /    PASS,
                                                                             9 / 1101  2,986 s
``wrap``          2             1391 / 1 / 768      1159 / 3 / 998           1155 /    PASS, 63 s
                                                                             5 / 1000
``wrap``          4             1389 / 5 / 766      1158 / 5 / 997           1150 /    PASS, 88 s
                                                                             15 / 995
================  ============  ==================  =======================  ========  ==========

No line differed from the model at any wrap, at either tap count, so the design needs no ECO. The
``wrap_full`` rows come from ``make wrap-slice-full`` at the release commit ``245d948``, each run
on one core beside the release sign-off run, at about 167,000 clocks a second
(``runs/wrap-slice-full.txt``). Both drained the slice after 100, 200 and 273 frames with no
register wrong, and both first saw the plan cut to two frames fail the wrap check. The ``wrap``
rows come from the release runs (Release runs, above).

After the release, commit ``4ac099c`` made ``long_chroma`` and the wrap runs share one format
schedule and one way of queueing frames in the bench, where each had its own copy. At that commit
``make wrap-slice-full`` at both tap counts gave logs equal line for line to those of the release
commit, apart from run times (2,230 s and 2,278 s), and ``make wrap-slice``, ``make long-slice``
and the short runs gave the release runs' figures.

The bad case ``slice_wrap_no_modulus`` compares the deblocked count with the released count as
17-bit unsigned values instead of through the 16-bit difference. ``wrap`` fails on it at both tap
counts, with 11 lines near deblocked line 65,536 differing from the model, while the short runs
and ``long_chroma`` pass on it. The same edit on the chroma room check is caught at 4 taps but
passes ``wrap`` at 2 taps: at 2 taps that check holds the input back only at the last two chroma
records of a frame, and since every format has a multiple of 24 chroma lines, the chroma wrap
falls at chroma line 16 + 24 j of a frame, where the check holds nothing. No run of whole frames
can show that edit at 2 taps. A second bad case steps the header sequence by 3, which changes no
pixel and is caught only by the drained-register check. ``make wrap-slice-full`` first runs a plan
cut to two frames, which must fail the wrap check.

The slice bench's clock period is now a parameter of the bench (``+period_ns`` must give the same
value), because a delay set by a plusarg made the simulator run the bench about three times
slower: ``frame_change`` fell from 29.4 s to 9.4 s.

Top bench limit
---------------

The top bench stopped each run after 40 s of wall-clock time, which a loaded machine can reach
(record 02). ``tests/top_bench.sh`` now holds each run to a budget of simulated clocks, counted by
the bench itself (``TOTAL clocks``), and keeps a wall-clock limit only to stop a simulator that
hangs. Each budget is built from the 2,400-clock line time of the Arvensis-VPP specification (Line
timing): the lines that the run asks for, 20,000 clocks for each start of the core (reset, the
prefill of about 14,900 clocks and the release), and the run's own extra work, such as 33 clocks
for each head register access. No run's checks changed. ``make bench-top`` at commit ``245d948``:

=====================  ==========================  ==========================  ==========
run                    clocks, 2 taps              clocks, 4 taps              budget
=====================  ==========================  ==========================  ==========
``workload``           64,132                      64,132                      68,000
``interlaced``         215,452                     216,000                     261,232
``backpressure``       35,331                      35,331                      39,200
``ingress_stall``      47,311                      47,311                      51,200
``core_reset``         59,823                      59,825                      68,800
``apb_reset``          35,603                      35,603                      39,200
``registers``          29,633                      29,633                      55,859
``overrun_underflow``  40,396                      40,396                      48,800
``sparse_ingress``     54,815                      54,815                      58,400
all nine               582,496                     583,046                     690,691
``long_frames``        3,645,240                   3,645,240                   3,648,800
=====================  ==========================  ==========================  ==========

``long_frames`` comes from ``make long-top`` in the release runs. Its budget leaves 3,560
clocks, about one and a half line times, so it fails on any change that slows two frames by more.
The bad case ``top_bench_reader_one_credit`` gives the frame-buffer reader one credit instead of
eight: ``workload`` then passes every data check but runs over its budget, and the bench fails.
