Run flow_6: release attempt at commit e91f6e7
=============================================

One ``make signoff THREADS=8`` from a fresh clone of commit e91f6e7 with an empty ``HOME``: every
stage from the RTL to the filled GDS with seal ring, the hand-off views, the sign-off command and
the own checks. Started 00:31, ended 05:55 (5 h 24 min, the machine shared as below). The make exited 2.

Verdict: **SIGNOFF FAIL** fsc_chip (not signed off): 29 checks passed; failed: rtl;
not applicable: frozen, rebuilt, levels, faults. Every timing, clock and electrical item passes
in every mode and corner. Own checks: utilization (52.3%), scan shift, four-state, power figures and gated flops pass; clock targets fail (register skew 0.656 ns). The chip is therefore not signed off and no release
is tagged.

What changed against flow_5 (commit a000217), in commit 83b9d17 (e91f6e7 adds only a record):

- ECO (flow/eco.tcl): clock pins with slow edges are looked for in every round and counted in
  the round's score. A slow leaf net's driver first takes the next buffer size; a net already
  driven by the largest buffer is parted at the widest gap between its sinks, and the far part
  gets a copy of the driver at its centre. The test muxes are balanced in shift mode in every
  round, each delay cell counted at 0.1 ns. ``scan_en`` and ``test_mode`` are released from case
  analysis for the electrical check and ``repair_design``, so that the test-control fanout trees
  are judged as in shift mode.

The synthesised netlist, placement, clock tree and routed database are byte for byte those of
flow_5 (the same checksum of ``6_2_route.odb``), so the ECO is the only change.

Trial before the run
--------------------

