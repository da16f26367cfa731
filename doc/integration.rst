Alturas-FSC integration notes
=============================

Alturas-FSC sits between a 160x120 microbolometer readout on its west side and the camera host on
its east side. The host also owns the register ring on the north side, and the tester uses the scan
and BIST pins on the south side. These notes are for the board and test engineers: what the chip
needs from the board, what it gives at its pins, and how it is tested. The ports, the stream and
the registers are specified in *Alturas-FSC interface*, and the design in *Alturas-FSC design*.

Figures come from run flow_3 (commit 60dd552) unless another run is named. Run flow_8 (commit
089546a, release 1.0) is the release run of ``make signoff``; it rebuilt flow_7's design (commit
0489b6b) byte for byte up to the routed database and gave the same figures. Its clock, board and
tester timing, power and IR drop are given below where flow_8 is named, earlier figures where
flow_7 or flow_5 is named (run flow_5, commit a000217), and the rest of its figures are in
runs/flow_8.rst. The chip is not signed off. What is still open is listed under open items at the
end and in runs/flow_8.rst.

Pads and supplies
-----------------

The chip has 72 pads: 54 signal pads, five core VDD and five core VSS pads, and eight I/O supply
pads. The core runs at 1.2 V and the pad ring at 3.3 V. Every pad is a cell of the kit's
sg13g2_io library, 80 um wide, with a 70 um bond pad outside it. The die is 4,058 um square,
including the seal ring.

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
   * - North
     - core clock, reset, register ring (6)
     - 1, 1
     - 0, 0
     - 8
   * - East
     - coded output and the forwarded clock (19)
     - 1, 1
     - 2, 2
     - 25
   * - South
     - scan chains, test mode, BIST status (12)
     - 2, 2
     - 1, 1
     - 18

Every core supply pad must be bonded, because the IR-drop figures below assume that each rail is
fed from all five of its pads. The east side has two I/O supply pairs, since its 19 outputs switch
into 10 pF each. The north side has no I/O supply pads and takes the I/O supply from the pad ring's
rails, which run around all four sides. Inputs use ``sg13g2_IOPadIn`` and outputs
``sg13g2_IOPadOut30mA``.

The side, position, cell and signal of every pad are listed in *Pad order*, which is written from
the final database. The floorplan check fails whenever the placed pads and that list disagree.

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
     - 88 MHz, 25 MHz in test mode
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

The three input clocks need no phase or frequency relation. ``pix_clk`` may stop after the last
pixel of a frame, since that pixel is already in the chip. ``ring_clk`` may stop between ring frames
once the eight cycles after a frame have passed. ``core_clk`` may stop while no frame is in progress
or expected, no ring access to the core is in progress and BIST is neither pending nor running.
``out_clk`` stops with it. In test mode every domain runs on ``core_clk``.

In flow_8 the extracted insertion delay of ``core_clk`` from its pad is 3.140 ns to the registers
and 3.244 ns to the latest SRAM clock pin at the slow corner (limit 3.5 ns), with a register skew
of 0.449 ns in every mode and 0.594 ns with the SRAM clock pins (limit 0.6 ns). ``pix_clk`` has
1.332 ns and ``ring_clk`` 1.818 ns of insertion delay.

Resets and the pixel preamble
-----------------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clocks that must run
   * - ``rst_n`` low
     - 400 ns and four ``ring_clk`` periods
     - ``core_clk`` and ``ring_clk`` (``pix_clk`` may be stopped)
   * - ``CONTROL.SOFT_RESET``
     - one ring frame with the bit set, ended by a write of 0
     - ``core_clk`` and ``ring_clk``

After either reset the soft reset has ended four ``core_clk`` cycles after the ``ring_clk`` edge
that executes the write of 0. Before every frame the readout must give at least four rising
``pix_clk`` edges with ``pix_frame_valid`` low, after a reset all of them after it has ended. A
readout that runs its clock only during frames must add these edges, or the chip can miss the frame.

Power-up:

1. Bring up the I/O and core supplies with ``rst_n`` low and ``test_mode`` low.
2. Start ``core_clk`` and ``ring_clk`` and keep ``rst_n`` low for the minimum length above.
3. Release ``rst_n``. The ring executes a frame whose first bit is sampled on the fourth rising
   ``ring_clk`` edge after ``rst_n`` rises, or later.
4. Read ``ID`` over the ring to check the chain and ``NUM_PREDICTORS``.
5. Load the correction tables, for example with ``TABLE_FILL`` followed by table writes. The tables
   are undefined after every ``rst_n``, because the reset can cut a table access in flight.
   ``TABLE_FILL`` takes up to 20,000 ``core_clk`` cycles (about 230 us), and the host polls
   ``STATUS`` until it is answered.
