Alturas-FSC interface
=====================

Alturas-FSC takes 14-bit frames of a 160x120 microbolometer readout on its west pads, corrects each
pixel with per-pixel tables, codes the frame losslessly against the previous frame in 8x8 tiles and
sends the coded stream as 16-bit words on its east pads. A serial register ring on the north pads
configures the chip and loads the tables. This note gives everything that is seen at the ports and
registers, fully enough to build a bit-exact model and a testbench from.

Ports
-----

Every signal port sits on its own pad. All inputs are sampled on the rising edge of the clock named
in the table. Outputs change only after a rising edge of their clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Side
     - Clock
     - Function
   * - ``pix_clk``
     - in
     - west
     - (clock)
     - readout pixel clock, up to 80 MHz, may stop between frames
   * - ``pix_data[13:0]``
     - in
     - west
     - pix_clk
     - pixel value, unsigned
   * - ``pix_line_valid``
     - in
     - west
     - pix_clk
     - high while a line's pixels are on ``pix_data``
   * - ``pix_frame_valid``
     - in
     - west
     - pix_clk
     - high from the first to the last pixel of a frame
   * - ``out_clk``
     - out
     - east
     - (clock)
     - ``core_clk`` forwarded, never gated
   * - ``out_data[15:0]``
     - out
     - east
     - out_clk
     - coded stream word
   * - ``out_valid``
     - out
     - east
     - out_clk
     - ``out_data`` holds a word
   * - ``out_band_start``
     - out
     - east
     - out_clk
     - the word is the first of a band
   * - ``core_clk``
     - in
     - north
     - (clock)
     - core clock, 88 MHz; also the scan clock
   * - ``rst_n``
     - in
     - north
     - async
     - chip reset, active low
   * - ``ring_clk``
     - in
     - north
     - (clock)
     - register ring clock, up to 10 MHz
   * - ``ring_sel``
     - in
     - north
     - ring_clk
     - high while a ring frame is shifted
   * - ``ring_in``
     - in
     - north
     - ring_clk
     - ring serial data in
   * - ``ring_out``
     - out
     - north
     - ring_clk
     - ring serial data out (daisy chain)
   * - ``scan_in[3:0]``
     - in
     - south
     - core_clk
     - scan chain inputs
   * - ``scan_out[3:0]``
     - out
     - south
     - core_clk
     - scan chain outputs
   * - ``scan_en``
     - in
     - south
     - core_clk
     - scan shift enable
   * - ``test_mode``
     - in
     - south
     - static
     - test mode, changed only with ``rst_n`` low
   * - ``bist_done``
     - out
     - south
     - core_clk
     - memory BIST has finished
   * - ``bist_fail``
     - out
     - south
     - core_clk
     - memory BIST found a fault

``fsc_chip`` holds the pads and one instance ``u_core`` of ``fsc_core``, whose ports carry the same
names, widths and directions as the chip's signal ports. ``NUM_PREDICTORS`` is a parameter of both
(default set by the first synthesis, range 2 to 6).

Reset and clocks
----------------

``rst_n`` resets every domain. It is asserted asynchronously and released in each domain on that
domain's own clock by a two-stage reset synchronizer. It must be held low for at least 400 ns and at
least four ``ring_clk`` periods, with ``core_clk`` and ``ring_clk`` running. ``pix_clk`` may be stopped during a reset, because the pixel
domain is cleared asynchronously.

``CONTROL.SOFT_RESET`` (a ring-domain register) resets the core domain, the pixel input and both
halves of the pixel FIFO, and nothing in the ring domain. It is asserted asynchronously on the
pixel side and synchronously on the core side (so an output word is never cut short), and it is
released in each domain on its own clock. It lasts as long as the bit is set, which is at least one
ring frame. The soft reset has ended four ``core_clk`` cycles after the rising ``ring_clk`` edge that
executes the write of ``SOFT_RESET`` = 0, because the release reaches the pixel side through a
synchronizer in the core domain.

After any reset ends:

- The first frame coded is a key frame.
- ``CORE_CONTROL.ENABLE`` is 0, so frames are refused until the host sets it.
- The reference frame is undefined, which the key frame repairs.
- After ``rst_n`` the correction tables are undefined as well. ``rst_n`` is asserted without regard
  to the macros' clock, so it can disturb a table access in flight. The host must reload the tables
  (for example with ``TABLE_FILL`` and table writes) after every ``rst_n`` and every BIST before it
  sets ``ENABLE``. A soft reset does not disturb the tables.

While the core domain is in reset (from ``rst_n`` or soft reset) or running BIST, no port accepts a
transfer that needs it: the pixel input refuses frames, and ring accesses to core registers and
tables return the error bit. Ring-domain registers answer at all times except during ``rst_n``.

In test mode (``test_mode`` = 1) every domain is clocked from ``core_clk`` and the reset synchronizers
are bypassed, so ``rst_n`` acts directly. Leaving test mode needs a pulse on ``rst_n``. In test mode
the SRAMs are never accessed (their wrappers hold both enables low), and once ``scan_en`` has shifted,
every output other than ``scan_out`` follows whatever state the chains loaded: the host ignores
them until the ``rst_n`` pulse that leaves test mode, and reloads the tables afterwards as after
any ``rst_n``.

Clock shutdown
~~~~~~~~~~~~~~

Once the core has been idle for 32 ``core_clk`` cycles, the chip stops its internal ``core_clk``
tree. Idle means no frame in progress and nothing of the last one left to code, send or write back,
no pixel or marker in the pixel FIFO, no ring access to the core, no soft reset and no BIST. The
tree starts again on a frame start at the pixel input, on any entry in the pixel FIFO (including
the marker of a refused frame), on a ring access to a core register or table, and on
``CONTROL.SOFT_RESET``. It never stops in reset or in test mode.

Nothing changes at the pads. ``out_clk`` keeps running, ``out_valid`` stays low and ``out_data``
holds its last word while the tree is stopped, and ``bist_done``, ``bist_fail`` and the ring keep
their state. No pixel is lost or held back when a frame wakes the tree, and the coded stream, the
band latency and the band cycles are those of a chip whose tree never stops. A ring access to the
core takes at most four ``core_clk`` cycles longer, which the eight ``ring_clk`` cycles after each
ring frame cover. A soft reset set while the tree is stopped reaches the core up to four cycles
later, and its end does not move.

Pixel input
-----------

A pixel is captured on each rising edge of ``pix_clk`` at which ``pix_frame_valid`` and
``pix_line_valid`` are both high. A frame starts at the first edge that samples ``pix_frame_valid``
high after an edge that sampled it low. A frame has 120 lines of 160 pixels, 19,200 pixels in raster
order (line 0 first, column 0 first). Line, band and frame ends are taken from the pixel count, never
from a falling valid.

Every frame must be preceded by at least four rising ``pix_clk`` edges with ``pix_frame_valid`` low,
and after a reset all four must come after the reset has ended. A frame with fewer is not allowed,
and its outcome is free. A readout that runs ``pix_clk`` only during frames must give those edges.

``pix_line_valid`` may stay high across a line boundary, so lines can follow back to back with no
blanking. It may fall only at a line boundary (after pixel 160, 320 and so on). The frame is aborted
(error) when:

- ``pix_line_valid`` is sampled low inside a frame after a number of pixels that is not a multiple
  of 160 (a short or a long line, ``ERROR_STATUS.LINE``);
- ``pix_frame_valid`` is sampled low before pixel 19,200 (a short frame, ``ERROR_STATUS.FRAME``);
- a 19,201st pixel is captured while ``pix_frame_valid`` stays high (a long frame, ``ERROR_STATUS.FRAME``).

When both valids are sampled low together inside a line, only ``ERROR_STATUS.FRAME`` is set.

