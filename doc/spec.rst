Arvensis-VPP specification
==========================

Arvensis-VPP is a four-head video post-processor for a video-wall and signage SoC in IHP SG13G2.
Each head takes a decoded SD stream (720x480 or 720x576, interlaced or progressive, 4:2:0, 8 bits)
and delivers a 1280x720 progressive picture at 60 frames a second as RGB with 10 bits a channel.
The core clock ``clk`` runs at 108 MHz, so a head has 2,400 clocks for each of its 750 output lines.

The block has two levels. ``vpp_slice`` is the hardened slice of one head, with its four line
stores. ``arvensis_vpp`` is the top. It places the slice four times in a row from west to east
(``u_slice0`` to ``u_slice3``) and adds the ingress port, the four input FIFOs, the APB3 register
file, line lock, reset and the egress ports. Ports and registers are listed in the Arvensis-VPP
interface description. The algorithms follow "Efficient Algorithm and Architecture for
Post-Processor in HDTV" (Lee et al., IEEE Trans. Consumer Electronics, 1998), sections 2 and 3,
with the changes noted below.

Normal operation
----------------

You set up each head by APB (colour matrix, gamma tables, interrupt enables) and then start the
frame-buffer reader. It sends each head's frames as records on the shared ingress port. The slice of
the head stores the luma lines, classifies and deblocks each 8x8 luma block, builds the missing
lines of an interlaced field, scales the picture to 1280x720, converts it to RGB and applies gamma.
All four heads start each output line on the same clock, on the ``line_lock`` strobe, and deliver
the line's 1280 pixels at one per clock on their egress ports.

Stream format
-------------

Every word on the ingress port carries a 2-bit head tag. The words of one head form its stream,
which is a sequence of frames. A frame is one header word followed by line records of 180 words.

Frame header
~~~~~~~~~~~~

============  =========================================================
bits          meaning
============  =========================================================
[31:16]       sync code ``16'hF5A0``
[15:3]        zero
[2]           field parity of an interlaced frame (0 top field, 1 bottom field)
[1:0]         format: 0 = 720x480p, 1 = 720x480i, 2 = 720x576p, 3 = 720x576i
============  =========================================================

A header with another sync code or a nonzero bit in [15:3] sets the head's ``header_error`` flag.
The slice then discards words until it reads a valid header. Parity is ignored for a progressive
format.

A progressive frame has ``S`` = 480 or 576 source lines. An interlaced frame carries one field of
``S`` = 240 or 288 lines, and the frame it belongs to has ``H = 2S`` lines. Field line ``k`` is
frame line ``2k + p``, where ``p`` is the parity. For a progressive frame ``H = S``. The chroma
planes have ``C = S/2`` lines of 360 samples.

Records
~~~~~~~

A luma record holds one source line of 720 pixels, four to a word, pixel ``4w`` in bits [7:0] of
word ``w`` and pixel ``4w+3`` in bits [31:24]. A chroma record holds one chroma line as interleaved
pairs, ``Cb(2w)``, ``Cr(2w)``, ``Cb(2w+1)``, ``Cr(2w+1)`` in bits [7:0] to [31:24] of word ``w``.
Records carry no type field. Their order is fixed: luma lines 0 to ``S-1`` in order, and chroma
line ``k`` directly after luma line ``min(2k + 4, S - 1)``. Where several chroma lines follow the
last luma line they come in order. The order gives each frame ``S + C`` records, and the chroma lag
of four luma lines is derived under Line stores.

The reader may interleave the words of different heads freely. It repeats a field where the source
has fewer fields than the head shows frames (a 50-field source on a 60-frame head repeats every fifth
field), and writes the parity of the field it sends into each header.

Slice pipeline
--------------

A slice has an input side, which runs at the rate at which words arrive, and an output side, which
runs at one pixel a clock while its egress path accepts data.

=================  ============================================================  =========================
unit               function                                                      memory
=================  ============================================================  =========================
input unpacker     reads headers and records, writes the line stores             luma A, luma B, chroma
block classifier   labels each 8x8 luma block flat, 0, 45, 90 or 135 degrees     luma A, luma B
deblocking filter  filters the 28 boundary pixels of each block                  luma A, luma B, deblocked
deinterlacer       builds the missing frame lines of a field                     deblocked
scaler             ``SCALER_TAPS``-tap polyphase, vertical then horizontal       deblocked, chroma
colour converter   BT.601 or BT.709 YCbCr to RGB                                 none
gamma              16-segment piecewise-linear curve per channel                 none
output stage       line timing, ``sol``/``sof``, output register, lane stations  none
=================  ============================================================  =========================

Every value below is an integer. ``>>`` is an arithmetic shift right (floor), ``clamp(v, a, b)``
limits ``v`` to ``a`` to ``b``, and ``P(x, y)`` is pixel ``x`` of line ``y`` of a plane, with both
coordinates clamped to the plane before use.

Block classifier
~~~~~~~~~~~~~~~~

The source luma plane (a frame, or a field) is cut into 8x8 blocks. For block pixels ``a`` and its
right or lower neighbour ``b``, the step is

* +1 when ``8(b - a) > a + b``,
* -1 when ``8(a - b) > a + b``,
* 0 otherwise.

``K`` is the sum of the 56 horizontal steps of a block, ``L`` the sum of its 56 vertical steps. The
threshold is a quarter of the pair's mean, as in the reference, section 3.1.2. With ``m = 6``:

===========  ===================================================
class        condition
===========  ===================================================
flat         ``|K| <= 6`` and ``|L| <= 6``
90 degrees   ``|K| > 6`` and ``|L| <= 6``
0 degrees    ``|K| <= 6`` and ``|L| > 6``
45 degrees   ``|K| > 6``, ``|L| > 6`` and K and L have the same sign
135 degrees  ``|K| > 6``, ``|L| > 6`` and K and L have opposite signs
===========  ===================================================

Deblocking filter
~~~~~~~~~~~~~~~~~

A pixel is a boundary pixel when ``x mod 8`` or ``y mod 8`` is 0 or 7, which gives the 28 of each
block. Every other pixel passes unchanged. A boundary pixel is filtered by the class of its own
block, always from the unfiltered plane. A flat block uses the 3x3 mask

::

    out = (4 P(x,y) + 2 (P(x-1,y) + P(x+1,y) + P(x,y-1) + P(x,y+1))
           + P(x-1,y-1) + P(x+1,y-1) + P(x-1,y+1) + P(x+1,y+1) + 8) >> 4

A block with an edge uses a 5-tap filter along the edge. With ``t(k) = P(x + k dx, y + k dy)``,

