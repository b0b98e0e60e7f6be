Release 1.4 change note
=======================

Release 1.4 takes every clock gate's test enable from ``scan_en`` alone, so that scan capture tests
the gates' enables (Arvensis-VPP design review record, case R4-1). It is a metal-only ECO of release
1.3's layouts at both levels and in both configurations. The ports, pins, outline, placement, clock
tree and base layers are release 1.3's, and the functional behaviour is unchanged: with
``test_mode`` low the block equals release 1.3's RTL (``make vpp_slice-eco-equiv``,
``make arvensis_vpp-eco-equiv``).

Masks
-----

Five masks change, at both levels and in both configurations: Metal1, Via1, Metal2, Via2 and Metal3.
Every base layer, Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 stay as in
release 1.3, which the sign-off check ``frozen`` of each ECO level holds against release 1.3's
final layout. No cell is added, removed, moved or resized.

At each level the ECO moves the ``test_mode`` input of one OR onto that OR's ``scan_en`` net. Two
nets are routed again at each level, and no other net changes:

===========  ===========  ===  ===================  ====================
level        OR           pin  net that lost it     net that gained it
===========  ===========  ===  ===================  ====================
2-tap slice  ``_26387_``  A    ``net4449``          ``net4411``
2-tap top    ``_04390_``  A    ``net5222``          ``net2102``
4-tap slice  ``_33052_``  A    ``net5099``          ``net5061``
4-tap top    ``_04362_``  A    ``net525``           ``net4952``
===========  ===========  ===  ===================  ====================

The net that lost the pin keeps the rest of its wiring as an open end, so that no upper mask
changes. On the slice that net carries only the static ``test_mode`` strap, on the top a signal
that is static in operation.

Views
-----

========================================  =========================================================
view                                      release 1.4 against release 1.3
========================================  =========================================================
GDS of both levels                        changed on the five masks above; the top's GDS holds the
                                          slices' new GDS
netlists of both levels                   one pin of one OR on another net
SPEF of both levels                       changed on the two nets of each level
Liberty of both levels, three corners     changed: the slice's ``test_mode`` pin keeps no timing
                                          arc, and the other arcs follow the new wiring
``capture.sdc`` of both levels            changed: ``scan_en`` is timed instead of held at 0
LEF of both levels                        unchanged
``func.sdc``, ``shift.sdc``               unchanged
========================================  =========================================================

The manifests in ``runs/handoff-manifest.txt`` and ``runs/handoff-4tap-manifest.txt`` hold the new
views' checksums, and ``runs/handoff-manifest-1.3.txt`` and ``runs/handoff-4tap-manifest-1.3.txt``
release 1.3's.

What the chip must redo
-----------------------

- Take the new GDS of both levels and run the chip's DRC and LVS again on the five masks.
- Time the chip again with the new netlists, SPEF and Liberty, in the scan modes in particular:
  ``scan_en`` now decides every clock gate in capture.
- Give the tester ``scan_en``'s window, from 4.2 ns to 20 ns after the rising edge of the clock pin
  that pulsed last (integration notes, section Test).
- Generate the scan patterns again with a model in which each gate's test enable is ``scan_en``.
  The capture then sees every gate's enable, except those of the 20 read gates of the line stores and
  FIFOs, whose flops hold memory read data.

The base layers carry no spare cells. A later metal-only ECO that needs new logic therefore can't be
made on this base.
