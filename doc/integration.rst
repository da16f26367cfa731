Alturas-FSC integration notes
=============================

Alturas-FSC sits between a 160x120 microbolometer readout on its west side and the camera host on
its east side. The host also owns the register ring on the north side and the test pins on the
south side. These notes say what the board and the host must provide. The ports, the stream and
the registers are specified in *Alturas-FSC interface*, and the design in *Alturas-FSC design*.

Pads and supplies
-----------------

The chip has 72 pads: 54 signal pads, five core VDD and five core VSS pads, and eight I/O supply
pads. The core runs at 1.2 V and the pad ring at 3.3 V. All pads are cells of the kit's I/O
library, 80 um wide.

.. list-table::
   :header-rows: 1
   :widths: 10 42 16 16 16

   * - Side
     - Signals
     - VDD, VSS
     - IOVDD, IOVSS
     - Pads
   * - West
     - readout bus and its clock (17)
     - 1, 1
     - 1, 1
     - 21
   * - East
     - coded output and the forwarded clock (19)
     - 1, 1
     - 2, 2
     - 25
   * - North
     - core clock, reset, register ring (6)
     - 1, 1
     - 0, 0
     - 8
   * - South
     - scan chains, test mode, BIST status (12)
     - 2, 2
     - 1, 1
     - 18

Every core supply pad must be bonded. The IR-drop target assumes the core is fed from all five
pads per rail, one on each of the west, east and north sides and two on the south side. The east
side has two I/O supply pairs because its 19 outputs switch into 10 pF each. The north side has no
I/O supply pads and takes its I/O supply from the pad ring's rails, which run around all four
sides. The position of every pad is listed in doc/pad_order.rst.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pad
     - Source
     - Frequency
   * - ``core_clk``
     - north
     - board oscillator
     - 88 MHz, 25 MHz during scan shift
   * - ``pix_clk``
     - west
     - readout, forwarded with its data
     - up to 80 MHz, may stop between frames
   * - ``ring_clk``
     - north
     - host
     - up to 10 MHz
   * - ``out_clk``
     - east
     - ``core_clk`` forwarded by the chip
     - 88 MHz

The three input clocks need no phase or frequency relation. ``core_clk`` must run whenever frames
are expected, because it also clocks the memories. ``pix_clk`` may stop after the last pixel of a
frame, since that pixel is already in the chip.

Board timing
------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Reference
     - Board's share
   * - Readout bus (west)
     - rising ``pix_clk`` at the pad
     - input delay up to 5.6 ns
   * - Coded output (east)
     - rising ``out_clk`` at the pad
     - output delay 4.6 ns max and 0 min, 10 pF a pin
   * - Ring (north)
     - rising ``ring_clk``
     - input delay up to 45 ns, output delay up to 40 ns
   * - Scan (south)
     - rising ``core_clk`` at 25 MHz
     - 12 ns in, 12 ns out

``out_clk`` is ``core_clk`` driven back out through an east output pad. The data changes after a
rising edge and the host captures it on the next rising edge of ``out_clk``. The 0 ns minimum output
delay assumes the board adds no skew between ``out_clk`` and the data, so the board must route
``out_clk`` and the 18 data and flag lines with matched lengths. The chip's hold margin at the fast
corner, where the pad rises slower than it falls, is not yet checked. It is settled in the first
run with a clock tree, with a delay on the data inside the chip if needed.

Power-up and reset
------------------

1. Bring up the I/O and core supplies with ``rst_n`` low and ``test_mode`` low.
2. Start ``core_clk`` and ``ring_clk``. Hold ``rst_n`` low for at least 400 ns with both running.
   ``pix_clk`` may be stopped.
3. Release ``rst_n``. Each domain leaves reset on its own clock within a few of its cycles.
4. Read ``ID`` over the ring to check the chain and ``NUM_PREDICTORS``.
5. Load the correction tables, for example with ``TABLE_FILL`` followed by table writes. The tables
   are undefined after every ``rst_n``, because the reset can cut a table access in flight.
6. Write ``SKIP_THRESHOLD``, ``TEMP_DELTA`` and ``DRIFT_SHIFT``.
7. Set ``CORE_CONTROL.ENABLE``. Frames are refused and counted as dropped until then.
8. Before every frame the readout must give at least four ``pix_clk`` edges with
   ``pix_frame_valid`` low. A readout that runs its clock only during frames must add them, or the
   chip can miss the frame.

