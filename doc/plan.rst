Alturas-FSC design
==================

Alturas-FSC is one flat core of about 31,000 logic cells and ten SRAM macros inside a 72-pad IHP
SG13G2 ring, clocked at 88 MHz. Pixels enter on the west pads with their own clock, cross into the
core clock through a small asynchronous FIFO, are corrected, wait in a band buffer and are coded
tile by tile, and leave as 16-bit words on the east pads. The ports, the coded stream, the ring
and the registers are specified in *Alturas-FSC interface* (doc/interface.rst).

Units
-----

Every unit gets ``core_clk`` from behind the master gate and its domain reset, and has its own root
clock gate.

.. list-table::
   :header-rows: 1
   :widths: 18 22 14 46

   * - Unit
     - Instance (module)
     - Clock
     - What it does
   * - Pixel input
     - ``u_pix_input`` (``pix_input``)
     - pix_clk, core_clk
     - captures the pads straight into the FIFO entry picked by the write pointer, Gray pointers,
       frame start, refusal and abort markers, read side of the 8-entry FIFO
   * - Correction
     - ``u_correction`` (``correction``)
     - core_clk
     - table prefetch from the active bank, offset and drift, gain multiply in two stages, clamp,
       defect replacement, table port shared with the ring
   * - Band buffer
     - ``u_band_buffer`` (``band_buffer``)
     - core_clk
     - fill read of the reference, differences and skip flags, difference words into the filling
       band SRAM, tile costs of coded tiles (``u_tile_cost``), per-tile decisions
   * - Tile coder
     - ``u_tile_coder`` (``tile_coder``)
     - core_clk
     - residuals of the chosen predictor, Rice or raw codes, coding read and write-back of the
       reference
   * - Reference port
     - ``u_ref_port`` (``ref_port``)
     - core_clk
     - arbitrates three streams on the single port of ``u_ref0`` to ``u_ref2``
   * - Bit packer
     - ``u_bit_packer`` (``bit_packer``)
     - core_clk
     - 64-bit queue, 16-bit words, padding at the band end
   * - Output port
     - ``u_out_port`` (``out_port``)
     - core_clk
     - output registers, forwarded ``out_clk``
   * - Register ring
     - ``u_reg_ring`` (``reg_ring``)
     - ring_clk, core_clk
     - shift register, request and acknowledge handshake, core register file, table fill
   * - Memory BIST
     - ``u_mem_bist`` (``mem_bist``)
     - core_clk
     - March C- broadcast to all ten wrappers
   * - Clock shutdown
     - ``u_clock_sleep`` (``clock_sleep``)
     - core_clk ahead of the master gate
     - wake and sleep control and the master gate of the ``core_clk`` tree (section Clock shutdown
       between frames)
   * - Clocks and resets
     - ``u_pix_clk_mux``, ``u_ring_clk_mux``, ``u_*_rst_sync``
     - all
     - test clock selection, one reset synchronizer per domain

Every SRAM, clock gate, synchronizer and test clock multiplexer sits behind its wrapper
(``sram_2048x64``, ``sram_512x64``, ``clock_gate``, ``sync_2ff``, ``reset_sync``, ``clock_mux``).

Pipeline and band timing
------------------------

A band of 8 lines is 1,280 pixels. At the full pixel rate it arrives in 1,280 / 80 MHz = 16.0 us,
which is 16.0 us x 88 MHz = 1,408 core cycles. A line takes 176 core cycles. The two band SRAMs
alternate: one fills while the coder reads the other.

Fill side
~~~~~~~~~

- The core reads one FIFO entry a cycle at 88 MHz against at most 80 MHz of writes. The write
  pointer reaches the core three to four core cycles after the write, so about four entries are in
  flight and the eight entries never fill.
- Correction reads one table word for two pixels. Table reads take two cycles in every bank, and
  the prefetch covers that and the bank switch.
- The prefetch queue has four slots. A slot's ready flag is set when its read returns and cleared
  when the slot is allocated, popped or flushed. A pixel is corrected only once its head slot is
  ready. Until then the correction raises ``fifo_stall``, and the pixel input holds the pixel in
  its read register with the read pointer unchanged, so the pixel is neither corrected nor counted.
  Within a frame the queue runs eight pixels ahead and never stalls.
- An abort marker, a frame's last pixel and BIST flush the queue. The refill issues word 0 in the
  flush cycle itself, and the word is ready four cycles later, or five when a ring read of
  ``u_tab2`` or ``u_tab3`` went out in the cycle before, because a read of a near bank may not
  follow a far read. The first pixel of the next frame can come as early as the cycle after the
  flush and then waits up to three cycles, or four after such a ring read. Section Wake latency
  shows that the FIFO takes this wait.
- The band buffer forms each pixel's difference from the reference and its skip flag, and writes
  four differences to a word of the filling band SRAM at ``{tile, line, half}``, one write every
  four pixels. Differences are held in sign and magnitude, so a static scene toggles only the low
  bits. The coder rebuilds each pixel as the reference plus its difference.
- A tile's skip flag is known with its last pixel. Only then does the tile cost unit read the
  tile's 16 words back, in tile order, and compute the block sums, Rice parameters and tile costs
  of every predictor, one pixel a cycle with one set of adders. A skipped tile costs no work, which
  is most of the saving in a static scene (section Power).
- Tile t is complete 152 - 8t pixels before the band ends, so with every tile coded the cost of
  tile t is ready about 64t - 80 cycles after the band end, while the coder reaches it no earlier
  than 64t + 30. The cost unit finishes a band about 1,130 cycles after its end, before the next
  band's first tile completes at 1,256.
- The tile flags are kept for each band SRAM, because the cost unit can still be on one band while
  the next one completes its first tiles. The cost unit clears a tile's flag as it passes the tile,
  so a band leaves no flag behind for the band that next fills its SRAM. A new frame drops the
  flags and decision-ready flags of an unfinished band in its SRAM and starts a new epoch there.
  Words already requested for that band still run through the pipeline, and a tile that ends with
  them carries the old epoch, so its decision is dropped. An aborted frame leaves nothing behind.
- A frame is counted and numbered at its first pixel. A frame aborted before any pixel leaves only
  its abort marker in the FIFO, with bit 1 of the data set, and ``u_reg_ring`` and the band buffer
  count that marker as an accepted frame instead. The next frame is a key frame, as after every
  abort.
- The cost unit reads the next tile's words while the last one is still in its pipeline, and it
  has the band SRAM before the coder. It keeps pace with one pixel a cycle as long as it loses no
  more than six cycles a tile, which the fill's writes (one every four pixels, on the filling SRAM
  only) and the coder's reads (after the band end, on the other SRAM) do not take. The workload
  run's ``band_cycles`` shows any lag of the decisions.
- The cost unit and its flags have root gates of their own on the free clock, so they keep
  running after the frame's last pixel, and the band buffer reports busy until they are done.
- In a key frame the coder makes no coding read and takes zero as the reference.

Band latency
~~~~~~~~~~~~

The budget runs from the ``pix_clk`` edge that captures a band's last pixel to its first word at
the east pads. The pads are written straight into the FIFO entry and the Gray pointer advances on
that same edge, so the last pixel reaches the core even when the readout stops ``pix_clk`` after
the frame.

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles
   * - Write-pointer synchronizer (phase and two stages)
     - 3
   * - FIFO read register
     - 1
   * - Correction (offset and drift, two-stage multiply, clamp, defect)
     - 5
   * - Difference and skip flag
     - 1
   * - Band end and header word
     - 1
   * - Packer and output register
     - 2
   * - Output pad into 10 pF
     - under 1
   * - Total
     - 14 of 16

