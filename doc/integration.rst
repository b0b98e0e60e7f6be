Arvensis-VPP integration notes
==============================

Arvensis-VPP is delivered as one hardened block, ``arvensis_vpp``, that contains four hardened
``vpp_slice`` partitions and four input FIFOs. You place it next to the frame-buffer reader on its
west side and the four display transmitters on its east side. This page gives what chip
integration needs beyond the ports and registers of the Arvensis-VPP interface description. Each
figure names the commit of the run it comes from.

The block comes in two configurations with the same ports, registers, clocks and modes. Release
1.0 builds the slice with 2 scaler taps. Release 1.1 adds a derivative whose slice has the 4-tap
vertical and horizontal filters, for sharper edges and less aliasing when SD sources are scaled to
720p. Release 1.2 re-issues the 2-tap top with its slices placed by their dies, so that the
channels between them are 40 um, and leaves the derivative as it was. Its levels are named ``arvensis_vpp_4tap`` and ``vpp_slice_4tap``, while the modules inside
keep the names ``arvensis_vpp`` and ``vpp_slice``. The derivative's die is 6% larger. Where this
page gives one figure, it holds for both configurations.

Views
-----

``make handoff`` writes the views of each level into a folder of its own,
``build/handoff/arvensis_vpp/`` and ``build/handoff/vpp_slice/``. ``make handoff CONFIG=4tap``
writes the derivative's into ``build/handoff_4tap/arvensis_vpp_4tap/`` and
``build/handoff_4tap/vpp_slice_4tap/``, and ``make handoff-all`` writes both. In the table,
``BLOCK`` stands for the module's name, which both configurations share.

==================  ==========================================================================
file                contents
==================  ==========================================================================
``BLOCK.lef``       abstract with signal pins, supply pins and obstructions
``BLOCK_slow.lib``  timing view at the slow corner (1.08 V, 125 C)
``BLOCK_typ.lib``   timing view at the typical corner (1.20 V, 25 C)
``BLOCK_fast.lib``  timing view at the fast corner (1.32 V, -40 C)
``BLOCK.v``         final netlist. The top's holds the slices as instances.
``BLOCK.spef``      parasitics extracted from the final layout
``func.sdc``        functional constraints, written from the final layout by a timing session,
                    with every budget resolved to numbers
``shift.sdc``       scan shift constraints, written the same way
``capture.sdc``     scan capture constraints, written the same way
``BLOCK.gds``       final layout. The top's is merged with the slices, the FIFOs and the kit cells.
==================  ==========================================================================

``build/handoff/manifest.txt`` (``build/handoff_4tap/manifest.txt`` for the derivative) lists every
file with its size, SHA-256 and the commit it was built from. Use the views of one manifest
together, and never mix the two configurations' views. A gate-level simulation or flat timing run
of the block reads both netlists and both parasitics files, the slice's once for each of the four
instances.

Pins and sides
--------------

The block is 5350.08 x 2910.60 um (15.572 mm2), and the 4-tap derivative 5519.04 x 2989.98 um
(16.502 mm2). The pins keep their edges, order and layers in both. The signals use Metal2 to
Metal5 only, so you can route over the block on TopMetal1 and TopMetal2 between its straps.

============================================  ======  ===============================  =========
group                                         dir     edge                             layer
============================================  ======  ===============================  =========
``in_valid``, ``in_head``, ``in_data``        in      west, centred on the strip       Metal3
``in_ready``                                  out     west, with the ingress inputs    Metal3
``egN_valid``, ``egN_data``                   out     east, head by head in the strip  Metal3
``egN_ready``                                 in      east, with its head's outputs    Metal3
``clk``                                       in      south, at the south-west corner  Metal4
``rst_n``, ``line_lock``                      in      south, west of the APB pins      Metal4
``pclk``, ``presetn``                         in      south, middle                    Metal4
``psel``, ``penable``, ``pwrite``             in      south, middle                    Metal4
``paddr``, ``pwdata``                         in      south, middle                    Metal4
``prdata``, ``pready``, ``pslverr``, ``irq``  out     south, middle                    Metal4
``test_mode``, ``scan_en``, ``scan_in``       in      south, east of the APB pins      Metal4
``scan_out``                                  out     south, east of the APB pins      Metal4
``VDD``, ``VSS``                              supply  straps over the whole block      TopMetal2
============================================  ======  ===============================  =========

Clock and port budgets
----------------------