After the 19,200th pixel ``pix_frame_valid`` must fall before the next frame. A frame is refused
whole (not coded, ``DROPPED_COUNT`` incremented) when, at its first edge, ``ENABLE`` is 0 or BIST is
pending or running. A refused frame is never aborted, and an error inside it is neither counted
nor flagged. ``pix_clk`` may stop after the last pixel of a frame: that pixel is already in the
FIFO, so the band latency does not depend on the pixel clock.

Aborted frame
~~~~~~~~~~~~~

Bands of an aborted frame that were complete before the error are coded and sent as usual. The
band in which the error falls, and the rest of the frame, produce no output. The next frame is a key
frame. ``ERROR_COUNT`` is incremented and the error bit is set in ``ERROR_STATUS``.

Correction
----------

Correction tables hold 32 bits for each pixel, two pixels in each 64-bit table word. Pixel ``p = 160
* line + column`` uses table word ``w = p >> 1``, bits ``[31:0]`` for even ``p`` and ``[63:32]`` for odd
``p``. Word ``w`` is in bank ``w >> 11`` (``u_tab0`` to ``u_tab4``) at address ``w & 2047``. The 9,600
words fill banks 0 to 3 and 1,408 words of bank 4.

.. list-table:: Table entry of one pixel
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - ``[11:0]``
     - gain
     - unsigned, 10 fraction bits (1024 is 1.0)
   * - ``[25:12]``
     - offset
     - signed two's complement, 14 bits
   * - ``[30:26]``
     - drift
     - signed two's complement, 5 bits
   * - ``[31]``
     - defect
     - 1 marks a defective pixel

With ``x`` the captured pixel, ``T`` = ``TEMP_DELTA`` (signed 12 bits) and ``s`` = ``DRIFT_SHIFT``
(0 to 15), all in exact integer arithmetic (``>>>`` is an arithmetic shift, rounding toward minus
infinity)::

   t = (drift * T) >>> s
   v = x - offset - t
   g = (v * gain) >>> 10
   y = min(max(g, 0), 16383)

A pixel whose defect bit is set, in any column but 0, takes the corrected value ``c`` of its left
neighbour instead (which may itself be a replaced value). In column 0 the defect bit is ignored and
``c = y``. ``TEMP_DELTA`` and ``DRIFT_SHIFT`` are taken once per frame, at its first pixel.

Coding
------

Frame, band and tile
~~~~~~~~~~~~~~~~~~~~

A band is 8 lines (1,280 pixels); a frame has bands 0 to 14. A tile is 8x8 pixels; band ``b`` holds
tiles 0 to 19 from left to right, tile ``t`` covering columns ``8t`` to ``8t+7``. Inside a tile,
pixels are numbered in raster order (row 0 columns 0 to 7, then row 1, and so on). Block ``j`` (0 to 3)
is tile rows ``2j`` and ``2j+1``, 16 pixels.

The reference ``r`` of a pixel is the value that the decoder holds for it from the previous frame.
In a key frame ``r = 0`` for every pixel. Frames are numbered from 0 after any reset, counting every
frame that is accepted (aborted ones included), modulo 256.

A frame is a key frame when it is the first accepted after ``rst_n``, a soft reset or BIST, when the
frame before it was aborted, or when ``CORE_CONTROL.KEY_REQUEST`` was written as 1 since the first
pixel of the previous accepted frame. A write of ``KEY_REQUEST`` that completes before the
``pix_clk`` edge of a frame's first pixel applies to that frame, and one whose ring frame ends 64 or
more ``core_clk`` cycles after that edge applies to the next. A write in between applies to one of
the two, and which one is free. BIST does not restart the frame number.

Skip
~~~~

