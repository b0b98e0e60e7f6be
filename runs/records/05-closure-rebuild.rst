Closure under the frozen outline
================================

Both levels were signed off at commit ``2c995da``. The changes since then touch the RTL once, the
flow scripts, the make targets and the benches, but no setting of the layout:

- The slot functions of the line stores (``slot_base``, ``slot_next``, ``slot_prev``) stood in five
  slice units and now live in one package, ``rtl/common/vpp_slot_pkg.sv``. This RTL change after
  freeze comes from the repeated-code report.
- The steps that both levels repeated in their route, finish, abstract, placement and floorplan
  scripts, and the slice's ECO, are procedures in ``flow/lib/layout.tcl`` and
  ``flow/lib/floorplan.tcl``. Each level's script keeps its settings and order of steps.
- The top's stages read the slice's abstract and build it first. Before, a build from an empty
  folder needed two runs of make, because a single run gave the top the placeholder views.
- ``make handoff`` writes both levels' views with the SDC of both modes and a manifest.
- The benches have long runs outside CI (``make long-top``, ``make long-slice``), and ``make
  flat-ports`` reports the flat slack through each slice port group.

Equivalence and size
--------------------

The synthesized slice netlist of the changed RTL is byte-identical to the frozen one, and
equivalence proves the changed RTL equal to the frozen synthesized netlist:

::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace
    equiv: PASS, frozen_vpp_slice.v equals the RTL

=============================  ==========  ==========
slice synthesis                frozen      changed
=============================  ==========  ==========
cells                          30,296      30,296
registers                      4,900       4,900
cells without buffers          28,551      28,551
=============================  ==========  ==========

Layouts
-------

The signed-off commit ``2c995da`` was rebuilt from a clean checkout, and the closing commit
``0ec3c51`` from an empty build folder by ``make signoff``. The final DEF and GDS of both levels
are the same files (SHA-256, first 16 digits):

=======================  ==================  ==================
file                     ``2c995da``         ``0ec3c51``
=======================  ==================  ==================
``arvensis_vpp.def``     b83cf7911ae11942    b83cf7911ae11942
``arvensis_vpp.gds``     7c532bf92502318a    7c532bf92502318a
``vpp_slice.def``        14ae85ec93d15c34    14ae85ec93d15c34
``vpp_slice.gds``        7fafc93794344e47    7fafc93794344e47
=======================  ==================  ==================

The netlists, SPEF, LEF and Liberty views of both levels are equal too, so the sign-off figures of
the layouts could not move. ``make signoff`` ran its 14 steps in 1 hour 54 minutes, with the
hand-off first and alone, and every step passed (``runs/make-signoff.txt``). Both levels' whole sign-off ran again in ``make signoff``, and the
record checks found every figure within its bound of ``runs/signoff.csv``:

=======================  ===========  ===========  ===========  ===========
figure                   slice        slice        top          top
                         ``2c995da``  ``0ec3c51``  ``2c995da``  ``0ec3c51``
=======================  ===========  ===========  ===========  ===========
setup slack (ns)         +0.419       +0.419       +1.167       +1.167
hold slack (ns)          +0.068       +0.068       +0.055       +0.055
synthesized cells        30,292       30,292       4,662        4,662
die area (um2)           3,202,620    3,202,620    15,571,943   15,571,943
mutants, all / control   27 / 17      27 / 17      26 / 15      27 / 15
=======================  ===========  ===========  ===========  ===========

Long runs
---------

Both long runs pass and each fails on its bad case, in ``make signoff`` at ``0ec3c51``:

=================================  ==========  =================================================
run                                time        result
=================================  ==========  =================================================
top ``long_frames``                214.5 s     1,512 strobes, 2 line counter wraps, frame starts
                                               at strobes 0, 750 and 1,500 on every head,
                                               5,808 lines compared with the model
top, counter wrapping at 751       in 431 s    fails: frame start at strobe 751
                                   with above
slice ``long_chroma``              954.7 s     34 frames, 8,352 chroma lines, 24,480 lines
                                               compared, 400 of them past chroma line 8,192
slice, plan cut to one frame       in 1,815 s  fails: no line checked past chroma line 8,192
slice, release target bit 13 at 0  with above  fails at chroma line 8,192 (line 320 of frame 33)
=================================  ==========  =================================================

The slice's mutant #4 (bit 13 of the chroma release target stuck at 0) is the bad case of the long
slice run, which catches it. Sign-off's own mutant run at ``0ec3c51`` drew it again and it
survives there, because the long run is not one of the bench runs that sign-off uses.

Corrections
-----------

Two statements of the earlier documents were wrong and are corrected in the README and the
integration notes:

- The top's design rule check ran the kit's extra rules as well as the main ones. The setting
  ``extra_rules = false`` holds only over 10,000 cells, and sign-off counts 9,079 at the top, so it
  ran all 862 rules on both levels, as its note says:

  ::

      note: decks.extra_rules = false holds only over 10,000 cells, and this design has 9,079: the extra rules were run

  The setting, which changed nothing, is taken out of the top's sign-off configuration.

- The top's own hold figure of +55 ps is its worst endpoint, the write data of FIFO 1. At the
  egress ports its sign-off reads +153 ps, against +8 ps in flat timing, which counts the port
  budgets from another reference register.

Not run
-------

The long runs use an ideal source and sink. The 16-bit wrap of the chroma and deblocked sequence
counters at 65,536 lines (about 230 frames) is not simulated.
