Run flow_8: release run at commit 089546a
=========================================

One ``make signoff THREADS=8`` from a fresh clone of commit 089546a with an empty ``HOME``: every
stage from the RTL to the filled GDS with seal ring, the hand-off views, the sign-off command, its
rtl check alone (``make rtl-alone``) and the own checks. Started 08:53, ended 15:09 (6 h 16 min).
The make ended without an error: its log holds no make error line (its exit code was not kept,
since it ran detached). The machine ran only this run until the GDS was written (13:01); from 13:02 the
kit's DRC deck with its extra rules ran beside it on that GDS (6 jobs, below), and from 13:03 the
layout picture and the interface slacks (4 threads) were taken from its final database.

Verdict: **SIGNOFF OPEN** fsc_chip (not signed off): 29 checks passed; open: rtl, on
the pending list as a fault of the command; not applicable: frozen, rebuilt, levels, faults. That
verdict is the command's exit 0. ``make rtl-alone`` passed (6 of 6 items, 150 s), and every own check
passed: utilization 52.3%, clock targets, scan shift, four-state, power figures and gated flops.
Commit 089546a is release 1.0 (tag ``v1.0``). The chip is not signed off, since only SIGNOFF PASS is.

What changed against flow_7 (commit 0489b6b): no RTL, constraint or flow script. Commit 5950f9e
added ``make rtl-alone`` to ``make signoff`` and the ``tool:`` row of signoff/pending; the other
commits since are records. The synthesised netlist (``1_synth.v``) and the routed database
(``6_2_route.odb``) are byte for byte those of flow_7, and the ECO took the same four rounds with
the same figures, so the design is flow_7's.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - flow_8
     - flow_7
   * - Setup WNS func and bist, slow / typ / fast
     - +0.488 / +2.971 / +4.215 ns
     - +0.488 / +2.971 / +4.215 ns
   * - Hold WNS func and bist, slow / typ / fast
     - +0.197 / +0.146 / +0.029 ns
     - +0.197 / +0.146 / +0.029 ns
   * - Shift hold and removal, worst (slow / typ / fast)
     - +0.145 / +0.103 / +0.062 ns
     - +0.145 / +0.103 / +0.062 ns
   * - core_clk insertion from the pad (own check, slow, extracted): registers / latest SRAM clock pin
     - 3.140 / 3.244 ns
     - 3.140 / 3.244 ns
   * - core_clk register skew func and bist / shift
     - 0.449 / 0.449 ns
     - 0.449 / 0.449 ns
   * - core_clk skew with the SRAM clock pins, func and shift
     - 0.594 ns
     - 0.594 ns
   * - SRAM clock lead on the registers' mean (planned 0.2 ns)
     - -0.366 (``u_band1``), -0.116 (``u_ref1``), 0.068 to 0.227 ns (the other eight)
     - -0.366 (``u_band1``), -0.116 (``u_ref1``), 0.068 to 0.227 ns (the other eight)
   * - Clock-pin slew at typical, worst
     - 83.9 ps, no pin over 150
     - 83.9 ps, no pin over 150
   * - Capacitance, slew and fanout misses
     - none in any mode
     - none in any mode
   * - Placed cells, cell area, utilization
     - 43,637, 743,699 um2, 52.3%
     - 43,637, 743,699 um2, 52.3%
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
     - 2.98 mV (0.25%) / VDD 9.3 mV (0.78%), VSS 7.5 mV (0.62%)
   * - Whole chip at full load (sign-off's power check)
     - 65.72 mW
     - 65.72 mW
   * - DRC (kit deck as at release), LVS, antennas, density
     - clean, clean, clean, clean
     - clean, clean, clean, clean
   * - DRC with the kit's extra rules (run of its own, runs/drc_extra_8.txt)
     - clean
     - not run (flow_5's GDS passed it)
   * - Wire length
     - 3,167,079 um
     - 3,167,079 um

Every flow_8 figure was read from this run's own outputs (sign-off's report, the own checks'
logs and the excerpts named below) and equals flow_7's.

ECO rounds
----------

.. list-table:: flow/eco.tcl on this run's routed database (log build/flow/logs/6_3_eco.log)
   :header-rows: 1

   * - Stage
     - Func setup / hold (ns)
     - Shift hold, worst of slow and fast (ns)
     - Pins over a slew or capacitance limit
     - Ended
   * - Routed, before the ECO
     - -1.766 / -0.208
     - -0.318 (slow), -0.285 (fast)
     - 41
     - 10:04
   * - Round 1
     - +0.184 / -0.021
     - -0.023
     - 7
     - 10:41
   * - Round 2
     - +0.496 / +0.059
     - +0.012
     - 10
     - 11:29
   * - Round 3
     - +0.488 / +0.038
     - +0.064
     - 3
     - 12:12
   * - Round 4, kept
     - +0.487 / +0.097
     - +0.062
     - 0
     - 12:49

The edits of each round are those listed for flow_7 in runs/flow_7.rst.

Kit DRC with its extra rules
----------------------------

The first attempt did not run to its end. The kit's deck with its extra rules
(``signoff run signoff/fsc_chip_extra.toml --only drc -j 6`` with its own output folder) was
started at 13:02 beside this run's sign-off. At 13:53 the machine ran out of memory (the sign-off
run held about 20 GB while its DRC, LVS and gate-level runs went on beside the extra-rules jobs),
and the kernel ended the extra-rules run, whose score had been raised so that it, not the release
run, would be the one ended. Its remaining jobs were then stopped by hand, and it gave no verdict.

