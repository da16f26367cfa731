Run flow_5: release attempt at commit a000217
=============================================

One ``make signoff THREADS=8`` from a fresh clone of commit a000217 with an empty ``HOME``: every
stage from the RTL to the filled GDS with seal ring, the hand-off views, the sign-off command and
the own checks. Started 17:37, ended 20:24 (2 h 47 min). The make exited 2.

Verdict: **SIGNOFF FAIL** fsc_chip (not signed off): 25 checks passed; failed: rtl, slack and
record; open: clocks (clock-pin slew on 2 pins) and electrical (one capacitance miss in shift
mode), each under its row of signoff/pending; not applicable: frozen, rebuilt, levels, faults.
Every timing item passes in every mode and corner; the slack check failed only on its rule that a
pending row with nothing under it must be removed. Own checks: utilization (52.3%), scan shift,
four-state, power figures and gated flops pass; clock targets fail (register skew). The chip is
therefore not signed off and no release is tagged.

What changed against flow_4 (commit 8f59d7e), in commits 89b05d3 and a000217:

- Placement (flow/place.tcl, detail step): each register that an SRAM read-data pin drives moves
  to just outside the macro's halo in front of its pin before legalization. The 640 read
  registers lie at most 25 um from their pins (flow_4: 38 beyond 100 um, the worst 277 um). At
  global route, after repair, setup is +0.16 ns (flow_4: +0.03 ns) with no overflow.
- Clock tree (flow/clock_balance.tcl): delay cells go beside the pin that they delay, not at the
  cell's origin.
- ECO (flow/eco.tcl, flow/eco_shift.tcl): shift mode is timed at the slow and the fast corner in
  sessions of their own on each round's extracted parasitics. From those figures the ECO puts
  delay behind tester input pads, ahead of the ring test mux and ahead of register endpoints that
  miss hold in shift mode; it delays SRAM clock pins that lead by more than half a cell beyond
  ``macro_lead``, halves clock nets with slow sink edges, and puts electrical buffers beside an
  SRAM pin or halfway from the driver to its loads. It runs up to four rounds, saves and scores
  each in both modes, and keeps the best.

Trials before the run
---------------------

The ECO was tried three times before the run, each time on a routed database in a build folder
of its own, and each trial found a fault that the run's commits mend:

- On flow_4's routed database, with the working files before commit 89b05d3 (6 threads): the
  first round put a delay cell for ``u_ref2``'s clock at the macro's origin, 0.12 pF of wire from
  the pin, which gave the pin a 0.75 ns edge and func hold -1.005 ns. With the cell at the pin,
  round 1 gave setup +0.325, hold +0.026 and shift hold -0.013 ns, and round 3 met all three
  (+0.305, +0.097 and +0.049 ns) with no electrical pin. Its electrical buffers stood at the
  driver's pin; the commit moved them halfway to the loads.
- On the routed database of this run's placement and clock tree (the working checkout's build
  folder, 8 threads; its placement is identical to this run's by checksum), with the same working
  files: a copy of a clock driver fed by a delay cell got a 1.2 ns edge. Commit 89b05d3 builds
  such a net's far half below a buffer of its own instead.