::

    out = (2 t(-2) + 18 t(-1) + 24 t(0) + 18 t(1) + 2 t(2) + 32) >> 6

where ``(dx, dy)`` is (1, 0) at 0 degrees, (0, 1) at 90 degrees, (1, -1) at 45 degrees and (1, 1)
at 135 degrees (``y`` grows downward). The weights replace the reference's 0.036, 0.282 and 0.363 by
sums of powers of two over 64 (2, 16 + 2, 16 + 8), and the reference's 2-D mask by the usual 1-2-1
mask over 16. Both results stay within 0 to 255. The weighted terms are added in a carry-save tree.

Deinterlacer
~~~~~~~~~~~~

For an interlaced frame, frame line ``l`` with ``l mod 2 = p`` is field line ``(l - p)/2`` of the
deblocked field. Any other frame line is built. Its line above is frame line ``l - 1`` and its line
below ``l + 1``. Where one of them lies outside the frame, the other is used for both. From the line
above, ``x1, x2, x3`` are the pixels at ``x - 1``, ``x``, ``x + 1``, and from the line below
``x4, x5, x6`` at the same columns (clamped). For each pair ``(x1, x6)``, ``(x2, x5)``,
``(x3, x4)``, with ``d = |xi - xj|`` and ``m = (xi + xj) >> 1``, the luminance-weighted difference
is

::

    w = d << (3 - (m >> 6))

so a difference counts 8, 4, 2 or 1 times in the four quarters of the luminance range. This is
the Weber weighting of the reference, section 2.2, in a form without division. The pair with the
smallest ``w`` is chosen, and a tie goes to ``(x2, x5)``, then ``(x1, x6)``, then ``(x3, x4)``.
The built pixel is ``(xi + xj + 1) >> 1``.

For a progressive frame every frame line is a source line, and the deinterlacer passes it.

Scaler
~~~~~~

The scaler works on frame lines, vertically first and then horizontally, with 8 phases. The
luma of output line ``o`` (0 to 719) sits at ``n = o H``, the chroma at ``n = o C``. Then
``base = n / 720`` and ``phase = (n mod 720) / 90``. Output pixel ``j`` (0 to 1279) sits at
``n = 9j`` in luma, with ``base = n >> 4`` and ``phase = (n & 15) >> 1``, and at ``n = 9j`` in
chroma with ``base = n >> 5`` and ``phase = (n & 31) >> 2``.

``SCALER_TAPS`` is 2 or 4. Release 1.0 builds the slice with 2 and the 4-tap derivative with 4
(see Size). A 4-tap filter reads samples ``base - 1`` to ``base + 2``, a 2-tap filter ``base`` and
``base + 1``, clamped to the plane, and forms

::

    out = clamp((sum of c(k) s(k) + 32) >> 6, 0, 255)

with these coefficients:

=====  ==================  =========
phase  4 taps              2 taps
=====  ==================  =========
0      0, 64, 0, 0         64, 0
1      -3, 61, 6, 0        56, 8
2      -4, 56, 14, -2      48, 16
3      -5, 47, 25, -3      40, 24
4      -4, 36, 36, -4      32, 32
5      -3, 25, 47, -5      24, 40
6      -2, 14, 56, -4      16, 48
7      0, 6, 61, -3        8, 56
=====  ==================  =========

The 4-tap set is Catmull-Rom rounded to 64ths. The vertical result of each column is clamped to
8 bits before the horizontal pass. Luma scales 720 to 1280 columns and ``H`` to 720 lines, chroma
360 to 1280 and ``C`` to 720, so the two chroma planes reach 4:4:4. An interlaced frame's chroma is
scaled from the field's ``C`` chroma lines, without deinterlacing.

A 3-tap scaler is not built. The parameter check of the RTL rejects any value but 2 and 4.

Colour converter
~~~~~~~~~~~~~~~~

With ``y = Y - 16``, ``u = Cb - 128`` and ``v = Cr - 128``, every channel is
``clamp((c_y y + c_u u + c_v v + 128) >> 8, 0, 1023)`` with the standard matrices scaled by 1024:

=========  ========================  ========================
channel    BT.601 (c_y, c_u, c_v)    BT.709 (c_y, c_u, c_v)
=========  ========================  ========================
R          1192, 0, 1634             1192, 0, 1836
G          1192, -401, -832          1192, -218, -546
B          1192, 2066, 0             1192, 2163, 0
=========  ========================  ========================

The head's ``CONTROL.matrix`` bit selects the matrix.

Gamma
~~~~~

Each channel has 17 knots ``k(0)`` to ``k(16)`` of 10 bits. For an input ``v`` of 10 bits, with
``s = v >> 6`` and ``f = v & 63``,

::

    out = k(s) + (((k(s+1) - k(s)) * f) >> 6)

The difference is signed, so a curve may fall. The result always lies between two knots. After
reset ``k(i) = min(64 i, 1023)``.

Output word
~~~~~~~~~~~

Bits [29:20] are R, [19:10] G and [9:0] B. Bit 30 marks the first pixel of a line and bit 31 the
first pixel of a frame's first line.

Line timing
-----------

``line_lock`` is a one-clock strobe every 2,400 clocks. The top counts strobes modulo 750. The
first strobe after the core reset, and every 750th after it, is a frame start. Lines 0 to 719 of a
frame are active and 720 to 749 are blanking.

Each strobe reaches every slice as ``line_start`` on the same clock, with ``frame_start`` beside it
on a frame's first line. At a frame start the output side takes the format and parity of the frame
whose records follow the last header that the input side has read. The first pixel of an active
line enters the slice's output register exactly 128 clocks after ``line_start`` enters the slice's
input register, in every format and at both ``SCALER_TAPS`` values, so heads in different formats
stay aligned. The other 1279 pixels follow on the next clocks while the egress path accepts them.
When a head's egress path is not ready, its output side holds all its state, and no pixel is lost.

The latency of 128 clocks covers the line store reads (2 clocks), the deinterlacer and vertical
filter (about 8), the horizontal window fill (3 columns), the horizontal filter, colour converter
and gamma (about 12). A line ends 3 + 128 + 1279 + 4 = 1414 clocks after the ``line_lock`` pin,
against the 1,600-clock target and the 2,400-clock line time.

A line is running from its ``line_start`` until its 1280th pixel has entered the output register.
A line that is still running when the next ``line_start`` arrives sets the head's ``overrun`` flag.
The running line is completed. The strobe that arrived during it still counts as a line, so the
following output line is skipped and the head's line number stays equal to the strobe count. A
skipped line still releases its source lines, so the head stays in step with its input. The lines
after a skipped line may underflow until the input side has caught up with the source lines that the
skipped lines released.

