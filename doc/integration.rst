Arvensis-VPP integration notes
==============================

Arvensis-VPP is delivered as one hardened block, ``arvensis_vpp``, that contains four hardened
``vpp_slice`` partitions and four input FIFOs. You place it next to the frame-buffer reader on its
west side and the four display transmitters on its east side. This page gives what chip
integration needs beyond the ports and registers of the Arvensis-VPP interface description. It
describes release 1.4, and each figure names the run it comes from. Release 1.4 is a metal-only
ECO of release 1.3's layouts that moves one OR input at each level (Release 1.4 change note). The
figures that name release 1.3's runs at commit ``5ae942a`` are also those of the release runs at
commit ``e391109``. Where the ECO moved a figure, the page gives the new one and names
``e391109``. Earlier releases are described in the Arvensis-VPP release notes.

The block comes in two configurations with the same ports, registers, clocks and modes. The default
builds the slice with 2 scaler taps. The 4-tap derivative has the 4-tap vertical and horizontal
filters, for sharper edges and less aliasing when SD sources are scaled to 720p. Its levels are
named ``arvensis_vpp_4tap`` and ``vpp_slice_4tap``, while the modules inside keep the names
``arvensis_vpp`` and ``vpp_slice``. The derivative's die is 6% larger. In both configurations most
registers take their clock through a gate (Arvensis-VPP specification, section Clock gating).
Where this page gives one figure, it holds for both configurations.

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
reaches the registers of both levels at a mean of 3.881 ns after the pin at the slow corner and
1.655 ns at the fast corner, at most 4.014 ns, with a skew of 0.347 ns. In the 4-tap derivative the
mean is 3.824 ns at the slow corner and 1.636 ns at the fast corner, at most 3.915 ns, with a skew
of 0.310 ns. Both come from flat timing of both levels in the release runs at commit
``5ae942a``.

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

Hold at the ingress and egress ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The thinnest hold margins of the design are at the block's data ports at the fast corner, at the
ingress ports in the 2-tap build (``in_data[6]``) and at the egress ports in the derivative
(``eg0_data[31]``). The table below gives both port groups in flat timing of both levels. The top's
own sign-off reads more, because it counts from another register.

The minimum input and output delays of 0 ns count from the register that ``at_mean_arrival`` takes,
the register clock pin nearest the mean of the registers being timed. In sign-off of the top alone
the slices are views, so it takes a top register on the same branch of the top's tree as the port
registers. In flat timing the mean covers the registers of both levels (20,865 in the 2-tap build,
23,701 in the 4-tap build), and it takes a slice register, whose clock leaves the port registers'
path after the eighth buffer of the clock trunk. At an egress port the check counts the hold
requirement from that register's late clock arrival and gives back only the pessimism of the path
both clocks share, about 0.06 ns. At an ingress port the input delay starts at that register's
early clock arrival, and nothing is given back. The clock trunk therefore sets both margins, in
opposite directions. The later the top's port registers are clocked against the slices' registers,
the more hold the egress ports have and the less the ingress ports have.

After routing, a trunk ECO on the routed database measures the trunk offset, the slices' mean clock
arrival less the top's, so that a positive offset means the top's registers stand ahead of the
slices'. It adds a delay buffer ahead of the earlier branch while its estimate, which counts the
buffer's wires, says the worse of the two corners' offsets falls. Both configurations finish from
that ECO. Their routed trunks came out within 0.02 ns at both corners, and the ECO added no buffer.
The offsets are those of the ECO in the release runs at commit ``5ae942a``, and the holds
come from flat timing of both levels on the same layouts.

==============  ==============  ==============  ============  ============
top             trunk offset    trunk offset    flat hold,    flat hold,
                slow (ns)       fast (ns)       ingress (ns)  egress (ns)
==============  ==============  ==============  ============  ============
2 taps          -0.018          +0.014          +0.052        +0.133
4 taps          -0.012          +0.013          +0.096        +0.062
==============  ==============  ==============  ============  ============

The registers on either side of a hop between the levels differ by up to 0.173 ns at the slow
corner (0.117 ns in the derivative), within the 0.2 ns allowed. Your registers share no clock path
with the port registers inside the block, so take the flat figures as the margins and check hold at
the ingress and egress ports in your own chip timing with the delivered views.

Slice ports and budgets
-----------------------