No stage may be added on this path without taking one away. The correction multiply and the skip
decision are the first candidates when a long path needs a fix.

Coding side
~~~~~~~~~~~

The band header needs only the skip map and leaves as soon as the band ends. The coder then takes
one pixel a cycle over the coded tiles, and before each tile it waits for that tile's
decision-valid flag. A tile completed late in the band is decided up to about 70 cycles after
the band end. Without the flag a band in which only tile 19 is coded would reach it with its
predictor and Rice parameters still undecided.

.. list-table:: Coder cycles per band, every tile coded
   :header-rows: 1

   * - Item
     - Cycles
   * - Pixels
     - 1,280
   * - Tile headers (predictor and four parameters)
     - 20
   * - Band header and pipeline fill
     - about 10
   * - Total
     - about 1,310 of 1,408

The 98 spare cycles take the packer stalls, the waits of the coding read on the reference port and
the decision wait of a late tile 19. The workload and corner_cases runs measure ``band_cycles``
against the limit of section Throughput and latency of the interface specification.

Bit packer
~~~~~~~~~~

The worst coded tile is raw, 3 + 16 + 64 x 14 = 915 bits in 65 coder cycles, which is 14.1 bits a
cycle against 16 bits a cycle out. A band is then at most 48 + 20 x 915 = 18,348 bits, or 1,147
words.

The longest code is 29 bits under the Rice rule of section Rice parameter, cost and predictor
choice of the interface specification. The packer stalls the coder in any cycle in which its
64-bit queue, after this cycle's word leaves, holds more than 64 - 29 = 35 bits, so the next code
always fits. Two long codes in a row cannot then overflow the queue. Inside a Rice block every code
is at least k + 1 bits and the unary parts add up to at most 16 bits, so the queue runs at most
about one word ahead of its drain and stalls stay few. They are counted in the band budget above.

Reference port
--------------

The reference store has one port, shared by three streams. Each stream has a queue of four words.

.. list-table::
   :header-rows: 1

   * - Stream
     - When
     - Accesses a cycle
     - Priority
   * - Fill read, band N+1
     - while pixels arrive (none in a key frame)
     - 320 / 1,408 = 0.23
     - first, never stalls
   * - Write-back, band N
     - coded tiles only
     - 320 / 1,280 = 0.25
     - second
   * - Coding read, band N
     - coded tiles only
     - 320 / 1,280 = 0.25
     - third, stalls only the coder

The load is at most 0.73 accesses a cycle, below 0.75, so at least a quarter of the port's cycles
stay free for the coding read to catch up. The coding read of a word always precedes its write-back,
and band N+1 never shares an address with band N. The write-back clock stops only once its queue is
empty.

The band SRAMs carry less. The fill writes one word every four pixels, and the tile costs and the
coder each read one word every four pixels of a coded tile, so no band SRAM sees more than three
accesses every four cycles.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 30 22 28

   * - Instance
     - Macro
     - Row, orientation
     - Contents, users
   * - ``u_tab0`` to ``u_tab3``
     - RM_IHPSG13_1P_2048x64_c2_bm_bist
     - north, R0 (pins face south)
     - correction table banks 0 to 3, correction and ring
   * - ``u_tab4``
     - RM_IHPSG13_1P_2048x64_c2_bm_bist
     - south, MX (pins face north)
     - correction table bank 4 (1,408 words used), correction and ring
   * - ``u_ref0`` to ``u_ref2``
     - RM_IHPSG13_1P_2048x64_c2_bm_bist
     - south, MX
     - reference bands 0 to 5, 6 to 11 and 12 to 14, 320 words a band
   * - ``u_band0``, ``u_band1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - channel, R0, facing ``u_ref0`` and ``u_ref1``
     - the differences of one band at ``{tile, line, half}`` (words 0 to 319)

Only the table bank of the current pixel is enabled. Every pin of a macro is on one long edge, so
each macro faces the channel and its wrapper registers the read data at that edge.

Read timing
~~~~~~~~~~~

.. list-table:: Read path of the 2048x64 at the slow corner
   :header-rows: 1

   * - Item
     - ns
   * - Clock period
     - 11.36
   * - Clock to read data
     - 9.00
   * - Derate, 5%
     - 0.45
   * - Setup uncertainty, 3%
     - 0.34
   * - Flop setup with the macro's output slew
     - about 0.35
   * - Left for wire, bank select and skew
     - about 1.2

About 1.2 ns cannot carry the 1.5 to 1.7 mm from ``u_ref2`` or ``u_tab3`` to their users, nor the
bank select between the rows. Every wrapper therefore registers the read data at the macro's pin
edge and every read takes two cycles. The 512x64 gives its data after 6.4 ns, which leaves
about 3.9 ns, but it is registered too, so that every macro reads with the same latency.

The timing-driven placer pulls each read register toward the logic that it feeds: in flow_4, 38 of
the 640 lay more than 100 um from their pin, the worst 277 um, and the one read path that failed
there ran 3.8 ns of wire. The detail step of flow/place.tcl therefore moves each register that a
read-data pin drives to just outside the macro's halo in front of that pin before legalization.
On the placement of run flow_5 the 640 read registers lie at most 25 um from their pins.

The macro inputs need 0.85 to 1.0 ns of hold at the slow corner against about 0.35 ns of clock to
output of the registers that drive them, on about 157 pins per macro. We clock the macros slightly
ahead of the registers around them, within the skew target, and add delay cells for the rest.

Floorplan
---------

The core holds two rows of four macros, north and south, with a central channel for the logic.
The 2048x64 macro is 784.48 x 626.70 um and the 512x64 is 784.48 x 191.34 um.

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - Size
     - Derivation
     - Value
   * - Macro area
     - 8 x 0.4916 + 2 x 0.1501 mm2
     - 4.23 mm2
   * - Core width
     - 4 x 784.48 um + gaps of 40, 60 and 40 um
     - 3,280 um
   * - Core area
     - (1.0 mm2 of cells + 4.23 mm2 of macros) / 0.53
     - 9.87 mm2
   * - Core height
     - 9.87 mm2 / 3.28 mm
     - 3,010 um
   * - Channel height
     - 3,010 - 2 x 626.70 um
     - about 1,750 um

The 1.0 mm2 of cells includes the growth from layout (clock tree, hold cells, ties, repair and
scan). The 60 um gap in the middle of each row carries the north and south pad signals and the
clock trunk. A square core would need the macros in three rows or turned, which puts them across the
pixel path. The die is therefore square on the core width, and the 270 um that the core is shorter
than wide goes to the north and south pad spacing. The first synthesis and placement fix the real
height.

- West of the channel: pixel capture, FIFO and correction, between ``u_tab0``, ``u_tab1`` and
  ``u_tab4``.
- Centre: band buffer fill, near the correction's output.
- South channel, between the band SRAMs and the south row, 280 um deep: tile costs, decisions,
  tile coder and reference port, which read the band SRAMs from below and the reference SRAMs from
  above. The placer finds this place itself. A placement region that held these units there
  forced the fill side's nets to them round the band row, and global routing then overflowed on
  Metal4 (run flow_2).