6. Write ``SKIP_THRESHOLD``, ``TEMP_DELTA`` and ``DRIFT_SHIFT``.
7. Set ``CORE_CONTROL.ENABLE``. Frames are refused and counted as dropped until then.

The first frame after any reset or BIST is a key frame. A soft reset clears the core and the pixel
input but keeps the tables and the ring registers. It returns every core register (0x010 and above)
to its reset value, so the host writes ``SKIP_THRESHOLD``, ``TEMP_DELTA`` and ``DRIFT_SHIFT`` again
before it sets ``ENABLE``.
Core registers answer with the error bit while ``STATUS.CORE_BUSY`` is set.

Between frames the host reads and clears ``ERROR_STATUS``, reads the counters, writes table words
(or does so with ``ENABLE`` at 0), writes ``KEY_REQUEST`` when its decoder has lost the reference,
and may start BIST. ``SKIP_THRESHOLD``, ``TEMP_DELTA`` and ``DRIFT_SHIFT`` may be written at any
time and take effect at a frame's first pixel. The host keeps ``ring_sel`` low for at least
8 ``ring_clk`` cycles after every ring frame.

Board timing
------------

Every budget counts from the clock edge at the chip's pins. Outputs are timed into 10 pF each,
inputs from a driver of the strength of ``sg13g2_buf_4``.

.. list-table:: Functional mode, extracted, flow_8 (scripts/interface_timing)
   :header-rows: 1

   * - Interface
     - Reference
     - Board's budget
     - Chip's slack, setup (slow)
     - Chip's slack, hold (fast)
   * - Readout bus (west), ``pix_data``, ``pix_line_valid``, ``pix_frame_valid``
     - rising ``pix_clk`` at its pad
     - input delay 5.6 ns max, 0 ns min
     - +0.695 ns
     - +0.916 ns
   * - Coded output (east), ``out_data``, ``out_valid``, ``out_band_start``
     - rising ``out_clk`` at its pad
     - output delay 4.6 ns max, 0 ns min, 10 pF
     - +4.057 ns
     - +0.029 ns
   * - Ring input (north), ``ring_in``, ``ring_sel``
     - rising ``ring_clk``
     - input delay 45 ns max, 0 ns min
     - +45.672 ns
     - +0.613 ns
   * - Ring output (north), ``ring_out``
     - rising ``ring_clk``
     - output delay 40 ns max, 0 ns min
     - +48.772 ns
     - +2.578 ns

``out_clk`` is ``core_clk`` driven back out through an east output pad, so the words and their
clock leave through the same kind of pad into the same load. A word changes after a rising edge of
``out_clk`` and the host captures it on the next rising edge. Into 10 pF at the slow corner an
output pad takes 3.7 to 4.5 ns and gives edges of about 2.5 ns, and ``out_clk`` reaches its pin
5.9 ns after ``core_clk`` at its pin. The 0 ns minimum output delay assumes that the board adds no
skew between ``out_clk`` and the data, so ``out_clk`` and the 18 data and flag lines must be routed
with matched lengths. At the fast corner the output pad rises about 0.5 ns later than it falls, and
the clock tree clocks the output registers late enough that the host's hold is met, by the
0.029 ns given above. The readout bus's setup slack is smaller than in flow_3 (+1.690 ns) because
delay cells behind the pixel pads now cover the tester's hold in test mode.

Note that the output pads' Liberty limits its load to 2.6 pF, so every output shows a capacitance
violation at 10 pF in the timing reports. The delay tables reach 30 pF, and the figures above are
taken from them.

Test mode and scan
------------------

``test_mode`` may change only while ``rst_n`` is low. In test mode every domain runs on
``core_clk`` and ``rst_n`` acts directly, without the reset synchronizers.

1. Hold ``rst_n`` low, set ``test_mode`` to 1, then release ``rst_n``.
2. Run ``core_clk`` at 25 MHz (40 ns). With ``scan_en`` at 1 the four chains shift from
   ``scan_in[i]`` to ``scan_out[i]``, and with ``scan_en`` at 0 one edge captures.
3. To leave, hold ``rst_n`` low, set ``test_mode`` to 0 and give a full ``rst_n`` pulse of the
   minimum length with ``core_clk`` and ``ring_clk`` running. Then reload the tables as after
   power-up.

In test mode the SRAMs are never accessed, and once the chains have shifted every output other
than ``scan_out`` follows the loaded state until the ``rst_n`` pulse that leaves test mode.