- On the same database with commit 89b05d3: round 2 met func setup +0.288 ns and hold +0.089 ns
  but left shift hold -0.017 ns on three register paths, which commit a000217 mends with delay at
  those endpoints.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - flow_5
     - flow_4
   * - Logic cells (synthesis)
     - 32,113
     - 32,113
   * - Cell area, utilization
     - 742,350 um2, 52%
     - 741,320 um2, 52.3%
   * - Setup WNS func and bist, slow / typ / fast
     - +0.536 / +2.956 / +4.207 ns
     - -0.313 / +3.284 / +4.285 ns
   * - Hold WNS func and bist, slow / typ / fast
     - +0.191 / +0.155 / +0.028 ns
     - +0.208 / +0.133 / +0.032 ns
   * - Shift hold and removal, worst
     - all met: hold +0.042 ns (fast, ``pix_data[6]``); removal from ``rst_n`` +0.598 ns slow, +0.121 ns fast
     - -0.617 ns removal from ``rst_n`` (slow); hold -0.125 ns (fast, 113 endpoints)
   * - core_clk insertion from the pad (own check, slow, extracted)
     - 3.355 ns
     - 3.155 ns
   * - core_clk register skew func and bist / shift
     - 0.624 / 0.886 ns
     - 0.436 / 0.789 ns
   * - core_clk skew with the SRAM clock pins, func
     - 0.704 ns
     - 0.696 ns
   * - SRAM clock lead on the registers' mean (planned 0.2 ns)
     - -0.395 (``u_band1``), -0.102 (``u_ref1``), 0.092 to 0.247 ns (the other eight)
     - -0.054 to 0.445 ns
   * - Clock-pin slew at typical over 150 ps
     - 2 pins, worst 195.5 ps
     - 3 pins, worst 163.9 ps
   * - Capacitance or slew misses
     - 1 pin in shift mode: ``fanout14877`` (scan enable tree), 312.6 fF (limit 300)
     - 1 pin: ``u_band1`` ``A_DOUT[56]``, 145 fF (limit 64)
   * - Full load, idle, static (90.7% skipped), still (98.0% skipped)
     - 20.10, 2.69 (13.4%), 9.51 (47.3%), 8.67 mW (43.1%)
     - 20.00, 2.69 (13.4%), 9.51 (47.5%), 8.57 mW (42.9%)
   * - SRAM idle, worst
     - 2.89% (``u_tab4``)
     - 2.89% (``u_tab4``)
   * - Flops behind a clock gate
     - 98.1% of 6,076
     - 98.1% of 6,076
   * - Static IR drop (sign-off ir check) / at the BIST activity
     - 3.16 mV (0.26%) / VDD 9.6 mV (0.80%), VSS 7.5 mV (0.62%)
     - 3.0 mV (0.25%) / VDD 9.2 mV (0.77%), VSS 7.3 mV (0.61%)
   * - Whole chip at full load (sign-off's power check)
     - 65.78 mW
     - 65.68 mW
   * - DRC (kit deck as at release), LVS, antennas, density
     - clean, clean, clean, clean
     - clean, clean, clean, clean
   * - Wire length
     - 3,170,600 um
     - 3,146,802 um

The power figures are at the typical corner on the final database with its extracted SPEF, with
the same windows as in flow_4 (``make power-figures``). The split by unit and clock subtree is in
runs/power_split_5.rst.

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
     - 40
     -
   * - Round 1
     - +0.276 / +0.019
     - -0.030 (fast, 37 endpoints)
     - 30
     - 6 clock nets split, 63 clock balance cells, 2 cells ahead of SRAM clock pins (``u_ref2``,
       ``u_tab3``), 1 at the ring test mux, 16 behind tester inputs, 183 ahead of register
       endpoints, 23 electrical buffers, 398 hold buffers
   * - Round 2
     - +0.491 / +0.081
     - +0.022
     - 10
     - 14 behind tester inputs, 20 ahead of register endpoints, 8 electrical buffers, 67 hold
       buffers
   * - Round 3, kept
     - +0.492 / +0.087
     - +0.042
     - 0
     - 7 behind tester inputs, 2 electrical buffers, 19 hold buffers

The ECO judges electrical limits in func mode with the test controls held by case analysis, and
judges clock-pin edges only in its first round. Both gaps show in the sign-off figures below.

Misses and their causes
-----------------------

- **Clock-pin slew**: 195.5 ps at typical (limit 150) on two pins, ``u_band_buffer.stage0_skip``
  the worst, on the leaf net of ``clock_tree_370``, which spans 260 um from its
  ``sg13g2_buf_16``. The ECO's split step looks for slow clock edges in its first round only, and
  this net was not among them then; the later rounds routed it again and did not look.
- **Electrical**: ``fanout14877``, a ``sg13g2_buf_1`` of the scan enable's fanout tree, drives
  312.6 fF (limit 300) at the slow corner in shift mode. In func mode case analysis holds that
  tree constant, so neither the ECO's electrical check nor its ``repair_design`` sees it; sign-off
  judges it in shift mode.
- **Clock skew (own check)**: func register skew 0.624 ns, 0.704 ns with the SRAM clock pins, and
  0.886 ns in shift mode. The latest registers (``u_band_buffer.band1_addr``, 3.613 ns) and
  ``u_band1``'s clock pin (3.551 ns, 0.395 ns behind the registers' mean) sit behind the ECO's
  split of two leaf nets, whose new driver took a long input wire or a level of its own. In shift
  mode the ring subtree is still early (earliest 2.727 ns): the one delay cell at its test mux
  took about 0.1 ns, less than the 0.28 ns counted for it, and the mux is balanced in the first
  round only.