- The band SRAMs sit in the two middle columns, over ``u_ref0`` and ``u_ref1``. A band SRAM blocks
  Metal1 to Metal4, and Metal5 runs east to west, so no net crosses it. The nets between the
  channel and the rest of the core pass at both ends of the band row. With the band row against
  the east edge they all had to pass its west end, and global routing overflowed there on Metal4.
- East: packer and output registers by the east pads.
- North centre, under the row gap: ring logic. BIST control near the middle.

``u_tab2`` and ``u_tab3`` send their registered read data about 1.5 mm west, which the table
prefetch hides.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - ``core_clk``
     - north pad
     - 11.36 ns (88 MHz), 40 ns in shift
     - everything but the two below, all ten SRAMs
   * - ``pix_clk``
     - west pad
     - 12.5 ns (80 MHz)
     - pad capture and FIFO write side
   * - ``ring_clk``
     - north pad
     - 100 ns (10 MHz)
     - ring shift register and its half of the handshake
   * - ``out_clk``
     - east pad
     - ``core_clk`` forwarded
     - generated clock of the output port

The three input clocks are mutually asynchronous. The crossings are the pixel FIFO (Gray pointers),
the ring request and acknowledge with held data, the reset synchronizers and the status bits.
Setup uncertainty is 3% of each period and hold uncertainty 50 ps. The clock tree must keep
insertion delay at most 3.5 ns from the pad and skew at most 0.6 ns, with a fanout of at most 8.

.. list-table:: Port budgets
   :header-rows: 1

   * - Interface
     - Clock
     - Budget outside the chip
   * - ``pix_data``, ``pix_line_valid``, ``pix_frame_valid``
     - pix_clk
     - input delay 5.6 ns
   * - ``out_data``, ``out_valid``, ``out_band_start``
     - out_clk
     - output delay 4.6 ns into 10 pF
   * - ``ring_sel``, ``ring_in`` / ``ring_out``
     - ring_clk
     - input delay 45 ns / output delay 40 ns
   * - ``scan_in``, ``scan_en`` / ``scan_out``
     - core_clk at 40 ns
     - 12 ns / 12 ns

The east data must also meet the board's hold against ``out_clk`` at the fast corner, where the
pad rises slower than it falls. The forwarded edge is fixed in section Output timing of the
interface specification, and any delay on the data is set from the first run with a clock tree.

.. list-table:: Timing modes
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
   * - ``func``
     - ``test_mode`` 0, ``scan_en`` 0, BIST off
     - core 11.36 ns, pix 12.5 ns, ring 100 ns
   * - ``shift``
     - ``test_mode`` 1, ``scan_en`` left free so that capture is timed too
     - ``core_clk`` at 40 ns on every domain
   * - ``bist``
     - ``test_mode`` 0, ``scan_en`` 0, BIST on
     - as func

In test mode the pixel and ring domains take ``core_clk`` through ``u_pix_clk_mux`` and
``u_ring_clk_mux``, and the reset synchronizers pass ``rst_n`` straight from the pad.

Clock distribution
------------------

The clock trees are built by flow/cts.tcl from the sinks up, with the procedures of
flow/clock_balance.tcl, and not by the stock tree builder. The kit's Liberty limits every net,
clock nets too, to a fanout of 8, and every net of the tree keeps to it by construction.

Levels of ``core_clk``, from the north pad to the registers:

1. **Trunk.** A ``sg13g2_buf_16`` at the core edge under the pad, and one more every 1,000 um on
   the way to the centre of the logic: three buffers down the 60 um gap between the north macros
   to a centre buffer at about (2,040, 1,810) um. Clock nets route on Metal4 and Metal5 only
   (flow/route.tcl), whose resistance is a quarter of the lower layers', at the default width.
2. **Root gates.** Each unit's root gate (``u_cg_root``) and the other gates and test muxes are
   moved to the top of their own subtree, beside the buffer that they drive. The eight loads
   of the root net with 1 ns or more of tree below them within 900 um of the centre, among them
   the root gates of the band buffer, tile costs, correction, tile coder, reference port, register
   ring and BIST, hang on one ``sg13g2_buf_16`` straight below the trunk, so that their clock
   arrives early, at about 1.28 ns.
3. **Sites.** Every other load of the root net (the gates of the pixel input, packer and output
   port, the SRAM wrappers' gates, and ungated registers) gathers into sites of at most 500 um
   span. Each site has a ``sg13g2_buf_8`` head, and one equal-depth tree joins the heads.
4. **Gated subtrees.** Below each gate or test mux, from the registers up, one height of gates at
   a time: the loads are banded by the delay below them (bands 0.25 ns wide), each band gets a
   tree of its own under a head buffer, and the heads share one tree. Trees halve their loads
   along the longer side until a group holds at most 8 loads within 400 um at the leaves or
   1,500 um above them. The buffer is chosen by the span that it drives: ``sg13g2_buf_4`` up to
   150 um, ``sg13g2_buf_8`` up to 600 um and ``sg13g2_buf_16`` beyond.
5. **Trim.** What the bands leave is taken up by delay cells at the highest node whose whole
   subtree is early: behind a gate or test mux, where they toggle only while it is open, or ahead
   of a buffer with no gate below. Chains use ``sg13g2_dlygate4sd3_1`` (0.7 ns) and
   ``sg13g2_dlygate4sd1_1`` (0.25 ns), and a chain that ends at a clock pin ends in a buffer.
   Sinks are aimed 0.18 ns under the latest register, three passes at most.

``pix_clk`` (west pad) and ``ring_clk`` (north pad) are built the same way, each from its own
trunk, and the out_clk pad is counted with a lead of 0.8 ns so that the output registers clock
after it (section Output timing of the interface specification).

.. list-table:: Estimated arrival of ``core_clk`` by level, slow corner, placement estimates
   (clock tree step of run flow_4), ns from the port
   :header-rows: 1

   * - Level
     - Cells
     - Arrival
   * - Pad cell output
     - ``sg13g2_IOPadIn``
     - 0.43
   * - Trunk, three stages
     - ``sg13g2_buf_16``
     - 0.65, 0.86, 1.05
   * - Head of the deep root gates
     - ``sg13g2_buf_16``, fanout 8
     - 1.25
   * - Deep root gates, clock pin
     - ``sg13g2_slgcp_1``
     - 1.27 to 1.30
   * - Root gates in sites (pixel input, packer, output port), clock pin
     - ``sg13g2_slgcp_1``
     - 2.09 to 2.12
   * - Registers
     - 3 to 5 buffer levels and trim below the gates
     - 3.00 to 3.36
   * - SRAM clock pins
     - one leaf buffer each
     - 2.94 to 3.18

The pad's own pin sees the edge 0.26 ns after the port (the board's driver), so the insertion
from the pad is 3.10 ns on estimates, against 3.5 ns. scripts/clock_report.tcl on the same
database gives a register skew of 0.363 ns in func and bist and 0.574 ns in shift, and 0.418 ns
with the SRAM clock pins, whose lead on the registers' mean is 0.22 to 0.23 ns. Routing moves both, and eco.tcl trims the tree once more on the
extracted arrivals, capped at 3.3 ns after the pad. The routed figures are in the flow_4 record.