You need this table when you re-time the top with the slice's abstract. Every slice port has an
input or output delay against the mean arrival of ``clk`` at the slice's registers, 5.5 ns in the
functional mode and 20 ns in shift and capture modes, with 0 ns for hold. The slack columns give
the worst path through the group over the four instances in flat timing of both levels
(``make flat-ports`` in the release runs at commit ``e391109``), setup at the slow corner
and hold at the fast one, in ns.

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
     - +6.160 ``u_slice2``
     - +0.240 ``u_slice0``
     - +36.901 ``u_slice2``
     - +0.240 ``u_slice0``
   * - ``src_credit``
     - out
     - south, Metal4
     - 5.5 / 20
     - slice mean
     - +6.342 ``u_slice3``
     - +0.268 ``u_slice1``
     - +37.083 ``u_slice3``
     - +0.268 ``u_slice1``
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - south, Metal4
     - 5.5 / 20
     - slice mean
     - +4.830 ``u_slice3``
     - +0.410 ``u_slice1``
     - +35.571 ``u_slice3``
     - +0.410 ``u_slice1``
   * - ``cfg_rvalid``, ``cfg_rdata``
     - out
     - south, Metal4
     - 5.5 / 20
     - slice mean
     - +3.723 ``u_slice3``
     - +0.413 ``u_slice1``
     - +34.464 ``u_slice3``
     - +0.413 ``u_slice1``
   * - ``status_error``
     - out
     - south, Metal4
     - 5.5 / 20
     - slice mean
     - +5.973 ``u_slice3``
     - +0.342 ``u_slice1``
     - +36.715 ``u_slice3``
     - +0.342 ``u_slice1``
   * - ``line_start``
     - in
     - south, Metal4
     - 5.5 / 20
     - slice mean
     - +6.893 ``u_slice3``
     - +0.265 ``u_slice1``
     - +37.634 ``u_slice3``
     - +0.265 ``u_slice1``
   * - ``frame_start``
     - in
     - south, Metal4
     - 5.5 / 20
     - slice mean
     - +6.612 ``u_slice2``
     - +0.316 ``u_slice0``
     - +37.353 ``u_slice2``
     - +0.316 ``u_slice0``
   * - ``rst_n``
     - in
     - south, Metal4
     - 5.5 / 20
     - slice mean
     - +3.952 ``u_slice3``
     - +0.424 ``u_slice2``
     - +4.636 ``u_slice3``
     - not timed
   * - ``ftw_valid``, ``ftw_data`` (west lanes)
     - in
     - west, Metal3
     - 5.5 / 20
     - slice mean
     - +5.199 ``u_slice2``
     - +0.397 ``u_slice2``
     - +35.940 ``u_slice2``
     - +0.397 ``u_slice2``
   * - ``ftw_ready``
     - out
     - west, Metal3
     - 5.5 / 20
     - slice mean
     - +5.319 ``u_slice2``
     - +0.404 ``u_slice2``
     - +36.060 ``u_slice2``
     - +0.404 ``u_slice2``
   * - ``fte_valid``, ``fte_data`` (east lanes)
     - out
     - east, Metal3
     - 5.5 / 20
     - slice mean
     - +4.385 ``u_slice3``
     - +0.261 ``u_slice3``
     - +35.126 ``u_slice3``
     - +0.261 ``u_slice3``
   * - ``fte_ready``
     - in
     - east, Metal3
     - 5.5 / 20
     - slice mean
     - +5.319 ``u_slice1``
     - +0.275 ``u_slice3``
     - +36.060 ``u_slice1``
     - +0.275 ``u_slice3``
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - in
     - south, Metal4
     - 5.5 / 20
     - slice mean
     - +2.877 ``u_slice3``
     - +0.345 ``u_slice0``
     - +16.452 ``u_slice0``
     - +0.345 ``u_slice0``
   * - ``scan_out``
     - out
     - south, Metal4
     - 5.5 / 20
     - slice mean
     - +3.863 ``u_slice3``
     - +0.543 ``u_slice3``
     - +16.604 ``u_slice3``
     - +0.543 ``u_slice3``

``clk`` enters each slice in the middle of its south edge on Metal4. At the slice's first clock
buffer the rising edge arrives 2.152 ns (early) to 2.423 ns (late) after the top's ``clk`` pin at
the slow corner and 0.919 to 1.039 ns at the fast corner, over the four instances.