When ``line_start`` of an active line finds the lines that it needs not yet written (deblocked or
chroma lines up to ``hi``), or the frame started without a new header, the head sets
its ``underflow`` flag and produces the line on time from what the stores hold. Its pixels are then
undefined, but its timing, markers and count are normal. A skipped line never sets underflow.

A frame whose header the input side has not read by its frame start is shown from the next frame
start, and the head then runs one frame behind its reader. It stays behind for as long as the reader
sends every frame, because each frame's records wait for the store space of the frame before. To
bring the head back in step without ``rst_n``, the reader leaves out one whole frame of that head.
The input side reads the header after the gap as soon as the records before it are in, before its
frame start, and the head shows that frame and the ones after it on time.

Line stores
-----------

Every SRAM is written on its port A and read on its port B. Read data goes into a flop at the
``DOUT`` pins, so a read takes two clocks.

=========  ==============================================================  ============
store      contents                                                        words used
=========  ==============================================================  ============
luma A     even source lines of the 10-line raw window, slot (y/2) mod 5   900
luma B     odd source lines, slot ((y-1)/2) mod 5                          900
chroma     5 chroma lines, slot k mod 5                                    900
deblocked  5 deblocked source lines, slot y mod 5                          900
=========  ==============================================================  ============

A slot holds one line at 180 consecutive words from ``180 slot``. Raw luma lines count within their
frame, because a frame's raw lines are all free before the next frame's first line is written.
Deblocked and chroma lines count on across frames, so a new frame's first line takes the slot after
the old frame's last.

The deblocking filter works on line ``d``, the next deblocked line to be written. It needs raw
lines ``d - 2`` to ``d + 2``, and the classes of the block row ``d/8``, which need raw lines up to
``8 (d/8) + 7 <= d + 7``. The raw window is therefore lines ``d - 2`` to ``d + 7``, ten lines, and
raw line ``n`` may be written once ``n <= d + 7``. Luma A and B hold five lines each, one bank for
each parity, so a vertical pair is read from both at once. The classifier labels block row ``r``
when ``d`` reaches ``8r`` and raw line ``8r + 7`` is in. It reads the two banks in parallel, eight
clocks a block, 720 for the row, and keeps the 90 classes in flops. Deblocking a line reads its five
raw lines in 540 clocks. At 576p a head needs 0.8 source lines for each output line, so the input
side uses under a third of its time.

The output side holds its lowest needed line ``lo`` of each store. For output line ``o`` that is
the first line that its vertical taps read, clamped to the plane. At an interlaced frame it is the
lowest field line that the taps read, directly or to build a missing line. The highest needed
line ``hi`` is found the same way. Deblocked line ``d`` may be written once ``d < lo + 5``, and chroma line
``k`` once ``k < clo + 5``. At 4 taps an output line reads at most four deblocked lines (three field
lines when interlaced) and four chroma lines, and ``base`` grows by at most 0.8 from one output line
to the next, so the fifth slot is always free for the writer. The next frame's records enter the
stores as soon as the window rules allow: its raw lines once the old frame's last line is deblocked,
its deblocked and chroma lines by their numbers counted on across frames. When the last active line
of a frame ends, the output side releases what it still holds of that frame.

The chroma lag is chosen so that the input cannot deadlock. Output line ``o`` needs deblocked lines
up to ``base + 2`` and chroma lines up to ``base/2 + 2``. A blocked chroma record stops the luma
behind it. With chroma line ``k`` after luma line ``2k + 4``, a chroma record can only wait for a
free slot when the luma input already holds line ``2 (clo + 5) + 4 > base + 9``, which is all that
the deblocking of ``base + 2`` needs. In the other direction the raw window reaches at least
``base + 10`` before it stops, past luma line ``2 (base/2 + 2) + 4 = base + 8``, after which the last
chroma line needed arrives. Any lag from 3 to 6 lines holds both conditions. A lag of 4 leaves one
line of margin each way.

Input side flow control
~~~~~~~~~~~~~~~~~~~~~~~

The slice has an input queue of 8 words behind its input register. The top's reader for the head
holds 8 credits, spends one for each FIFO read and gets one back for each ``src_credit`` pulse,
which the slice sends when a word leaves the queue. The unpacker stops taking words when the next
record's target slot is not free, so a full queue stops the reader and the FIFO fills.

Latency
-------

The clock cycles between the top's FIFO read and the slice input register, and between the slice
output register and the egress port register, are the same for every head:

.. list-table::
   :header-rows: 1
   :widths: 30 8 50

   * - path
     - cycles
     - registers
   * - FIFO read to slice input register
     - 4
     - FIFO ``DOUT`` flop, top source register, slice input register, after the SRAM read clock
   * - slice output register to egress port
     - 4
     - for head ``h``: ``3 - h`` lane stations, ``h`` aligners, port register
   * - ``line_lock`` pin to ``line_start``
     - 3
     - pin register, frame counter register, slice feed register

Both 4-cycle paths are within the 5-cycle limit of the requirements. The egress lanes and
aligners are described in the Arvensis-VPP bus plan.

Configuration bridge
--------------------

The APB3 slave and the global registers run on ``pclk``. The head registers are in the slices on
``clk``. An APB access to a head register is carried across by a four-phase handshake. The
``pclk`` side holds address, data and direction in registers and raises ``req``. The ``clk`` side
synchronizes ``req``, performs one ``cfg_`` access on the addressed slice, holds the read data and
raises ``ack``. The ``pclk`` side synchronizes ``ack``, completes the APB transfer with ``pready``
high, and drops ``req``. The ``clk`` side then drops ``ack``, and the ``pclk`` side waits for that
before it starts the next head access. ``pready`` stays low meanwhile.

The held address, data and direction registers have no reset, so a reset of the ``pclk`` domain
can never change them while the ``clk`` side reads them. Each side sees the other domain's reset
through a pulse catcher and a two-flop synchronizer. The ``clk`` side applies an APB reset as a
synchronous clear at its next clock. A ``cfg_`` write is a single cycle that the ``clk`` side has
either issued in full or not at all when the clear arrives.