The first frame after any reset is a key frame.

``TABLE_FILL`` takes up to 20,000 ``core_clk`` cycles (about 230 us). Wait that long before the next
ring frame, which then shifts out its answer.

A soft reset is a write of 1 to ``CONTROL.SOFT_RESET`` followed by a write of 0 in a later ring
frame. It clears the core and the pixel input but keeps the tables and the ring registers. The host
sets ``ENABLE`` again afterwards. Core registers answer with the error bit while ``STATUS.CORE_BUSY``
is set.

Between frames
--------------

- Read ``ERROR_STATUS`` and clear it by writing ones, and read ``FRAME_COUNT``, ``DROPPED_COUNT`` and
  ``ERROR_COUNT`` as needed.
- Write table words only between frames or with ``ENABLE`` at 0. ``SKIP_THRESHOLD``, ``TEMP_DELTA``
  and ``DRIFT_SHIFT`` may be written at any time and take effect at the next frame's first pixel.
- Write ``KEY_REQUEST`` to make the next frame a key frame, for example when the host decoder has
  lost its reference.
- Start BIST, if wanted (below).
- Let the readout give its four ``pix_clk`` edges with ``pix_frame_valid`` low.

Test mode
---------

``test_mode`` may change only while ``rst_n`` is low. In test mode every domain runs on
``core_clk`` and ``rst_n`` acts directly, without the reset synchronizers.

Scan:

1. Hold ``rst_n`` low, set ``test_mode`` to 1, then release ``rst_n``.
2. Run ``core_clk`` at 25 MHz. With ``scan_en`` at 1 the four chains shift from ``scan_in[i]`` to
   ``scan_out[i]``. With ``scan_en`` at 0 one edge captures.
3. To leave, hold ``rst_n`` low, set ``test_mode`` to 0 and give a full ``rst_n`` pulse of at least
   400 ns with ``core_clk`` and ``ring_clk`` running. The tables are then reloaded as after power-up.

The four chains are balanced and contain every flop but the reset synchronizers and the first
stage of each data synchronizer. They are stitched by location after global placement, so their
order follows the layout and is written to ``build/flow/reports/scan_chains.txt`` by every run.
In run flow_3 they held:

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - First flop
     - Last flop
   * - 0
     - 1,498
     - ``u_core.u_tab4.rdata[0]``
     - ``u_core.u_ref0.rdata[6]``
   * - 1
     - 1,499
     - ``u_core.u_ref0.bist_addr_q[1]``
     - ``u_core.u_ref1.rdata[0]``
   * - 2
     - 1,499
     - ``u_core.u_ref1.rdata[1]``
     - ``u_core.u_ref1.bist_addr_q[9]``
   * - 3
     - 1,499
     - ``u_core.u_ref1.read_issued``
     - ``u_core.u_ref1.rdata[44]``

Memory BIST runs in functional mode (``test_mode`` 0):

1. Write ``CORE_CONTROL`` with ``BIST_START`` set and ``ENABLE`` at 0, so that no frame is coded
   with the undefined tables once BIST ends. BIST is pending, new frames are refused, and a frame
   in progress is coded and sent in full.
2. BIST starts once the chip is between frames and runs on all ten memories at once.
   ``STATUS.CORE_BUSY`` is set, and ring accesses to core registers or tables return the error bit.
3. ``bist_done`` rises at the end, with ``bist_fail`` high if any memory failed. ``BIST_STATUS``
   names the failing memories.
4. Reload the tables and set ``ENABLE``. The next frame is a key frame.

Hand-off views
--------------

The Makefile builds these views from the final database. None exists yet, because the flow reaches
placement first.

.. list-table::
   :header-rows: 1

   * - View
     - Content
     - Status
   * - GDS
     - full chip with pads, seal ring and fill
     - not yet built
   * - LEF
     - abstract of the chip with its pads
     - not yet built
   * - Liberty
     - timing model of the chip at its pads, slow and fast corners
     - not yet built
   * - Netlist
     - final Verilog netlist with scan
     - not yet built
   * - SPEF
     - extracted parasitics of the final netlist
     - not yet built
   * - SDC
     - one file per mode (``func``, ``shift``, ``bist``)
     - not yet built

With them go the pad order (doc/pad_order.rst), the idle, static-scene and full-load power figures,
and the scan and BIST simulations on the final netlist.