``clk`` is 108 MHz and ``pclk`` 50 MHz, asynchronous to each other. Inside the block ``clk``
reaches the registers of both levels at a mean of 4.00 ns after the pin at the slow corner and
1.70 ns at the fast corner, at most 4.13 ns, with a skew of 0.31 ns (flat timing of release 1.2,
its release run at commit ``245d948``; release 1.0 had a mean of 3.88 ns and 1.66 ns). In the 4-tap derivative the mean is 3.76 ns at the slow corner and 1.61 ns at
the fast corner, at most 3.86 ns, with a skew of 0.31 ns (flat timing, commit ``b036ff7``).

Every port budget counts from that mean register arrival, not from the clock pin. The split of a
register-to-register hop into budgets is derived in the Arvensis-VPP specification, section
Memories and timing budgets. Clock the registers on the far side of each port at the block's mean
arrival, and keep the frame-buffer reader within the 3.2 ns ingress budget, the transmitters within
the 5.1 ns egress budget, ``line_lock`` within 4.2 ns and the APB master within 10 ns against
``pclk``. Every minimum input and output delay is 0 ns, with 0.05 ns of hold uncertainty.

Drive ``rst_n`` and ``presetn`` asynchronously. Each is synchronized inside. After ``rst_n`` ends,
the frame-buffer reader must restart every head at a frame header, and the first ``line_lock``
strobe after it is a frame start. ``line_lock`` must come every 2,400 clocks, one clock wide. A
frame is 750 strobes.

Hold at the egress ports
~~~~~~~~~~~~~~~~~~~~~~~~

The thinnest hold margin of the design is at the egress ports at the fast corner. Flat timing of
both levels measures +49 ps in release 1.2 (``eg0_data[28]``, release run at commit ``245d948``) and +28 ps in the
derivative (``eg1_data[27]``, commit ``b036ff7``). Release 1.0 measured +8 ps (``eg1_data[15]``,
commit ``0ec3c51``). The top's own sign-off reads more, because it counts from another register.

The output delay of 0 ns for hold counts from the register that ``at_mean_arrival`` takes, the
register clock pin nearest the mean of the registers being timed. In sign-off of the top alone the
slices are views, so it takes a top register on the same branch of the top's tree as the port
registers. In flat timing the mean covers the registers of both levels (20,865 in the 2-tap build,
23,701 in the 4-tap build), and it takes a slice register, whose clock leaves the port registers'
path after the eighth buffer of the clock trunk. The flat timing check counts the hold requirement
from that register's late clock arrival and gives back only the pessimism of the path both clocks
share, about 0.058 ns. The clock trunk therefore sets the margin: the later the port registers are
clocked against the slices' registers, the more hold they have.

After routing, the top's registers stand ahead of the slices' (a positive trunk offset), and a
trunk ECO on the routed database adds a delay buffer ahead of the top's tree while its estimate
says the worse of the two corners' offsets falls. Both configurations finish from that ECO.

==================================  ============  ==============  ==============  ===========
top                                 commit        trunk offset    trunk offset    flat hold,
                                                  slow (ns)       fast (ns)       egress (ns)
==================================  ============  ==============  ==============  ===========
release 1.0, finished from route    ``0ec3c51``   +0.043          +0.036          +0.008
release 1.2, as routed              ``4089169``   +0.056          +0.047          +0.004
release 1.2, after the trunk ECO    ``245d948``   -0.067          -0.004          +0.049
4-tap, as routed                    ``b036ff7``   +0.082          +0.055          -0.010
4-tap, after the trunk ECO          ``b036ff7``   -0.017          +0.013          +0.028
==================================  ============  ==============  ==============  ===========

In release 1.2 the ECO's estimate of the slow offset was -0.039 ns, and the routed buffer gave
-0.067 ns. The registers on either side of a hop between the levels then differ by up to 0.155 ns
at the slow corner (0.101 ns before the ECO), within the 0.2 ns allowed. Your receiving registers
share no clock path with the port registers inside the block, so take the flat figure as the
margin and check hold at the egress ports in your own chip timing with the delivered views.

Slice ports and budgets
-----------------------

You need this table when you re-time the top with the slice's abstract. Every slice port has an
input or output delay against the mean arrival of ``clk`` at the slice's registers, 5.5 ns in the
functional mode and 20 ns in shift and capture modes, with 0 ns for hold. The slack columns give
the worst path through the group over the four instances in flat timing of both levels of release 1.2
(``make flat-ports`` in the release run at commit ``245d948``), setup at the slow corner and hold at the fast one, in ns.