Once routed, three effects that estimates do not show are corrected by the ECO on extracted
parasitics. In every round, a clock pin whose edge is slower than 0.16 ns at the slow corner
counts as a miss in the round's score, and its net's driver, if below ``sg13g2_buf_16``, takes the
next size; a net already driven by the largest buffer spans too far, and its sinks are parted at
the widest gap between them along either side, and the far part gets a copy of the driver, fed
from the same net, so both keep their number of levels (in flow_4, one leaf net of the tile coder
spanned 387 um and gave 163.9 ps at typical). The gap matters: the slow edges left after
routing are on leaf nets of the band buffer and the tile coder whose sinks lie on both sides of
an SRAM, with the driver on one side, and in a trial on flow_5's routed database the halves taken
at the median along the longer side each straddled the macro, so the copy landed beside it on the
driver's side. In flow_5 the split ran in the first round only, and a net that turned slow later (``u_band_buffer.stage0_skip``, 195.5 ps at
typical) stayed. In the first round, an SRAM clock pin that leads the registers' mean by more
than half a delay cell beyond ``macro_lead`` gets delay cells ahead of it, as far as that
macro's read paths have setup slack (flow_4: ``u_ref2`` led by 0.445 ns and ``u_tab3`` by 0.360 ns, which set the skew
with the SRAM pins at 0.696 ns). The test muxes are balanced in shift mode in every round
(section Shift mode).

The tree step trims early subtrees with delay cells on placement estimates, and once routed such
a subtree can end up the latest of all. In a trial on flow_5's routed database with the ECO of
commit 83b9d17, the control registers of ``u_band1`` sat behind a clock gate and two trim cells
(0.23 and 0.25 ns) 0.16 ns after every other register, and set the register skew at 0.656 ns;
without that group it was about 0.49 ns. In the first round, before the incremental route
begins, a delay cell of the ``core_clk`` tree therefore comes out where the registers below it
arrive more than 0.1 ns after the 99th percentile of all registers, provided that no sink below
it then comes before the earliest register. Only the cell nearest the root of such a chain goes
in one round. Judged against the earliest register instead, a trial took 22 cells out before the
first balance, which put 135 back. Removing the cell inside the incremental route's window
stopped the router (GRT-0703, or a crash when the cell was taken out of the database directly),
so the step runs before the window opens. In run flow_7 it took out two cells (0.20 and 0.22 ns),
and the extracted register skew came to 0.449 ns in func, bist and shift, 0.594 ns with the SRAM
clock pins, at an insertion of 3.244 ns (flow_6, without the step: 0.656 ns and 3.311 ns).

Tree cells of ``core_clk``, ``pix_clk`` and ``ring_clk`` together in flow_4: 864
``sg13g2_buf_4``, 418 ``sg13g2_buf_8`` and 51 ``sg13g2_buf_16``, with 273 delay cells and 17
buffers closing trim chains. Run flow_3 used the stock builder: 2,619 clock cells, with 373
delay cells in the tree step and about 430 more in its ECO, an insertion of 3.671 ns and skews of
0.887 ns (func) and 1.158 ns (shift).

Root gate enables
~~~~~~~~~~~~~~~~~

A root gate sees its clock about 1.3 ns (deep gates) or 2.1 ns (site gates) from the port, while
the registers that compute its enable see theirs at 3.0 to 3.4 ns. The enable path thus loses 1.2
to 2.0 ns of the period. Each root enable is computed one cycle ahead and registered on the
ungated branch (section Clock gating), so the path is one flop to the gate: in the tree step of
flow_4 the root gates' enables have 8.0 to 9.3 ns of setup slack at the slow corner, and the
tightest enable of any gate has 4.5 ns.

SRAM clock pins
~~~~~~~~~~~~~~~

The macro inputs need 0.85 to 1.0 ns of hold at the slow corner (section Read timing). Each
macro's clock pins are aimed ``macro_lead`` = 0.2 ns ahead of the registers around them, which
takes 0.2 ns off every input's hold need and leaves the rest, about 0.3 to 0.5 ns after the
registers' 0.35 ns clock to output, to hold cells on the input nets. The lead is bounded by the
skew target, since the skew counted with the SRAM pins must stay within 0.6 ns as well, and it
costs the register-to-macro setup paths 0.2 ns, which have several ns to spare. The read paths
gain it. scripts/clock_report.tcl lists each SRAM clock pin apart with its lead on the registers'
mean arrival, and checks the skew with and without them.

Shift mode
~~~~~~~~~~

In test mode the pixel and ring trees take ``core_clk`` through ``u_pix_clk_mux`` and
``u_ring_clk_mux``. Their arrival is balanced to the core tree by delay cells ahead of each mux's
``core_clk`` input, which no functional path sees: none for the pixel mux and two for the ring mux
in flow_4. The tester may change an input at the clock edge (a budget of 0 to 12 ns), while the
pixel and ring registers see ``core_clk`` about 3.3 ns after the pad. One ``sg13g2_dlygate4sd3_1``
behind each pixel input pad and behind ``rst_n`` covers most of that hold and removal need for all
of an input's branches at once, and hold repair in the same session adds the rest.

Both were sized on placement estimates, and flow_4 showed that they did not hold once routed: the
ring registers arrived 0.38 ns before the core registers' mean (shift skew 0.789 ns), and removal
from ``rst_n`` missed by 0.617 ns at the slow corner, pixel and ring input hold by up to 0.125 ns at
the fast corner, because the ECO timed func mode only. The ECO (flow/eco.tcl) now times shift mode
too, at the slow and the fast corner, each in a session of its own (flow/eco_shift.tcl) on the
extracted parasitics of the stage it edits. From those figures it adds delay cells ahead of a test
mux whose subtree is early on the other registers' mean, and behind each tester input pad whose
hold or removal slack is below 0.06 ns, within the input's setup slack in func mode, which the ECO
session times at the same time, and ahead of each register endpoint whose shift-mode hold from
another register is below 0.06 ns (scan paths out of the ring subtree, which still leads at the
fast corner). Each round is then timed again in both modes, and the ECO keeps its best round.
flow_5 balanced the ring mux in the first round only, and counted its one delay cell at the
0.28 ns of a cell on a clock net, while a trial measured 0.08 ns for it at the slow corner: the
ring subtree stayed 0.23 ns early on the core mean and the shift skew was 0.886 ns. The muxes
are now balanced in every round, a cell counted at 0.1 ns. Nets that case analysis holds constant
in func mode, such as the scan enable's fanout tree, switch in shift mode, so the ECO releases
``scan_en`` and ``test_mode`` for its slew and capacitance check and repair (flow_5 left one
scan-enable buffer at 312.6 fF against 300 in shift mode).

Resets
------

Each domain has one ``reset_sync``, asserted asynchronously and released on the domain's own clock
after two stages. The two halves of every handshake reset to the idle state, so the domains may
leave reset in any order.

.. list-table::
   :header-rows: 1
   :widths: 18 30 26 26

   * - Reset
     - Clears
     - Assertion
     - Minimum length
   * - ``rst_n``
     - all three domains
     - asynchronous in every domain
     - 400 ns with ``core_clk`` and ``ring_clk`` running, ``pix_clk`` may be stopped
   * - ``CONTROL.SOFT_RESET``
     - core domain, pixel input and both halves of the pixel FIFO
     - asynchronous on the pixel side, synchronous on the core side
     - as long as the bit is set, at least one ring frame

