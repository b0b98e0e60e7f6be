Two reset faults at the top
===========================

Two faults in the top's RTL, in both configurations, were mended in one change of the RTL (commit
``9a819c1``). The slices are unchanged. Both tops were laid out again from the mended RTL, on the
slices' layouts of commit ``f59683f``. All four levels were signed off again in whole runs (Runs).

A write cut by a short ``rst_n`` pulse
--------------------------------------

The bridge's ``pclk`` side sees a core reset through a pulse catcher and a two-flop synchronizer, so
its view lags the reset by two ``pclk`` cycles. A pulse of up to one ``clk`` period that ends just
before a head or memory test write lets the ``clk`` side leave reset, see ``req`` low and arm, while
the ``pclk`` side still shows the core alive and raises ``req``. The ``clk`` side then performed the
write like any other, but the ``pclk`` side's view turned at once and ended the transfer with
``pslverr``. A gamma knot then read the written value after a write answered with ``pslverr``, and a
cut ``MBIST_START`` ran every memory test. Design review R6-3 (a) covered a request raised before the
reset, not one raised in the gap after it.

The ``clk`` side now brings the ``pclk`` side's view into ``clk`` through a second synchronizer and
takes a request only once that view has shown this reset and cleared again (specification, section
Configuration bridge). Every request that the ``pclk`` side raised before its view cleared is ended
there with ``pslverr`` and never performed. The ``pclk`` side raises a new request at least one
``pclk`` cycle after its view clears, and both signals cross through equal synchronizers, so the
``clk`` side sees the view clear first at 50 and 108 MHz.

The top bench's run ``reset_cut`` sweeps a pulse of 0.1, 3 and 9.259 ns in 0.5 ns steps over 120 ns
against 240 writes each, to a gamma knot, CONTROL and ``MBIST_START``, and expects a write that ended
with ``pslverr`` to have changed nothing. On the RTL before the mend (bad case
``top_bench_bridge_takes_cut_request``, which removes the new term):

===================================  ================  ===============  ===========================
sweep                                pslverr / normal  wrong, before    wrong, after
===================================  ================  ===============  ===========================
gamma knot, 0.1 ns                   217 / 23          24               0
CONTROL, 3 ns                        217 / 23          4                0
``MBIST_START``, 0.1 ns              216 / 24          15               0
gamma knot, 9.259 ns                 217 / 23          5                0
===================================  ================  ===============  ===========================

The memory test registers' gates in reset
-----------------------------------------

The stream and control gates of the memory test registers opened only while a head had not yet
streamed, or for a write or a running test. In a two-state, zero-delay simulation whose reset net is
low from the start, no falling edge resets their registers, so they kept their start values, and a
first ``MBIST_START`` after power-up could be refused though nothing had streamed. Both enables now
hold the ``rst_n`` term that the other gates in front of reset registers have. All 47 gates of the
design were checked for it: these two were the only ones in front of registers with an asynchronous
reset that lacked it.

The top bench's run ``power_up`` holds ``rst_n`` low from time zero, reads every memory test register
and expects a start to be accepted. ``make bench-top`` runs it from zeros, from ones and from three
random starts. Of 200 random starts, seeds 84 and 164 failed before the mend in both configurations
(``refused`` read ``0x1F``) and none after it. The bench runs seeds 50, 84 and 164, and the bad case
``top_bench_mbist_gates_shut_in_reset`` runs seed 84 on the RTL without the term. A start from ones
does not show the fault: its core reset register starts high, so the reset net falls.

Runs
----

The route stage of the top now routes again, alone, every net that runs over 10 um across a vertical
layer (commit ``3b1687a``). The first layout of the 2-tap top from the mended RTL failed the bus plan
check: the memory test net from ``u_slice0``'s ``mbist_fail_addr[4]`` ran 35.6 um horizontally on
Metal4 through the crowded band of Metal5 bus wires under the slices. Routed again it keeps to
Metal5. At 2 taps six nets were routed again and one net outside the buses keeps a 21.2 um run, at
4 taps three were and none keeps one.

Both configurations' layouts were built from an empty build folder: the slices from the slice
inputs of ``77dfd6d``, which later commits leave unchanged, equal to those of ``f59683f``, and the
tops at ``3b1687a``. On them:

- the 2-tap slice's whole ``signoff run``, started at ``77dfd6d``, gave SIGNOFF PASS with 30 checks
  and its ``record`` within 2% (``runs/arvensis_vpp-signoff-reset-fix.txt``);