Both hold columns come from the same fast corner and match to within 1 ps, because hold does not
depend on the period. In shift mode ``scan_en`` and ``test_mode`` are held at 1, and ``test_mode``
takes the slices' reset from the ``rst_n`` pin, which is static and is not checked for hold.
Capture mode keeps the budgets of shift mode, and ``make flat-ports`` gives every group the same
worst slack in capture as in shift, to within 1 ps, in both configurations, but for the test inputs.
There ``scan_en`` is timed in capture since release 1.4, and the worst capture setup is +15.618 ns
(+15.164 ns in the derivative).
The worst functional setup through the test inputs is the top's ``scan_en`` pin with its 2 ns
budget. The lanes of ``u_slice0``'s west edge and lane 3 of ``u_slice0`` to ``u_slice2`` are tied
or open at the top and carry no path.

In the 4-tap derivative the groups keep their edges, layers and budgets. Flat timing of both levels
of the derivative (``make flat-ports CONFIG=4tap`` in the release runs at commit
``e391109``) gives these worst slacks through each group, in ns:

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
     - +6.602 ``u_slice3``
     - +0.290 ``u_slice1``
     - +37.343 ``u_slice3``
     - +0.290 ``u_slice1``
   * - ``src_credit``
     - out
     - +6.205 ``u_slice2``
     - +0.257 ``u_slice3``
     - +36.946 ``u_slice2``
     - +0.257 ``u_slice3``
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - +4.445 ``u_slice0``
     - +0.404 ``u_slice1``
     - +35.186 ``u_slice0``
     - +0.404 ``u_slice1``
   * - ``cfg_rvalid``, ``cfg_rdata``
     - out
     - +4.115 ``u_slice3``
     - +0.487 ``u_slice2``
     - +34.856 ``u_slice3``
     - +0.488 ``u_slice2``
   * - ``status_error``
     - out
     - +6.229 ``u_slice3``
     - +0.312 ``u_slice1``
     - +36.970 ``u_slice3``
     - +0.312 ``u_slice1``
   * - ``line_start``
     - in
     - +6.040 ``u_slice0``
     - +0.199 ``u_slice2``
     - +36.781 ``u_slice0``
     - +0.199 ``u_slice2``
   * - ``frame_start``
     - in
     - +6.073 ``u_slice0``
     - +0.212 ``u_slice1``
     - +36.814 ``u_slice0``
     - +0.212 ``u_slice1``
   * - ``rst_n``
     - in
     - +3.576 ``u_slice0``
     - +0.352 ``u_slice1``
     - +4.130 ``u_slice3``
     - not timed
   * - ``ftw_valid``, ``ftw_data`` (west lanes)
     - in
     - +5.517 ``u_slice2``
     - +0.407 ``u_slice2``
     - +36.258 ``u_slice2``
     - +0.407 ``u_slice2``
   * - ``ftw_ready``
     - out
     - +5.705 ``u_slice2``
     - +0.449 ``u_slice2``
     - +36.446 ``u_slice2``
     - +0.449 ``u_slice2``
   * - ``fte_valid``, ``fte_data`` (east lanes)
     - out
     - +4.214 ``u_slice3``
     - +0.270 ``u_slice3``
     - +34.955 ``u_slice3``
     - +0.270 ``u_slice3``
   * - ``fte_ready``
     - in
     - +5.705 ``u_slice1``
     - +0.332 ``u_slice3``
     - +36.446 ``u_slice1``
     - +0.332 ``u_slice3``
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - in
     - +2.423 ``u_slice0``
     - +0.296 ``u_slice0``
     - +16.645 ``u_slice0``
     - +0.296 ``u_slice0``
   * - ``scan_out``
     - out
     - +3.169 ``u_slice3``
     - +0.672 ``u_slice3``
     - +15.910 ``u_slice3``
     - +0.672 ``u_slice3``

``clk`` enters each 4-tap slice at the same place. Its rising edge arrives 2.178 to 2.445 ns after
the top's ``clk`` pin at the slow corner and 0.931 to 1.050 ns at the fast corner.

Power
-----

``VDD`` and ``VSS`` come in on TopMetal2 straps that run over the whole block. Feed them from the
chip grid along their full length.