.. list-table::
   :header-rows: 1
   :widths: 22 5 11 10 10 13 13 13 13

   * - group
     - dir
     - edge, layer
     - budget, func / shift
     - counts from
     - func setup
     - func hold
     - shift setup
     - shift hold
   * - ``src_valid``, ``src_data``
     - in
     - south, Metal4
     - 5.5 / 20
     - slice mean
     - +6.281 ``u_slice1``
     - +0.316 ``u_slice0``
     - +37.022 ``u_slice1``
     - +0.316 ``u_slice0``
   * - ``src_credit``
     - out
     - south, Metal4
     - 5.5 / 20
     - slice mean
     - +5.799 ``u_slice1``
     - +0.456 ``u_slice3``
     - +36.540 ``u_slice1``
     - +0.456 ``u_slice3``
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - south, Metal4
     - 5.5 / 20
     - slice mean
     - +4.867 ``u_slice3``
     - +0.339 ``u_slice1``
     - +35.608 ``u_slice3``
     - +0.339 ``u_slice1``
   * - ``cfg_rvalid``, ``cfg_rdata``
     - out
     - south, Metal4
     - 5.5 / 20
     - slice mean
     - +4.554 ``u_slice3``
     - +0.377 ``u_slice1``
     - +35.295 ``u_slice3``
     - +0.377 ``u_slice1``
   * - ``status_error``
     - out
     - south, Metal4
     - 5.5 / 20
     - slice mean
     - +6.377 ``u_slice3``
     - +0.224 ``u_slice1``
     - +37.118 ``u_slice3``
     - +0.224 ``u_slice1``
   * - ``line_start``
     - in
     - south, Metal4
     - 5.5 / 20
     - slice mean
     - +6.986 ``u_slice0``
     - +0.230 ``u_slice2``
     - +37.727 ``u_slice0``
     - +0.230 ``u_slice2``
   * - ``frame_start``
     - in
     - south, Metal4
     - 5.5 / 20
     - slice mean
     - +6.831 ``u_slice2``
     - +0.270 ``u_slice0``
     - +37.572 ``u_slice2``
     - +0.270 ``u_slice0``
   * - ``rst_n``
     - in
     - south, Metal4
     - 5.5 / 20
     - slice mean
     - +3.511 ``u_slice0``
     - +0.337 ``u_slice2``
     - +3.079 ``u_slice3``
     - not timed
   * - ``ftw_valid``, ``ftw_data`` (west lanes)
     - in
     - west, Metal3
     - 5.5 / 20
     - slice mean
     - +5.388 ``u_slice2``
     - +0.354 ``u_slice2``
     - +36.129 ``u_slice2``
     - +0.354 ``u_slice2``
   * - ``ftw_ready``
     - out
     - west, Metal3
     - 5.5 / 20
     - slice mean
     - +5.485 ``u_slice2``
     - +0.428 ``u_slice2``
     - +36.226 ``u_slice2``
     - +0.428 ``u_slice2``
   * - ``fte_valid``, ``fte_data`` (east lanes)
     - out
     - east, Metal3
     - 5.5 / 20
     - slice mean
     - +4.559 ``u_slice3``
     - +0.196 ``u_slice3``
     - +35.300 ``u_slice3``
     - +0.196 ``u_slice3``
   * - ``fte_ready``
     - in
     - east, Metal3
     - 5.5 / 20
     - slice mean
     - +5.485 ``u_slice1``
     - +0.324 ``u_slice3``
     - +36.226 ``u_slice1``
     - +0.324 ``u_slice3``
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - in
     - south, Metal4
     - 5.5 / 20
     - slice mean
     - +2.042 ``u_slice1``
     - +0.335 ``u_slice0``
     - +16.891 ``u_slice0``
     - +0.335 ``u_slice0``
   * - ``scan_out``
     - out
     - south, Metal4
     - 5.5 / 20
     - slice mean
     - +3.768 ``u_slice3``
     - +0.552 ``u_slice3``
     - +16.509 ``u_slice3``
     - +0.552 ``u_slice3``

``clk`` enters each slice in the middle of its south edge on Metal4. At the slice's first clock
buffer the rising edge arrives 2.26 ns (early) to 2.54 ns (late) after the top's ``clk`` pin at the
slow corner and 0.97 to 1.09 ns at the fast corner, over the four instances.

Both hold columns come from the same fast corner and match, because hold does not depend on the
period. In shift mode ``scan_en`` and ``test_mode`` are held at 1, and ``test_mode`` takes the
slices' reset from the ``rst_n`` pin, which is static and is not checked for hold. Capture mode
keeps the budgets of shift mode, and ``make flat-ports`` on release 1.2's layouts (commit
``12f8ccb``) gives every group the same worst slack in capture as in shift, in both configurations.
The worst functional setup through the test inputs is the top's ``scan_en`` pin with its 2 ns
budget. The lanes of ``u_slice0``'s west edge and lane 3 of ``u_slice0`` to ``u_slice2`` are tied
or open at the top and carry no path.