- the 2-tap top's whole ``signoff run`` with ``--record`` at ``8342cd2``, after the slice's in the
  same folder, gave SIGNOFF PASS with 30 checks: ``gatesim`` 24 of 24, ``lvs``, ``drc``, IR drop
  0.091%, coverage 99.4% of lines and 93.5% of branches, mutants 27 of 30 and 20 of 20
  (``runs/signoff.csv`` at ``fef872f``);
- every own check of ``make signoff`` but the two sign-off runs, and ``own-cases``, started at
  ``3b1687a`` (the bench bad cases, last, ran after ``8342cd2``), passed in both configurations,
  21 of 21 each, with the flat timing, bus plan, floorplan, long and wrap runs, scan capture,
  memory test runs and final-netlist proofs (``runs/own-checks-reset-fix.txt``);
- the power breakdown of the 2-tap runs, once it left the spare gates out (commit ``cad96de``);
- ``signoff run --only slack`` of the 4-tap top: setup +0.772 ns, hold +0.084 ns;
- the 4-tap slice's whole ``signoff run``, started at ``7e62a2f``, gave SIGNOFF PASS with 30
  checks and its ``record`` within 2%, so the 4-tap top's run can follow in the same folder;
- the 4-tap top's whole ``signoff run`` with ``--record``, started at ``e862d33`` after the 4-tap
  slice's in the same folder, gave SIGNOFF PASS with 30 checks: ``gatesim`` 24 of 24, ``lvs``
  (126,698 instances, 11,137 nets, 278 ports), ``drc``, IR drop 0.097% (VSS; VDD 0.058%), coverage
  99.7% of lines and 93.6% of branches, mutants 27 of 30 and 20 of 20, the same three survivors as
  the 2-tap top's, setup +0.772 ns and hold +0.084 ns as in the slack-only run
  (``runs/signoff.csv`` at ``28cc4e8``);
- the power breakdown of the 4-tap runs: 66.11 mW, 57.42 mW of it the four slices from their own
  run, 3.29 mW the top's clock tree and gates;
- ``.ci/run`` on clean clones of ``7e62a2f``, ``8c2a052`` and ``e862d33``: 18 of 18 checks in
  27, 22 and 21 minutes, beside sign-off runs, and of ``84d7575`` alone: 18 of 18 in 19 minutes.

=========================================  =================  =================  =================  =================
figure                                     2 taps, before     2 taps, after      4 taps, before     4 taps, after
=========================================  =================  =================  =================  =================
top sign-off setup / hold (ns)             +0.926 / +0.082    +0.808 / +0.071    +1.149 / +0.035    +0.772 / +0.084
flat hold, ingress / egress ports (ns)     +0.071 / +0.046    +0.087 / +0.059    +0.080 / +0.051    +0.069 / +0.075
widest hop per net, all registers (ns)     0.171              0.120, 0.142       0.179, 0.202       0.122, 0.156
``scan_en`` flat functional (ns)           +1.228 / +0.116    +0.967 / +0.146    +1.372 / +0.177    +1.069 / +0.074
flat capture (ns)                          +3.491 / +0.046    +3.997 / +0.059    +4.185 / +0.051    +3.713 / +0.069
hold buffers, top's own cells              1.72%              2.21%              1.76%              2.25%
top power with the slices (mW)             52.79              53.34              66.10              66.11
top's own logic (mW, goal 9.30 / 9.28)     7.67               8.23               7.88               7.88
=========================================  =================  =================  =================  =================

"Before" is record 10's figures on the layouts of ``f59683f``. The top's own logic rose by
0.56 mW at 2 taps. The mend adds three flops on the free clock, which account for a few
microwatts, so most of the rise comes with the new placement and clock tree; the earlier layout
had no power breakdown to compare unit by unit. At 4 taps, laid out again too, it stayed at
7.88 mW.

What stays open
---------------

- The clk side sees the pclk side's view clear before a new request only because ``pclk`` is the
  slower clock: the request rises a whole ``pclk`` cycle after the view clears, and the two equal
  synchronizers differ by less than that. A faster ``pclk`` needs a new proof.
- The sweep of ``reset_cut`` runs at the phases that the bench reaches, one a write. The fault
  before the mend showed in 24, 4, 15 and 5 of 240 writes a sweep. Other phases are not swept.
- ``power_up`` shows the gate fault only from starts whose core reset register is low, which two
  of 200 seeds give. The bench runs both.
