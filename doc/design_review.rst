Alturas-FSC design review
=========================

The plan was reviewed against the requirements alone, by working concrete cases through it step by
step and recomputing its budgets, and a second pass over the revised plan added DR-7 to DR-11. Every
finding is fixed in the design, and the last column names the testbench run (``+test=NAME``) or the
layout run in runs/ that covers it.

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 28 16

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1 BIST started mid-frame
     - BIST is requested during band 6. ``A_BIST_EN`` rises while the functional enables are high,
       and correction and coder read March patterns that go out under headers of a normal frame.
     - serious
     - BIST takes effect only between frames, and frames are refused and counted while it runs. The
       wrappers hold both enables low around each change of ``A_BIST_EN``. The next frame is a key
       frame.
     - bist
   * - DR-2 Soft reset of half the pixel FIFO
     - With write pointer 13 and read pointer 11 only the read side resets. The write side adds two
       pixels before it learns of it, and the core then sees 15 words in an 8-word FIFO.
     - serious
     - The soft reset clears the pixel input and both FIFO halves, asynchronously on the pixel side.
       Writing resumes only at a new frame start.
     - soft_reset
   * - DR-3 Ring access to the core in reset or BIST
     - A table write sent during a soft reset is acknowledged without being done, or stalls, or has
       its held data change under it. During BIST it reaches a macro that ignores its functional
       port.
     - serious
     - A synchronized core-busy bit stops such requests, and the access is answered with the error
       bit. Ring-domain registers keep answering.
     - soft_reset, bist, ring
   * - DR-4 Last pixel stranded
     - The readout stops ``pix_clk`` after pixel 19,199. With the FIFO written one edge after
       capture, that pixel waits for the next frame, and the latency also depends on the pixel
       clock.
     - serious
     - The pads are written straight into the FIFO entry and the Gray pointer advances on the
       capture edge. Line, band and frame ends come from the pixel count.
     - errors (``pix_clk`` stopped after a frame's last pixel, and a 20 MHz pixel clock)
   * - DR-5 SRAM reads at the slow corner
     - After 9.0 ns to read data and derate, about 1.2 ns of the cycle is left, too little for the
       1.5 to 1.7 mm from ``u_ref2`` or the far table banks and for a same-cycle BIST compare.
     - serious
     - Read data is registered at the macro edge and every read takes two cycles, with the prefetch
       sized for it. BIST compares one cycle later.
     - runs/place_2.rst (SRAM read paths, func and bist); runs/flow_3.rst (sign-off setup slack of
       the routed database, extracted, func and bist at the slow corner); run flow_4
       (runs/flow_4.rst): one read path, ``u_band1`` to its read register placed far from the
       pin, missed setup by 0.313 ns; run flow_5 (runs/flow_5.rst), with every read register
       placed at its pin: func and bist setup +0.536 ns at the slow corner, extracted; closing
       run flow_7 (runs/flow_7.rst) and release run flow_8 (runs/flow_8.rst): +0.488 ns
   * - DR-6 Layout cells left out of the budget
     - Hold cells on about 157 inputs per macro, ties for flops without a reset and clock buffers
       at a fanout of 8 add 5,000 to 8,000 cells and 0.2 mm2, raising utilization to 55%.
     - serious
     - The 31,000 counts synthesized logic cells. Layout is budgeted at 6,000 more cells and 1.0 mm2
       of cells in a 3,280 x 3,010 um core. Macros are clocked slightly early, with delay cells for
       the rest of the hold.
     - runs/place_2.rst (cell counts and area); runs/flow_3.rst (sign-off hold slack at the SRAM
       inputs, extracted, func and bist at the fast corner, and the macros' lead in the clock report);
       run flow_5 (runs/flow_5.rst): 43,544 placed cells, utilization 52.3%, func and bist hold
       +0.028 ns at the fast corner, SRAM clock lead 0.09 to 0.25 ns on eight macros against the
       planned 0.2, with ``u_ref1`` at -0.10 and ``u_band1`` at -0.40 ns; closing run flow_7
       (runs/flow_7.rst) and release run flow_8 (runs/flow_8.rst): 43,637 placed cells, func and bist hold +0.029 ns at the fast corner,
       SRAM clock lead 0.07 to 0.23 ns on eight macros, ``u_ref1`` at -0.12 and ``u_band1`` at
       -0.37 ns
   * - DR-7 Pixel clock only during frames
     - After a reset the pixel input waits to sample ``pix_frame_valid`` low. A readout that runs
       ``pix_clk`` only while the frame is valid never gives that edge, so its frames are never
       accepted again, or one is lost.
     - serious
     - The specification requires at least four ``pix_clk`` edges with ``pix_frame_valid`` low
       before every frame.
     - hard_reset, soft_reset
   * - DR-8 Tile 19 coded before its decisions
     - In a band where only tile 19 is coded, the coder reaches it right after the header, a few
       cycles before its predictor and Rice parameters are decided.
     - serious
     - The coder waits for a decision-valid flag of each tile. The band header still leaves at once.
     - corner_cases
   * - DR-9 Packer queue overflow
     - Two long Rice codes in a row arrive while the 64-bit packer queue is half full, and the
       second does not fit.
     - serious
     - The Rice rule bounds a code at 29 bits, and the packer stalls the coder whenever such a code
       might not fit. The stalls are counted in the band budget.
     - corner_cases, workload (``band_cycles``)
   * - DR-10 Tables hit by ``rst_n``
     - ``rst_n`` asserted during a frame can cut a table access in the middle of an SRAM cycle and
       leave a corrupted word behind without any sign.
     - serious
     - The specification makes the tables undefined after ``rst_n``, and the host reloads them
       before it sets ``ENABLE``, as after BIST.
     - hard_reset
   * - DR-11 BIST over traffic in flight
     - A BIST start meets a frame that is just starting, or a ring access to the core that is
       already on its way, and runs the March test under it.
     - serious
     - BIST starts only once the pixel input acknowledges that it is between frames and refusing.
       Ring requests that arrive during BIST are answered with the error bit.
     - bist
   * - M-1 Test mode left without a reset
     - Leaving test mode with shifted values in the reset path can start a domain unreset.
     - minor
     - Reset synchronizers stay out of the chains, and leaving test mode needs an ``rst_n`` pulse.
     - hard_reset (a test-mode excursion left with an ``rst_n`` pulse, then normal frames),
       scripts/scan_shift_sim (the chains on the placed netlist)
   * - M-2 BIST address aliasing
     - The 512x64 macros alias BIST addresses above 511 and would fail every good part.
     - minor
     - Their wrappers ignore those addresses.
     - bist, bist_faults
   * - M-3 Untimed ``A_BIST_EN``
     - ``A_BIST_EN`` has no timing arc in the SRAM Liberty, so its path is never checked.
     - minor
     - Each wrapper registers it locally.
     - bist, runs/place_2.rst (bist mode)
   * - M-4 Torn output word
     - An asynchronous soft reset can cut an output word short.
     - minor
     - The soft reset is asserted on a clock edge on the core side.
     - soft_reset
   * - M-5 Global key flag
     - A key flag set for a new frame switches a band of the old frame that is still being coded
       to a zero reference.
     - minor
     - The key flag travels with each band's decisions.
     - key
   * - M-6 East hold at the fast corner
     - With a forwarded clock on the same edge, the data can change before ``out_clk`` at the
       board, because the pad rises slower than it falls.
     - minor
     - The forwarded edge is fixed in the interface specification, and any data delay is set from a
       placed run.
     - clock-tree run, not yet made
   * - M-7 BIST supply current
     - BIST on all ten macros draws about six times the SRAM power of full load.
     - minor
     - None in the design. The target stays at full load, and the drop is reported in bist mode too.
     - IR-drop run in bist mode, not yet made
   * - M-8 Static-scene power split
     - The static-scene target rests on the split of power between units, which is only estimated.
     - minor
     - The split is estimated at the first placement and measured on the static run.
     - static (activity); the power estimate is not yet made
   * - M-9 Pad rows longer than the channel
     - The 25 east and 21 west pads are longer than the channel, so some pad nets would pass a
       macro.
     - minor
     - Signal pads lie within the channel's span and supply pads beyond it.
     - runs/floorplan_1.rst (pin sides, checked by scripts/check_floorplan.tcl in CI)
   * - M-10 Table bank switch
     - Table reads from banks with different latency collide at the switch from bank 3 to bank 4.
     - minor
     - Every bank reads in two cycles (DR-5).
     - workload
   * - M-11 Adder count
     - One adder per predictor cannot do 180 additions in a line of 176 cycles.
     - minor
     - The tile costs are now computed in tile order from the band SRAM, 64 additions per tile and
       predictor with one set of adders.
     - workload
   * - M-12 Band SRAM at the hand-over
     - The fill's last writes meet the coder's first read of the same band SRAM.
     - minor
     - A tile's last word is written in the cycle after its last pixel, and both the tile costs and
       the coder read a tile's words in order, so word 15 is read at least 50 cycles later.
     - workload, corner_cases
   * - M-13 Write-back clock stop
     - Stopping the write-back clock on a skipped tile can strand words in its queue.
     - minor
     - Its clock stops only once the queue is empty.
     - static

Clock shutdown between frames
-----------------------------

The clock shutdown of section Clock shutdown between frames of the plan was reviewed the same way,
on the requirements, the plan and the interface specification alone: one reading worked ordinary
operation, errors, resets and mode changes through it, and one recomputed its budgets. S-1 to S-4
are the hazards that the design itself answers, and S-5 to S-10 are what the review found in the
first draft of the section, which now carries every fix. The bench runs named here belong to the
second bench, ``sleep_tb`` (tb/sleep/sleep_tb.sv), which sign-off runs beside the release bench.

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 28 16

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S-1 Wake race
     - A frame starts in the cycle in which the gate closes, or while the wake crosses its
       synchronizer, with its first pixel on the frame's first edge. A wake that waits for the
       sleep register loses a cycle, and the eight-entry FIFO is full when the core first reads it.
     - serious
     - The gate's enable is the sleep register OR the synchronized wake sources, so the first gated
       edge comes one cycle after the synchronizer. The first read is at cycle 7 (79.5 ns) with at
       most seven entries written, and entry j is read 20.5 ns or more before it is written again.
     - sleep_tb wake (frame starts swept over the closing cycle and the synchronizer cycles)
   * - S-2 Reset during the wake handshake
     - ``rst_n`` or a soft reset arrives while the tree is stopped or waking, and the reset needs clock
       edges to release the synchronizers and to give every gate latch and SRAM its low enables.
     - serious
     - ``rst_n`` sets the sleep register asynchronously and clears the wake synchronizers, so the tree
       runs through the reset. The soft reset is a wake source and leaves the sleep control alone.
     - sleep_tb reset_asleep (each reset alone, asleep and in each wake cycle, at its minimum
       length, from a random start, with an access right after)
   * - S-3 Ring access while asleep
     - A register read or table write arrives from the ring while the tree is stopped, and its
       request waits in a synchronizer that has no clock.
     - serious
     - The ring's request is a wake source, and the acknowledge keeps the tree running until the
       four-phase handshake has ended.
     - sleep_tb ring_asleep; the locked bench's ring run
   * - S-4 Refused frame stranded
     - With ``ENABLE`` at 0 a frame is refused at the pixel side. If only the accepted frame's level
       woke the tree, its marker would sit in the FIFO and ``DROPPED_COUNT`` would lag until some other
       wake.
     - serious
     - The FIFO's write pointer against its read pointer is a wake source too, so every marker and
       pixel wakes the tree.
     - sleep_tb wake (refused frame while asleep, then ``DROPPED_COUNT``)
   * - S-5 Insertion delay with the gate
     - The gate adds about 0.2 ns to every sink. With flow_8's SRAM clock lag, ``u_band1``'s clock
       pin would arrive about 3.48 ns after the pad against 3.5 ns, and the ECO's ceiling of 3.3 ns
       sits below the planned latest register of 3.34 ns.
     - serious
     - The leaf drivers of ``u_band1`` and ``u_ref1`` are corrected in the tree script, the own
       clock-targets check fails when an SRAM clock pin is more than 0.1 ns off its planned lead, and
       the ECO's ceiling is stated as an aim for the balance, not a limit.
     - development run shutdown_flow_1 (runs/shutdown_flow_1.rst): insertion 3.490 ns, set by one
       register that the ECO's balance delayed behind a fresh copy of a leaf driver, and two SRAM
       pins 0.10 to 0.13 ns behind their lead; both fixed in the ECO and the tree step since, and the
       release run of the change not yet made
   * - S-6 BIST pending with a stopped pixel clock
     - The host starts BIST while the readout has stopped ``pix_clk`` and the pixel input has not
       yet seen ``ENABLE`` at 0. The pixel input never acknowledges, BIST never starts and the tree
       never stops. Release 1.0 behaves the same, with its tree always running.
     - minor
     - The interface specification requires four ``pix_clk`` edges with ``pix_frame_valid`` low after
       ``BIST_START``.
     - sleep_tb test_hold (``BIST_START`` with ``pix_clk`` stopped, then started)
   * - S-7 ``ENABLE`` against a frame start
     - ``ENABLE`` is cleared while ``pix_clk`` is stopped, and the next frame starts on its first edge.
       The pixel side still sees the old setting and accepts it.
     - minor
     - The interface specification states that the new setting applies from the third ``pix_clk``
       edge after the write and that the order is free before that.
     - none needed, the outcome is free
   * - S-8 Synchronizer count in the wake table
     - The first draft counted a metastability cycle on top of phase and two stages, which puts the
       first read at cycle 8 and fills all eight entries.
     - minor
     - One convention in both budgets: three cycles for phase, metastability and two stages. The
       table's cycle 7 is a bound with 20.5 ns to spare.
     - sleep_tb wake
   * - S-9 Power of the new branches in the sustained runs
     - The ``out_clk`` branch and the always-on branch switch in every run, about 0.15 mW, which the
       first draft counted at 0.05 mW, and the full-load, static and still figures may not exceed
       release 1.0's.
     - minor
     - The estimate is corrected, and the saving has to be found in the tree.
     - development run shutdown_flow_1: 0.30 mW more than the plan's estimate at the tree step,
       found in smaller tree buffers; on its final netlist 19.60, 9.31 and 8.47 mW against 20.10,
       9.51 and 8.67 mW (runs/shutdown_tree_2.rst, runs/shutdown_flow_1.rst); the release run not yet
       made
   * - S-10 Idle estimate
     - The first draft named only what keeps switching and left 0.33 mW of release 1.0's idle
       figure unaccounted.
     - minor
     - The estimate now takes every part of the idle column, with an upper bound of 0.76 mW.
     - development run shutdown_flow_1: 0.39 mW on its final netlist; the release run not yet made