The ``pclk`` side's view of the core reset is what ``CORE_STATUS`` bit 0 shows. While the view shows
a core reset, the ``pclk`` side starts no request and ends every pending one with ``pslverr``. The
``clk`` side brings the view into ``clk`` through a further two-flop synchronizer. A flag is set
there when the view shows a core reset, and only the core reset clears it. The ``clk`` side takes a
request only when it has seen ``req`` low since its reset and its last request, the flag is set and
the view shows the core out of reset. A request that the ``pclk`` side raised in the two ``pclk``
cycles before its view showed a reset is therefore ended with ``pslverr`` and never performed, even
where the reset had already ended on the ``clk`` side. The ``pclk`` side raises a new request at
least one ``pclk`` cycle after its view clears, and both signals cross through equal synchronizers,
so the ``clk`` side sees the view clear before the request. This relies on ``pclk`` being the slower
clock.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both assert
asynchronously. Each has its own synchronizer at the top, which releases it on its clock. The core
reset reaches all four slices through the same number of registers, so they leave reset on the
same clock. In ``test_mode`` a multiplexer after the last register of that pipeline takes the reset
from the ``rst_n`` pin, at each slice and at the top's own reset net.

==========================  ============================================================================
reset                       what it does
==========================  ============================================================================
``rst_n`` alone             Clears the FIFOs, readers, slices, line counter, egress path, memory test
                            registers and the bridge's ``clk`` side. ``in_ready`` and every
                            ``egn_valid`` are low until it ends. Head register values return to their
                            reset values. Global registers keep working. A head or memory test access
                            made during it, or one that the ``clk`` side had not performed before it,
                            ends with ``pslverr`` and is never performed. One that the ``clk`` side had
                            performed ends normally, or with ``pslverr`` where the reset comes before
                            the acknowledge has crossed, and the reset clears the value. The register
                            holds its reset value after the reset in every case. After the reset ends,
                            the reader must restart every head at a frame header, and the first
                            ``line_lock`` strobe is a frame start.
``presetn`` alone           Clears the APB slave, the global registers and the bridge's ``pclk`` side.
                            The heads keep running with their register values. A ``cfg_`` write that was
                            issued completes. ``pready`` is low during the reset, so no APB transfer
                            completes.
both                        Everything returns to its reset state.
==========================  ============================================================================

``rst_n`` has no minimum width. The bridge's pulse catcher takes a pulse of any length. No port
accepts a transfer while the logic behind it is in reset. The core domain leaves reset on the fourth
rising edge of ``clk`` after the ``rst_n`` pin rises, after two synchronizer stages and two
distribution registers. A ``line_lock`` strobe is first registered on the fifth rising edge of
``clk`` after ``rst_n`` rises, the first edge after the core domain leaves reset. Every ready output
is low during a reset and rises on the first clock edge after it, so a word offered in the first
clock after a reset waits one clock and is then taken. The ``pclk`` side sees the core out of reset
when ``CORE_STATUS`` bit 0 reads 0 (Arvensis-VPP interface, Global registers), and until then an
access to a head or memory test register ends with ``pslverr``. An APB access that starts in the
first ``pclk`` cycle after ``presetn`` ends is served with a few more wait states.

Clock gating
------------

Most slice registers load on a small share of the clocks. The input side works only while source
words arrive, about 6% of the clocks of a 576i source, and the deblocking filter about 7%. The line
timing and plan load once a line, and the fetches, column buffers and the horizontal scaler's
counters and windows only while a line is built. Each such group of registers takes its clock
through a gate, the kit's ``sg13g2_slgcp_1`` behind the wrapper ``vpp_clock_gate``. In release
1.5's 2-tap slice 63 gates clock 4,086 of the 4,988 flip-flops of the synthesized netlist. Five of
them are the memory test's, the controller's and the four collars'.