=========================================  ===================  ===================
figure                                     2 taps               4 taps
=========================================  ===================  ===================
power of the block, typical corner         52.1 mW              65.3 mW
slices and FIFOs, from their views         44.3 mW              57.6 mW
power of one slice, typical corner         10.9 mW              14.2 mW
static IR drop, slice                      0.043%, 0.52 mV      0.058%, 0.69 mV
static IR drop, top (estimate)             0.112%, 1.34 mV      0.074%, 0.89 mV
=========================================  ===================  ===================

Both columns come from the release sign-off runs at commit ``5ae942a`` (``make signoff``
and ``make signoff-4tap`` with ``--release``).

The power figures are for the workload bench at 108 MHz and leave out glitch power, because the
activity comes from a simulation without cell delays. Most registers take their clock through gates
that open when their group loads, so a source that keeps the block busier than the workload draws
more.

The specification allows a static drop of 3% on each rail, 1.5% for each level, because the drops
of the two levels add. Each level was analysed with ideal supplies at its own supply pins. The
slice's drop is measured on its layout. The top's is an estimate, because the slices' currents come
from their timing views. The drop of your grid up to the block's TopMetal2 pins is outside this
budget. If your chip's budget counts from the pads to the cells, the block takes the sum of the two
levels' drops and leaves the rest of the 3% to your grid.

Test
----

The block has six scan chains. Chains 0 to 3 run through chain ``k`` of ``u_slice0`` to
``u_slice3`` in turn, chain 4 holds the top's ``clk`` registers and chain 5 its ``pclk`` registers.
The longest chain holds 4,900 flops (5,612 in the 4-tap derivative). A flush of all six chains on
the final netlists compared 576 bits with none wrong in both configurations
(``make arvensis_vpp-scan-flush`` in the release runs at commit ``5ae942a``).

===================  ============  ======  ===================  ==========================================
pin                  functional    shift   capture              effect
===================  ============  ======  ===================  ==========================================
``test_mode``        0             1       1                    takes every reset from its pin,
                                                                bypassing the synchronizers
``scan_en``          0             1       0                    selects the scan input of every flop
                                                                and opens every clock gate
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
chip's test controller beside the block. Flat timing of both levels in shift mode leaves +2.556 ns
of setup and +52 ps of hold, and in the derivative +4.130 ns and +62 ps (the release runs at commit
``5ae942a``).

In capture mode ``test_mode`` stays high and ``scan_en`` is low, so every flop takes its functional
input and every clock gate follows its enable. A capture therefore tests the gates' enables too:
a gated flop captures only where its gate's enable is high, as in operation. Pulse either ``clk``
or ``pclk`` in each capture cycle, never both. The ``clk`` tree is balanced against the slices
and reaches the bridge registers more than 3 ns after the ``pclk`` tree at the slow corner, so
with both clocks pulsed together the paths from ``pclk`` to ``clk`` would miss hold by up to
2.85 ns (2.68 ns in the derivative) in flat timing.
The capture constraints therefore leave out that hold check and no other. Setup between the two
clocks stays timed at the 40 ns period in both directions, and the paths from ``clk`` to ``pclk``
keep their hold check, which they meet by 1.41 ns at the fast corner (1.35 ns in the derivative).
Every other port keeps 20 ns on the tester's side as in shift, and ``rst_n`` and ``presetn`` stay
high. ``capture.sdc`` in the views of both levels holds these constraints. In the release runs at
commit ``e391109`` capture mode leaves these worst slacks, setup at the slow corner and hold at the
fast one, in ns, the same as release 1.3's but for 1 ps of flat hold in the derivative:

==========================================  ==================  ==================
timing                                      2 taps              4 taps
==========================================  ==================  ==================
slice sign-off, setup / hold                +17.041 / +0.096    +16.931 / +0.082
top sign-off with the slice views           +2.415 / +0.100     +4.739 / +0.098
flat, both levels                           +2.556 / +0.052     +4.130 / +0.062
==========================================  ==================  ==================

Change ``scan_en`` only from 4.2 ns to 20 ns after the rising edge of the clock pin that pulsed
last. Each gate's latch is transparent while the clock at the gate is low, and the value that it
holds when that clock rises decides whether the pulse reaches its flops. The ``clk`` gates take
their clock up to 3.6 ns after the pin at the slow corner, while ``scan_en`` reaches them in under
1 ns, so a change right after the edge at the pin can still fall in an open latch. The flops'
scan enables need the same hold after their own clock. The capture constraints time ``scan_en``
against both clocks in this window: from the registers' mean clock arrival, which at the slow
corner is 4.10 ns after the ``clk`` pin and 0.81 ns after the ``pclk`` pin (4.04 ns and 0.94 ns in
the derivative), to 20 ns after it. In the functional mode ``scan_en`` keeps its 2 ns budget
against ``clk``. Flat timing of both levels leaves ``scan_en`` these worst slacks, setup at the slow
corner and hold at the fast one (``make arvensis_vpp-flat-timing`` in the release runs at commit
``e391109``):

