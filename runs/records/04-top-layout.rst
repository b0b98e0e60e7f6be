Top layout, flat timing and the bus plan
========================================

The top was placed with the slices' abstracts, given a clock trunk from the south-west pin along
the strip and an H-tree to the four slice clock pins, routed and merged with the slices' GDS. Sign-off
timing and layout passed (``arvensis_vpp-pnr``) after one fault:

::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

Timing repair had hung registers on the ``rst_n`` port net. The flow now buffers bare ports again
after each repair and fails a stage that leaves one.

Balancing the trunk on the slice's own latency figure left 0.19 ns between the levels in flat
timing, because that figure includes the clock port's driving cell. Balancing on the slices'
timing views at the real pin slew brought the gap to 0.02 ns.

Flat timing of both levels (``make arvensis_vpp-flat-timing``, commit ``031df8d``):

======  ======  ==========  =========
mode    corner  setup WNS   hold WNS
======  ======  ==========  =========
func    slow    +0.620      +0.105
func    fast    +2.707      +0.008
shift   slow    +2.835      +0.105
shift   fast    +6.583      +0.008
======  ======  ==========  =========

::

    clk at slow: insertion 3.960, skew 0.258, mean 3.883 over 20865 registers and 40 SRAM clock pins
    top -> u_slice0          54 nets, worst 0.062 ns on u_reader0.src_valid_q, all registers 0.099 ns

The fast hold margin of 8 ps at the egress ports is the thinnest figure of the design. In the flat
session the port budgets count from the mean of both levels' registers.

The bus-plan check (``make bus-plan``) first failed five rows. ``status_error`` left the slice from
logic, and the slice now registers it. The ingress, the egress ports and line lock ran on Metal5 and
Metal2 beside the first cut's Metal3 and Metal4, which the free Metal5 over the strip's logic rows
allows, so the plan now names both layers of each direction there. The check then passed, with
every cycle count of the plan and every channel crossing straight.