.. list-table:: Tester timing in test mode, against rising ``core_clk`` at its pad
   :header-rows: 1

   * - Ports
     - Budget
   * - ``scan_in``, ``scan_en``
     - input delay 12 ns max, 0 ns min
   * - ``pix_*``, ``ring_sel``, ``ring_in``, ``rst_n``
     - input delay 12 ns max, 0 ns min
   * - ``scan_out``, and every other output
     - output delay 12 ns max, 0 ns min, 10 pF

Shift and capture paths meet setup with over 16 ns to spare, and in flow_8 every input meets hold
with the tester's 0 ns minimum:

.. list-table:: Worst hold or removal slack of the inputs in test mode, flow_8 (scripts/interface_timing)
   :header-rows: 1

   * - Input
     - Slow corner
     - Fast corner
   * - ``pix_data``
     - +0.581 ns
     - +0.080 ns
   * - ``pix_line_valid``
     - +0.531 ns
     - +0.079 ns
   * - ``pix_frame_valid``
     - +0.588 ns
     - +0.113 ns
   * - ``ring_sel``, ``ring_in``
     - +0.626 ns, +0.556 ns
     - +0.121 ns, +0.099 ns
   * - ``scan_en``, ``scan_in``
     - +0.812 ns, +0.657 ns
     - +0.122 ns, +0.122 ns
   * - ``rst_n`` release (removal at the core's reset synchronizer)
     - +0.600 ns
     - +0.124 ns

The tester may therefore change every input at the rising ``core_clk`` edge at the pad. In flow_3
the pixel inputs, ``scan_en``, ``ring_sel`` and ``rst_n`` missed by up to 0.627 ns.

The four chains are balanced and contain every flop but the reset synchronizers and the first
stage of each data synchronizer. They are stitched by location after global placement, so their
order follows the layout and is written to ``build/flow/reports/scan_chains.txt`` by every run. In
flow_5 they held:

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - First flop
     - Last flop
   * - 0
     - 1,515
     - ``u_core.u_tab4.rdata[0]``
     - ``u_core.u_ref0.rdata[31]``
   * - 1
     - 1,515
     - ``u_core.u_ref0.bist_addr_q[7]``
     - ``u_core.u_ref0.rdata[53]``
   * - 2
     - 1,515
     - ``u_core.u_ref1.rdata[5]``
     - ``u_core.u_ref1.rdata[22]``
   * - 3
     - 1,515
     - ``u_core.u_ref1.rdata[34]``
     - ``u_core.u_ref_port.port_wdata[59]``

A pattern shifted through each chain of the final netlist came back after exactly the chain's
length in cycles, on the final netlist of flow_8. The excerpt of that simulation is kept in
``runs/scan_shift_final.txt``.

Memory BIST
-----------

BIST runs in functional mode (``test_mode`` 0) on all ten macros at once:

1. Write ``CORE_CONTROL`` with ``BIST_START`` set and ``ENABLE`` at 0, so that no frame is coded
   with the undefined tables once BIST ends. BIST is pending, new frames are refused, and a frame
   in progress is coded and sent in full.
2. BIST starts once the chip is between frames. ``STATUS.CORE_BUSY`` is set, and ring accesses to
   core registers or tables return the error bit.
3. About 20,500 ``core_clk`` cycles later ``bist_done`` rises, with ``bist_fail`` high if any macro
   failed. Bits 2 to 11 of ``BIST_STATUS`` name the failing macros, from ``u_tab0`` to
   ``u_band1``.
4. Reload the tables and set ``ENABLE``. The next frame is a key frame.

On the final netlist of flow_8 the bench's BIST run passed from four initial states, with
``bist_done`` rising 20,512 cycles after the frame's last word and ``BIST_STATUS`` at 0x1. With
one stuck cell planted in each of ``u_tab0``, ``u_tab2``, ``u_ref0``, ``u_ref2`` and ``u_band0``,
``BIST_STATUS`` read 0x697, which flags exactly those five macros. The excerpt is kept in
``runs/bist_final.txt``.

Power and IR drop
-----------------

Power is taken from the bench's sustained workload (a changing scene at the full pixel rate, every
tile coded), its idle run (clocks running, no frame) and its static-scene run, on the final
database with extracted parasitics at the typical corner.

.. list-table:: Power, flow_8
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Standard cells at full load
     - 20.10 mW
     - reported
   * - Idle, standard cells
     - 2.69 mW, 13.4% of full load
     - at most 15%
   * - Static scene (90.7% of tiles skipped), standard cells
     - 9.51 mW, 47.3% of full load
     - at most 50%
   * - Still scene (98.0% skipped), standard cells
     - 8.67 mW, 43.1% of full load
     - reported
   * - SRAM idle, worst macro (``u_tab4``)
     - 2.89% of its full load (estimate, abstract macro Liberty)
     - at most 5% each
   * - Whole chip at full load, sign-off's power check
     - 65.72 mW
     - reported

