Arvensis-VPP integration notes
==============================

Arvensis-VPP is delivered as one hardened block, ``arvensis_vpp``, that contains four hardened
``vpp_slice`` partitions and four input FIFOs. You place it next to the frame-buffer reader on its
west side and the four display transmitters on its east side. This page gives what chip
integration needs beyond the ports and registers of the Arvensis-VPP interface description.

Views
-----

``make handoff`` builds every view from the repository and copies it to ``build/handoff/``.

================================  ==============================================================
view                              contents
================================  ==============================================================
``arvensis_vpp.gds``              the block, merged with the slices, the FIFOs and the kit cells
``arvensis_vpp.lef``              abstract with pins, supply pins on TopMetal2 and obstructions
``arvensis_vpp_{slow,typ,fast}``  timing views, one corner each, written from the final layout
``.lib``
``arvensis_vpp.v``                final netlist of the top, with the slices as instances
``vpp_slice.v``                   final netlist of the slice
``*.spef``                        extracted parasitics of the top and of the slice
``arvensis_vpp.sdc``              the functional constraints the block was closed with
================================  ==============================================================

Figures that rest on the kit's typical-only data are marked as estimates in the run records.

Placement and pins
------------------

The block is 5350.08 x 2910.60 um. Ingress pins are on the west edge, the four egress ports on the
east edge, and APB, ``line_lock``, resets, test pins and the clock on the south edge, with ``clk``
at the south-west corner. Keep the frame-buffer reader within the 3.2 ns ingress budget and the
transmitters within the 5.1 ns egress budget. The block routes signals on Metal1 to Metal5 only,
so you can route over it on TopMetal1 and TopMetal2 between its straps.

Power
-----

``VDD`` and ``VSS`` are on TopMetal2 straps that run over the whole block. Feed them from the chip
grid along their full length. The static drop inside the block is held to 1.5% of the supply at
each level, so the chip grid must keep its own share within the rest of the 3% budget.

Clock and reset
---------------

``clk`` is 108 MHz and ``pclk`` 50 MHz, asynchronous to each other. The insertion delay inside the
block is about 4 ns at the slow corner, and the port budgets count from the mean arrival at the
block's registers. Drive ``rst_n`` and ``presetn`` asynchronously. Each is synchronized inside. After
``rst_n`` ends, the frame-buffer reader must restart every head at a frame header, and the first
``line_lock`` strobe after it is a frame start.

``line_lock`` must come every 2,400 clocks, one clock wide. A frame is 750 strobes.

Test
----

The block has six scan chains. Chains 0 to 3 run through chain ``k`` of ``u_slice0`` to
``u_slice3`` in turn, chain 4 holds the top's ``clk`` registers and chain 5 its ``pclk`` registers.
In shift mode hold ``test_mode`` and ``scan_en`` high and drive both clock pins at 25 MHz.
``test_mode`` also bypasses the reset synchronizers, so ``rst_n`` must be high during shift.