The second attempt ran in the next session on the same GDS (md5 3195ca83...), from the release's
own checkout (commit 089546a) with the same command, ``-j 6`` and its own output folder, from 15:30
to 19:07, with the machine otherwise free but for the short runs listed in runs/drc_extra_8.txt
and, from 18:16, a second full sign-off run on this database (below). It **passed 3 of 3 items in
13,020 s**: no marker outside the kit's black boxes in any deck set (front, wells, back, density
and the extra sets 0 to 5); the 957 Pad.fR markers where a bond pad meets its I/O cell, inside
the black boxes, are not counted, as in flow_4 and flow_5. The extra set 0 (wells, implants,
contacts, pads, seal ring) took 11,874 s and the latch-up set 4 took 9,568 s; the others took
under 20 minutes each. The fill rules of the extra sets (M1Fil to M5Fil, TM1Fil, TM2Fil) found
nothing: M1Fil.d to M5Fil.d measure fill against the TRANS marker (26/0), of which this GDS has no
shape, and flow/fill.py keeps the fill 1 um from it (4.9 um on the top metals) all the same, so no
change to the fill script was needed. The excerpt with the time of each deck set is
runs/drc_extra_8.txt.

The rtl row tried again
-----------------------

In the same later session, with sign-off 1.6d, the rtl check was run again on this run's database
(each run with its own output folder, from a checkout of 089546a or a later commit with the same
RTL and configuration):

.. list-table::
   :header-rows: 1

   * - Checks in the run
     - rtl check
     - ABC conflict limit of its first proof
   * - the whole configuration, ``patience = 10`` in place of 3, ``-j 8``, beside the extra-rules
       DRC (stopped after its rtl verdict, with 25 checks passed and drc, lvs and the closing
       checks unfinished)
     - open: 550 of 6,078 registers, as in the release run, after 3,236 s
     - 100
   * - rtl alone, ``-j 2``, beside the extra-rules DRC
     - pass, 151 s
     - 3,000
   * - equiv and rtl; bench and rtl; coverage and rtl; mutants and rtl
     - pass, 115 to 177 s
     - 3,000
   * - gatesim and rtl, ``-j 4``
     - pass, 1,392 s
     - 100, then 3,000
   * - bench, coverage, gatesim and rtl, ``-j 4``
     - pass, 1,226 s
     - 100, then 3,000

So a longer time-out does not mend the row. With gatesim in the run the check starts with a
lower proof effort and takes about ten times as long, but still proves every register; only the
whole run reads both designs again in an optimised form (49 minutes in, with ``patience = 10``) and
reports the 550 registers. The cause inside the command was not sought further, and the
configuration keeps ``patience = 3``. The row stays, with ``make rtl-alone`` standing in.

Misses and open items
---------------------

- **rtl** (sign-off, open as a fault of the command, ``tool:`` row in signoff/pending): inside
  the full run the check again reported 550 of 6,078 registers as differing from the RTL, with
  the same notes as flow_6 and flow_7 (66 RTL registers of ``u_correction.read_pipe`` and 7
  netlist registers of ``u_tile_coder`` without a partner), in 3,806 s. ``make rtl-alone``, the
  same check alone on the same final netlist, RTL and configuration (``-j 8``, its own output
  folder), passed 6 of 6 items in 150 s. Sign-off version 1.6d was used; the row was tried again
  with it and stays.
- SRAM clock lead: ``u_band1`` (-0.366 ns) and ``u_ref1`` (-0.116 ns) lead the registers' mean by
  less than the planned 0.2 ns; hold at their inputs is met (func and bist hold +0.029 ns at the
  fast corner over the whole chip), so it is a weakness of the plan's margin, not a miss.
- Bench time: sign-off's bench check noted that the bench's runs took 56 s in all in this run
  (43 and 47 s in the later runs of the rtl row), over the 40 s that design.json states and that
  keeps gatesim and mutants quick. The check passes; it is a weakness of the bench, not a miss.

What ran and what did not
-------------------------

Everything that ``make signoff`` runs ran to its end: the flow from 08:53 (route 09:29 to 10:04,
ECO to 12:49, GDS at 13:01), the views, the sign-off command from 13:03 to 14:43 (its drc check
5,926 s, its rtl check 3,806 s), ``make rtl-alone`` and the own checks. The kit's DRC deck with its
extra rules ran to its end in a run of its own afterwards and passed (above). ``make power-split``
was not run on this database; runs/power_split_7.rst is the split of flow_7's, whose design this
is. The worst path of every mode and corner is in runs/paths_8.txt (scripts/worst_paths), the interface slacks in
runs/interface_timing_8.txt (scripts/interface_timing) and the clock report in
runs/clock_report_8.txt; each equals flow_7's but for its header. The layout picture
(runs/layout_final.png, scripts/layout_picture on this run's ``6_final.odb``) is byte for byte
flow_7's. Excerpts of the scan and BIST runs on the final netlist: runs/scan_shift_final.txt and
runs/bist_final.txt, written by ``make run-excerpts`` from this run. The first scan excerpt took its
setup and verdict lines from an older shift record of the working checkout (1,498 and 1,499 flops),
beside this run's chain delays of 1,515; scripts/run_excerpts now refuses a record whose chain
delays differ from the run's log, and the excerpt and runs/scan_shift_sim.txt were written again
from this run's own record (4 chains of 1,515 flops, 3,230 cycles).
