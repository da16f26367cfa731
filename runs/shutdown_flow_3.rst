Third routed layout with the clock shutdown (development run shutdown_flow_3)
=============================================================================

``make gds views THREADS=8`` from an empty build folder in a checkout of commit e715f57 (the design
of commit ecfd226: the tree step of shutdown_flow_2 and the ECO of commit 0b10599, trial 4 of
runs/shutdown_flow_2.rst; commit e715f57 changes only the power scripts), started at 20:39 on
2026-12-26, then the sign-off command with ``--record``, ``make rtl-alone`` and the own checks on
its final database. It is a development run, not a release run: a rebuild of release 1.0 (commit
089546a, also at eight threads, below) ran beside it from start to end, and the own checks, the
power split, the interface slacks and the clock report ran beside its sign-off run. The power
figures were taken with commit 473670b's bar (below). An earlier trial of the same ECO from
shutdown_flow_2's routed database lost its build folder with the machine before its record was
written; this run is the whole of that layout from the RTL.

.. image:: layout_shutdown_3.png
   :width: 420

The picture shows this run's final database (``6_final.odb``) drawn by scripts/layout_picture: the
four north table macros, the south row of the fourth table bank and the three reference banks,
the two band SRAMs in the middle, cell density and wires.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis, scan, floorplan, grid
     - 20:39
     -
   * - placement
     - 20:45
     -
   * - clock tree
     - 20:51
     -
   * - global route
     - 20:53
     - no overflow
   * - detailed route
     - 21:13
     - 0 violations, 0 antenna violations
   * - ECO, four rounds
     - 22:34
     - round 3 kept (below)
   * - filled GDS with seal ring, views
     - 22:41
     - ``make`` ended without an error

ECO rounds (``build/flow/logs/6_3_eco.log``):

::

    ECO round 1
    1 SRAM clock pins late on their lead with aim cells taken out
    ECO round 1: func setup 0.435 ns, hold 0.027 ns, shift hold -0.225 ns, 17 electrical pins, score -0.565
    ECO round 2: func setup 0.398 ns, hold 0.089 ns, shift hold 0.046 ns, 13 electrical pins, score -0.260
    ECO round 3: func setup 0.241 ns, hold 0.091 ns, shift hold 0.061 ns, 7 electrical pins, score -0.140
    ECO round 4: func setup -0.148 ns, hold 0.098 ns, shift hold 0.057 ns, 11 electrical pins, score -0.368
    ECO round 3 kept, score -0.14

Round 1 gives the figures of trial 4's round 1 in runs/shutdown_flow_2.rst, which started from
shutdown_flow_2's routed database, with ``u_band1``'s ``balance_25`` taken out; the two routed
databases were not compared byte for byte, since shutdown_flow_2's build folder is gone. The ECO
keeps the round
with the best score; the seven electrical pins of round 3 are the ECO's own count of clock pins
with an edge over 0.16 ns at the slow corner, which is stricter than the specification's slew
limit. Sign-off's electrical and clocks checks on the kept database are below.

Clock targets on the final database
-----------------------------------

scripts/clock_targets (own check, extracted slow corner) passed; the SRAM leads are from
scripts/clock_report.tcl on the same database (runs/clock_report_shutdown_3.txt):

::

    core_clk  registers   5765  insertion 3.297  at the pad 0.258  mean 3.290  earliest 3.068  latest 3.555 (late 3.760)  skew 0.487
    ok   core_clk func insertion 3.297 ns (limit 3.5)
    ok   core_clk func register skew 0.487 ns (limit 0.6)
    ok   core_clk func SRAM clock leads within 0.1 ns of the planned 0.20 ns
    ok   core_clk func skew with macros 0.491 ns (limit 0.6)
    pix_clk   registers    160  insertion 1.479  ...  skew 0.218
    ring_clk  registers    172  insertion 1.938  ...  skew 0.265
    out_clk   pad input 1.914  output registers 3.123 to 3.157, 1.209 after the pad
    core_clk  registers   6097  insertion 3.297  ...  skew 0.487     (shift mode, all four checks ok)
    clock_targets: PASS on 6_final.odb