The ECO of commit 83b9d17 was tried on flow_5's routed database in a build folder of its own at 8
threads. Its three rounds gave the same figures as this run's, and sign-off's clocks, electrical
and slack checks on its final database passed (``signoff run --only clocks,electrical,slack``,
own output folder): setup +0.498 ns, hold +0.029 ns.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - flow_6
     - flow_5
   * - Setup WNS func and bist, slow / typ / fast
     - +0.498 / +2.947 / +4.202 ns
     - +0.536 / +2.956 / +4.207 ns
   * - Hold WNS func and bist, slow / typ / fast
     - +0.224 / +0.166 / +0.029 ns
     - +0.191 / +0.155 / +0.028 ns
   * - Shift hold and removal, worst (slow / typ / fast)
     - +0.162 / +0.118 / +0.065 ns
     - all met, +0.042 ns (fast)
   * - core_clk insertion from the pad (own check, slow, extracted)
     - 3.311 ns
     - 3.355 ns
   * - core_clk register skew func and bist / shift
     - 0.656 / 0.656 ns
     - 0.624 / 0.886 ns
   * - core_clk skew with the SRAM clock pins, func
     - 0.656 ns
     - 0.704 ns
   * - SRAM clock lead on the registers' mean (planned 0.2 ns)
     - -0.412 (``u_band1``), -0.163 (``u_ref1``), 0.045 to 0.182 ns (the other eight)
     - -0.395 (``u_band1``), -0.102 (``u_ref1``), 0.092 to 0.247 ns (the other eight)
   * - Clock-pin slew at typical, worst
     - 81.1 ps, no pin over 150
     - 195.5 ps, 2 pins over 150
   * - Capacitance, slew and fanout misses
     - none in any mode
     - 1 pin in shift mode (``fanout14877``, 312.6 fF)
   * - Placed cells, cell area, utilization
     - 43,687, 744,599 um2, 52.3%
     - 43,544, 742,355 um2, 52.3%
   * - Full load, idle, static (90.7% skipped), still (98.0% skipped)
     - 20.10, 2.69 (13.4%), 9.51 (47.3%), 8.67 mW (43.1%)
     - the same
   * - SRAM idle, worst
     - 2.89% (``u_tab4``)
     - 2.89% (``u_tab4``)
   * - Flops behind a clock gate
     - 98.1% of 6,076
     - 98.1% of 6,076
   * - Static IR drop (sign-off ir check) / at the BIST activity
     - 3.0 mV (0.25%) / VDD 9.4 mV (0.78%), VSS 7.5 mV (0.62%)
     - 3.16 mV (0.26%) / VDD 9.6 mV (0.80%), VSS 7.5 mV (0.62%)
   * - Whole chip at full load (sign-off's power check)
     - 65.75 mW
     - 65.78 mW
   * - DRC (kit deck as at release), LVS, antennas, density
     - clean, clean, clean, clean
     - clean, clean, clean, clean
   * - Wire length
     - 3,167,485 um
     - 3,170,600 um

ECO rounds
----------

.. list-table:: flow/eco.tcl on this run's routed database (log build/flow/logs/6_3_eco.log)
   :header-rows: 1

   * - Stage
     - Func setup / hold (ns)
     - Shift hold, worst of slow and fast (ns)
     - Pins over a slew or capacitance limit
     - Edits
   * - Routed, before the ECO
     - -1.766 / -0.208
     - -0.318 (slow, 26 endpoints), -0.285 (fast, 93 endpoints)
     - 41
     -
   * - Round 1
     - +0.387 / +0.008
     - -0.043 (fast, 34 endpoints)
     - 16
     - 11 clock buffers upsized, 7 clock nets split, 91 clock balance cells, 2 cells ahead of SRAM
       clock pins (``u_ref2``, ``u_tab3``), 2 at the ring test mux, 16 behind tester inputs, 183
       ahead of register endpoints, 24 electrical buffers, 393 hold buffers
   * - Round 2
     - +0.467 / +0.060
     - +0.001
     - 9
     - 1 clock net split, 17 behind tester inputs, 29 ahead of register endpoints, 8 electrical
       buffers, 144 hold buffers
   * - Round 3, kept
     - +0.460 / +0.055
     - +0.065
     - 0
     - 11 behind tester inputs, 1 ahead of a register endpoint, 1 electrical buffer, 35 hold
       buffers

The pins over a limit are counted by the ECO in func mode with the test controls released, and
include clock pins slower than 0.16 ns at the slow corner.

Misses and their causes
-----------------------

- **rtl**: 550 of 6,078 registers were reported as differing from the RTL, through 66 RTL
  registers that have no partner in the netlist (``u_correction.read_pipe`` bits that synthesis
  merges with equal ones) and 7 netlist registers without a partner
  (``u_tile_coder.stage0_param`` and ``stage0_predictor``), whose loads
  (``u_tile_cost.stage1_prediction`` and others) then differ. The check took 3,729 s: it read
  both designs at 03:54, and read them a second time in an optimised form at 04:50. The
  synthesised netlist is that of flow_5 and flow_4, the run's ``equiv`` check proves the final
  netlist equal to it on all registers, and in the record of flow_5 a run of the rtl check alone
  on the same netlist proved every register in 82 s. The layout therefore did not change the
  logic. The check ran while flow_7's ECO used 8 threads beside this run's sign-off at ``-j 8``.
  After the run, the same check alone (``signoff run signoff/fsc_chip.toml --only rtl -j 2``,
  own output folder) on this run's database passed 6 of 6 items in 134 s, every register proved;
  flow_7's full run, with a lighter machine, failed it the same way (runs/flow_7.rst), so it stands
  in signoff/pending as a fault of the command.
- **Clock skew (own check)**: core_clk register skew 0.656 ns in func, bist and shift (limit
  0.6), also with the SRAM clock pins; insertion 3.311 ns passes. The earliest registers
  (2.912 ns) are ``u_correction``'s read registers, and the latest (3.568 ns) the control
  registers of ``u_band1`` (``u_band_buffer.band1_addr``, ``band1_we``, ``band1_req``), which sit
  behind the clock gate ``u_band_buffer.cell_1733``, then two delay cells of the tree step
  (``trim_28015319``, 0.22 to 0.23 ns, and ``trim_12615165``, 0.25 ns) and two buffers. Without
  that group the skew is about 0.49 ns. The ECO's balance only adds delay to early branches, so it
  cannot bring a late one in; commit 0489b6b (run flow_7) takes such a delay cell out.

What ran and what did not
-------------------------

Everything that ``make signoff`` runs ran to its end. The run shared the machine: from 01:30 a
second release attempt (run flow_7, commit 0489b6b) ran its flow beside it at the same thread
count, and from 01:41 to 03:16 an ECO trial of that commit ran as well, stopped half an hour after
flow_7's own ECO began; this run's sign-off ran beside flow_7's ECO. The kit's DRC deck with its extra rules was
not run on this GDS; flow_5's GDS, made by the same fill and seal-ring scripts, passed it. The
worst path of every mode and corner is in runs/paths_6.txt (scripts/worst_paths) and the clock
report in runs/clock_report_6.txt.
