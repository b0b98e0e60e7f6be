Design review record
====================

The architecture plan was reviewed against the requirements before design work began. The
reviewers worked concrete cases through the plan and reported only faults that they could show.
A second round later added cases R2-1 to R2-3. The floorplan of the 4-tap build (specification,
section Floorplan, 4-tap build) had the same review against the requirements, which added cases
R3-1 to R3-4. The clock gating of release 1.3 (specification, section Clock gating) had the same
review against the specification and the RTL of release 1.2, which added cases R4-1 to R4-7.
Release 1.4's change of the gates' test enable (specification, sections Test and Release 1.4 ECO)
had the same review against the patched RTL, the constraints and the ECO's layouts, which added
cases R5-1 to R5-3. Release 1.5's memory test and spare cells (specification, sections Memory test
and Spare cells) had the same review against the requirements, the plan's base revision and the
specification, before the RTL, which added cases R6-1 to R6-17.
Every fix below is part of the Arvensis-VPP specification. The last column names the
bench run, own test or flow run that covers the case. Every run named here has been made.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 30

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - 480i with one interpolator at 4 taps: 1,440 built pixels in a 1,280-clock line give 1,747 clocks, over 1,600
     - serious
     - two interpolators at 4 taps, two built pixels a clock
     - slice and top benches in the 4-tap configuration (sign-off ``bench`` of ``vpp_slice_4tap`` and ``arvensis_vpp_4tap``, ``line_clocks`` 1,408 and 1,415), top bench ``interlaced`` at both tap counts
   * - 2
     - a reset of one domain alone desynchronizes the request and acknowledge toggles, so a write is lost or a phantom request appears
     - serious
     - four-phase handshake, each side also cleared by the other domain's synchronized reset, head access during core reset ends with ``pslverr``
     - top bench ``core_reset`` and ``apb_reset``, with an access in the first cycle after each reset
   * - 3
     - in ``shift`` the last reset-pipeline register is a scan cell and clears every slice when a 0 passes through it
     - serious
     - ``test_mode`` multiplexer after the last register, fed from the ``rst_n`` pin
     - scan flush of the scan-inserted top through all four slices (``make arvensis_vpp-scan-flush``, six chains, 576 bits, none wrong)
   * - 4
     - 136 lane nets cannot drop to the strip in a 40 um east margin (99 usable tracks)
     - serious
     - east margin of 120 um, Metal2 and Metal4 in the bus plan
     - top global route without overflow, and ``make bus-plan`` on the routed top (136 nets inside the 120 um margin)
   * - 5
     - the top grid cannot reach the FIFOs' Metal4 supply pins
     - serious
     - Metal5 straps over each FIFO, strip buses on Metal3
     - sign-off ``grid`` and ``macros`` on the top, passed
   * - 6
     - egress ready low for one clock drops a pixel, because the output side cannot stall
     - moderate
     - the output side advances on one registered enable, and stations, aligners and port registers are two-entry queues with a sticky overrun flag
     - top bench ``backpressure``, slice bench ``backpressure``
   * - 7
     - formats with and without the deinterlacer leave heads 4 to 6 clocks apart
     - moderate
     - one fixed ``line_start`` to output latency of 128 clocks
     - top bench ``workload`` with four formats (``head_skew`` 0)
   * - 8
     - a reader that holds its offer for a full head starves the other heads
     - moderate
     - the reader offers only to ready heads and may change an offer
     - top bench ``ingress_stall``
   * - 9
     - the early SRAM clock alone leaves SRAM input hold 0.35 ns short at the slow corner
     - moderate
     - delay cells on every live SRAM input, inside the 10% hold-buffer limit
     - sign-off hold at both corners and ``make hold-area`` (0.49% with the slices)
   * - 10
     - ``fte_ready[3]`` of the three western slices is left floating
     - moderate
     - tied high at the top
     - four-state reset simulation (``make xreset``, ``fte_ready[3]`` seen high at every western slice) and sign-off ``structure``
   * - 11
     - utilization is measured on the core while the outline is sized on the die
     - moderate
     - 1:2 and 52% both refer to the core, and the die adds 5 um
     - floorplan check (``tests/floorplan_check.py``) in CI
   * - R2-1
     - a 576i head at 60 frames repeats every fifth field, and nothing tells the slice the parity, so the picture sits one line off
     - serious
     - every frame starts with a header word that carries format and parity, and the output side takes it at that frame's start
     - slice bench ``frame_change`` (two fields of equal parity and a format change), checked against the model
   * - R2-2
     - after an overrun or underflow the head has no defined way back into step with its stream
     - serious
     - missed lines are skipped but counted and still release their lines, underflowed lines keep their timing, and after a core reset the reader restarts at a frame header
     - slice bench ``overrun_skip`` and ``underflow``, top bench ``overrun_underflow`` and ``core_reset``
   * - R2-3
     - ``presetn`` alone clears the bridge's held address while the core side samples it, and ``rst_n`` alone can change ``pready`` near a ``pclk`` edge
     - serious
     - the held address, data and direction registers have no reset, and each side sees the other domain's reset through a pulse catcher and a synchronizer; the clk side applies an APB reset as a synchronous clear, and the pclk side ends a pending access with ``pslverr`` while it shows a core reset
     - top bench ``apb_reset`` (``presetn`` during a head write, heads keep their values) and ``core_reset``, sign-off ``crossings`` for the synchronizer structure, passed
   * - R3-1
     - the slice's die starts 0.28 um and 2.56 um inside its abstract, which the top spaces 40 um apart, so the channels between the slice dies are 40.28 um, over the 40 um allowed
     - moderate
     - the 4-tap slice's die starts at the abstract's origin. From release 1.2 the top places the slices by their dies, so the 2-tap top, whose slice layout is unchanged, also has 40 um channels
     - top floorplan check (``make arvensis_vpp-floorplan-check``), which measures the margin and channels to the slice dies in both configurations: 40.00 um in both from release 1.2 (40.28 um in release 1.0), and its bad case ``floorplan_slice_dies_apart`` (40.28 um) fails
   * - R3-2
     - the outline took the growth from synthesis to routing as a ratio of two builds of different RTL, and landed at 51.8%
     - minor
     - the outline is fixed from the routed cell area of the first 4-tap layout, as for the 2-tap slice
     - record 06 (first layout 51.8%, fixed outline 52.3% after its own repair), sign-off ``placement``
   * - R3-3
     - more current on the same grid cannot move the slice's drop further inside its share, and the quoted increase had no source
     - minor
     - the drops of both levels are scaled by the measured power, and the sign-off figures given
     - sign-off ``ir`` of ``vpp_slice_4tap`` and ``arvensis_vpp_4tap``
   * - R3-4
     - the longer runs named the source distribution, which does not grow, and left out the ingress run and the clock trunk, which grow 148 um
     - minor
     - a table of every run that grows, and the ingress length of the bus plan raised to 4.4 mm
     - flat timing of both levels in the 4-tap build (``make arvensis_vpp-flat-timing CONFIG=4tap``) and ``make bus-plan CONFIG=4tap``
   * - R4-1
     - ``test_mode`` holds every clock gate open in capture as well as in shift, so no scan pattern
       sees a gate's enable. A die whose ``u_regs.u_access_gate`` enable is stuck at 0 passes every
       pattern, and in operation no head register access reaches its register
     - moderate
     - release 1.4: the test enable comes from ``scan_en`` alone, a metal-only ECO of release
       1.3's layouts, so every gate follows its enable in capture. The read gates of the line
       stores and FIFOs stay untestable by scan (R5-2)
     - scan capture simulation with each gate's enable stuck at 0 and at 1 (``make scan-capture``):
       before the ECO no stuck-at-0 is detected, after it every one with a flop that the tester
       sees
   * - R4-2
     - the specification's Clock gating section counted a gate for each column buffer entry, while
       the column buffers take one gate each, opened by any write
     - minor
     - the section gives the gate count of the power breakdown, and "a write" for the column
       buffers
     - power breakdown (``make power-breakdown``), which counts the gates and the flip-flops behind
       them in the final netlists
   * - R4-3
     - each gate's enable against every condition under which a register behind it changes: a
       header with a new format or parity, a line skipped after an overrun, an underflowed line,
       egress ready low, the first and last line of a frame, idle and busy lanes
     - none
     - none needed: every gated register keeps its own load condition and every enable covers it
     - equivalence with the RTL of release 1.2 (``make vpp_slice-equiv-release`` in both
       configurations, ``make arvensis_vpp-equiv-release``), slice bench ``frame_change``,
       ``overrun_skip``, ``underflow``, ``backpressure`` and ``lanes``, top bench ``backpressure``
       and ``overrun_underflow``
   * - R4-4
     - ``rst_n`` low before the first clock edge, asserted in mid-traffic, and released with a word
       or access in the first clock after it. The only enable that is unknown after power-up,
       ``rd_pending_q`` of the line stores and FIFOs, is known after the first clock of the reset
     - none
     - none needed: the gates in front of registers with an asynchronous reset are open while
       ``rst_n`` is low, and the ready and valid registers that decide a first transfer stay on the
       free clock
     - four-state reset simulation (``make xreset``), slice bench ``reset``, top bench
       ``core_reset`` and ``apb_reset`` with an access in the first cycle after each reset
   * - R4-5
     - ``scan_en`` or ``test_mode`` must reach the test enable of every gate, and every gated flop
       must stay on a chain
     - none
     - none needed: every gate's test enable is ``scan_en`` (``scan_en`` or ``test_mode`` up to
       release 1.3), and every flip-flop of both levels is a scan flop on a chain
     - scan flush (``make arvensis_vpp-scan-flush``, six chains, 576 bits, none wrong)
   * - R4-6
     - an enable that reads a slice input which the sender changes on the clock edge. In a
       zero-delay simulation of the cells, a gate's latch takes such a change on the same edge, as
       the egress ready did before the skid queue's enables left it out
     - none
     - none needed: no enable reads a ready input, and the benches change ``src_valid`` and
       ``ftw_valid`` in clocked blocks and ``cfg_valid`` on the falling edge
     - sign-off ``mutants`` of both levels, whose runs all pass with no mutant on
   * - R4-7
     - long enable paths: ``!rst_n`` puts the slice's reset tree in front of the enables of the
       gates with a reset, and a gate takes its clock earlier than its flops
     - none
     - none needed: the worst enable path, ``rst_n`` to the classifier's issue gate, keeps 0.76 ns
       at the slow corner
     - sign-off ``slack`` of both levels, flat timing (``make arvensis_vpp-flat-timing``)

   * - R5-1
     - a gate takes its clock up to 3.6 ns after the top's ``clk`` pin at the slow corner, while
       ``scan_en`` reaches it in under 1 ns. A tester that raises ``scan_en`` 1 ns after the capture
       edge at the pin changes it while the latch of ``u_cfg_master.u_cfg_gate`` is still open, so
       the capture passes whatever the enable is, and the scan flops of the top take ``scan_in``.
       The capture constraints held ``scan_en`` at 0, so no check saw it
     - moderate
     - ``scan_en`` is timed in capture at both levels, in the tester's window of 0 to 20 ns after
       the registers' mean clock arrival, against ``clk`` and ``pclk``. The integration notes give
       the rule at the pins: change ``scan_en`` from 4.2 ns to 20 ns after the rising edge that
       pulsed
     - sign-off ``slack`` and ``constrained`` of the ECO levels in capture mode, and flat timing
       (``make arvensis_vpp-flat-timing``), which reports the worst setup and hold from ``scan_en``
   * - R5-2
     - the read data registers of the line stores and FIFOs load the macro's output, which a tester
       sees as unknown. A stuck-at-0 read gate shows only in those bits, so no pattern detects it,
       while the capture simulation, whose macros are empty shells with a fixed output, counted it as
       detected
     - moderate
     - the capture simulation leaves every flop of memory read data out of its comparison, and
       counts the 20 read gates (four in each slice, four FIFOs) as untestable by scan. From
       release 1.5 the memory BIST compares on those registers, and its read-gate fault runs on the
       synthesized and the final netlists of both levels fail the BIST for each gate's enable stuck
       at 0, with that macro's flag alone
     - scan capture simulation (``make scan-capture``), which names each untestable gate; memory
       test read-gate runs (``make mbist``, ``make mbist-gates-final``), 10 runs a netlist in both
       configurations, with the bad case ``mbist_read_gate_open``
   * - R5-3
     - stale text: the capture constraints said that they hold the gates open, case R4-5 named
       ``test_mode`` as a test enable, and the integration notes' open points still said that
       ``test_mode`` holds every gate open
     - minor
     - the three texts describe the design after the ECO
     - none; the texts were reread against the patch
   * - R6-1
     - the 4-tap slice's ceiling of 38,000 cells: 35,567 cells, about 900 of memory test and up to
       2% of spares, with a tie cell for every spare input, reach 38,988; the spares come in after
       synthesis, so a count of the synthesized netlist never sees them
     - serious
     - the ceiling counts the synthesized cells without buffers and ties, as at every release, plus
       every spare cell. A group has four tie cells of eight inputs each, 17 cells in all, and 30
       groups a slice, about 1.3% of the 4-tap slice's cells
     - spare check of the floorplan check (``make vpp_slice-floorplan-check``), which counts the
       groups and cells; the counts of the specification, section Spare cells, and run record 10
   * - R6-2
     - a second test of a slice whose first has ended: the top's copy of ``mbist_done`` is still
       high for two clocks after the new start, so a top that ends its test on the done level
       raises ``in_ready`` and lets words into the line stores under test
     - moderate
     - the top clears its copies of done, fail flags and address at the accepted start and ends a
       test only on the rise of done after it
     - top bench ``mbist`` (second start of slice 0 and the FIFOs), and the bad cases
       ``top_bench_mbist_ready_early`` and ``slice_bench_mbist_restart_while_busy``
       (``make own-cases``)
   * - R6-3
     - a short ``rst_n`` pulse while a head or memory test write is in the bridge: (a) the clk side
       could take the old request after its reset, (b) the acknowledge can be cleared before it
       crosses, so the outcome depends on the phase, (c) the pclk side raises a request in the two
       pclk cycles before its view shows a reset that has already ended on the clk side, and then
       ends it with ``pslverr``
     - moderate
     - the clk side takes a request only after it has seen ``req`` low, and only once the pclk
       side's view of the core has shown this reset and cleared again, so a request that ends with
       ``pslverr`` is never performed; the interface description gives both outcomes for an
       acknowledge that has not crossed
     - top bench ``core_reset``, ``mbist_reset`` and ``reset_cut`` (960 writes cut by a 0.1 to
       9.259 ns pulse), bad case ``top_bench_bridge_takes_cut_request``
   * - R6-4
     - ``in_ready`` after ``rst_n``: the text counted from the pin, while the core domain leaves
       reset four clocks later, so a bench from the text expects a transfer too early
     - moderate
     - the specification (section Resets) counts the core domain's four edges after the pin
     - top bench ``core_reset``
   * - R6-5
     - an access in the first ``pclk`` cycle after ``rst_n`` still finds the core in reset, while
       the text promised a read of 0
     - moderate
     - the core is out of reset for an access once ``CORE_STATUS`` bit 0 reads 0; before that the
       access ends with ``pslverr``
     - top bench ``mbist_reset``; bad case ``top_bench_mbist_no_core_reset_error``
   * - R6-6
     - the controllers' and the memory test registers' gates opened only on start, busy or a write,
       so in a zero-delay simulation whose reset is low from the start their registers keep their
       start values, ``in_ready`` with them, and a first start can be refused
     - moderate
     - every memory test gate, the controllers', the collars' and the memory test registers', is
       also open while ``rst_n`` is low, like every other gate in front of reset registers
     - four-state reset check (``make xreset``), which watches the slices' memory test ports;
       slice bench ``mbist``; top bench ``power_up`` from zeros, ones and three random starts; bad
       cases ``slice_bench_mbist_controller_unreset`` and ``top_bench_mbist_gates_shut_in_reset``
   * - R6-7
     - the test's reads load the read data register that the function reads; a reader that took
       its valid from the wrapper would send test words to a slice as stream words
     - moderate
     - the function takes its read valid from its own pipeline; a FIFO test sends no word to a
       slice and a test without strobes sets no head flag
     - top bench ``mbist``, which checks that the heads get no word or flag from the tests
   * - R6-8
     - spare flops and gates with tied clocks: off the chains and trees, unclocked in timing, state
       that the RTL lacks, and faults that no test reaches
     - moderate
     - spares are named ``spare_*``, kept off the chains and trees by the flow, their tied clock
       pins are set aside by the flow's setup checks, and every output is open, so equivalence
       sees no load of them; the specification counts them apart
     - floorplan check's spare checks with eight bad cases (``make vpp_slice-floorplan-check``,
       ``make flow-cases``); sign-off ``structure``, ``constrained``, ``equiv``, ``lvs`` and
       ``drc`` of both levels with the spares in (run record 10)
   * - R6-9
     - the proof that the gated slice equals release 1.2's RTL no longer matches, because the
       netlist has the memory test ports, registers and collar multiplexers
     - moderate
     - none in this release: the proof against release 1.2 stands for release 1.3's netlists, and
       release 1.5's netlists are proved equal to their own RTL with its gates. Release 1.5 changes
       gated logic only in the memory wrappers, whose read gate enable the collar now forms, and in
       the bridge, whose request and response gates also serve the memory test window; the read
       gate runs and the top bench's register runs exercise both
     - ``make vpp_slice-final-equiv``, ``make arvensis_vpp-final-equiv``, sign-off ``equiv`` and
       ``rtl``, and ``make mbist-gates`` and ``make mbist-gates-final``
   * - R6-10
     - the added cells raise the utilization of release 1.0's outline above 52%
     - moderate
     - as planned: the outline stays release 1.0's, fixed at that RTL freeze and held by the die
       area goals, because the chip keeps the slots. The floorplan check reports the utilization
       with release 1.4's beside it, and the rise is listed with its cause
     - floorplan check (``make vpp_slice-floorplan-check``), run record 10
   * - R6-11
     - 0x5555_5555 and 0xAAAA_AAAA by address parity give column stripes, not a checkerboard,
       since rows come from address bits [9:2] and columns from [1:0]
     - minor
     - the checkerboard writes all zeros or all ones by address bit 0 XOR bit 2
     - memory test fault runs (``make mbist-faults``), which check every memory's final contents;
       bad case ``bench_mbist_checkerboard_bit0``
   * - R6-12
     - after a test with ``line_lock`` strobes the heads are not as after reset
     - minor
     - the text is qualified
     - top bench ``mbist_reset`` (strobes during a test show ``underflow``)
   * - R6-13
     - a second start of a running test after its head has streamed: ignored or refused
     - minor
     - ignored takes precedence; a strobe at the start's edge counts as streaming
     - top bench ``mbist_refused``; bad case ``top_bench_mbist_same_clock_strobe``
   * - R6-14
     - the top's test times name no signal that a bench sees
     - minor
     - the exact count is given at the slice's pins; at the top the bench bounds the time by its
       register reads and measures ``in_ready``, which is low for exactly 20,486 or 5,124 clocks
       plus its own register
     - slice bench ``mbist`` (``FIGURE mbist_clocks``), top bench ``mbist``
   * - R6-15
     - the APB response of a refused start and of a write to a read-only memory test register
     - minor
     - both end normally without ``pslverr``, and the write is ignored
     - top bench ``mbist`` and ``mbist_refused``
   * - R6-16
     - stale text: the gate counts of section Clock gating and the base without spare cells
     - minor
     - the texts give release 1.5's figures
     - none; the texts were reread against the synthesized netlists
   * - R6-17
     - the untested count names the logic in front of the collar but counts only its inputs
     - minor
     - the specification counts the multiplexer inputs and says that the registers which drive only
       them are untested too
     - none; a count of the netlist