==========================================  ==================  ==================
``scan_en`` to the scan and test enables    2 taps              4 taps
==========================================  ==================  ==================
functional, setup / hold                    +1.773 / +0.065     +1.470 / +0.142
capture, setup / hold                       +14.647 / +0.065    +14.389 / +0.142
==========================================  ==================  ==================

Memory test
-----------

From release 1.5 each of the 20 SRAMs has a built-in self-test on ``clk`` (Arvensis-VPP
specification, section Memory test; registers in the Arvensis-VPP interface, Memory test
registers). To test the block on the tester or in the chip:

1. Release ``rst_n`` and ``presetn``, keep ``scan_en`` and ``test_mode`` low, run ``clk`` at up to
   108 MHz and wait until ``CORE_STATUS`` bit 0 reads 0. Stream nothing to the block and send no
   ``line_lock`` strobe, or the starts of the heads concerned are refused.
2. Write ``0x1F`` to ``MBIST_START`` (``0x100``): the four slices' tests and the FIFOs' test start
   together.
3. Poll ``MBIST_STATUS`` (``0x104``) until bits [12:8] ``done`` read ``0x1F``, at least 20,486
   clocks (190 us at 108 MHz). Bits [20:16] ``refused`` must read 0.
4. ``MBIST_FAIL`` (``0x108``) reads 0 on a good part. A set bit names the macro (bit 4h + m for line
   store m of slice h, bit 16 + h for FIFO h), and ``MBIST_FAIL_ADDR_0`` to ``_3`` and
   ``_FIFO`` give the first failing address.
5. Start the heads by streaming to them. A test leaves the memories holding the checkerboard and,
   if no strobe came during it, the heads as after reset. To test a head again after it has
   streamed, assert ``rst_n`` first.

The macros' own ``*_BIST_*`` pins stay tied inside the wrappers, so the chip has no other
access to the arrays.

Spare cells
-----------

From release 1.5 each level carries groups of 17 spare cells (specification, section Spare cells):
30 groups in each slice, 27 at the top, in both configurations. ``make handoff`` writes their list
beside the views, ``BLOCK_spares.txt`` with each spare's instance, cell, orientation and location,
so that an ECO can find the nearest group to a net. Every input of a spare is tied low through a
``tielo`` cell of its group, its output is open, and the spare flops are on no clock tree and no
scan chain. To use one, take the pins that you need off the tie's net, wire the inputs and the output on
Metal2 to Metal4, and for a flop take the clock from the nearest leaf net of the tree. The
trial ECO ``make vpp_slice-spare-trial`` shows the steps on a copy of the routed 2-tap slice, and
is not part of any release.

What is not signed off
----------------------

These points remain open or rest on estimates:

- Hold at the data ports, +52 ps at the ingress ports in flat timing (+62 ps at the egress ports in
  the derivative), must be checked again in your chip timing.
- The top's IR drop is an estimate, because the slices' currents come from their views. The power
  figures leave out glitch power.
- Scan test cannot observe the enables of the 20 read gates of the line stores and FIFOs (four in
  each slice, one in front of each FIFO), because their flops hold only memory read data, which
  the tester sees as unknown (Arvensis-VPP design review record, case R5-2). From release 1.5 the
  memory BIST (section Memory test) compares on those registers, so a read gate's enable stuck at
  0 fails the BIST (``make mbist`` and ``make mbist-gates-final``, its read-gate runs on the
  synthesized and the final netlists of both levels).
  Every other gate's enable stuck at 0 is detected by a capture since release 1.4.
- The slice bench runs through the 16-bit wrap of the slice's sequence counts at both tap counts,
  from reset outside sign-off and from preloaded registers inside it (run records 07 and 08). The long
  runs of the top and of the slice's chroma count use an ideal source and sink.
- Some mutants survive that no bench can reach, each with its reason in run records 02 and 08.
- The design rule decks of both levels ran the kit's main and extra rules without the density
  rules, because the block carries no metal fill. Fill it with the rest of your chip.