In the 4-tap derivative the groups keep their edges, layers and budgets. Flat timing of both levels
of the derivative (``make flat-ports CONFIG=4tap``, commit ``b036ff7``) gives these worst slacks
through each group, in ns:

.. list-table::
   :header-rows: 1
   :widths: 30 5 13 13 13 13

   * - group
     - dir
     - func setup
     - func hold
     - shift setup
     - shift hold
   * - ``src_valid``, ``src_data``
     - in
     - +6.528 ``u_slice0``
     - +0.286 ``u_slice0``
     - +37.269 ``u_slice0``
     - +0.286 ``u_slice0``
   * - ``src_credit``
     - out
     - +5.606 ``u_slice3``
     - +0.557 ``u_slice3``
     - +36.347 ``u_slice3``
     - +0.557 ``u_slice3``
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - +4.979 ``u_slice0``
     - +0.319 ``u_slice1``
     - +35.720 ``u_slice0``
     - +0.319 ``u_slice1``
   * - ``cfg_rvalid``, ``cfg_rdata``
     - out
     - +3.987 ``u_slice3``
     - +0.474 ``u_slice2``
     - +34.728 ``u_slice3``
     - +0.474 ``u_slice2``
   * - ``status_error``
     - out
     - +6.693 ``u_slice3``
     - +0.294 ``u_slice2``
     - +37.434 ``u_slice3``
     - +0.294 ``u_slice2``
   * - ``line_start``
     - in
     - +6.789 ``u_slice0``
     - +0.362 ``u_slice1``
     - +37.530 ``u_slice0``
     - +0.362 ``u_slice1``
   * - ``frame_start``
     - in
     - +7.003 ``u_slice0``
     - +0.342 ``u_slice1``
     - +37.744 ``u_slice0``
     - +0.342 ``u_slice1``
   * - ``rst_n``
     - in
     - +3.834 ``u_slice3``
     - +0.313 ``u_slice2``
     - +3.501 ``u_slice3``
     - not timed
   * - ``ftw_valid``, ``ftw_data`` (west lanes)
     - in
     - +5.523 ``u_slice3``
     - +0.345 ``u_slice2``
     - +36.264 ``u_slice3``
     - +0.345 ``u_slice2``
   * - ``ftw_ready``
     - out
     - +5.538 ``u_slice2``
     - +0.466 ``u_slice2``
     - +36.279 ``u_slice2``
     - +0.466 ``u_slice2``
   * - ``fte_valid``, ``fte_data`` (east lanes)
     - out
     - +4.006 ``u_slice3``
     - +0.255 ``u_slice3``
     - +34.747 ``u_slice3``
     - +0.255 ``u_slice3``
   * - ``fte_ready``
     - in
     - +5.538 ``u_slice1``
     - +0.322 ``u_slice3``
     - +36.279 ``u_slice1``
     - +0.322 ``u_slice3``
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - in
     - +1.569 ``u_slice1``
     - +0.405 ``u_slice0``
     - +17.088 ``u_slice0``
     - +0.405 ``u_slice0``
   * - ``scan_out``
     - out
     - +2.010 ``u_slice3``
     - +0.723 ``u_slice3``
     - +14.751 ``u_slice3``
     - +0.723 ``u_slice3``

``clk`` enters each 4-tap slice at the same place. Its rising edge arrives 2.17 to 2.44 ns after
the top's ``clk`` pin at the slow corner and 0.93 to 1.05 ns at the fast corner.

Power
-----

``VDD`` and ``VSS`` come in on TopMetal2 straps that run over the whole block. Feed them from the
chip grid along their full length.

=========================================  ===================  ===================
figure                                     2-tap, release 1.2   4-tap derivative
=========================================  ===================  ===================
power of the block, typical corner         118.9 mW             139.6 mW
slices and FIFOs, from their views         109.7 mW             130.3 mW
power of one slice, typical corner         27.2 mW              32.4 mW
static IR drop, slice                      0.060%, 0.72 mV      0.083%, 1.00 mV
static IR drop, top (estimate)             0.134%, 1.61 mV      0.118%, 1.41 mV
=========================================  ===================  ===================

Both columns come from the release sign-off runs at commit ``245d948`` (``make signoff`` and
``make signoff-4tap`` with ``--release``). The 2-tap slice's layout is release 1.0's and the
derivative's layouts are release 1.1's, whose runs at ``0ec3c51`` and ``b036ff7`` gave the same
figures. Release 1.0's top read 0.117% (1.40 mV).