Every SRAM clock pin leads the register mean by 0.137 (``u_ref2``) to 0.225 ns (``u_band1``),
against the planned 0.20 ns; in release 1.0 (flow_8) ``u_band1`` lagged by 0.366 ns and ``u_ref1``
by 0.116 ns, and the skew with the SRAM pins was 0.594 ns (now 0.491 ns). Insertion to the
registers (latest register less the pad's own arrival, 3.555 - 0.258 ns) is 3.297 ns against
3.140 ns in flow_8, 0.16 ns more, where the plan's level-by-level table in doc/plan.rst allows
about 0.2 ns for the master gate and plans about 3.34 ns. Sign-off's clocks check (27 of 27)
gives the worst clock-pin slew at the typical corner as 90.5 ps (limit 150 ps, flow_8 83.9 ps)
and every port register's skew within its bar.

Sign-off and own checks
-----------------------

The sign-off run (signoff 1.6d, ``signoff run signoff/fsc_chip.toml -j 8 --record``, 22:41 to
23:43, 62 minutes) ended in **SIGNOFF OPEN**: 28 checks passed, the one open check is ``rtl`` under
its ``tool:`` row, and frozen, rebuilt, levels, faults and record were not applicable (``--record``
writes the record instead of comparing it). Passed among them: DRC (the kit's deck as at its
release, 3,726 s), LVS (370,459 instances, 43,613 nets, 58 ports), routing, antenna, grid,
placement, macros, slack in every mode and corner, electrical (28 of 28), clocks (27 of 27),
corners, parasitics, sdc, constrained, exceptions, crossings (15 of 15), power (whole chip
65.65 mW), IR (0.26% on VDD, 0.22% on VSS), bench (12 runs), coverage (lines 99.8%, branches
99.2%), gatesim (24 of 24) and mutants (86.7% and 80.0% by the release bench alone).

.. list-table:: Slack at sign-off, ns (func and bist are equal)
   :header-rows: 1

   * - Check
     - slow
     - typical
     - fast
   * - func setup
     - +0.241
     - +2.781
     - +4.057
   * - func hold
     - +0.271
     - +0.171
     - +0.091
   * - coded output hold (board, 10 pF)
     - +0.824
     - +0.319
     - +0.048
   * - shift hold
     - +0.224
     - +0.130
     - +0.062
   * - shift removal
     - +0.878
     - +0.436
     - +0.219

- rtl: 549 of 6,105 registers reported as differing, after 2,800 s, with 59 RTL registers of
  ``u_correction.read_pipe`` without a partner, as in shutdown_flow_2; ``make rtl-alone`` then
  passed (6 of 6 items, 109 s).
- record: 19 figures written to ``runs/signoff.csv``. Against release 1.0's record they moved:
  setup slack 0.536 to 0.241 ns, hold slack 0.028 to 0.048 ns, cell area 742,355 to 736,581 um2,
  wire length 3.171e6 to 3.264e6 um, synthesis cells 33,564 to 33,788, timed endpoints 63,593 to
  64,446, excepted endpoints 1,560 to 1,644 and whole-chip power 65.78 to 65.65 mW.

- Own checks (``make own-checks`` beside the sign-off run; the power figures again once commit
  473670b had set their bar): utilization 52.2% pass; clock targets pass (above); scan shift
  through four chains of 1,518, 1,519, 1,518 and 1,519 flops pass (runs/scan_shift_sim.txt);
  four-state pass on the RTL and the final netlist; power figures pass (below); gated flops pass,
  99.4% of 6,097 flops behind a clock gate (37 ungated: 15 always-on registers of
  ``u_clock_sleep``, 10 of the register ring, 8 of the pixel input and 4 of two reset
  synchronizers).
- Mutant survivors in the new logic are those of runs/shutdown_rtl_1.rst (``awake`` stuck at 1,
  twice, and the wake sources left out of the gate's enable); the specification makes the shutdown
  invisible at the pads, so no bench that keeps to the ports can catch them.

Power
-----

scripts/power_figures (own check, typical corner, final database with its extracted SPEF, the
release bench's windows, reports read with eight digits): standard cells **19.64 mW** at full
load, **9.36 mW** in the static scene (47.6% of full load), **8.47 mW** in the still scene (43.1%)
and **0.37 mW** idle (1.9%); SRAM idle worst ``u_tab4`` at 2.90% of its full load; IR drop at the
BIST activity 0.88% on VDD and 0.60% on VSS.

Release 1.0's figures (flow_8: 20.10, 9.51, 8.67 and 2.69 mW) were read from reports at the
tool's default three digits, with the standard cells taken as the total less pads and macros, so
each carried a rounding of up to about 0.05 mW. For a like comparison, release 1.0 was rebuilt
from its own commit (089546a) at eight threads beside this run, in a build folder of its own, and
its power figures taken with this run's scripts: 20.12 mW at full load, 9.55 mW in the static
scene, 8.63 mW in the still scene and 2.75 mW idle (13.7%), SRAM idle worst ``u_tab4`` at 2.90%,
which are the sums of the units in runs/power_split_7.rst to the last digit. Its ECO took the four
rounds of flow_8 with the same figures (round 4 kept: setup +0.487 ns, hold +0.097 ns, shift hold
+0.062 ns, 0 electrical pins). Its GDS differs from flow_8's in its checksum; the files were not
compared further. The figures of shutdown_flow_1 and shutdown_flow_2 were read the same
three-digit way as release 1.0's.

.. list-table:: Standard-cell power, typical corner, mW
   :header-rows: 1

   * - Run
     - Release 1.0 as recorded (flow_8)
     - Release 1.0 rebuilt, eight digits
     - shutdown_flow_3
     - Bar of the change
   * - Full load
     - 20.10
     - 20.12
     - 19.64
     - no higher than release 1.0
   * - Static scene (90.7% skipped)
     - 9.51
     - 9.55
     - 9.36
     - no higher than release 1.0
   * - Still scene (98.0% skipped)
     - 8.67
     - 8.63
     - 8.47
     - no higher than release 1.0
   * - Idle
     - 2.69
     - 2.75
     - 0.37
     - at most 0.90

Average standard-cell power at 60 Hz, with a frame of 19,200 pixels at 80 MHz (0.24 ms) in each
16.67 ms frame time and the idle figure for the remaining 16.43 ms:
(0.24 x 19.64 + 16.43 x 0.37) / 16.67 = 0.65 mW, against (0.24 x 20.10 + 16.43 x 2.69) / 16.67 =
2.94 mW for release 1.0 as recorded, and (0.24 x 20.12 + 16.43 x 2.75) / 16.67 = 3.00 mW with
the rebuilt figures. The split by unit and clock subtree against flow_7 is
runs/power_split_shutdown_3.rst.

Interface timing
----------------

scripts/interface_timing on the final database (runs/interface_timing_shutdown_3.txt), against
release 1.0 (runs/interface_timing_8.txt):

.. list-table:: Slack, ns
   :header-rows: 1

   * - Interface
     - Setup, slow, flow_8 / shutdown_flow_3
     - Hold, fast, flow_8 / shutdown_flow_3
   * - Readout bus (``pix_data``, ``pix_line_valid``, ``pix_frame_valid``)
     - +0.695 / +0.428
     - +0.916 / +0.908
   * - Coded output (``out_data``, ``out_valid``, ``out_band_start``), 10 pF
     - +4.057 / +3.785
     - +0.029 / +0.048
   * - Ring input (``ring_in``, ``ring_sel``)
     - +45.672 / +44.920
     - +0.613 / +0.781
   * - Ring output (``ring_out``)
     - +48.772 / +49.013
     - +2.578 / +2.641

``out_clk`` keeps running ahead of the master gate on a branch of its own, so the host sees the
same clock between frames. Its pad input now leads the output registers by 1.209 ns (flow_8:
1.036 ns), and the coded output's board hold at the fast corner rises from +0.029 to +0.048 ns,
its board setup at the slow corner falls from +4.057 to +3.785 ns. The tester inputs' hold in
shift mode at the fast corner is +0.097 ns at worst (``pix_data``; flow_8 +0.079 ns at
``pix_line_valid``).

Open
----

- This is not a release run. The release run of the change, one ``make signoff`` from a clean
  checkout with the machine to itself, is still to be made; the record of sign-off figures
  (``runs/signoff.csv``) was renewed from this run's design for it.
- The ECO's fourth round made setup worse (-0.148 ns) and was discarded; the ECO stops after four
  rounds, and the kept round still counts seven clock pins over its own 0.16 ns edge bar.
- The bench's twelve runs took 43 to 56 s in flow_8 against the 40 s that the design description
  states, a listed weakness of the locked bench. This run's bench check printed no such note (it
  took 275 s with its builds); the runs' own time was not read.