After either reset, every frame must be preceded by at least four ``pix_clk`` edges with
``pix_frame_valid`` low: two for the synchronizer, one to sample ``pix_frame_valid`` low and one of
margin. A readout that runs ``pix_clk`` only during frames must give those edges, or its first frame
after a reset is never accepted.

The lengths are those of section Reset and clocks of the interface specification. ``rst_n`` clears
the flops as soon as it is asserted. Its 400 ns are four ``ring_clk`` periods and 35 ``core_clk``
periods, so every clock gate latch takes its low enable and every SRAM sees its enables low for
several edges before release. A ring frame lasts far longer than the two synchronizer stages that
carry the soft reset into the core domain.

What each reset does alone:

- ``rst_n`` clears the core, pixel and ring domains. It is asserted without regard to the macros'
  clock, so it can cut a table access in flight. The correction tables are then undefined and the
  host must reload them before it sets ``ENABLE``, as after BIST.
- The soft reset clears the core domain together with the pixel input and both FIFO halves. The
  pixel side is reset asynchronously because its clock may be stopped. The core side is reset on a
  clock edge, so an output word is sent whole or not at all. The tables are kept, the ring domain
  keeps answering, and every core register returns to its reset value, ``ENABLE`` included.
- The ring domain has no reset of its own beyond ``rst_n``. While it is still held (a slow or late
  ``ring_clk``), ``SOFT_RESET`` stays at 0, no request reaches the core and the core refuses frames
  because ``ENABLE`` is 0.

The soft reset leaves ``u_soft_reset_sync`` on a core edge and reaches the core's clears through
the ``core_rst_n`` tree, about 4 ns at the slow corner. Recovery and removal time only its release.
Its assertion reaches each register output through a clear arc, which the timing tools leave
untimed by default, so the own check ``soft_reset_timing`` enables those arcs and times every path
from the soft reset flop through a cleared register to an endpoint that the soft reset does not hold:
SRAM pins, output pads, registers on ``rst_n`` alone and the clock gates in front of them. It runs
on the final database at the slow and fast corners in func and bist, and in shift mode it checks
that ``test_mode`` blocks the soft reset. Registers that the soft reset holds are left out, because
it lasts at least one ring frame (88 ``ring_clk`` cycles, about 770 core cycles) and their own clear
holds them throughout. The coded-output registers (``out_valid``, ``out_band_start``,
``out_data``) take the soft reset through their D inputs and ``rst_n`` alone on their clear, since
the path through the tree would leave too little of the host's 4.6 ns output budget. The word
launched on the edge that brings the soft reset into the core is sent whole, and the registers
clear on the next edge.

No port accepts a transfer while the logic behind it is in reset:

- The pixel input captures nothing in reset. After release it waits until it has sampled
  ``pix_frame_valid`` low, so a frame already in progress is ignored whole.
- The output port holds ``out_valid`` low.
- The ring ignores ``ring_sel`` while its own domain is in reset. While the core domain is in reset
  or BIST, a synchronized core-busy bit stops every request that needs the core, and such an access
  is answered with the error bit.

After any reset the next frame is a key frame and the reference content is irrelevant.

Memory BIST
-----------

BIST is armed by ``CORE_CONTROL.BIST_START`` and starts only between frames:

- The pending state goes to the pixel input, which refuses new frames from then on.
- Once it is between frames and refusing, the pixel input raises an acknowledge and holds it until
  BIST ends, so no frame can start in the gap.
- ``mem_bist`` starts when it sees that acknowledge with the correction idle and ``dp_busy`` low, so
  a frame already accepted is fully coded and sent and no table access or reference queue is left
  in flight.
- While BIST runs, frames are refused and counted, and ring accesses to the core, including one
  already on its way, are answered with the error bit.

The controller broadcasts address, operation and pattern bit to all ten wrappers at once. Each
wrapper expands the pattern, compares the registered read data one cycle later and keeps one
sticky fail bit, so few wires cross the die. The 512x64 wrappers ignore addresses above 511. Each
wrapper registers ``A_BIST_EN`` locally, because the macro's Liberty has no timing arc on it, and
holds ``A_MEN`` and ``A_BIST_MEN`` low around every change of it. ``A_DLY`` is tied to 1.

The ``A_BIST_EN`` flop and the two delay stages of its guard have no reset. Either reset during
BIST (``rst_n`` or the soft reset) clears ``mem_bist`` and the wrapper's broadcast stage, so both
enables fall at once and ``A_BIST_EN`` follows through the guard one ``core_clk`` edge later, as at
the normal end of BIST. ``core_clk`` runs through both resets, and each lasts far longer than the
three cycles that the guard takes, so the rule holds at every reset. ``rst_n`` may still cut a
table access (section Reset and clocks of the interface specification).

Note that ``rst_n`` is asserted without regard to ``core_clk``, so the ``A_BIST_EN`` flop can take
its first low input too close to an edge and resolve one cycle late. Both enables stay low through
the whole reset, because every request and the broadcast stage are cleared with it, so the change
still falls between idle edges.

BIST leaves the tables and the reference undefined. The host reloads the tables and the next frame
is a key frame. BIST on all ten macros draws about six times the SRAM power of full load, so the IR
drop is reported in bist mode as well, although the target is set at full load.

Scan
----

Four balanced chains run on ``core_clk``. They contain every flop but the reset synchronizers and
the first stage of each data synchronizer. Clock gates are ``sg13g2_slgcp_1`` with their test
enable driven from ``test_mode``. Leaving test mode needs a pulse on ``rst_n``. In test mode the reset
synchronizers are bypassed and outside the chains, so without the pulse a domain would leave test
mode with whatever state the shift left in it.

Power
-----

The grid uses TopMetal2 and TopMetal1 straps over the core, and Metal5 and TopMetal1 over the
SRAMs, whose supply pins are upright Metal4. Signals stay on Metal1 to Metal5. The core rails are
fed from five VDD and five VSS pads spread over the four sides.

The static drop may be 2% per rail at 1.25 times full-load power. Drop is linear in current, so at
the workload's power the limit is 2% / 1.25 = 1.6%, about 19 mV of 1.2 V. The chip is flat, so
this level holds the whole budget.

Clock gating
~~~~~~~~~~~~

- Every unit has a root gate (``u_cg_root``). Its enable is computed one cycle ahead and registered
  on the ungated branch, because the root gate sees its clock early and its enable late.
- The tile cost unit has its own root gate and runs only for coded tiles. Each decision register
  has a gate of its own.
- The coder, packer and write-back are idle on skipped tiles, and every unit stops between frames.
- Synthesis adds gates for the remaining enable flops.
- Every SRAM has ``MEN``, ``REN`` and ``WEN`` low whenever it is idle, which its Liberty prices at
  zero. Only one table bank is enabled at a time.

.. list-table:: Power targets
   :header-rows: 1

   * - Target
     - Limit
     - Measured by
   * - Idle (clocks running, no frame), standard cells
     - at most 15% of full load
     - idle run
   * - Static scene (90% of tiles skipped or more), standard cells
     - at most 50% of full load
     - static run
   * - Flops behind clock gates
     - at least 90%
     - synthesized netlist
   * - Idle power of each SRAM
     - at most 5% of its full load
     - idle run

Full load is the workload run. All three runs are taken on the final netlist with extracted
parasitics.

Clock shutdown between frames
-----------------------------