A gate's enable is the condition under which its group loads, or a simpler condition that covers
it. The group keeps its own load condition in its logic, so a gate removes only clocks on which
its registers hold, and every register has the next state that it would have on the free clock.
Equivalence of release 1.3's netlists with the RTL of release 1.2, which had no gates, showed this
(run record 08). Release 1.5 adds the memory test's ports, registers and collars, which release
1.2's RTL lacks, so that proof no longer applies. Release 1.5's netlists are proved equal to their
own RTL, gates included (``make vpp_slice-final-equiv``, ``make arvensis_vpp-final-equiv`` and
sign-off's ``equiv`` and ``rtl``).

=====================================  ========================================================
group                                  gate opens on
=====================================  ========================================================
source register, input queue           a source word, a queue take
unpacker                               a word taken from the queue
block classifier                       a block start, a read issued, a sample or step
deblocking filter                      a sequencer move, a fetch or shift of the window,
                                       a filtered word
line timing and plan                   ``line_start``, a plan stage, a release target not yet
                                       reached
luma and chroma fetch, read queues     a group load, a word read or taken, a column fed
column buffers                         a write
horizontal scaler                      a running line, a window shift
line stores, FIFOs                     the clock after a read, for the read data register
memory test controller, collars        a start, a running test
memory test registers                  a write, a test start, a running slice test, and every
                                       clock until every head has had a word and a
                                       ``line_lock`` strobe has come
head registers, bridge                 a configuration access, a read
skid queues (lanes, stations)          a word held or arriving
=====================================  ========================================================

Every gate in front of registers with an asynchronous reset is also open while ``rst_n`` is low. A
reset that is already low when the clock starts then acts in a zero-delay simulation too, where it
has no falling edge. The test enable is ``scan_en`` alone. It holds every gate open in shift, so
that every flop shifts on every test clock, and lets every gate follow its enable in capture, so
that a capture tests the enables too. No gate enable reads a ready input of a skid queue, which
the sender may change on the clock edge.

Gamma, the colour converter, the deinterlacer and interpolators, the vertical filters and the
horizontal filter's products load whenever the output side advances, so they stay on the free
clock. So do the control registers that move on most clocks.

The tree builder places each gate as a branch of the clock tree and balances the gated registers
with the free ones, within the same insertion delay and skew limits. A gate enable has less time
than a flop's data input, because the gate takes its clock earlier than the flops that it feeds.

Test
----

Every flop is on a scan chain, and no chain mixes ``clk`` and ``pclk``. The slice has four chains
(``scan_in[3:0]``, ``scan_out[3:0]``). The top has six: chains 0 to 3 run through chain ``k`` of
``u_slice0`` to ``u_slice3`` in turn, chain 4 holds the top's ``clk`` flops and chain 5 its ``pclk``
flops. Clock gates are the kit's ``sg13g2_slgcp_1`` behind a wrapper, with the test enable driven
by ``scan_en``. In the ``shift`` mode both clock pins carry the 25 MHz shift clock, ``scan_en``
holds every gate open and ``test_mode`` bypasses every reset synchronizer. The ``capture`` mode
keeps ``test_mode`` high with ``scan_en`` low, so every gate follows its enable, and the tester
pulses ``clk`` or ``pclk`` at 25 MHz, never both in one cycle. No chain ends on a synchronizer's
first stage.

The gate's latch is transparent while the clock at the gate is low and holds from its rising
edge. The value of ``scan_en`` that a gate sees when its clock rises therefore decides whether
that pulse reaches its flops, and ``scan_en`` must be steady at every gate's test enable from a
setup time before that edge to a hold time after it. A change while the gate's clock is high is
taken only when the clock falls, so it cannot cut a pulse short. The gates take their clock later
than the clock pin by the tree's insertion delay, so the capture mode times ``scan_en`` against
both clocks in the tester's window after each edge, like the other ports, and the integration
notes (section Test) give the window at the pins.

Release 1.3 drove the test enable from ``scan_en`` or ``test_mode``, so every gate stayed open in
capture as well. Release 1.4 changed only this, as a metal-only ECO of release 1.3's layouts
(section Release 1.4 ECO), and release 1.5 has it in the RTL.

Memory test
-----------

Each of the 20 SRAMs is tested at speed on ``clk`` in the functional mode by a built-in self-test
(BIST). One controller in each slice tests its four line stores in parallel, and one at the top
tests the four FIFOs. You start the tests and read their results through the top's memory test
registers (Arvensis-VPP interface, Memory test registers).

Sequence
~~~~~~~~

A test runs March C- twice, first on the solid background and then on the checkerboard. Port A
writes and port B reads, as in operation.

==============  ===========================================================================
background      data ``D`` written and expected
==============  ===========================================================================
solid           ``0x0000_0000`` at every address
checkerboard    ``0x0000_0000`` where address bits 0 and 2 are equal, ``0xFFFF_FFFF`` where
                they differ
==============  ===========================================================================

The macros' rows are decoded from address bits [9:2] (1024x32) or [7:2] (256x32) and their four
columns from bits [1:0], with the bits of a word interleaved between the columns, as the macro
datasheet gives its organization. Cells that are neighbours in a row thus differ in address bit 0
and neighbours in a column in address bit 2, so the checkerboard gives every cell the opposite
value of its four neighbours.

=========  =========  =======================================
element    order      operations at each address
=========  =========  =======================================
M0         up         write ``D``
M1         up         read ``D``, write ``~D``
M2         up         read ``~D``, write ``D``
M3         down       read ``D``, write ``~D``
M4         down       read ``~D``, write ``D``
M5         down       read ``D``
=========  =========  =======================================

Up runs from address 0 to N-1 and down from N-1 to 0 (N = 1,024 in a slice, 256 in a FIFO). The
controller issues one operation a clock. A read of an address is followed in the next clock by the
write of the same address, so no clock reads and writes one address on both ports. A background
takes 10N operations and a test 20N. A test leaves every memory holding the checkerboard
background.

Test time
~~~~~~~~~

The controller takes a start one clock after it is registered. Operation k (0 to 20N-1) stands at
the macro's pins in the clock after edge 1 + k and is performed at edge 2 + k. The wrapper's read
data register takes a read at edge 3 + k, the compare register at edge 4 + k, and the controller's
fail flags and failing address at edge 5 + k. Done rises and busy falls at edge 20N + 4.

Edge 0 is the edge at which the slice's input register samples ``mbist_start``, or at which the
top's register block takes the start of the FIFO test.

=============================================================  =============  =============
event                                                          slice          FIFOs
=============================================================  =============  =============
done, after edge 0                                             20,484 clocks  5,124 clocks
done seen in ``MBIST_STATUS``, after the start write's edge    20,486 clocks  5,124 clocks
=============================================================  =============  =============

At 108 MHz a slice test takes 190 us and the FIFO test 47 us. The slices and the FIFOs can be
tested together.

Compare and coverage
~~~~~~~~~~~~~~~~~~~~

The wrapper of each SRAM holds a test collar. While a test runs, the collar takes the macro's
functional pins (``A_MEN``, ``A_WEN``, ``A_ADDR``, ``A_DIN``, ``B_MEN``, ``B_REN``, ``B_ADDR``)
from the controller's command instead of the function. The command carries the operation, the
address and whether the data is ``D`` or its complement, and the collar forms the 32-bit word
itself, so only 15 command wires (13 at a FIFO) reach each macro. The compare is made on the
wrapper's registered read data, the register that the function reads, so a test also covers the
read gate, its enable and the read data register. The collar registers one error bit a clock,
and the controller keeps a sticky fail flag for each macro and the address of the first failing
read.

The macros' own BIST pins stay tied inactive. Using them would put a second clock pin
(``*_BIST_CLK``) on every macro, and the macro's timing view times ``B_DOUT`` from ``B_CLK``
alone. The collar's multiplexers instead sit on the macro's input paths, which have several
nanoseconds to spare and need hold delay in any case. The read data path, the tightest of the
design, is unchanged.

==============================================================  ========  ========  ============================
left untested                                                   1024x32   256x32    reason
==============================================================  ========  ========  ============================
functional inputs of the collar's multiplexers, and the logic   56        52        no scan flop sees a macro
in front of them                                                                    input, and a test drives the
                                                                                    other input
tied pins ``*_BIST_*``, ``A_BM``, ``B_BM``, ``A_DLY``,          258       254       tied by design
``B_DLY``, ``A_REN``, ``B_WEN``, ``B_DIN``
``A_DOUT``                                                      32        32        open, port A only writes
==============================================================  ========  ========  ============================

The multiplexer inputs that neither scan nor the memory test reaches number 16 x 56 + 4 x 52 =
1,104 in the whole block. The logic whose only load they are is untested too, mostly the
registers and enables that drive the memory's address, data and enable pins in operation. Scan tests the collars' and the controllers' own logic with the rest of
the design.

While ``scan_en`` is high the collar holds ``A_MEN``, ``A_WEN``, ``B_MEN`` and ``B_REN`` low, so
the macros stay idle in shift. In capture they follow their inputs.

The controllers and the collars' compare registers take their clock through gates that open on a
start, while a test runs and while ``rst_n`` is low, so they add almost nothing to the power of the
workload.

The collar leaves the function's view of the memory alone. A read that the function did not issue
is never shown to it as valid, because the function takes its read valid from its own pipeline. A
FIFO test therefore sends no word to a slice, and a slice test sets no head STATUS flag unless a
``line_lock`` strobe arrives during it.

Requests that meet
~~~~~~~~~~~~~~~~~~

A test destroys the memories' contents, so it runs only on heads that have not streamed since the
last core reset. A head has streamed once a word for it has transferred at the ingress port, or a
``line_lock`` strobe has been registered at its pin, since ``rst_n`` ended. A start of slice h's
test is refused if head h has streamed, a transfer for head h or a strobe registered in the same
clock as the start included. A start of the FIFO test is refused if any head has streamed. A
refused start sets the test's ``refused`` flag and changes nothing else. Its APB write ends
normally, without ``pslverr``.

An accepted start of slice h's test holds ``in_ready[h]`` low from the next clock until the top
sees the slice's done rise, and an accepted FIFO test holds every bit of ``in_ready`` low until
the FIFO test's done rises, so no word reaches a memory under test. The top clears its copies of
a test's done, fail flags and failing address at the test's accepted start, so a done left from
an earlier test never ends a new one. A start of a test that is already running is ignored, even
if its head has streamed since, and ``refused`` stays as it was.

=====================================  ==========================================================
case                                   outcome
=====================================  ==========================================================
start while head h streams             refused, ``refused[h]`` set, the head runs on unaffected
FIFO start after any ingress word      refused, ``refused[4]`` set
start while the same test runs         ignored
several starts in one write            each is taken or refused on its own, the tests run together
``line_lock`` strobe during a test     lines run as usual with undefined pixels and ``underflow``;
                                       the test's result is unaffected
``rst_n`` alone in mid-test            every controller, collar and memory test register returns
                                       to reset and the test stops, the memories' contents are
                                       undefined, accesses end with ``pslverr`` until
                                       ``CORE_STATUS`` bit 0 reads 0, and the first access after
                                       that reads ``MBIST_STATUS`` as 0
``presetn`` alone in mid-test          the test goes on and the registers keep their values;
                                       ``pready`` is low during the reset, and the first access
                                       after it is served through the bridge
after a test                           the memories hold the checkerboard background; if no strobe
                                       came during the test the heads are as after reset, so you
                                       start a head by streaming to it
=====================================  ==========================================================

To test a head again after it has streamed, assert ``rst_n`` first.

Size
----

The requirements plan about 19,000 cells a slice and 9,000 at the top. The first synthesis of the
slice, at the slow corner and without buffers, gives these counts:

=================  ==========  =========  =================
``SCALER_TAPS``    cells       registers  cell area (um2)
=================  ==========  =========  =================
4                  35,278      5,608      568,240
2                  28,342      4,899      472,669
=================  ==========  =========  =================

Two taps come nearest the plan, so release 1.0 builds the slice with 2. The output side then needs
only one interpolator, because two vertical taps never span more than one missing line. The rest of
the excess over the plan is in the input side's line windows and filter pipeline and in the head
registers, whose gamma tables are flops. It is function, so it stays.

Release 1.1 adds the planned 4-tap slice as a second build of the same RTL. A configuration package
(``rtl/config/2tap`` or ``rtl/config/4tap``) sets ``SCALER_TAPS``, and the top instantiates the
slice without a parameter override. At the frozen RTL the 4-tap synthesis gives 35,252 cells
without buffers (37,505 with them), 5,609 registers and 568,144 um2 of cells, inside the ceiling of
38,000 cells.

Memories and timing budgets
---------------------------

The core clock ``clk`` has a period of 9.259 ns. Both levels are closed with 0.28 ns of setup and
0.05 ns of hold uncertainty and a 5% derate on cell and wire delays. Clock tree targets are an
insertion delay of at most 5.1 ns and a skew of at most 0.8 ns over every flop and SRAM clock pin of
both levels. Registers on the two sides of a hop between the top and a slice, or between two slices,
lie within 0.2 ns of each other.

Port budgets
~~~~~~~~~~~~

A hop between registers of two blocks (the top and a slice, or two slices) crosses two pins. The
period less the setup uncertainty is split into the launching block's time from its register to its
pin, the top's wires and repeaters between the two pins, and the capturing block's time from its
pin to its register. Each block sees the two parts outside it as one input or output delay of
5.5 ns.

=====================================  =============================================================
item                                   derivation
=====================================  =============================================================
``clk`` period                         9.259 ns (108 MHz)
left after setup uncertainty           9.259 - 0.28 = 8.979 ns
port budget of each block              input or output delay of 5.5 ns
each block, between pin and register   8.979 - 5.5 = 3.479 ns
top's wires and repeaters, pin to pin  8.979 - 2 x 3.479 = 2.021 ns
hold                                   input and output delay of 0 ns, 0.05 ns uncertainty
shift and capture modes, 25 MHz        input or output delay of 40 / 2 = 20 ns, which leaves
                                       40 - 0.28 - 20 = 19.72 ns inside each block
=====================================  =============================================================

The constraints round the two shares to 3.48 ns and 2.0 ns, which add up to only 8.96 ns. The
19 ps left over falls to the top's wires. The exact shares add up to 8.979 ns (3.479 + 2.021 +
3.479), and each budget is the far block's share plus the wires (3.479 + 2.021 = 5.5 ns).

