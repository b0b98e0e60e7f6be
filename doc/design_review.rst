Design review record
====================

The architecture plan was reviewed against the requirements before design work began. The
reviewers worked concrete cases through the plan and reported only faults that they could show.
A second round later added cases R2-1 to R2-3. Every fix below is part of the Arvensis-VPP
specification. The last column names the bench run, own test or flow run that covers the case.
A run that has not been made yet is marked as still to come.

=====  =========================================================  ========  ===========================================================  ===========================================================
no.    failing case                                               severity  fix                                                          covered by
=====  =========================================================  ========  ===========================================================  ===========================================================
1      480i with one interpolator: 1,440 built pixels in a        serious   two interpolators, two built pixels a clock                  top bench ``interlaced`` and ``workload`` (``line_clocks``
       1,280-clock line gives 1,747 clocks, over 1,600                                                                                  at most 1,600)
2      a reset of one domain alone desynchronizes the request     serious   four-phase handshake; each side also cleared by the other    top bench ``core_reset`` and ``apb_reset``, with an access
       and acknowledge toggles, so a write is lost or a phantom             domain's synchronized reset; head access during core reset   in the first cycle after each reset
       request appears                                                      ends with ``pslverr``
3      in ``shift`` the last reset-pipeline register is a scan    serious   ``test_mode`` multiplexer after the last register, fed from  scan flush simulation of both levels (``tests/scan``), still
       cell and clears every slice when a 0 passes through it               the ``rst_n`` pin                                            to come on the scan-inserted top
4      136 lane nets cannot drop to the strip in a 40 um east     serious   east margin of 120 um; Metal2 and Metal4 in the bus plan     top global route without overflow and the bus-plan check,
       margin (99 usable tracks)                                                                                                        still to come
5      top grid cannot reach the FIFOs' Metal4 supply pins        serious   Metal5 straps over each FIFO; strip buses on Metal3          sign-off ``grid`` and ``macros`` on the top, still to come
6      egress ready low for one clock drops a pixel because the   moderate  output side advances on one registered enable; two-entry     top bench ``backpressure``, slice bench ``backpressure``
       output side cannot stall                                             stations, aligners and port registers; sticky overrun
7      formats with and without the deinterlacer leave heads      moderate  one fixed ``line_start`` to output latency of 128 clocks     top bench ``workload`` with four formats (``head_skew`` 0)
       4 to 6 clocks apart
8      a reader holding its offer for a full head starves the     moderate  reader offers only to ready heads and may change an offer    top bench ``ingress_stall``
       other heads
9      early SRAM clock alone leaves SRAM input hold 0.35 ns      moderate  delay cells on every live SRAM input, inside the 10%         sign-off hold at both corners and the hold-buffer area
       short at the slow corner                                             hold-buffer limit                                            check, still to come
10     ``fte_ready[3]`` of the three western slices left          moderate  tied high at the top                                         four-state reset simulation and sign-off ``structure``,
       floating                                                                                                                         still to come
11     utilization measured on the core while the outline is      moderate  1:2 and 52% both refer to the core; die adds 5 um            floorplan check (``tests/floorplan_check.py``) in CI
       sized on the die
R2-1   a 576i head at 60 frames repeats every fifth field, and    serious   every frame starts with a header word carrying format and    slice bench ``frame_change`` (two fields of equal parity and
       nothing tells the slice the parity, so the picture sits              parity; the output side takes it at that frame's start       a format change), checked against the model
       one line off
R2-2   after an overrun or underflow the head has no defined      serious   missed lines are skipped but counted and still release      slice bench ``overrun_skip`` and ``underflow``, top bench
       way back into step with its stream                                   their lines; underflowed lines keep their timing; after      ``core_reset`` (streams restart at a header)
                                                                            core reset the reader restarts at a frame header
R2-3   ``presetn`` alone clears the bridge's held address while   serious   held address, data and direction registers have no reset;    top bench ``apb_reset`` (``presetn`` during a head write,
       the core side samples it, and ``rst_n`` alone can change             the other domain's reset arrives through a pulse catcher     heads keep their values); sign-off ``crossings`` for the
       ``pready`` near a ``pclk`` edge                                      and a synchronizer as a synchronous clear                    synchronizer structure, still to come
=====  =========================================================  ========  ===========================================================  ===========================================================

Cases that were worked and held: the 10-line luma window and the chroma lag, the five-line chroma
and deblocked stores, the ingress load of 35%, the 4-cycle source and egress latencies, the SRAM
read path at the slow corner, the port budgets, the IR-drop split and the area arithmetic.