A frame arrives as a burst of 19,200 pixels, 240 us at 80 MHz, at most 60 times a second, so the
chip is idle for about 98.6% of the time and the idle power sets the camera's average power. In
release 1.0 the root tree of ``core_clk`` (pad, trunk, sites and the branches to the root gates and
ungated sinks, 249 cells) took 2.13 mW of the 2.69 mW idle figure, because no gate sits above it
(runs/power_split_7.rst). We therefore stop the whole ``core_clk`` tree between frames with one
master gate at the head of the trunk. Clock shutdown between frames is one of the measures that
*UniBoard2 - Effectiveness of Green Measures: Correlator*, section 3.5 (Standby Modes), names.

At 60 frames a second, with 0.24 ms of each 16.67 ms frame time at full load and the rest idle,
the average standard-cell power is (0.24 x P_full + 16.43 x P_idle) / 16.67. Release 1.0 gives
(0.24 x 20.10 + 16.43 x 2.69) / 16.67 = 2.94 mW. The idle target of this change is 0.90 mW, a third
of release 1.0's, which gives (0.24 x 20.10 + 16.43 x 0.90) / 16.67 = 1.18 mW.

Structure
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Placement and function
   * - Master gate ``u_clock_sleep.u_cg_master`` (``clock_gate``)
     - at the core edge under the ``core_clk`` pad, ahead of the first trunk buffer; drives every
       root gate, ungated sink, test clock multiplexer and SRAM clock pin of ``core_clk``
   * - Wake and sleep control ``u_clock_sleep`` (``clock_sleep``)
     - about 20 flops beside the master gate on a short always-on branch of the pad net; computes
       the gate's enable
   * - ``out_clk`` branch
     - from the pad net ahead of the master gate to the east pad, so the gate never stops ``out_clk``
   * - Test enable
     - ``test_mode`` on the master gate's test enable, so the tree runs in test mode, shift and
       capture

Only ``u_clock_sleep`` and the ``out_clk`` branch are ahead of the master gate. Every flop of the
units is behind it, the pixel input's pointer synchronizer, the ring's request synchronizer and
every root gate's enable register included. The gate's enable is the OR of the sleep state
register ``awake`` and the synchronized wake sources, so a wake reaches the gate in the cycle after
its synchronizer and needs no register stage of its own.

Wake, keep and sleep
~~~~~~~~~~~~~~~~~~~~

Four sources wake the tree. Each is a level and crosses through a ``sync_2ff`` on the always-on
branch:

- the pixel side's ``frame_open``, set on the ``pix_clk`` edge that accepts a frame start and cleared
  on the edge that captures its last pixel or aborts it, so a stopped ``pix_clk`` after the frame
  leaves it low;
- the FIFO's write pointer (Gray code) against its read pointer, so a refused frame's marker, an
  abort marker and any pixel left in the FIFO wake the core; both pointers have four bits for the
  eight entries, so a full FIFO never compares as empty;
- the ring's ``request`` of its four-phase handshake with the core, raised for every access that
  needs the core (core registers, tables and ``TABLE_FILL``) and held until the acknowledge;
- ``CONTROL.SOFT_RESET``, so that a soft reset always finds the clock running.

The tree keeps running while any wake source is high or any of these holds: the core domain is in
reset, the FIFO read register holds an entry, the correction is not idle (a pixel in its pipeline,
a table read, a ring table access), the band buffer reports ``dp_busy`` (a frame in progress, the
tile costs, the coder, the packer or a reference queue), ``out_valid`` is high, the ring's
``acknowledge`` is high, or BIST is pending or running. These cover a frame from its first pixel
entering the FIFO to its last coded word at the east pads and the end of its reference writes.
``KEY_REQUEST`` does not keep the tree running, because it waits for the next frame, which wakes
the tree itself. A frame aborted within its first pixels can raise ``frame_open`` for less than a
core cycle, but its pixel and abort marker are in the FIFO by then and wake the tree through the
pointers.

``awake`` rises at the first edge at which any of these conditions holds.

When none of them has held for 32 consecutive cycles, ``awake`` falls and the gate closes at the
next edge. The 32 cycles cover the hand-over from one busy flag to the next along the pipeline,
which takes at most a few cycles and passes between synchronizers whose latency can differ by one
cycle, and they keep short pauses from toggling the gate. The gate stops the clock low, so the
unit gates below it are transparent and hold their enables, and the first edge after a wake is
whole.

Wake latency
~~~~~~~~~~~~

The worst case is a readout that raises ``pix_frame_valid`` and ``pix_line_valid`` with the frame's
first pixel on the same ``pix_clk`` edge (t = 0), so no porch gives the tree a head start. Cycles
are ``core_clk`` cycles of 11.36 ns. A synchronizer's output follows its input within three cycles
(phase, metastability included, and two stages), as in the band latency budget, and the pixel
input's own pointer synchronizer takes two, since its input has settled by the first gated edge.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycle
     - ns
   * - ``frame_open`` and the write pointer through the wake synchronizers
     - 3
     - 34.1
   * - First edge through the master gate
     - 4
     - 45.4
   * - FIFO pointer synchronizer of the pixel input, two stages (its input is settled)
     - 5
     - 56.8
   * - Root gate enable of the pixel input
     - 6
     - 68.2
   * - First FIFO read
     - 7
     - 79.5

By 79.5 ns the readout has written pixels at 0, 12.5, ... 75 ns, seven of the eight FIFO entries.
From then on the core reads one entry a cycle (11.36 ns) against one write every 12.5 ns, so entry
j is read at 79.5 + 11.36 j ns, before pixel j + 8 overwrites it at 100 + 12.5 j ns. No pixel is
lost and none is held back, and the FIFO is never more than seven entries full. Without the
metastability cycle the first read comes at cycle 6 and six entries are full. Once the tree runs,
the pipeline timing is that of release 1.0, so the coded stream, the band latency (at most 16
cycles) and the band cycles (at most 1,408) within a frame do not change.

The FIFO has no full check, so the stall of the next frame's first pixel after a flush (section
Fill side) must end before a write overtakes the read. The worst case is a frame A aborted
within its first pixels during this backlog and a frame B that follows after exactly four low
edges:

- Frame A has k pixels in entries 0 to k - 1, and its abort marker is entry k, written at
  12.5 k ns. The next three edges write nothing, and frame B's pixel m is entry k + 1 + m, written
  at 12.5 (k + 4 + m) ns.
- Entry k + 1 is read at most four cycles after its write, at 95.4 + 12.5 k ns (three cycles for
  the pointer synchronizer and one for the read register), as behind an empty FIFO. The backlog
  alone would allow the read at 79.5 + 11.36 (k + 1) ns, which is earlier for every k, because the
  three empty edges let the read side catch up.
- If pixel 0 of frame B waits S cycles, pixel m is read at most 45.4 + 11.36 (S + m) ns after
  pixel 0 was written, or four cycles after its own write if that is later. Pixel m + 8
  overwrites its entry 100 + 12.5 m ns after pixel 0's write.
- The read comes first while 11.36 S < 54.6 + 1.14 m. The tightest case is m = 1, which allows up
  to S = 4.