Cases of release 1.5 that were worked and held: the memory test's paths at the slow corner, where
the compare is made on the registered read data, so the 1024x32 read keeps its margin, the 32-bit
compare tree has most of a clock and the macro inputs have several nanoseconds for the command
wires; the test times (20N + 4 clocks, 15 and 13 command wires); the March order, in which no clock
reads and writes one address; the macros' enables, forced low in shift; and the crossing of start
and status, which use the bridge and need no crossing of their own.

Cases of release 1.4 that were worked and held: shift to capture and back with ``scan_en`` changing
while the clock is low and while it is high, since each gate's latch takes a change only while its
clock is low and ``GCLK`` is the clock and the latch; capture with ``rst_n`` and ``presetn`` held high,
where the ``!rst_n`` terms of ten enables are 0; the hold-only false path from ``pclk`` to ``clk``
in capture, because no ``clk`` gate's enable comes from a ``pclk`` register; the four-state reset
check, which holds ``test_mode`` and ``scan_en`` at 0, where both test enables are equal; and the
first capture after power-up, whose latches the first shift clock sets to 1.

Cases that were worked and held: the 10-line luma window and the chroma lag, the five-line chroma
and deblocked stores, the ingress load of 35%, the 4-cycle source and egress latencies, the SRAM
read path at the slow corner, the port budgets, the IR-drop split and the area arithmetic.