With ``d = c - r`` for each pixel, a tile of a frame that is not a key frame is skipped when
``|d| <= SKIP_THRESHOLD`` for all 64 pixels. ``SKIP_THRESHOLD`` is taken at the frame's first pixel.
A skipped tile sends nothing but its skip bit, and the decoder (and the chip's reference) keeps the
old values of its pixels. In a key frame no tile is skipped.

Prediction
~~~~~~~~~~

For a pixel at tile row ``i`` and column ``j``, ``dl``, ``du`` and ``dul`` are the ``d`` of the pixels at
``(i, j-1)``, ``(i-1, j)`` and ``(i-1, j-1)`` of the same tile, or 0 where that position lies outside
the tile. Each tile decodes alone. Predictor ``n`` gives the prediction ``q`` of ``d``:

.. list-table::
   :header-rows: 1

   * - n
     - q
   * - 0
     - 0
   * - 1
     - ``dl``
   * - 2
     - ``du``
   * - 3
     - ``(dl + du) >>> 1``
   * - 4
     - ``dul``
   * - 5
     - median of ``dl``, ``du`` and ``dl + du - dul``

Only predictors 0 to ``NUM_PREDICTORS - 1`` are used. The residual is ``e = d - q`` (within -32,766
to 32,766) and its mapped value ``m = 2e`` for ``e >= 0`` and ``m = -2e - 1`` for ``e < 0``.

Rice parameter, cost and predictor choice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each block, ``S`` is the sum of its 16 mapped values. Its parameter is the smallest ``k`` in 0
to 13 with ``16 << k >= S`` (``k = 0`` when ``S <= 16``). A block with ``k = 13`` is sent raw,
otherwise it is Rice coded with ``k``. Its cost is 224 when raw, else ``16 * (k + 1) + (S >> k)``,
which is never less than the length of its codes. The cost of a tile under predictor ``n`` is the sum
of the four block costs. The tile uses the predictor with the least cost, the lowest ``n`` on a tie.

With this choice a Rice code is at most 29 bits (``m >> k`` is at most 16, ``k`` at most 12), and a
coded block is never longer than raw.

Stream
~~~~~~

Each band of an accepted frame that is complete before any abort gives one band stream, even when
every tile is skipped: a 48-bit band header, then the tile data of every
coded tile in tile order, then zero bits up to the next 16-bit boundary. The bits are packed MSB
first into 16-bit words: the first bit of the band stream is bit 15 of its first word.
``out_band_start`` is high with the first word of each band stream and low with every other word.

.. list-table:: Band header (48 bits, in order)
   :header-rows: 1

   * - Bits
     - Field
   * - 8
     - frame number
   * - 4
     - band index, 0 to 14
   * - 1
     - key frame
   * - 3
     - ``NUM_PREDICTORS - 1``
   * - 20
     - skip map, tile 19 first; 1 means the tile is skipped
   * - 12
     - zero

The first header word thus is ``{frame[7:0], band[3:0], key, NUM_PREDICTORS-1}``. The tile data of a
coded tile is:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 3
     - predictor ``n``
   * - 4 x 4
     - parameter of blocks 0 to 3: ``k`` (0 to 12), or 15 for raw
   * - 64 codes
     - one per pixel in tile raster order

The code of a pixel in a raw block is ``c`` itself in 14 bits, MSB first. The code of a pixel in a
Rice block is ``m >> k`` one bits, a zero bit, then the ``k`` low bits of ``m``, MSB first.

Reference update
~~~~~~~~~~~~~~~~

After a band is coded, the reference of every pixel of a coded tile becomes ``c``; a skipped tile
keeps its reference. A decoder that follows these rules holds exactly the chip's reference. A band
of an aborted frame that produces no output leaves the reference of that band unchanged.

Output timing
~~~~~~~~~~~~~

``out_data``, ``out_valid`` and ``out_band_start`` change after the rising edge of ``core_clk`` and
are forwarded with ``out_clk``, which is ``core_clk`` itself and keeps running while the core clock
tree is stopped. The host captures them on the next
rising edge of ``out_clk`` (output delay 4.6 ns max, 0 min, into 10 pF). When ``out_valid`` is low,
``out_data`` holds its last value, except that ``rst_n`` and the soft reset set it to 0. Words of
one band may have gaps (``out_valid`` low) between them. The band streams of one frame come in band
order, and each band stream is complete before the next one starts.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

At the full pixel rate, with every tile coded, a band stream lasts at most 1,408 ``core_clk``
cycles from its first word to its last. The first word of a band is at the east pads at most 16
``core_clk`` cycles after the ``pix_clk`` edge that captured the band's last pixel.

Register ring
-------------

Frame
~~~~~

The ring is a shift register of 80 bits per chip, daisy chained from ``ring_in`` to ``ring_out``. On
each rising edge of ``ring_clk`` with ``ring_sel`` high, the chip shifts ``ring_in`` into bit 0 and
bit 79 moves out on ``ring_out`` (``ring_out`` is the register's bit 79). A frame is 80 bits sent MSB
first. When ``ring_sel`` is sampled low after being high, the chip executes the 80 bits it holds:

.. list-table:: Command frame
   :header-rows: 1

   * - Bits
     - Field
   * - ``[79:78]``
     - operation: 0 register read, 1 register write, 2 table read, 3 table write
   * - ``[77:64]``
     - address: register address, or table word 0 to 9,599
   * - ``[63:0]``
     - write data (registers use the low 32 bits)

When the command completes, the chip loads its answer into the same 80 bits, and the host shifts it
out with the next frame:

.. list-table:: Answer frame
   :header-rows: 1

   * - Bits
     - Field
   * - ``[79]``
     - error: the access was refused and changed nothing
   * - ``[78]``
     - 1 (answer marker)
   * - ``[77:64]``
     - address of the command
   * - ``[63:0]``
     - read data (0 for a write)

The host must keep ``ring_sel`` low for at least 8 ``ring_clk`` cycles after every frame, which covers
the handshake to the core and back. ``STATUS.ACCESS_PENDING`` shows that a core access has not yet
been answered. A frame that ends while a core access is pending is executed only if it addresses a
ring-domain register; a core access in it is not executed and answers with the error bit. The
pending access still completes, but its answer is dropped once another frame has been shifted in.
The host therefore polls ``STATUS`` during a ``TABLE_FILL``. A core access while the core is in
reset, soft reset or BIST, a table address above 9,599 and an unused register address answer with
the error bit. A write to a read-only register changes nothing and answers without error. A read
of ``TABLE_FILL`` answers 0 without the error bit and starts nothing.

Registers
~~~~~~~~~

Addresses below 0x010 are in the ring domain and answer at once. The others are in the core domain
and go through the handshake. Unlisted bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``ID``
     - RO
     - 0xF5C0_01nn
     - nn = ``NUM_PREDICTORS``
   * - 0x001
     - ``CONTROL``
     - RW
     - 0
     - [0] ``SOFT_RESET``
   * - 0x002
     - ``STATUS``
     - RO
     - 
     - [0] ``CORE_BUSY`` (core in reset, soft reset or BIST), [1] ``ACCESS_PENDING``
   * - 0x010
     - ``CORE_CONTROL``
     - RW
     - 0
     - [0] ``ENABLE``, [1] ``KEY_REQUEST`` (reads 0), [2] ``BIST_START`` (reads 0)
   * - 0x011
     - ``SKIP_THRESHOLD``
     - RW
     - 0
     - [13:0]
   * - 0x012
     - ``TEMP_DELTA``
     - RW
     - 0
     - [11:0], signed
   * - 0x013
     - ``DRIFT_SHIFT``
     - RW
     - 0
     - [3:0]
   * - 0x014
     - ``FRAME_COUNT``
     - RO
     - 0
     - [15:0] frames accepted. A frame is counted within 64 ``core_clk`` cycles after the ``pix_clk``
       edge of its first pixel, and a frame without pixels within 64 cycles after the edge that
       aborts it.
   * - 0x015
     - ``DROPPED_COUNT``
     - RO
     - 0
     - [15:0] frames refused
   * - 0x016
     - ``ERROR_COUNT``
     - RO
     - 0
     - [15:0] frames aborted
   * - 0x017
     - ``ERROR_STATUS``
     - RW1C
     - 0
     - [0] ``LINE``, [1] ``FRAME``
   * - 0x018
     - ``BIST_STATUS``
     - RO
     - 0
     - [0] done, [1] fail, [11:2] fail of u_tab0..4, u_ref0..2, u_band0..1 (bit 2 is u_tab0)
   * - 0x019
     - ``TABLE_FILL``
     - WO
     - 
     - writes the 64-bit data to all 9,600 table words

Counters wrap. ``TABLE_FILL`` is answered when every word is written (at most 20,000 ``core_clk``
cycles), so ``ACCESS_PENDING`` stays set until then.

Requests that meet
~~~~~~~~~~~~~~~~~~

- Table write or read from the ring against correction reads: both are served. The correction reads
  ahead, so a frame in progress uses for each pixel either the old or the new word; which one is free.
  The host writes tables between frames, or with ``ENABLE`` at 0.
- Ring access to a core register while a frame is in progress: served. Writes to
  ``SKIP_THRESHOLD``, ``TEMP_DELTA`` and ``DRIFT_SHIFT`` take effect at a frame's first pixel. A
  write that completes before the ``pix_clk`` edge of that pixel takes effect in that frame, and one
  whose ring frame ends 40 or more ``core_clk`` cycles after that edge in the next. For a write in
  between, which of the two frames it reaches is free.
- ``BIST_START`` while a frame is in progress: BIST is pending. New frames are refused from the
  moment the pending state reaches the pixel input. BIST starts once the pixel input is between
  frames and refusing, and the frame in progress, if any, is fully coded and sent. A frame that was
  accepted is never cut.
- Ring core access while BIST is pending: served. While BIST runs: error bit, nothing changed,
  including a request that was already on its way when BIST started.
- Soft reset during a ring core access: the access returns the error bit, or completes if it
  completed before the reset reached the core. A register or table write is either done or not
  done, never partly. A ``TABLE_FILL`` stops, each table word holds its old or its filled value,
  and ``ACCESS_PENDING`` clears, so the host repeats the fill.
- Soft reset against an output word: the word is either sent whole or not at all.
- ``TABLE_FILL`` against a frame: both proceed, the correction first. The fill takes longer.
- A write of ``ENABLE`` or ``BIST_START`` against a frame start: the pixel input sees the write
  through a two-stage synchronizer on ``pix_clk``. A frame whose first edge comes at least three
  ``pix_clk`` edges after the ring edge that completes the write is accepted or refused by the new
  setting. For a frame that starts sooner, which setting applies is free.

Memory BIST
-----------

``BIST_START`` arms BIST, which starts once the pixel input is between frames and refusing. The
pixel input needs ``pix_clk`` edges for that unless it has already seen ``ENABLE`` at 0. A readout
that stops ``pix_clk`` between frames must therefore run it, with ``pix_frame_valid`` low, for at
least four edges after the write.
BIST runs March C- (up with write 0; up with read 0, write 1; up with read 1,
write 0; down with read 0, write 1; down with read 1, write 0; read 0), with all-zero and all-one
words, on all ten macros at once through their BIST ports, over addresses 0 to 2,047 (the 512-word
macros take part for addresses 0 to 511 only). It takes about 20,500 ``core_clk`` cycles. ``bist_done``
rises when it ends and stays high until the next write of ``BIST_START`` or a reset; ``bist_fail`` is high with
``bist_done`` when any macro failed, and ``BIST_STATUS`` names the macros. BIST leaves the tables and
the reference undefined: reload the tables, and the next frame is a key frame. A frame that starts
within 20 ``core_clk`` cycles and three ``pix_clk`` edges after ``bist_done`` rises may be refused
even with ``ENABLE`` at 1, and a later one follows ``ENABLE``.

Scan
----

Four scan chains run from ``scan_in[i]`` to ``scan_out[i]``, clocked by ``core_clk`` with ``test_mode``
at 1; ``scan_en`` at 1 shifts. The chains are inserted in layout; before that, ``scan_out`` is driven
low. The chain lengths and order are listed in the integration notes.