.. list-table:: Pixel 1 of frame B, read against its overwrite
   :header-rows: 1

   * - Wait S (cycles)
     - Read (ns after pixel 0's write)
     - Overwrite (ns)
     - Margin (ns)
     - Most unread entries
   * - 3
     - 90.9
     - 112.5
     - 21.6
     - 7
   * - 4 (after a far ring read)
     - 102.2
     - 112.5
     - 10.3
     - 8
   * - 5 (not reached)
     - 113.6
     - 112.5
     - -1.1
     - 9

With the word-0 fetch in the flush cycle the wait is at most four cycles, so no entry is lost. A
fetch one cycle later would allow a wait of five cycles and lose pixel 1. More low edges only move
frame B later. Eight unread entries still compare as not empty on the four-bit pointers. Frame B's
pixels leave the FIFO at most four cycles late, and the lag is gone about 40 pixels later, long
before band 0 ends, so the band latency and the band cycles do not change.

A ring access to the core waits at most four more cycles (45 ns) for the wake, against the eight
``ring_clk`` cycles (800 ns) that the host leaves after each frame.

BIST starts only once the pixel input has acknowledged between frames, which takes ``pix_clk``
edges unless it has already seen ``ENABLE`` at 0, as in release 1.0. The tree runs while BIST is pending, so a readout that stops ``pix_clk``
between frames must run it, with ``pix_frame_valid`` low, for BIST to start (section Memory BIST of
the interface specification).

Resets and test
~~~~~~~~~~~~~~~

- ``rst_n``, and only ``rst_n``, resets ``u_clock_sleep``. It sets ``awake`` through the core domain's
  reset synchronizer, which is asserted asynchronously, so the tree runs during the reset and every clock gate latch and
  SRAM sees its enables low for several edges, as before. After release the tree stops once the
  core has been idle for 32 cycles.
- The soft reset does not reset ``u_clock_sleep``. ``CONTROL.SOFT_RESET`` is a wake source, so a
  soft reset set while the tree is stopped first wakes it (at most four cycles), then reaches the
  core through its own synchronizer as in release 1.0. The tree runs while the bit is set and for
  the 32 idle cycles after the core domain leaves reset. The end of the soft reset, four
  ``core_clk`` cycles after the ``ring_clk`` edge that clears the bit, does not move.
- ``rst_n`` while the tree is waking clears the wake synchronizers and sets ``awake``, so the tree
  runs and the reset completes as if the core had been awake. A soft reset while it is waking
  leaves ``u_clock_sleep`` alone and is itself a wake source, so the wake completes and the soft
  reset follows it.
- In test mode the test enable holds the gate open, so shift and capture see every edge, and the
  reset synchronizers bypass as before. The always-on flops are in the scan chains except the
  first stage of each synchronizer.
- BIST keeps the tree running from ``BIST_START`` to ``bist_done``.

Clock tree
~~~~~~~~~~

The pad net drives three loads: the master gate's clock pin, the head of the always-on branch and
the head of the ``out_clk`` branch. The master gate's output takes the place of the pad net in the
construction of section Clock distribution: trunk, deep root gates, sites and gated subtrees
follow unchanged below it. The always-on branch is trimmed like an ungated site so that its flops
arrive with the other registers, which keeps the skew target and makes the paths between the
control and the units ordinary single-cycle paths. The ``out_clk`` branch keeps the output
registers clocked well after the pad (section Output timing of the interface specification).

The flow builds it as follows (flow/place.tcl, flow/cts.tcl, flow/clock_balance.tcl):

- **Placement.** Right after global placement, before the scan chains are stitched by location,
  the master gate, found by query as the clock gate on the ``core_clk`` pad net whose tree reaches
  the SRAM clock pins, moves to the core edge under the pad, and the always-on registers and gates
  (every other load of the pad net, the registers behind those gates and the driver of the
  master gate's enable, 22 cells) move into two columns below it. Stitched after the move, their
  chain neighbours lie beside them; moved after stitching, in the first placement of this design,
  their scan nets ran to the old neighbours and took repair buffers and larger flops that toggle
  with the data.
- **Master gate.** The tree step places the gate at the legal point under the pad, leaves it out
  of the clock gates that are built from the registers up, and builds the trunk from the pad's
  position with the gate's output as its net. No trim goes behind the gate.
- **SRAM leaves.** Each SRAM's two clock pins take a leaf buffer of their own, placed outside the
  halo in front of the pins, which joins the nodes of its site. The trim leaves these leaves
  alone. After it, a pin that leads the registers' mean by more than 0.05 ns beyond
  ``macro_lead`` gets delay cells (about 0.2 ns each) and ``sg13g2_buf_1`` cells (about 0.09 ns)
  ahead of its leaf, in up to three rounds, aimed 0.04 ns early because the legalization and
  repair that follow moved two pins up to 0.05 ns later; the ECO does the same on extracted
  parasitics in every round, aimed at ``macro_lead`` itself, as far as the read paths' setup
  allows.
  The ECO's split of slow clock nets leaves an SRAM's pins on their level. The clock report fails
  when any SRAM clock pin is more than 0.1 ns off ``macro_lead``.
- **Always-on branch.** One ``sg13g2_buf_8`` beside the master gate heads the always-on loads in
  bands of nodes and sinks, and a delay chain ahead of it brings them to 0.18 ns under the latest
  register; the trim rounds then treat them like any other sink.
- **out_clk branch.** A chain of ``sg13g2_buf_16`` from the trunk head, down the trunk's line and
  across to the east pad, one every 1,000 um at most. After the trim, a delay chain ahead of the
  pad sets its input 1.3 ns ahead of the earliest output register at the slow corner. In run
  flow_8 that distance was 1.036 ns, with 0.029 ns of board hold at the fast corner and 4.06 ns
  of board setup to spare, so the aim gives hold more margin at setup's expense.
- **Buffer sizes.** Before the trim, every tree buffer whose worst load edge is within 0.07 ns at
  the slow corner takes the next smaller size in one batch, and goes back where the load edge,
  estimated again, is over 0.12 ns. The builder sizes buffers by span alone, and the smaller
  sizes are where the tree pays for the master gate and the two branches at full load (section
  Power estimate).

.. list-table:: Planned arrival of ``core_clk`` at the slow corner, ns from the port, from the
   extracted arrivals of run flow_8 with the master gate added
   :header-rows: 1

   * - Level
     - Cells
     - Arrival
   * - Pad cell output
     - ``sg13g2_IOPadIn``
     - 0.43
   * - Master gate output
     - ``sg13g2_slgcp_1`` driving the first trunk buffer beside it
     - about 0.63
   * - Trunk, three stages
     - ``sg13g2_buf_16``
     - about 0.85, 1.06, 1.25
   * - Deep root gates, clock pin
     - ``sg13g2_slgcp_1``
     - about 1.5
   * - Root gates in sites, clock pin
     - ``sg13g2_slgcp_1``
     - about 2.3
   * - Registers, behind the master gate and on the always-on branch
     - 3 to 5 buffer levels and trim below the gates
     - about 3.15 to 3.60
   * - SRAM clock pins
     - one leaf buffer each
     - the registers' mean less 0.2 (``macro_lead``), within 0.1

The master gate adds about 0.2 ns to every sink behind it. The latest register then arrives about
3.60 - 0.26 = 3.34 ns after the pad against the limit of 3.5 ns, and the skew with the SRAM clock
pins is about 0.52 to 0.56 ns against 0.6 ns once every SRAM clock pin is within 0.1 ns of its
planned lead. The insertion limit holds for the SRAM clock pins too, and there the lag of run
flow_8 leaves no room: ``u_band1`` lagged the registers' mean by 0.366 ns and ``u_ref1`` by
0.116 ns, so with the gate ``u_band1``'s pin would arrive about 3.48 ns after the pad. The leaf
drivers of these two macros are therefore corrected in the tree script in the same change, and the
clock-targets check fails when any SRAM clock pin is more than 0.1 ns off its planned lead on the
final database. The ECO's balance keeps its ceiling of 3.3 ns after the pad: it delays early
subtrees up to the latest register but never past that ceiling, and it never delays the latest
register itself, so the ceiling is an aim below the limit of 3.5 ns, not a second limit. A latest
register at 3.34 ns leaves the balanced subtrees at most 0.04 ns short of it.

The enable path runs from the always-on flops (clock at about 3.4 ns, data at about 4.2 ns)
through one OR gate to the master gate's enable pin, whose clock arrives at about 0.43 ns. The
clock-gating setup check against the next edge (0.43 + 11.36 ns, less setup and 0.34 ns of
uncertainty) has about 7 ns of slack at the slow corner, and the hold check against the same edge
has about 3.7 ns, because the enable changes only while the clock is high and the gate's latch is
closed.

Power estimate
~~~~~~~~~~~~~~

The idle column of runs/power_split_7.rst (flow_7, typical corner) adds up to 2.75 mW: the root
tree 2.13 mW, the pixel input 0.09 mW, the register ring 0.07 mW and its clock subtree 0.07 mW, and
0.38 mW in the other units. While the tree is stopped the root tree no longer switches, and
neither do the core units' ungated flops and gate latches. What still switches is the pixel side
on ``pix_clk``, the ring on ``ring_clk`` (0.23 mW together), the pad net, the always-on branch and the
``out_clk`` branch across the die.

- The ``out_clk`` branch is about 3.4 mm of clock wire on Metal4 and Metal5 (0.17 and 0.09 fF/um),
  about 0.45 pF with its buffers' inputs, or 0.45 pF x (1.2 V)^2 x 88 MHz = 0.06 mW, and about
  0.1 mW with the buffers' internal power.
- The always-on branch has about 2.95 ns of trim (four or five delay cells, two buffers) and 20
  flops, about 0.05 mW.

The estimate is therefore 0.23 + 0.1 + 0.05 = 0.38 mW plus the leakage and whatever part of the
units' 0.38 mW does not come from their clocks, at most 0.76 mW if none of it did, against the
target of 0.90 mW.

The full-load, static-scene and still-scene runs send four frames back to back, and the tree runs
through their windows, so they gain the ``out_clk`` branch and the always-on branch, about 0.15 mW,
which nothing in this change takes away. Release 1.1 may not exceed release 1.0's figures (20.10,
9.51 and 8.67 mW), so that much has to be found in the tree. The still scene is the bench's run with
98.0% of tiles skipped, reported beside the static scene's 90.7%. The runs on the final netlist,
with the split by unit and clock subtree, decide.

At the clock tree step, estimated by the same script on placement parasitics, the first tree with
the shutdown added 0.30 mW to each busy run, not 0.15: the wake and sleep control itself took
0.17 mW at full load, and the branches and SRAM leaves the rest. The builder sizes a tree buffer
by the span that it drives, and one batch of smaller sizes where the load edge allows (section
Clock tree above) took the clock tree from 3.77 to 3.18 mW at full load. The estimates are then
17.80, 8.01, 7.17 and 0.29 mW (full load, static, still, idle) against 18.10, 8.21, 7.37 and
1.89 mW for release 1.0's tree step (runs/shutdown_tree_2.rst).

``out_clk`` keeps running because the host's capture logic may use it as a free-running clock
between frames, as with the previous camera's board. The ``out_clk`` pad into 10 pF draws about
10 pF x (3.3 V)^2 x 88 MHz = 9.6 mW from the I/O supply, which the standard-cell figures do not
include.

Pads
----

.. list-table::
   :header-rows: 1
   :widths: 10 54 12 12 12

   * - Side
     - Signals
     - VDD, VSS
     - IOVDD, IOVSS
     - Pads
   * - West
     - ``pix_clk``, ``pix_data[13:0]``, ``pix_line_valid``, ``pix_frame_valid`` (17)
     - 1, 1
     - 1, 1
     - 21
   * - East
     - ``out_clk``, ``out_data[15:0]``, ``out_valid``, ``out_band_start`` (19)
     - 1, 1
     - 2, 2
     - 25
   * - North
     - ``core_clk``, ``rst_n``, ``ring_clk``, ``ring_sel``, ``ring_in``, ``ring_out`` (6)
     - 1, 1
     - 0, 0
     - 8
   * - South
     - ``scan_in[3:0]``, ``scan_out[3:0]``, ``scan_en``, ``test_mode``, ``bist_done``,
       ``bist_fail`` (12)
     - 2, 2
     - 1, 1
     - 18

That is 54 signal pads, five VDD and five VSS, and eight I/O supply pads, 72 in all. The east side
has two I/O supply pairs for its 19 outputs into 10 pF. Pads are 80 um wide, so the east signal pads
take 1,520 um and the west ones 1,360 um, both within the channel's 1,750 um. The supply pads lie
beyond, and no pad net passes a macro. Clock pads sit in the middle of their group. The order of
every pad is given in doc/pad_order.rst, which is written with the layout.

Cell budget
-----------

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned at ``NUM_PREDICTORS`` = 4
     - Synthesized at ``NUM_PREDICTORS`` = 6
   * - Pixel input and FIFO
     - 600
     - 552
   * - Correction
     - 3,500
     - 5,867
   * - Band buffer, accumulators and decisions
     - 12,000
     - 13,977
   * - Tile coder and reference port
     - 5,500
     - 6,608
   * - Bit packer and output port
     - 3,000
     - 1,097
   * - Register ring
     - 2,500
     - 1,342
   * - Memory BIST and SRAM wrappers
     - 3,500
     - 2,643
   * - Clocks and resets
     - 300
     - 27
   * - Total
     - 30,900
     - 32,113

The budget counts the synthesized netlist's logic cells, buffers and ties aside. The right column
is build/flow/reports/synth_units.txt of the synthesis at commit 02a6b7b (6,076 flops, 187 clock
gates, 1,397 ties beside the count). ``NUM_PREDICTORS`` sets the size most without changing
throughput, and it was set within 2 to 6 to come nearest 31,000. With five predictors the first
synthesis counted 31,358. Moving the tile costs behind the skip decision, with one set of cost
adders in place of 20 tile columns, brought the count to 26,141 (run flow_2), and synthesis
without FSM recoding and Booth multipliers, which lets the RTL comparison prove every register,
counted 26,458 at five (run flow_3). A predictor now adds to the one cost pipeline only: the
sixth took the count to 32,076, and the power changes of the same landing (correction read
pipeline, drift settings and skip-flag gates) to 32,113, 3.6% over 31,000. Six is the top of the
range 2 to 6 that the interface specification accepts, so the size is not raised further.

Layout adds cells beyond the logic: in flow_3 about 2,600 clock tree cells, 5,000 signal and
repair buffers, 1,066 hold cells, 1,373 ties and 935 antenna diodes, 11,000 in all against the
6,000 first planned. The sink-built clock tree (section Clock distribution) takes about 1,300
buffers and 300 delay cells, and buffers at the SRAM inputs take 621 more at placement. The 53%
utilization of the core allows for them.