.. list-table:: Static IR drop, flow_8, typical corner
   :header-rows: 1

   * - Rail
     - Full load, fed from the five pads (sign-off)
     - BIST activity (own power check)
   * - VDD
     - 2.98 mV, 0.248%
     - 9.3 mV, 0.78%
   * - VSS
     - 2.60 mV, 0.216%
     - 7.5 mV, 0.62%

The limit is 2% per rail at 1.25 times full load, which is 1.6% at the workload because static drop
scales with current. Sign-off's check feeds each rail at its five pads. The BIST figure feeds the
grid at its own top straps and counts all ten macros running at once, so the two columns are not
drawn from the same model and should not be compared directly. Sign-off leaves out the pads' own
current.

Open items
----------

The chip is not signed off. In flow_8, the release run, every target that the board or tester
sees is met. One sign-off item is open, the sign-off command's comparison of the final netlist
with the RTL, which stands in the sign-off pending list as a fault of the command. It failed in the
same way in run flow_9, a full run of release 1.0's design with the machine to itself, and passed
run alone on that database (runs/flow_9.rst). The kit's DRC deck with its extra rules passed on the
release GDS in a run of its own (runs/drc_extra_8.txt).

.. list-table::
   :header-rows: 1

   * - Item
     - flow_8
     - Effect on the board or tester
   * - Clock shutdown between frames and the design repairs (next release)
     - RTL, its benches and the tree script on main; the latest development layout is
       repair_flow_2 (not a release run, runs/repair_flow_2.rst). ``out_clk`` keeps running,
       so the host sees no change at the pins, but the forwarded clock takes a branch of its own
       ahead of the master gate, whose pad input now leads the output registers by 1.216 ns
       (flow_8: 1.036 ns)
     - in that layout the coded output's board setup at 10 pF is +3.756 ns (slow) and its board hold
       +0.040 ns (fast), against +4.057 and +0.029 ns in flow_8; the readout bus's setup is
       +0.226 ns (flow_8: +0.695 ns) and the tester inputs' hold in shift mode +0.073 ns at worst
       (runs/interface_timing_repair_2.txt). The figures of the release run of the change
       replace these, and until then the table above stands for release 1.0 only
   * - Final netlist against the RTL (sign-off's rtl check)
     - open inside the full sign-off run (550 of 6,078 registers reported, through registers that
       synthesis merges); the same check run alone on the same netlist proves every register
     - none: the netlist's function is that of the RTL by the separate run, and the full run proves
       the final netlist equal to the synthesised one

Hand-off views
--------------

``make views`` writes these views into ``build/flow/views/`` from the final database
(``build/flow/6_final.odb``) and the filled GDS. Each Liberty view is written in an OpenROAD
session of its own, because with several corners loaded a view mixes their delays.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written from
   * - GDS with seal ring and fill
     - ``fsc_chip.gds``
     - copy of ``6_final.gds``, streamed from the final DEF, with the kit's seal ring and the
       flow's own fill
   * - LEF abstract with its pads
     - ``fsc_chip.lef``
     - ``write_abstract_lef`` on the final database
   * - Liberty at the slow, typical and fast corners
     - ``fsc_chip_slow.lib``, ``fsc_chip_typ.lib``, ``fsc_chip_fast.lib``
     - ``write_timing_model`` with that corner's SPEF and the functional SDC
   * - Verilog netlist
     - ``fsc_chip.v``
     - ``write_verilog`` without fillers, corners and bond pads
   * - Verilog netlist with supply pins
     - ``fsc_chip_power.v``
     - ``write_verilog -include_pwr_gnd``, the same cells
   * - SPEF at each corner
     - ``fsc_chip_slow.spef``, ``fsc_chip_typ.spef``, ``fsc_chip_fast.spef``
     - one extraction with the kit's rules, capacitance scaled by 1.12, 1.0 and 0.88
   * - SDC for each mode
     - ``fsc_chip_func.sdc``, ``fsc_chip_shift.sdc``, ``fsc_chip_bist.sdc``
     - ``write_sdc`` of each mode's constraints on the final database

With them go the pad order (``make pad-order`` writes it from the final database), the power
figures above, and the excerpts of the scan shift and BIST simulations on the final netlist, which
``make run-excerpts`` copies into ``runs/`` after ``make signoff``.
