Arvensis-VPP bus plan
=====================

The long buses of Arvensis-VPP run between the south strip of the top and the four slices, and
from slice to slice through the 40 um channels. Every bus is registered at both ends, so no wire
spans more than one clock. The routed top is held to this plan by ``make bus-plan``
(``tests/bus_plan_check.py``), which traces stations and cycles through both netlists and reads
each bus's layers from the routed wires.

Buses
-----

.. list-table::
   :header-rows: 1
   :widths: 12 10 30 14 26 8

   * - bus
     - width
     - route
     - layers
     - stations and repeaters
     - cycles
   * - ingress
     - 35 in, 4 back
     - west pin to the write port of each FIFO along the logic rows beside the FIFO row, up to 4.2 mm (4.4 mm in the 4-tap build)
     - Metal3, Metal5 along the strip, Metal2, Metal4 down
     - pin register, FIFO write register, repeaters only along the strip
     - 2
   * - FIFO to slice
     - 33 in, 1 back
     - FIFO under each slice to the middle of the slice's south edge
     - Metal2, Metal4
     - FIFO read-data flop, top source register, slice input register
     - 4
   * - egress lanes
     - 34 a lane
     - slice to slice through the 40 um channels, inside each slice's south band
     - Metal3, Metal5
     - one two-entry station at mid-slice in each slice crossed
     - 1 a slice
   * - egress ports
     - 4 x 34
     - east lanes of ``u_slice3`` down the east margin of at least 120 um, then along the strip to the east pins
     - Metal2, Metal4 down, Metal3, Metal5 across
     - 3, 2, 1 and 0 aligners, then a port register, all two-entry
     - see below
   * - configuration
     - 41 in, 34 back
     - strip centre to each slice's south edge
     - Metal3, Metal5
     - registered at the top and in the slice
     - 2
   * - memory test
     - 1 in, 16 back
     - strip centre to each slice's south edge
     - Metal3, Metal5
     - registered at the top and in the slice
     - 2
   * - line lock
     - 2 a slice
     - south pin to each slice
     - Metal2, Metal4 up, Metal3, Metal5 across
     - pin register, counter register, one register a slice
     - 3

The first cut put the strip buses on Metal3 alone, because each FIFO blocks Metal1 to Metal4 and
its supply straps take the Metal5 above it. Over the logic rows beside the FIFO row Metal5 is free,
and the router takes it for the long ingress runs, so the routed plan names both horizontal layers
there and both vertical layers for the short drops.

The configuration bus carries ``cfg_valid``, ``cfg_write``, ``cfg_addr[6:0]``, ``cfg_wdata[31:0]``
into a slice and ``cfg_rvalid``, ``cfg_rdata[31:0]`` and ``status_error`` back.

The memory test bus carries ``mbist_start`` into a slice and ``mbist_busy``, ``mbist_done``,
``mbist_fail[3:0]`` and ``mbist_fail_addr[9:0]`` back. Its pins stand beside the configuration
pins on the slice's south edge, and its nets take the configuration bus's layers and stations.

Egress lanes
------------

Each slice carries four east lanes and three west lanes, whether it uses them or not, because one
master is placed four times. Its own output leaves as east lane 0. A word on west lane ``j`` passes
one station and leaves as east lane ``j + 1``. At the east edge of ``u_slice3``, lane ``j`` carries
head ``3 - j``.

=====  ======================  ===============  ========  ==============  =====
head   slice output            stations         lane at   aligners at     total
                               crossed          the east  the top, then
                                                edge      port register
=====  ======================  ===============  ========  ==============  =====
0      ``u_slice0``            3                3         0 + 1           4
1      ``u_slice1``            2                2         1 + 1           4
2      ``u_slice2``            1                1         2 + 1           4
3      ``u_slice3``            0                0         3 + 1           4
=====  ======================  ===============  ========  ==============  =====

Every head has four cycles from its slice output register to its egress port, within the limit
of five. The top ties the west lanes of ``u_slice0`` inactive and ``fte_ready[3]`` of ``u_slice0``
to ``u_slice2`` high. Lane 3 of those three slices and the west readies of ``u_slice0`` are left
open, since they are outputs.

Channel and margin capacity
---------------------------

A channel between two slices is crossed by the three lanes that continue east (3 x 34 = 102 nets)
on Metal3 and Metal5, straight across, because the lane pins of both edges sit at the same
heights. The east margin carries 4 x 34 = 136 nets down to the strip on the two vertical layers.
At 0.48 um pitch a 120 um margin holds 250 tracks on each of Metal2 and Metal4. With the global
router's reductions of 0.65 on Metal2 and 0.15 on Metal4, about 87 + 212 = 299 tracks remain for
136 nets, less what the power straps take. The margins are 121.60 um in the 2-tap top and
120.48 um in the 4-tap top, and the bus plan check accepts any margin of 120 um or more.
