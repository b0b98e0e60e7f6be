Arvensis-VPP interface
======================

This page gives what you see at the ports and registers of ``arvensis_vpp`` and ``vpp_slice``.
Every port is synchronous to ``clk`` unless it is listed under APB. The processing itself is given
in the Arvensis-VPP specification.

Top ports
---------

=====================  ======  =====  ==============================================================
port                   dir     width  function
=====================  ======  =====  ==============================================================
``clk``                in      1      core clock, 108 MHz
``rst_n``              in      1      core reset, active low, asserted asynchronously
``line_lock``          in      1      one-clock strobe that starts a line on all heads
``in_valid``           in      1      ingress word offered
``in_head``            in      2      head of the offered word
``in_data``            in      32     ingress word
``in_ready``           out     4      head ``h`` accepts a word
``egN_valid``          out     1      egress word of head N (N = 0 to 3)
``egN_data``           out     32     RGB in [29:0], line start in [30], frame start in [31]
``egN_ready``          in      1      the display transmitter of head N accepts the word
``pclk``               in      1      APB clock, 50 MHz, asynchronous to ``clk``
``presetn``            in      1      APB reset, active low, asserted asynchronously
``psel``, ``penable``  in      1      APB3 select and enable
``pwrite``             in      1      APB3 direction
``paddr``              in      12     APB3 byte address
``pwdata``             in      32     APB3 write data
``prdata``             out     32     APB3 read data
``pready``             out     1      APB3 ready
``pslverr``            out     1      APB3 error
``irq``                out     1      interrupt, level, on ``pclk``
``scan_en``            in      1      scan shift enable
``test_mode``          in      1      test mode: clock gates open, reset synchronizers bypassed
``scan_in``            in      6      scan chain inputs
``scan_out``           out     6      scan chain outputs
=====================  ======  =====  ==============================================================

Ingress
~~~~~~~

A word transfers on a rising edge of ``clk`` where ``in_valid`` and ``in_ready[in_head]`` are both
high. Each bit of ``in_ready`` comes from a flop. It is high after a clock edge when the head's
FIFO, counting every word accepted before that edge, holds fewer than 255 words, so a FIFO fills to
256 words only when its last two words transfer on consecutive clocks. The reader offers a word only
to a head whose ready bit is high, and may change the head and the word of an offer that did not
transfer. A head that is stalled never blocks the others. ``in_ready`` is low while ``rst_n`` is low
and in the first clock after it. A transfer is never lost.

Egress
~~~~~~

A word transfers on a rising edge of ``clk`` where ``egN_valid`` and ``egN_ready`` are both high.
``egN_valid`` and ``egN_data`` come from flops and hold while ``egN_ready`` is low. A sink is
expected to keep ``egN_ready`` high from a line's first pixel to its last. When it drops it, the
head's pipeline holds and no pixel is lost, but a line that has not ended by the next ``line_lock``
sets the head's ``overrun`` flag.

``line_lock``
~~~~~~~~~~~~~

Each strobe starts one line on every head, on the same clock. A strobe during a running line is
counted, the running line ends normally, and the head skips the following line (Arvensis-VPP
specification, Line timing). Strobes are expected every 2,400 clocks. A strobe that arrives while
any head still runs a line sets that head's ``overrun`` flag.

APB
~~~

Transfers follow AMBA APB3. ``pready`` is low while ``presetn`` is low. Global registers answer in
the access phase's first clock. A head or memory test register access waits for the bridge (about
12 ``pclk`` cycles). ``paddr[1:0]`` is not decoded, so an access selects the register of its word.
An address that no register decodes reads zero, ignores a write and ends with ``pslverr``. A write
to a read-only register is ignored and ends without ``pslverr``. An access to a head or memory test
register that starts while ``rst_n`` is low or ``CORE_STATUS`` bit 0 is set ends with ``pslverr``
and changes nothing. The table under Where requests meet gives the outcome of an access that
``rst_n`` cuts.

Registers
---------

Bits outside a register's fields read zero, and a write ignores them.

