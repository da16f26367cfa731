Full flow 2
===========

The first run of the whole flow from RTL to a filled GDS with seal ring on one revision, followed
by the full sign-off run and the own checks on its final database. The RTL is that of commit
56ada4e (tile costs computed from the band SRAM, runs/power_split_2.rst), which is the RTL freeze.
The flow scripts are those of commit 3d43801. ``make gds views`` built ``build/flow`` from an empty
folder on 8 threads, and ``signoff run signoff/fsc_chip.toml -j 8`` and ``make own-checks`` then
ran side by side on the result, which is what ``make signoff`` runs one after the other.

Floorplan
---------

An earlier pass of this run held the tile coder, the tile costs, the decisions and the reference
port in a placement region between the band SRAMs and the south row, with the band SRAMs in the two
east columns. Global routing of that placement was still in its overflow iterations after 20
minutes, and a trial route of the placed design showed why:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal4         2011174        156863            7.80%             1 /  7 / 22029
   Total          6770466        612125            9.04%            13 / 13 / 23617

The overflow lay over the band SRAMs, which block Metal1 to Metal4, where about 400 nets between
the channel and the fill side tried to cross. With the band row against the east edge they could
only pass its west end. The band SRAMs now sit in the two middle columns, over ``u_ref0`` and
``u_ref1``, and the region is gone. The same netlist then placed with +1.22 ns of setup slack
(ideal clocks, from -1.14 ns with the region) and routed globally with no overflow.

Stages
------

.. list-table:: Timing through the flow (func, worst of the three corners in one session)
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Notes
   * - Placement (``4_2_place``)
     - +1.22 ns
     -
     - ideal clocks, 52% utilization
   * - Clock tree (``5_1_cts``, ``5_cts``)
     - +0.50 ns
     - +0.02 ns, shift +0.05 ns
     - 33 gates moved up, 39 nets split, 285 delay cells in five rounds
   * - Global route, before and after repair (``6_1_grt``)
     - -1.91, then +0.27 ns
     - -0.18, then -0.01 ns
     - no overflow, 0 antenna violations after diodes
   * - Detailed route (``6_2_route``), extracted
     - -1.326 ns
     - -0.293 ns
     - 0 router violations, 0 antenna violations
   * - ECO (``6_3_eco``), extracted
     - +0.521 ns
     - +0.020 ns
     - 11 buffers, 9 resized, 223 hold buffers, 505 nets changed, 0 router violations