A budget counts from the mean arrival of ``clk`` at the registers of the level being timed, not from
the clock pin. The constraints take that point from the sign-off helper ``at_mean_arrival``, which
names as reference of every input and output delay the register clock pin nearest the mean at every
corner. SRAMs, clock gates and, where the top is timed with their views, the slices are left out of
the mean. A block's own share therefore also covers the spread of its registers around the mean.
Before the clock tree is built the budgets count from the ideal clock edge.

The top's port budgets are the requirements' own (ingress 3.2 ns, egress 5.1 ns, ``line_lock``
4.2 ns, APB 10 ns against ``pclk``), counted from the same point. The test pins of the top keep 2 ns
in the functional mode, as they come from the chip's test controller beside the block.

SRAMs
~~~~~

Every SRAM has ``A_DLY`` and ``B_DLY`` tied high, its BIST inputs tied inactive and its bit masks
tied to all ones, behind a wrapper whose test collar multiplexes its functional inputs (section
Memory test). The 1024x32 read is the tightest path of the design.

==============================  =====================================================
item                            figure
==============================  =====================================================
SRAM clock to ``DOUT``, slow    7.60 ns, 7.98 ns with the 5% derate
margin for the ``DOUT`` flop    8.979 - 7.98 = 1.0 ns less its setup, and 0.4 ns more where
                                the SRAM clock is early
SRAM input hold, slow / fast    up to 1.05 ns / 0.40 ns
flop clock to output            about 0.3 ns
==============================  =====================================================

