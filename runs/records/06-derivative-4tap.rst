The 4-tap derivative
====================

Release 1.1 builds the slice with the planned 4 scaler taps as a second configuration of the same
RTL. ``make CONFIG=4tap`` selects the configuration package ``rtl/config/4tap``, the settings file
``flow/config/4tap.tcl`` and the levels ``vpp_slice_4tap`` and ``arvensis_vpp_4tap``. Every stage
script is shared with release 1.0.

Release 1.0 unchanged
---------------------

Before any 4-tap layout, release 1.0 was rebuilt from a new build folder with the configuration
package and the flow's configuration settings in place. The synthesized netlists and the final DEF
and GDS of both levels are the same files as in record 05 (SHA-256, first 16 digits), and
``make handoff`` wrote the 18 views of ``runs/handoff-manifest-1.0.txt`` byte for byte:

=============================  ==================  ==================
file                           record 05           commit ``32de70e``
=============================  ==================  ==================
``vpp_slice.v`` (synthesis)    beec74a5c221cfab    beec74a5c221cfab
``arvensis_vpp.v`` (synth.)    b407ee750f089fc9    b407ee750f089fc9
``arvensis_vpp.def``           b83cf7911ae11942    b83cf7911ae11942
``arvensis_vpp.gds``           7c532bf92502318a    7c532bf92502318a
``vpp_slice.def``              14ae85ec93d15c34    14ae85ec93d15c34
``vpp_slice.gds``              7fafc93794344e47    7fafc93794344e47
=============================  ==================  ==================

With the derivative complete, ``make signoff`` from an empty build folder at commit ``bb4043c``
rebuilt release 1.0 again. Its hand-off views were the 18 files of the manifest, both whole sign-off
runs gave SIGNOFF PASS with the record checks matched (``vpp_slice`` 30 checks, ``arvensis_vpp``
31), and every own check passed but the top floorplan check. That check now also measures the
channels between the slices' dies, and release 1.0's measure 40.28 um (design review R3-1,
``runs/make-signoff-2tap-1.1.txt``).

Outline
-------

The 4-tap synthesis at the frozen RTL gives 37,505 cells (35,252 without buffers), 5,609
registers and 568,144 um2 of cells, with -0.69 ns of estimated slack before placement. The first
layout took its core from that area and the 2-tap slice's growth from synthesis to routing (1.2445):
2,713 sites by 689 rows, 1302.24 x 2604.42 um. It routed clean and met timing at once:

::

    stage: cell_um2 698974.013
    stage: utilization_pct 51.765
    stage: setup_wns_ns 0.637
    stage: hold_wns_ns 0.092

Its whole sign-off passed every check but ``record``, which had no row yet. Flat timing of both
levels met both modes at both corners (setup +0.637 ns, hold +0.038 ns).

The specification's floorplan section with the 4-tap outline then had its review (design review
R3-1 to R3-4). Two findings changed the layout. The growth factor paired two builds of different
RTL, and the outline landed at 51.8%, so the outline was fixed from the first layout's routed
cells, as for the 2-tap slice: (0.699 + 1.057) / 0.52 = 3.376 mm2, 2,707 sites by 687 rows. And
the slice's die lay 0.28 um and 2.56 um inside its abstract, because the rows start on the site
and row grid and the die was drawn 5 um around them. The top spaces the abstracts 40 um apart, so
the dies stood 40.28 um apart, over the requirements' 40 um. The derivative's die now starts at the
origin. Release 1.0 keeps its die, and its top floorplan check, which now measures between the
dies, fails with 40.28 um.

Trunk balance after routing
---------------------------

On the fixed outline the slice again met timing (setup +0.700 ns, hold +0.065 ns, 52.3%), but
flat timing of both levels missed hold at the egress ports:

::

    func   fast      2.707     0.000    -0.010    -0.075
    FLAT-FAIL: hold misses by -0.010 ns

The clock stage had balanced the slices' registers against the top's to -0.003 ns (slow) and
+0.001 ns (fast). Routing and its repairs moved the top's registers earlier, to offsets of +0.082
and +0.055 ns, which the flow's 0.1 ns limit allowed. Flat timing counts the egress budgets from a
register near the mean of both levels, nearly always a slice register, so the top's port registers
launched 55 ps early against it at the fast corner.

A trunk ECO on the routed database (``flow/arvensis_vpp/eco.tcl``) measures the offsets on
extracted wires and adds delay ahead of the early branch while the worse corner improves. One
buffer went in ahead of the top's tap. Two nets were routed again:

=============================  ===========  ===========
figure (the top's flow         routed       after ECO
reports; flat timing last)
=============================  ===========  ===========
slice offset, slow (ns)        +0.082       -0.017
slice offset, fast (ns)        +0.055       +0.013
setup WNS, slow (ns)           +1.152       +1.141
hold WNS, fast (ns)            +0.100       +0.100
flat hold, fast (ns)           -0.010       +0.028
flat setup, slow (ns)          +0.700       +0.700
=============================  ===========  ===========

The flat figure at the egress ports (``eg1_data[27]``, +0.028 ns) is still set by the reference
register of the budgets. The port register's clock arrives at 1.62 ns at the fast corner, and a
slice register near the mean of all 23,701 registers serves as reference.

Before and after
----------------

=============================  =====================  =====================
figure                         first layout           at freeze
=============================  =====================  =====================
slice core (um)                1302.24 x 2604.42      1299.36 x 2596.86
slice die (um)                 1312.24 x 2614.42,     1309.64 x 2609.42,
                               from 0.28 2.56         from the origin
utilization                    51.8%                  52.3%
slice setup / hold (flow, ns)  +0.637 / +0.092        +0.700 / +0.065
top die (um)                   5530.08 x 2997.54      5519.04 x 2989.98
channels between slice dies    40.28 um               40.00 um
flat setup / hold (ns)         +0.637 / +0.038        +0.700 / +0.028
=============================  =====================  =====================

Function
--------

Both benches ran at 4 taps with the model at 4 taps in the derivative's sign-off. The slice bench
gave ``line_clocks`` 1,408 and the top bench 1,415 with ``head_skew`` 0, as at 2 taps, because the
latency from ``line_start`` to the first pixel is fixed at 128 clocks at both tap counts. Coverage
and mutants:

=====================  ===================  ===================
bench                  lines / branches     mutants, all / control
=====================  ===================  ===================
slice, 4 taps          100.0% / 99.6%       27 of 30 / 17 of 20
top, 4 taps            99.8% / 98.8%        27 of 30 / 19 of 20
=====================  ===================  ===================

The draws left the same survivors as the 2-tap draws of record 02: slice #0, #4 and #26 of all
modules and #93, #101 and #102 of the control draw, and top #0, #9 and #21 of all modules and #109
of the control draw. Their reasons in record 02 do not depend on the number of vertical taps, by
reading, with one exception. Top #0 sets bit 5 of ``height - 1`` in the bottom-line test of the
line plan, and its reason was stated for 2 taps. It changes only 480p and 480i (479 becomes 511),
and 480p never reads the flag. At 4 taps the second interpolator also changes its flag in the
bottom field, but at the bottom of a 480i field either value of the flag points at a lane that the
read-line cap holds at field line 239, so both read the same word. A trial run in a scratch copy
confirmed it: a slice bench run that compared lines 696 to 719 of one 480i field with the model
passed with the mutant at both parities (the plan's flags differed on lines 716 to 719), and
failed with a control edit that moved the clamp to field line 238. The trial is not part of the
bench. The slice bench compares only the first lines of a 480i field (``frame_change`` 6 and
``formats`` 4), and how far the top bench's ``interlaced`` run reaches was not checked. The long top
run ``long_frames``, outside sign-off, compares every active line of whole 480i frames on two heads.

Release run
-----------

``make signoff-4tap SIGNOFF_FLAGS=--release`` rebuilt both derivative levels from an empty build
folder at commit ``b036ff7`` and ran every step (``runs/make-signoff-4tap.txt``):

=================================  ==========================================================
step                               result
=================================  ==========================================================
hand-off views                     18 views, the same files as those of the layouts above
``vpp_slice_4tap --release``       SIGNOFF PASS, 30 checks, the 590 main rules, record matched
``arvensis_vpp_4tap --release``    SIGNOFF PASS, 31 checks, 862 rules, die-area goals held,
                                   record matched, the slice's pass found by ``levels``
flat timing, both modes, corners   setup +0.700 ns, hold +0.028 ns, hops within 0.11 ns
scan flush                         6 chains, longest 5,612 flops, 576 bits, none wrong
four-state reset, latency          passed, 4 and 4 cycles on every head
hold-buffer area                   0.35% of the slice, 2.41% of the top's own cells
bus plan, floorplan checks         passed, channels 40.00 um between the slice dies
port groups                        the table of the integration notes
``long_frames`` (top)              1,512 strobes, 2 wraps, 5,808 lines compared, 175.0 s
``long_chroma`` (slice)            34 frames, 8,352 chroma lines, 24,480 lines checked, 397 past chroma line 8,192, 797.3 s; both bad cases caught
=================================  ==========================================================

Every figure of both sign-off reports equals that of the runs with ``--record`` before, apart from
the simulators' run times.