The power figures are for the workload bench at 108 MHz and leave out glitch power, because the
activity comes from a simulation without cell delays.

The specification allows a static drop of 3% on each rail, 1.5% for each level, because the drops of
the two levels add. Each level was analysed with ideal supplies at its own supply pins. The slice's
drop is measured on its layout. The top's is an estimate, because the slices' currents come from
their timing views. Together the two levels take about 0.19% on either rail in the 2-tap build,
and about 0.20% in the derivative. The drop of your grid up to the block's TopMetal2 pins is outside this budget. If your
chip's budget counts from the pads to the cells, the block leaves about 2.8% of the supply to your
grid.

Test
----

The block has six scan chains. Chains 0 to 3 run through chain ``k`` of ``u_slice0`` to
``u_slice3`` in turn, chain 4 holds the top's ``clk`` registers and chain 5 its ``pclk`` registers.
The longest chain holds 4,900 flops (5,612 in the 4-tap derivative). A flush of all six chains on
the final netlists compared 576 bits with none wrong in both configurations
(``make arvensis_vpp-scan-flush``, in the release runs at commit ``245d948``).

===================  ============  ======  ===================  ==========================================
pin                  functional    shift   capture              effect
===================  ============  ======  ===================  ==========================================
``test_mode``        0             1       1                    opens every clock gate and takes every
                                                                reset from its pin, bypassing the
                                                                synchronizers
``scan_en``          0             1       0                    selects the scan input of every flop
``rst_n``            as needed     1       1                    reaches the registers directly in test
                                                                mode, so it must stay high during shift
                                                                and capture
``presetn``          as needed     1       1                    the same for the ``pclk`` registers
``clk``, ``pclk``    108 / 50 MHz  25 MHz  25 MHz, one pin in   the tester's clock on both pins
                                           each cycle
===================  ============  ======  ===================  ==========================================

``test_mode`` is a static strap, held low in functional operation. In shift mode ``scan_in`` and
``scan_out`` keep 20 ns, half the 40 ns period, on the tester's side of each pin, counted from the
mean register arrival of the chain's clock (``pclk`` for chain 5). In the functional mode the scan
pins keep 2 ns against ``clk`` (10 ns against ``pclk`` for chain 5), because they come from the
chip's test controller beside the block. Flat timing of both levels in shift mode leaves +2.764 ns
of setup and +49 ps of hold in release 1.2 (release run at commit ``245d948``), and in the derivative +2.343 ns and
+28 ps (commit ``b036ff7``, and again in release 1.2's run at ``245d948``).

In capture mode ``test_mode`` stays high and ``scan_en`` is low, so every flop takes its functional
input. Pulse either ``clk`` or ``pclk`` in each capture cycle, never both. The ``clk`` tree is
balanced against the slices and reaches the bridge registers up to 3.7 ns after the ``pclk`` tree
at the slow corner, so with both clocks pulsed together the paths from ``pclk`` to ``clk`` would miss
hold by about 3 ns. The capture constraints therefore leave out that hold check and no other. Setup
between the two clocks stays timed at the 40 ns period in both directions, and the paths from
``clk`` to ``pclk`` keep their hold check, which they meet by 1.50 ns at the fast corner (1.38 ns
in the derivative). Every other port keeps 20 ns on the tester's side as in shift, and ``rst_n``
and ``presetn`` stay high. ``capture.sdc`` in the views of both levels holds these constraints. On release 1.2's layouts
(commit ``12f8ccb``) capture mode leaves these worst slacks, setup at the slow corner and hold at
the fast one, in ns:

==========================================  ==================  ==================
timing                                      2-tap               4-tap
==========================================  ==================  ==================
slice sign-off, setup / hold                +16.660 / +0.068    +16.982 / +0.057
top sign-off with the slice views           +2.683 / +0.069     +2.249 / +0.101
flat, both levels                           +2.764 / +0.049     +2.343 / +0.029
==========================================  ==================  ==================

What is not signed off
----------------------

These points remain open or rest on estimates:

- Hold at the egress ports, +49 ps in flat timing (+28 ps in the derivative), must be checked again
  in your chip timing.
- The top's IR drop is an estimate, because the slices' currents come from their views. The power
  figures leave out glitch power.
- The slice bench runs through the 16-bit wrap of the slice's sequence counts at both tap counts,
  from reset outside sign-off and from preloaded registers inside it (run record 07). The long
  runs of the top and of the slice's chroma count use an ideal source and sink.
- Some mutants survive that no bench can reach, each with its reason in run record 02.
- The design rule decks of both levels ran the kit's main and extra rules without the density
  rules, because the block carries no metal fill. Fill it with the rest of your chip.