Global registers (``pclk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ===========  ======  ===========  ===========================================================
address    name         access  reset        function
=========  ===========  ======  ===========  ===========================================================
``0x000``  ID           RO      0x5650_0001  block identity and version
``0x004``  IRQ_ENABLE   RW      0            bit ``h`` enables the interrupt of head ``h``
``0x008``  IRQ_STATUS   RO      0            bit ``h`` is head ``h``'s ``status_error``, synchronized
``0x00C``  CORE_STATUS  RO      --           bit 0 is set from the second ``pclk`` edge after ``rst_n``
                                             falls until the third ``pclk`` edge after the core
                                             domain leaves reset
=========  ===========  ======  ===========  ===========================================================

``IRQ_STATUS`` follows ``status_error`` within one ``clk`` cycle and two ``pclk`` cycles, and
``irq`` follows it at the next ``pclk`` edge. ``irq`` is high while any bit of
``IRQ_STATUS & IRQ_ENABLE`` is set. You clear it by clearing the flags in the head's STATUS
register.

After you assert ``rst_n``, wait two ``pclk`` cycles before you poll ``CORE_STATUS`` for bit 0 to
read 0. A read made earlier can still return 0 from before the reset.

Head registers (``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~

Head ``h`` decodes byte addresses ``0x800 + 0x200 h`` to ``0x9FC + 0x200 h``. The word offset within
the window is the slice's ``cfg_addr``.

==============  ===============  ======  ============  ===================================================
offset (word)   name             access  reset         function
==============  ===============  ======  ============  ===================================================
0               CONTROL          RW      0             bit 0 ``matrix``: 0 BT.601, 1 BT.709
1               STATUS           W1C     0             bit 0 ``overrun``, bit 1 ``underflow``,
                                                       bit 2 ``header_error``, sticky
2               FRAME            RO      0             bits [1:0] format, bit 2 parity of the frame on
                                                       the output side (0 for a progressive format),
                                                       bits [25:16] the line of the newest registered
                                                       ``line_lock`` strobe (0 before the first strobe
                                                       after ``rst_n``)
16 + 17c + i    GAMMA_c_i        RW      min(64i,      knot ``i`` (0 to 16) of channel ``c`` (0 R, 1 G,
                                         1023)         2 B), bits [9:0]
==============  ===============  ======  ============  ===================================================

Other offsets read zero and ignore writes, without an error. ``status_error`` is high while any
STATUS flag is set.

A write to CONTROL or a gamma knot takes effect at once, on the next pixel that reaches the stage.
To change a curve without a visible seam, write it during the blanking lines. A STATUS flag that is
set in the same clock as a write that clears it stays set.

Memory test registers (``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These registers lie on the ``clk`` side of the bridge, like the head registers, so an access waits
for the bridge and follows the same rules in a core reset.
Offsets from ``0x120`` to ``0x13C`` read zero and ignore writes, without an error. Index k is 0 to 3
for the slices and 4 for the FIFOs.

=========  ====================  ======  =====  =====================================================
address    name                  access  reset  function
=========  ====================  ======  =====  =====================================================
``0x100``  MBIST_START           WO      0      writing 1 to bit k starts test k; reads zero
``0x104``  MBIST_STATUS          RO      0      bits [4:0] ``busy``, [12:8] ``done``, [20:16]
                                                ``refused``, bit k + 0, 8 or 16 for test k
``0x108``  MBIST_FAIL            RO      0      bit 4h + m is line store m of slice h, bit 16 + h
                                                is FIFO h, sticky
``0x10C``  MBIST_FAIL_ADDR_0     RO      0      slice 0: bit 31 a fail was found, bits [9:0] the
                                                first failing address
``0x110``  MBIST_FAIL_ADDR_1     RO      0      slice 1, as above
``0x114``  MBIST_FAIL_ADDR_2     RO      0      slice 2, as above
``0x118``  MBIST_FAIL_ADDR_3     RO      0      slice 3, as above
``0x11C``  MBIST_FAIL_ADDR_FIFO  RO      0      FIFOs: bit 31 a fail was found, bits [7:0] the first
                                                failing address of any FIFO
=========  ====================  ======  =====  =====================================================

``busy`` is high from the clock after an accepted start until the test's end is seen at the top.
``done``, the fail flags and the failing address are set by a test and cleared by the next accepted
start of the same test and by ``rst_n``. ``refused`` is set by a refused start and cleared the same
way. The sequence, the test times and the rules for a start are in the Arvensis-VPP specification,
section Memory test.

Slice ports
-----------

====================  ======  =====  ==================================================================
port                  dir     width  function
====================  ======  =====  ==================================================================
``clk``               in      1      core clock
``rst_n``             in      1      reset, active low; the top's synchronized core reset
``line_start``        in      1      strobe, one clock, registered at the slice's input
``frame_start``       in      1      high with ``line_start`` on a frame's first line
``src_valid``         in      1      a stream word from the head's FIFO
``src_data``          in      32     the word
``src_credit``        out     1      one pulse for each word that leaves the input queue
``cfg_valid``         in      1      one-clock register access
``cfg_write``         in      1      1 write, 0 read
``cfg_addr``          in      7      word offset
``cfg_wdata``         in      32     write data
``cfg_rvalid``        out     1      read data valid, one clock, exactly 2 clocks after ``cfg_valid``
``cfg_rdata``         out     32     read data
``status_error``      out     1      any STATUS flag set
``mbist_start``       in      1      one-clock pulse that starts the memory test, registered at the
                                     slice's input
``mbist_busy``        out     1      memory test running
``mbist_done``        out     1      memory test ended, held until the next start
``mbist_fail``        out     4      sticky fail of line store m (0 luma A, 1 luma B, 2 chroma,
                                     3 deblocked)
``mbist_fail_addr``   out     10     address of the test's first failing read
``ftw_valid``         in      3      west lanes 0 to 2
``ftw_data``          in      96     lane ``j`` in bits ``[32j+31:32j]``
``ftw_ready``         out     3      west lane ready
``fte_valid``         out     4      east lanes 0 to 3; lane 0 is this slice's own output
``fte_data``          out     128    lane ``j`` in bits ``[32j+31:32j]``
``fte_ready``         in      4      east lane ready
``scan_en``           in      1      scan shift enable
``test_mode``         in      1      test mode
``scan_in``           in      4      scan chain inputs
``scan_out``          out     4      scan chain outputs, tied low before insertion
====================  ======  =====  ==================================================================

Lane ``j`` at the west edge leaves at the east edge as lane ``j + 1``, after one station. A station,
an aligner and a port register are each a two-entry queue with a registered ready, so a word moves
one station a clock and a full rate stream passes without a gap. The data of every lane and egress
port holds its last word while its valid is low, so idle buses do not toggle. The top ties the west lanes of
``u_slice0`` inactive and ``fte_ready[3]`` of ``u_slice0`` to ``u_slice2`` high.

``src_valid`` is never high unless the top holds a credit for it, so the slice never drops a word.
``cfg_valid`` reaches one slice at a time and never comes again before ``cfg_rvalid`` of a read.

Where requests meet
-------------------

================================================  =====================================================
case                                              outcome
================================================  =====================================================
APB access to a head while the head runs a line   served; the stage sees the new value from the next pixel
APB access to a head while ``rst_n`` is low       ends with ``pslverr``, nothing changes
``presetn`` while a head access is in the bridge  the ``cfg_`` access is issued in full or not at all;
                                                  the APB transfer is abandoned with the reset
``rst_n`` while a head access is in the bridge    ends with ``pslverr`` and is never performed if
                                                  the ``clk`` side had not performed it before the
                                                  reset. Otherwise it ends normally, or with
                                                  ``pslverr`` where the reset comes before the
                                                  acknowledge has crossed. The register holds its
                                                  reset value after the reset in every case.
two heads ready, one offer                        the reader chooses; the order between heads is free
one head's FIFO full                              its ready bit falls; other heads go on
``egN_ready`` low during a line                   head N holds; other heads go on; no pixel is lost
``line_lock`` during a running line               ``overrun``; running line completes; next line skipped
needed lines not yet written at ``line_start``    ``underflow``; line produced on time, pixels undefined
format change between frames                      taken from the next frame's header at its frame start
STATUS write in the clock a flag is set           the flag stays set
memory test start after head h has streamed       refused, ``refused[h]`` set; the write ends
                                                  without ``pslverr``; nothing else changes
memory test start while the same test runs        ignored
``rst_n`` during a memory test                    the test stops, every memory test register reads 0
``presetn`` during a memory test                  the test goes on; registers keep their values
ingress word for a head or FIFO under test        not taken, ``in_ready`` is low until the test ends
================================================  =====================================================
