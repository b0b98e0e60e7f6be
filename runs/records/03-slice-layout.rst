Slice layout to sign-off
========================

The slice was taken from placement to GDS with the flow of ``flow/vpp_slice`` and judged by
``signoff run --only timing,layout`` and ``--only decks`` (outputs ``vpp_slice-pnr`` and
``vpp_slice-decks``), before the outline was frozen.

Two faults of the flow showed on the way. The clock tree with the stock buffer distance of 160 um
was 24 levels deep with 3.5 ns of insertion, which would have left the top little of its 5.1 ns.
A distance of 600 um with a skew bound of 0.15 ns gives 7 to 8 levels and 1.6 to 1.7 ns. The first
sign-off run then failed every layout check on the placed DEF:

::

    [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
    [ERROR ODB-0421] DEF parser returns an error!

The flow reads the kit's technology LEF, sign-off the platform's, whose generate rules for the top
vias have other names. Every DEF the flow writes now names its generated vias after the platform's
rules. Each via states its own cuts and enclosures, so the geometry does not change.

=======================  ==================  ==================
figure                   before the freeze   at RTL freeze
=======================  ==================  ==================
core (um)                1277.76 x 2555.28   1257.12 x 2517.48
utilization              50.3%               52.0%
setup, slow (ns)         +0.659              +0.419
hold, fast (ns)          +0.056              +0.068
clock latency / skew     1.65 / 0.16 ns      1.82 / 0.12 ns
router violations        0                   0
DRC / LVS                clean / clean       clean / clean
=======================  ==================  ==================

The figures come from sign-off's reports. At freeze the outline was fixed from the measured areas
of the first routed slice (587,245 um2 of cells, 1,056,669 um2 of SRAM), which moved utilization
onto the 52% target and cost 0.24 ns of setup slack.
