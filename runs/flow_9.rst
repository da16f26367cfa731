Run flow_9: release 1.0's design signed off with the machine to itself, rtl row out
===============================================================================

One ``make signoff THREADS=8`` from a fresh clone of commit 053d41b with an empty ``HOME``, on a
machine that ran nothing else from its start to its end. Commit 053d41b is release 1.0's design
(089546a): since then only records, excerpts, the excerpt script, the final-netlist benches of the
own checks, the README and the Makefile changed. It took the rtl row out of signoff/pending and
``make rtl-alone`` out of ``make signoff``, to test whether the rtl check passes inside a full run
when nothing else loads the machine. Started 23:42:47, ended 04:19:15 (4 h 36 min).

While it ran, nothing else ran on the machine but the reading and writing of text files in another
checkout: no build, simulation, flow, DRC or trial of any kind. The command's rtl check alone on the
same database (below) ran only after the run had ended.

Verdict: **SIGNOFF FAIL** fsc_chip (not signed off): 29 checks passed; failed: rtl; not applicable:
frozen, rebuilt, levels, faults. The make ended in error, as it must when the command fails. Every
own check passed.

The rtl check
-------------

The rtl check failed with the machine to itself exactly as it failed in flow_5 to flow_8:

::

    FAIL  rtl          5 of 6 items passed, 3163 s
            fail registers: 550 of 6078 registers' next states differ from the RTL:
              u_core.u_tile_coder.stage0_param, u_core.u_tile_coder.stage0_predictor, ... and 545 more
            note: 66 registers of the RTL have no partner: u_core.u_correction.read_pipe[80], ...
            note: 7 registers of the final netlist have no partner: u_core.u_tile_coder.stage0_param[0], ...

Its first proof ran with ABC's conflict limit at 100 (``&fraig -x -C 100; &sat -a -z -C 100`` in
its abc.log), as in every full run with gatesim in it, and it read both designs a second time in
an optimised form 47 minutes in (read_slang-optimised at 03:22, read_verilog-optimised at 03:25),
after which 550 registers stayed unmatched. So the check's verdict inside a full run does not
follow the machine's load: with nothing beside it, the full run still falls back to the optimised
reading and fails.

The same check alone on this run's database, RTL and configuration (``signoff run
signoff/fsc_chip.toml -j 8 --only rtl`` with its own output folder, from the same checkout, 04:19 to
04:21) passed 6 of 6 items in 113 s. For its first 40 s a bench run of another checkout (36 s,
``-j 6``) ran beside it. The row is therefore back in signoff/pending with this evidence, and
``make signoff`` runs ``make rtl-alone`` again after the full run, as in flow_8.

Figures
-------

Every figure equals flow_8's. The synthesised netlist, the routed database (``6_2_route.odb``) and
the final netlist are byte for byte flow_8's, and the ECO took the same four rounds with the same
figures (func setup +0.184, +0.496, +0.488 and +0.487 ns, round 4 kept). The filled GDS differs
from flow_8's in 2,120 bytes, all of them in the date fields of its library and structure headers.
The sign-off command's figures match runs/signoff.csv (its record check passed, 21 of 21 items).

.. list-table::
   :header-rows: 1

   * - Item
     - flow_9
     - flow_8
   * - Setup WNS func and bist, slow / typ / fast
     - +0.488 / +2.971 / +4.215 ns
     - +0.488 / +2.971 / +4.215 ns
   * - Hold WNS func and bist, slow / typ / fast
     - +0.197 / +0.146 / +0.029 ns
     - +0.197 / +0.146 / +0.029 ns
   * - Shift hold and removal, slow / typ / fast
     - +0.145 / +0.103 / +0.062 ns
     - +0.145 / +0.103 / +0.062 ns
   * - core_clk insertion, registers / latest SRAM clock pin; skew, registers / with SRAM pins
     - 3.140 / 3.244 ns; 0.449 / 0.594 ns
     - 3.140 / 3.244 ns; 0.449 / 0.594 ns
   * - Placed cells, cell area, utilization
     - 43,637, 743,699 um2, 52.3%
     - 43,637, 743,699 um2, 52.3%
   * - Full load, idle, static, still (standard cells, typical)
     - 20.10, 2.69 (13.4%), 9.51 (47.3%), 8.67 mW (43.1%)
     - 20.10, 2.69 (13.4%), 9.51 (47.3%), 8.67 mW (43.1%)
   * - SRAM idle, worst; flops behind a clock gate
     - 2.89% (``u_tab4``); 98.1% of 6,076
     - 2.89% (``u_tab4``); 98.1% of 6,076
   * - Static IR drop (sign-off ir check); whole chip at full load
     - 0.248%; 65.72 mW
     - 0.25%; 65.72 mW
   * - Scan shift on the final netlist; four-state
     - 4 x 1,515 flops; 1,996 samples, none unknown
     - 4 x 1,515 flops; 1,996 samples, none unknown
   * - DRC (kit deck as at release), LVS, antennas
     - clean, clean, clean
     - clean, clean, clean
   * - Bench time of the twelve runs (sign-off's rtl_simulation_s)
     - 39.8 s
     - 56 s

The worst path of every mode and corner (scripts/worst_paths on this run) is line for line
runs/paths_8.txt, and the own clock report (build/checks/clock_func.log and clock_shift.log) equals
runs/clock_report_8.txt but for the tool's thread line, so neither excerpt was written again.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
   * - Synthesis, scan, floorplan, grid
     - 23:43
   * - Placement
     - 23:50
   * - Clock tree
     - 23:56
   * - Global route / detailed route
     - 00:05 / 00:27
   * - ECO rounds 1 to 4
     - 00:54, 01:31, 01:56, 02:22
   * - Final database / GDS with seal ring and fill
     - 02:24 / 02:33
   * - Sign-off command (drc 5,156 s, rtl 3,163 s)
     - 02:34 to 04:00
   * - Own checks
     - 04:19

What ran and what did not
-------------------------

Everything that ``make signoff`` ran at 053d41b ran to its end: the flow, the views, the sign-off
command and the own checks. ``make rtl-alone`` was not part of ``make signoff`` at that commit and
ran by hand afterwards (above). The kit's DRC deck with its extra rules was not run on this GDS,
which equals flow_8's but for its dates, and passed there (runs/drc_extra_8.txt). ``make
power-split``, the interface slacks and the layout picture were not taken again, since the
database is flow_8's.