- **slack**: every timing item passes in every mode and corner. The check fails on its rule that
  a pending row with nothing under it must be removed: the row ``fsc_chip:slack`` of flow_4 stood
  in the run's commit.
- **record**: runs/signoff.csv held the figures of flow_4, and setup slack, hold slack and wire
  length moved by more than their bands. ``signoff run signoff/fsc_chip.toml --only
  size,structure,exceptions,slack,bench,placement,routing,power --record`` on this run's database
  (own output folder, started once the GDS existed, while the run's own sign-off went on) wrote
  its figures into the file, which is committed with this record.
- **rtl**: 549 of 6,076 registers and 8 SRAM data inputs were reported as differing from the RTL,
  all through 66 RTL registers that have no partner in the netlist (``u_correction.read_pipe``
  bits that synthesis merges with equal ones), and 2 proofs were undecided. The synthesised
  netlist of this run is byte for byte that of flow_4 (the same checksum), whose rtl check proved
  all 6,198 registers, and this run's ``equiv`` check proves the final netlist equal to that
  synthesised netlist on all 6,076 registers. The layout therefore did not change the logic; why
  the same comparison decided differently is not known. The run's sign-off shared the machine with
  the record run, the extra-rules DRC and an ECO trial. A rerun of the rtl check alone on this
  database: ``signoff run signoff/fsc_chip.toml --only rtl`` from the run's checkout with its
  own output folder, beside only the extra-rules DRC, passed 6 of 6 items in 82 s, every register
  proved. The run's check took 2,392 s and read both designs a second time in an optimised form,
  which the rerun did not need; the load on the machine is the likely cause, so a release run
  should have the machine to itself.

Next fixes, not built
---------------------

- ECO electrical check and repair with ``scan_en`` and ``test_mode`` released from case analysis,
  as the placement repair does, so that the test-control fanout trees are judged as in shift mode.
- The clock split step in every round, its copy halfway between the driver and the far half, and
  clock pins with slow edges counted in the round score.
- The test mux balanced in every round on that round's shift figures, with the delay cell counted
  at its measured 0.1 ns.

A trial of the first two on this run's routed database was started and stopped in its first round
to free the machine for the records; it gave no figures.

What ran and what did not
-------------------------

Everything that ``make signoff`` runs ran to its end. The kit's DRC deck with its extra rules
(``signoff run signoff/fsc_chip_extra.toml --only drc``, own output folder) was started at 19:14
on this run's GDS beside the run's own sign-off, and had not ended when this record was first
written (20:40); it stopped with the session, its deck sets front, wells, density and extra 1 to 5
clean and the back-end deck and extra set 0 unfinished. Started again on the same GDS in the next
session with ``-j 4``, it passed 3 of 3 items in 6,840 s: no marker outside the kit's black boxes,
and the 957 Pad.fR markers where a bond pad meets its I/O cell inside them, not counted, as in
flow_4. The worst path of every mode and corner is in runs/paths_5.txt
(scripts/worst_paths), the interface slacks in runs/interface_timing_5.txt
(scripts/interface_timing, ``make interface-timing``) and the clock report in
runs/clock_report_5.txt. Excerpts:
runs/scan_shift_final.txt and runs/bist_final.txt. Layout picture: runs/layout_final.png.