The SRAM clock pins may be clocked up to 0.4 ns early, so each live SRAM input still needs one or
two delay cells. The 58 live inputs of each of the 20 SRAMs add about 0.6% of cell area, inside the
10% hold-buffer limit.

Floorplan
---------

The slice is a 1:2 portrait whose core holds its cells and SRAMs at 52% utilization, with a 5 um
margin from core to die. Its four SRAMs (685.49 x 385.37 um each, 1.057 mm2 together) stand in a
column against the west edge as two facing pairs, with their pins toward a shared logic channel,
the luma pair to the north. A south band of about 350 um, free of SRAMs, holds the source and
configuration interface, the output stage and the lane stations, and the lanes cross it on Metal3
and Metal5. The west and east lane pins sit at the same heights.

=================================  ==================================================================
item                               derivation
=================================  ==================================================================
line stores                        4 x 685.49 x 385.37 um = 1.057 mm2
standard cells                     0.587 mm2 in the first routed slice, after scan, tree and repair
slice core at RTL freeze           (0.587 + 1.057) / 0.52 = 3.161 mm2, laid out as 2,619 sites by
                                   666 rows, 1257.12 x 2517.48 um (1:2.003, 52.0%)
slice die                          core plus 5 um on every side, 1267.12 x 2527.48 um, 3.203 mm2
top die                            40 + 4 x 1267.40 (the abstract) + 3 x 40 + 120 = 5349.6 um
                                   wide, with the strip and margins 2910.6 um high, rounded up to
                                   whole sites and rows: 5350.08 x 2910.60 um, 15.57 mm2
=================================  ==================================================================

The top places the slices in a row by their dies, with 40 um channels between the dies, a 40 um
margin to the west of the first die and a 40 um channel between the strip and the dies. The die
width is fixed from the abstracts, so at least 120 um remain to the east, which carry the 136
egress lane nets down to the south strip. The strip,
about 300 um high, holds the four FIFOs, each centred under its slice, and the top logic. Ingress
is on the west edge, egress on the east, APB, ``line_lock``, reset, test and the clock on the south
edge, the clock at the south-west corner.

4-tap build
~~~~~~~~~~~

The 4-tap slice keeps the floorplan rules above: a 1:2 portrait core at 52% utilization, a margin of
at least 5 um, the SRAM column against the west edge and a south band of at least 350 um. Its
outline is derived from its own build in two steps, as for the 2-tap slice: a first layout on a core
sized from the 4-tap synthesis, then the outline fixed from that layout's routed cell area.

=================================  ==================================================================
item                               derivation
=================================  ==================================================================
standard cells, synthesized        568,144 um2 (35,252 cells without buffers)
first layout                       568,144 x 1.2445 = 0.707 mm2, with the 2-tap slice's growth
                                   from the frozen synthesis to the first routed slice, gives a core
                                   of (0.707 + 1.057) / 0.52 = 3.392 mm2, 2,713 sites by 689 rows
standard cells, routed             0.699 mm2 in the first 4-tap layout, after scan, tree and repair
slice core at freeze               (0.699 + 1.057) / 0.52 = 3.376 mm2, laid out as 2,707 sites by
                                   687 rows, 1299.36 x 2596.86 um (1:1.999, 52.0%)
slice die                          from the origin to 5 um past the core, 1309.64 x 2609.42 um,
                                   3.417 mm2
top die                            40 + 4 x 1309.64 + 3 x 40 + 120 = 5518.6 um wide and
                                   300 + 40 + 2609.42 + 40 = 2989.4 um high, rounded up to whole
                                   sites and rows: 5519.04 x 2989.98 um, 16.50 mm2
=================================  ==================================================================

The rows start on the site and row grid, 5.28 um east and 7.56 um north of the die's origin. The
2-tap slice's die lies 5 um around its core, so it starts 0.28 um and 2.56 um inside its abstract.
Release 1.0's top spaced the abstracts 40 um apart, so its dies stood 40.28 um apart. From release
1.2 the top places the slices by their dies, at 39.72 + 1307.12 k um east and 337.44 um north for
slice k, and the 2-tap channels measure 40.00 um, with 121.60 um left to the east. The 4-tap slice's
die starts at the origin, so its abstract and its die are one box, its slices stand at
40 + 1349.64 k um and 340 um, and its east margin is 120.48 um. The 4-tap slice's margins are then
5.28 um on the west, 7.56 um on the south and 5 um on the other two sides.

The SRAMs keep their order and facing. The taller core widens the logic channel between the two
facing pairs from 302.40 to 340.20 um, and the south band is 354.98 um high. The ports and their
sides are those of the 2-tap slice, and the lane pins stand at the same heights in the abstract,
47.5 to 274.3 um above its origin and equal on the west and east edges. In the 4-tap slice that
origin is the die's south edge; in the 2-tap slice the die's edge lies 2.56 um above it. The top's
channels, margins and strip keep their widths, and each FIFO stays centred under its slice.

The slices are 42.24 um wider, which lengthens these runs of the top:

========================================  ===============  =============================================
run                                       longer by        reason
========================================  ===============  =============================================
lane hop between two slices               0 um             still one 40 um channel
lane path inside a slice                  42.24 um         within the slice's own 3.479 ns share
FIFO to its slice                         0 um             each FIFO is centred under its slice
configuration and ``line_lock``, from     21 to 63 um      the die's centre moves 84.48 um east
the strip's middle to the slices
ingress, west pin to FIFO 3               147.84 um        about 4.4 mm in all, against 4.2 mm
clock trunk, corner to ``u_slice3``       147.84 um        the trunk delay is balanced again
========================================  ===============  =============================================

At about 0.1 ns a millimetre of buffered Metal3 or Metal4 at the slow corner, the longest addition
costs under 0.02 ns, against the top's share of 2.021 ns of a hop and the ingress register's whole
period. The top's RTL is unchanged, so the latencies stay 4 cycles from the FIFO read to the slice
input register and 4 cycles from the slice output register to the egress port, equal on every head
and within the limit of 5.

The clock budgets are those of both levels together: an insertion delay of at most 5.1 ns and a
skew of at most 0.8 ns. The top delays its trunk until the slices' registers and its own meet at one
mean arrival, so a slice tree of another depth or a longer trunk changes only that delay.

The IR-drop shares stay 1.5% for each level. The drop of a level grows with its current on an
unchanged strap pattern, and with the length of its rails between straps. At the typical corner
the 4-tap slice takes 32.4 mW against 27.2 mW (+19%), which scales the 2-tap slice's drop of 0.060%
to 0.071%. Its sign-off measures 0.083%, because the taller core also carries the current further.
Scaled the same way, the top's drop would go from 0.12% to about 0.14%. Its sign-off reads 0.118%
against 0.117%, because the slices' currents there come from their timing views, so the top's
figure stays an estimate. Both levels stay far inside their shares.

