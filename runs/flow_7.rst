Run flow_7: release attempt at commit 0489b6b
=============================================

One ``make signoff THREADS=8`` from a fresh clone of commit 0489b6b with an empty ``HOME``: every
stage from the RTL to the filled GDS with seal ring, the hand-off views, the sign-off command and
the own checks. Started 01:30, ended 07:12 (5 h 42 min, the machine shared as below). The make exited 2.

Verdict: **SIGNOFF FAIL** fsc_chip (not signed off): 29 checks passed; failed: rtl; not
applicable: frozen, rebuilt, levels, faults. Every timing, clock and electrical item passes in
every mode and corner. Own checks: all pass, clock targets included (register skew 0.449 ns,
0.594 ns with the SRAM clock pins), with utilization 52.3%, scan shift, four-state, power figures
and gated flops. The one failed check is a fault of the sign-off command (below). The chip is
therefore not signed off and no release is tagged.

What changed against flow_6 (commit e91f6e7), in commit 0489b6b:

- ECO (flow/eco.tcl): in the first round, before the incremental route begins, a delay cell of the
  ``core_clk`` tree comes out where the registers below it arrive more than 0.1 ns after the 99th
  percentile of all registers, if no sink below it then comes before the earliest register
  (doc/plan.rst, section Clock distribution). On this run's routed database it took out
  ``trim_3415073`` (0.204 ns, registers below up to 3.654 ns) and ``trim_28015319`` (0.224 ns,
  up to 3.621 ns), against a 99th percentile of 3.410 ns and an earliest register at 2.600 ns.