Run times: synthesis to placement 4 minutes, clock tree 4.5, global route with repair and
antennas 10, detailed route 14, ECO 16, database, SPEF and GDS with seal ring and fill 4, views 1.
The final database holds 6,015 flops, 21,641 other logic cells, 6,841 buffers, 1,168 delay cells
and 1,013 diodes.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or first failure
   * - lock, design, size, structure, bench, placement, crossings, antenna, corners, coverage, grid,
       constrained, exceptions, sdc, macros, power, routing
     - pass
     -
   * - equiv, parasitics
     - pass in substance
     - each fails only because its pending row from the trial is still listed (``nothing fails
       under the pending row``); the rows are removed
   * - slack
     - open
     - func and bist setup and hold pass at every corner; shift hold -1.193 ns (slow),
       ``pix_frame_valid`` to ``u_core.u_pix_input.frame_valid_last``, 89 of 19,689 endpoints;
       shift removal -0.032 ns (fast), ``rst_n`` to ``u_core.u_pix_input.entry[45]``
   * - electrical
     - open
     - slow corner: 59 slew misses up to 3.73 ns (limit 2.5) on tile-coder nets, 9 capacitance
       misses up to 420 fF (limit 300) in the tile costs; typical and fast: slew at
       ``u_band1`` address pins (0.85 ns, limit 0.48)
   * - clocks
     - open
     - clock-pin slew 217 ps at typical on 23 of 6,015 pins (limit 150), at
       ``u_core.u_tile_coder.band_tail[1]``
   * - power
     - pass
     - see below
   * - ir, mutants
     - pass
     - mutants survive at 33 (a BIST address bit of ``u_tab4``, which only reorders the words
       BIST visits), 102 (``cor_valid`` without reset, cleared at the first clock edge of any reset)
       and 107 (``wb_count`` in ``ref_busy``, covered by the port request term); none of the three
       can be seen at the ports under the specification
   * - gatesim
     - fail
     - 20 of 24; ``hard_reset`` with seeds 3 and 9 fails on both the synthesized and the final
       netlist from every start: after the eighth ``rst_n`` pulse in a frame, with ``pix_clk``
       stopped, the east pads send a stream of one-word bands and the bench stops on a BIST enable
       change at ``u_band1``. The same runs pass on the RTL. The likely cause, not yet confirmed by
       a trace, is the run's last part, which takes the chip into test mode and pulses
       ``scan_en`` for 40 cycles: on a netlist that shifts random data through the scan chains,
       which the RTL does not have, so the chip then runs from that state until the next
       ``rst_n``. The words it sends are not expected by the bench, and the wrappers let the
       shifted BIST enable toggle the SRAMs against their datasheet rule. The wrappers should
       hold the SRAM enables low in test mode, which is an RTL change that this failing test
       justifies.
   * - rtl
     - open
     - 2,691 of 5,599 registers' next states differ from the RTL, starting at
       ``u_core.u_band_buffer.band0_addr[0]``, while equiv proves the final netlist equal to the
       synthesized one. The trial of the previous revision showed the same kind of mismatch
       (3,017 registers), so synthesis rather than the layout is the suspect. Synthesis ties the
       test enable of every inferred clock gate to ``test_mode``, which the RTL lacks, and the
       check held only ``scan_en`` low. With ``test_mode = 0`` added to ``[[inserted]]``, the check
       run alone (``--only rtl``) gives 912 of 6,014 registers differing, from
       ``u_core.u_ref_port.code_count[0]``, with 691 unmatched and 57 undecided. Most unmatched
       registers are register arrays (``u_correction.slot_data``, ``u_tile_coder.row_buffer``)
       whose names the mapping changed, and the coder registers that differ all follow
       ``consume_state``, which Yosys's FSM pass re-encoded (the netlist has a third state bit).
       Synthesis without FSM re-encoding and with array names kept is the next step; until then
       the comparison is not a proof of the RTL.
   * - lvs
     - pass
     - 25 of 25 items
   * - drc
     - open
     - the front-end, back-end and well decks end with no marker but the 957 ``Pad.fR`` markers of
       the kit's bond pad against its I/O cell, which sign-off notes and does not count; the
       density deck (70 minutes) finds 31 windows of 800 x 800 um under the 25% Metal1 coverage of
       M1Fil.h, for example at (1200, 2000) and (3658, 1600), and one under M2Fil.h at
       (2400, 1600), where the channel has few cells and ``flow/fill.py`` adds too little metal
   * - record
     - error
     - ``runs/signoff.csv`` had no row; a run with ``--record`` of design, size, bench, placement
       and slack on the same database wrote its 11 figures, which later runs compare against

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - utilization
     - pass
     - 52.5% of the core (target 53% within one point)
   * - clock_targets, func and shift
     - fail
     - core_clk insertion 3.286 ns (limit 3.5); skew 0.881 ns, 0.986 ns with the macros (limit
       0.6); pix_clk 1.394 and 0.270 ns, ring_clk 1.917 and 0.336 ns
   * - scan_shift_sim
     - pass
     - four chains of 1,499, 1,500, 1,500 and 1,500 flops shift through on ``6_final.v``
       (runs/scan_shift_sim.txt)
   * - four_state_sim
     - pass
     - no control output unknown after reset, RTL and ``6_final.v``
   * - power_figures
     - fail
     - full load 20.60 mW, idle 2.59 mW (12.6%), static scene 10.67 mW (51.8%, limit 50%); worst
       SRAM idle 2.89% (``u_tab4``); drop in bist mode 10.9 mV (0.91%) on VDD and 8.0 mV (0.66%)
       on VSS
   * - gated_flops
     - pass
     - 98.0% of 6,015 flops behind a clock gate

The power figures are taken on the final netlist with the extracted typical SPEF, from the
bench's workload, idle and static runs in Verilator with SAIF over each run's window.

Causes of the misses
--------------------

- The clock tree was balanced with placement estimates at Metal4 RC. Extracted, the routed tree is
  faster on its long branches: the output registers by the east pads arrive at 2.66 ns against
  3.26 ns estimated, while branches that carry delay cells change little. The skew target needs a
  second balance on extracted parasitics in the ECO.
- The slew and capacitance misses are nets that the ECO saw as legal with its own extraction and
  sign-off's extraction does not. The next ECO round reads sign-off's SPEF of each corner, as its
  slack then agrees within tens of picoseconds.
- The shift-mode hold misses are functional inputs captured by pixel-domain flops that shift mode
  clocks through the test mux, 3.5 ns after the tester's edge. The ECO repairs hold in func mode
  only, and the clock-tree step's shift-mode repair ran before routing.
- The static scene lost the 1.1 points it had at the clock tree (power_split_2, 48.9% with
  placement parasitics). The delay cells of the tree and the hold buffers toggle in both runs and
  so weigh more on the smaller static figure.

Not run or not checked
----------------------

- The kit's extra DRC rules, which ``--release`` leaves out above 10,000 cells, are not run
  (``[decks] extra_rules = false``).
- The stricter antenna deck of the sign-off manual was not run on the GDS.
- The shift-mode skew with macros counts the SRAM clock pins, which shift does not use.