Spare cells
-----------

Both levels carry groups of spare cells, which a later change can wire into the design by metal
alone. A group holds one each of the kit's ``inv_1``, ``inv_4``, ``buf_1``, ``buf_4``,
``nand2_1``, ``nor2_1``, ``xor2_1``, ``a21oi_1``, ``o21ai_1`` and ``mux2_1``, two scan flops
``sdfrbp_1``, one clock gate ``slgcp_1`` and four ``tielo`` cells. That is 17 cells and 301 um2.
Each tie cell holds eight inputs of its group low, the kit's fanout limit, so a spare flop stays in
reset with its clock, data and scan enable low, and the spare clock gate stays shut. Every output
is open. The spare flops are on no scan chain and no clock tree. The cells of group ``k`` are named
``spare_k_`` and their role, such as ``spare_4_nand2`` or ``spare_4_flop_1``, and the hand-off
lists each one with its cell, orientation and place.

A group takes two abutting rows. The flops, the clock gate and two tie cells fill 53.28 um of the
lower row, and the gates with the other two tie cells fill 26.40 um of the row above, centred on
it. A spare gate therefore stands within about 50 um of a spare flop, and you join them, or either
of them to a net nearby, on Metal2 to Metal4. A flop that an ECO takes gets its clock from the
nearest leaf of the tree and its reset from the reset net, or a high level from a spare inverter.

The floorplan places the groups before any logic, fixed on the rows' sites. It reads the rows, the
macros with their 10 um halos and the blockages from the database. In the slice the groups cover
every row of the logic area, the channels and the south band. At the top they cover the strip and
the east port-register area, which runs up the east margin beside the last slice to the top of its
lane pins. Each region is cut into the grid of tiles that needs the fewest groups while every point
of a tile lies within the reach of 300 um of the tile's centre, by Manhattan distance. A group
stands on the free rows nearest the centre of each tile that is at least a quarter rows, and more
groups go wherever a row is still out of reach. A detour of 300 um to a spare and back costs about
0.06 ns at 0.1 ns a millimetre of buffered Metal3 or Metal4.

==========================  ==========================  =======  =================  ======  =====  ============
level                       region                      tiles    pitch (um)         groups  cells  farthest row
==========================  ==========================  =======  =================  ======  =====  ============
``vpp_slice``               logic area and south band   6 x 7    209.52 x 359.64    30      510    284.4 um
``vpp_slice_4tap``          logic area and south band   6 x 7    216.56 x 370.98    30      510    295.4 um
``arvensis_vpp``            strip                       13 x 2   410.73 x 164.43    26      442    286.6 um
\                           east port-register area     1 x 1    106.08 x 268.38    1       17
``arvensis_vpp_4tap``       strip                       13 x 2   423.73 x 164.43    26      442    293.2 um
\                           east port-register area     1 x 1    105.12 x 272.16    1       17
==========================  ==========================  =======  =================  ======  =====  ============

The spares come in after synthesis, so they add to the counts of section Size.
Of a group's 17 cells, 15 are not buffers. With the memory test, the synthesized slice (commit
``f59683f``, ``make vpp_slice-synth``) and its spares count these cells:

==============  ===========================  ======================  ========================
slice           without spares               with 30 groups          spares' share of cells
==============  ===========================  ======================  ========================
2 taps          29,214 (31,236 with buffers  29,664 (31,746)         1.6%
                and ties)
4 taps          36,148 (38,378)              36,598 (38,888)         1.3%
==============  ===========================  ======================  ========================

Against release 1.4's netlists (28,764 and 35,567 without buffers and ties) the memory test and the
folded test enable add 450 cells at 2 taps and 581 at 4 taps. The 4-tap slice with its spares thus
stays 1,402 cells (3.7%) under the ceiling of 38,000 cells without buffers.
The spares raise the placed slice's utilization by 0.29 points at 2 taps and 0.27 at 4 taps.

Power
-----

Release 1.3 draws at least 10% less in each slice than release 1.2 on the same workload at the
typical corner: at most 24.49 mW at 2 taps and 29.14 mW at 4 taps, against 27.21 mW and 32.38 mW.
The top's own logic, without the slices and FIFO macros, must not draw more than in release 1.2.
The clock gates of section Clock gating carry the saving.

The slice has Metal1 rails, Metal5 straps over its SRAMs and TopMetal1 straps, with its supply pins
on TopMetal1. The top adds Metal5 straps over each FIFO, TopMetal1 straps over the strip and
channels, and TopMetal2 straps over the whole die, with its supply pins on TopMetal2. The static
IR-drop limit of 3% a rail is shared as 1.5% for each level, because the drops of the two levels
add.

Release 1.4 ECO
---------------

Release 1.4 takes every clock gate's test enable from ``scan_en`` alone (section Test). Release
1.3's base layers are taken as taped out, so the change is made on release 1.3's final layouts of
both levels and both configurations, by wiring alone. The RTL change is the patch in ``eco/``, and
the released RTL and flow stay as they are, so that ``make`` still rebuilds release 1.3's
databases as the ECO's start.

At each level one two-input OR forms the test enable, ``scan_en | test_mode``, and a buffer tree
carries it to the gates. Its other input already comes from ``scan_en`` through the port buffer.
The ECO moves the OR's ``test_mode`` input onto that ``scan_en`` net, so the OR passes ``scan_en``
alone, and no cell is added, removed or moved:

=====  =====  ==========================================  ======================
level  gates  net that loses the pin                      net that gains it
=====  =====  ==========================================  ======================
slice  58     ``test_mode`` through its port buffer       ``scan_en`` through its
                                                          port buffer
top    28     ``test_mode`` through two inverters, which  ``scan_en`` through its
              also feeds the reset bypass and some of     port buffer
              the slices' ``test_mode`` pins
=====  =====  ==========================================  ======================

Only the two nets at the OR are routed again. The old net loses only its vias from Metal1 and
Metal2 at the pin, and a Metal2 wire that hangs from the pin alone. The rest of its branch stays
as an open end, because removing it would change Metal4 and Metal5 for no gain. The router adds the
new branch from the ``scan_en`` wires beside the pin. The change is thus held to Metal1, Via1,
Metal2, Via2 and Metal3. Via3 and every mask above, and every base layer, stay as release 1.3
drew them.

The base layers carry no spare cells. A later metal-only ECO that needs new logic therefore can't
be made on this base.