The synthesised netlist, placement, clock tree and routed database are byte for byte those of
flow_6 (the same checksum of ``6_2_route.odb``), so the ECO is the only change. The step had been
tried on flow_5's routed database in an earlier session: a dry run on the final database of the
ECO of commit 83b9d17 picked ``trim_28015319`` alone; two trials that removed cells inside the
incremental route's window stopped (GRT-0703, or a crash), and one that judged branches against
the earliest register took 22 cells out, after which the balance put 135 back. An ECO trial of
this commit on this run's routed database was started beside the run at 01:41 and stopped at
03:16 in its second round, half an hour after the run's own ECO had begun; its first round
matched the run's.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - flow_7
     - flow_6
   * - Setup WNS func and bist, slow / typ / fast
     - +0.488 / +2.971 / +4.215 ns
     - +0.498 / +2.947 / +4.202 ns
   * - Hold WNS func and bist, slow / typ / fast
     - +0.197 / +0.146 / +0.029 ns
     - +0.224 / +0.166 / +0.029 ns
   * - Shift hold and removal, worst (slow / typ / fast)
     - +0.145 / +0.103 / +0.062 ns
     - +0.162 / +0.118 / +0.065 ns
   * - core_clk insertion from the pad (own check, slow, extracted): registers / latest SRAM clock pin
     - 3.140 / 3.244 ns
     - 3.311 / 3.311 ns
   * - core_clk register skew func and bist / shift
     - 0.449 / 0.449 ns
     - 0.656 / 0.656 ns
   * - core_clk skew with the SRAM clock pins, func and shift
     - 0.594 ns
     - 0.656 ns
   * - SRAM clock lead on the registers' mean (planned 0.2 ns)
     - -0.366 (``u_band1``), -0.116 (``u_ref1``), 0.068 to 0.227 ns (the other eight)
     - -0.412 (``u_band1``), -0.163 (``u_ref1``), 0.045 to 0.182 ns (the other eight)
   * - Clock-pin slew at typical, worst
     - 83.9 ps, no pin over 150
     - 81.1 ps, no pin over 150
   * - Capacitance, slew and fanout misses
     - none in any mode
     - none in any mode
   * - Placed cells, cell area, utilization
     - 43,637, 743,699 um2, 52.3%
     - 43,687, 744,599 um2, 52.3%
   * - Full load, idle, static (90.7% skipped), still (98.0% skipped)
     - 20.10, 2.69 (13.4%), 9.51 (47.3%), 8.67 mW (43.1%)
     - 20.10, 2.69 (13.4%), 9.51 (47.3%), 8.67 mW (43.1%)
   * - SRAM idle, worst
     - 2.89% (``u_tab4``)
     - 2.89% (``u_tab4``)
   * - Flops behind a clock gate
     - 98.1% of 6,076
     - 98.1% of 6,076
   * - Static IR drop (sign-off ir check) / at the BIST activity
     - 2.98 mV (0.25%) / VDD 9.3 mV (0.78%), VSS 7.5 mV (0.62%)
     - 3.0 mV (0.25%) / VDD 9.4 mV (0.78%), VSS 7.5 mV (0.62%)
   * - Whole chip at full load (sign-off's power check)
     - 65.72 mW
     - 65.75 mW
   * - DRC (kit deck as at release), LVS, antennas, density
     - clean, clean, clean, clean
     - clean, clean, clean, clean
   * - Wire length
     - 3,167,079 um
     - 3,167,485 um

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
     - +0.184 / -0.021
     - -0.023 (fast, 33 endpoints)
     - 7
     - 2 delay cells out of late branches, 11 clock buffers upsized, 7 clock nets split, 98 clock
       balance cells, 2 cells ahead of SRAM clock pins (``u_ref2``, ``u_tab3``), 2 at the ring test
       mux, 16 behind tester inputs, 183 ahead of register endpoints, 24 electrical buffers, 384
       hold buffers
   * - Round 2
     - +0.496 / +0.059
     - +0.012
     - 10
     - 16 behind tester inputs, 18 ahead of register endpoints, 3 electrical buffers, 111 hold
       buffers
   * - Round 3
     - +0.488 / +0.038
     - +0.064
     - 3
     - 10 behind tester inputs, 2 electrical buffers, 27 hold buffers
   * - Round 4, kept
     - +0.487 / +0.097
     - +0.062
     - 0
     - 2 electrical buffers, 5 hold buffers

The three pins left after round 3 (``u_band_buffer.cell_1527`` driving ``band1_addr[8]``, with
the antenna diode on that net) were mended in round 4; flow_6 needed three rounds.

Misses and their causes
-----------------------

- **rtl** (sign-off, open as a fault of the command): 550 of 6,078 registers were reported as
  differing from the RTL, with the same notes as in flow_6: 66 RTL registers of
  ``u_correction.read_pipe`` without a partner (synthesis merges them with equal ones) and 7
  netlist registers of ``u_tile_coder`` (``stage0_param``, ``stage0_predictor``) without one. The
  check took 3,582 s and read both designs a second time in an optimised form 53 minutes in.
  Afterwards the same check alone, ``signoff run signoff/fsc_chip.toml --only rtl -j 2`` from this
  run's checkout with its own output folder, on the same final netlist, RTL and configuration,
  passed 6 of 6 items in 132 s with every register proved; on flow_6's database it passed in
  134 s, and in the record of flow_5 in 82 s. In flow_6 the check ran beside another run's ECO;
  here its machine ran only this run's sign-off and, until 05:55, flow_6's own checks, with a load
  below its 15 cores, and it failed the same way, so the load on the machine, which flow_5's record
  named as the likely cause, does not explain it. The outcome of the check on one netlist thus depends on what
  else the sign-off run does, which is a fault of the command, not of the design: it stands in
  signoff/pending as a ``tool:`` row, and ``make rtl-alone`` (the same check run on its own),
  which ``make signoff`` runs after the full run from the commit after this run, stands in for it.

Next
----

One ``make signoff`` from a clean checkout at the commit that carries the ``tool:`` row and
``make rtl-alone``, not run in this session. With the build unchanged (no flow script has changed
since this run), its figures should be this run's, and its sign-off verdict open on that row
alone.

What ran and what did not
-------------------------

Everything that ``make signoff`` runs ran to its end. Until 05:55 the run shared the machine with
run flow_6 (its flow, ECO and sign-off, at the same thread count) and, from 01:41 to 03:16, with
the ECO trial named above; its ECO ran beside flow_6's ECO and sign-off, and its own sign-off,
from 05:25, beside the last half hour of flow_6's sign-off and own checks only. The kit's DRC
deck with its extra rules was not run on this GDS; flow_5's GDS, made by the same fill and
seal-ring scripts, passed it. The worst path of every mode and corner is in runs/paths_7.txt
(scripts/worst_paths), the interface slacks in runs/interface_timing_7.txt (scripts/interface_timing),
and the clock report in runs/clock_report_7.txt; ``make power-split`` was not run on this database
(runs/power_split_5.rst is the latest split). Excerpts:
runs/scan_shift_final.txt and runs/bist_final.txt. Layout picture: runs/layout_final.png.
