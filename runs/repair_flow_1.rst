Layout of the design repairs (development run repair_flow_1)
============================================================

``make gds views THREADS=8`` from an empty build folder in a development checkout, then the
sign-off command with ``--record``, ``make rtl-alone`` and the own checks on its final database.
The flow's inputs equal those of commit 290c7cf: the flow started with the RTL of commit 926728c,
its ECO stage ran again with the script of commit 44f3e72, and the later commits change benches
and documents only. The sign-off run was made on commit 290c7cf.
The design holds four repairs against shutdown_flow_3's:

- The correction holds a pixel in the FIFO read register until the table word of its queue slot
  has returned, and a flush issues word 0 in its own cycle (doc/plan.rst, sections Fill side and
  Wake latency). A frame that followed an aborted frame after four low edges was corrected with
  the aborted frame's words.
- A frame aborted before its first pixel is counted in ``FRAME_COUNT`` and in the frame number.
- The ``A_BIST_EN`` flop of every SRAM wrapper and its two guard stages take ``rst_n`` alone, so a
  soft reset during BIST drops both enables before ``A_BIST_EN`` changes.
- The coded-output registers take the soft reset through their D inputs, and the own check
  ``soft_reset_timing`` times the soft reset's assertion through the clear arcs (doc/plan.rst,
  section Resets).

The third bench ``repair_tb`` holds the tests of the first three. Each failed on the RTL before its
repair (``abort_gap``: 11 of 82 points, pixel 0 of frame B decoded to 2510 against 1758;
``empty_frame``: ``FRAME_COUNT`` 2 against 3 for every edge count; ``bist_reset``: the SRAM model
stopped on an enable high next to a change of ``A_BIST_EN`` at the first soft reset) and passes
after it. ``soft_reset_timing`` failed on the clock-tree database of shutdown_flow_3's design
(placement parasitics, slow corner: ``out_data[15]`` -0.402 ns through its own clear,
``u_clock_sleep.awake`` -0.537 ns through ``out_valid``'s clear, the master gate's enable
-0.328 ns), also fails with the clear arcs left off (no timed path in func and bist) and with 11 ns
of output delay on the coded outputs (-6.802 ns at ``out_data[15]``), and passed on this design's
clock-tree database (+0.365 ns at ``u_clock_sleep.awake`` through ``fifo_valid``'s clear).

It is a development run, not a release run: the own checks, the interface slacks and the clock
report ran beside its sign-off run, and a check of the CI command (``make ci THREADS=4`` in a clean
clone) and bench simulations ran beside its flow.

.. image:: layout_repair_1.png
   :width: 420

The picture shows this run's final database (``6_final.odb``) drawn by scripts/layout_picture.

Stages
------

The flow was started at 06:49 on 2026-12-27. Its first ECO missed shift-mode hold (below), so the
ECO stage was run again from the routed database with commit 44f3e72, and the stages after it
followed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis, scan, floorplan, grid
     - 06:50
     -
   * - placement
     - 06:57
     -
   * - clock tree
     - 07:03
     -
   * - global route
     - 07:05
     - no overflow
   * - detailed route
     - 07:22
     - 0 violations, 0 antenna violations
   * - ECO, four rounds (second ECO run, from 08:31)
     - 09:52
     - round 4 kept (below)
   * - filled GDS with seal ring, views
     - 10:02
     - ``make`` ended without an error

The first ECO run kept shift-mode hold at -0.06 ns in every round:

::

    ECO round 1: func setup 0.515 ns, hold 0.030 ns, shift hold -0.062 ns, 33 electrical pins, score -0.723
    ECO round 2: func setup 0.512 ns, hold 0.081 ns, shift hold -0.064 ns, 22 electrical pins, score -0.504
    ECO round 3: func setup 0.513 ns, hold 0.090 ns, shift hold -0.063 ns, 6 electrical pins, score -0.183
    u_core.u_pix_input.entry[16]$_DFF_PN0_/D: shift hold need 0.000 ns slow, 0.123 ns fast, func setup 0.921793; 0 sg13g2_dlygate4sd3_1

The misses were the D inputs of bit 0 of the eight pixel FIFO entries, behind ``pix_data[0]``, each
needing 0.12 ns at the fast corner. That is more than one ``sg13g2_dlygate4sd1_1`` gives, so the
ECO chose an ``sg13g2_dlygate4sd3_1``, for which 0.9 ns of func setup has no room at 1.6 times its
slow delay, and added nothing. Commit 44f3e72 takes a chain of the smaller cell where it fits
whole. The run was stopped in round 4 and the ECO run again:

::

    pix_line_valid: func setup 1.413 ns leaves room for 1 of 2 sd3 cells, 3 sd1 cells instead
    u_core.u_pix_input.entry[16]$_DFF_PN0_/D: func setup 0.933 ns leaves room for 0 of 1 sd3 cells, 2 sd1 cells instead
    ECO round 1: func setup 0.305 ns, hold 0.033 ns, shift hold 0.012 ns, 23 electrical pins, score -0.460
    ECO round 2: func setup 0.340 ns, hold 0.079 ns, shift hold 0.063 ns, 13 electrical pins, score -0.260
    ECO round 3: func setup 0.335 ns, hold 0.091 ns, shift hold 0.062 ns, 11 electrical pins, score -0.220
    ECO round 4: func setup 0.335 ns, hold 0.098 ns, shift hold 0.059 ns, 7 electrical pins, score -0.140
    ECO round 4 kept, score -0.14

The readout bus now sets the worst func setup, +0.335 ns from ``pix_frame_valid`` into a pixel
FIFO entry (runs/paths_repair_1.txt), against +0.428 ns in shutdown_flow_3, since the delay chains
that shift-mode hold needs behind the pixel pads and ahead of the entries take part of that input's
setup. The seven electrical pins are the ECO's own count of clock pins with
an edge over 0.16 ns at the slow corner, stricter than the specification's limit.

Clock targets
-------------

scripts/clock_targets passed, and scripts/clock_report.tcl on the same database gives
(runs/clock_report_repair_1.txt):

::

    core_clk  registers   5774  insertion 3.257  at the pad 0.258  mean 3.243  earliest 3.017  latest 3.514 (late 3.717)  skew 0.497
    ok   core_clk func insertion 3.257 ns (limit 3.5)
    ok   core_clk func register skew 0.497 ns (limit 0.6)
    ok   core_clk func SRAM clock leads within 0.1 ns of the planned 0.20 ns
    ok   core_clk func skew with macros 0.515 ns (limit 0.6)
    pix_clk   registers    160  insertion 1.502  ...  skew 0.256
    ring_clk  registers    172  insertion 1.864  ...  skew 0.239
    out_clk   pad input 1.955  output registers 3.134 to 3.163, 1.178 after the pad

Every SRAM clock pin leads the register mean by 0.110 (``u_ref0``) to 0.243 ns (``u_band1``),
within 0.1 ns of the planned 0.20 ns.

Soft reset through the clear arcs
---------------------------------

scripts/soft_reset_timing (own check, final database with its extracted SPEF) passed. It found
5,862 registers held by the soft reset and timed every path from the soft reset flop through their
clears to the 1,758 setup endpoints outside them (1,544 SRAM pins, 6 ports, 204 registers and 4
clock gates) and the 1,613 hold endpoints. Func and bist give the same figures, since the bist
constraints are the func constraints. In shift mode ``test_mode`` blocks the soft reset at its
three gates.

.. list-table:: Worst slack of the clear paths, ns
   :header-rows: 1

   * - Endpoint
     - Setup, slow
     - Setup, fast
     - Hold, slow
     - Hold, fast
   * - SRAM pins
     - +1.789 (``u_ref0`` ``A_WEN``)
     - +7.656
     - +1.462 (``u_tab1`` ``A_BIST_ADDR``)
     - +0.557
   * - Ports
     - +0.783 (``scan_out[0]``)
     - +7.525
     - none timed
     - none timed
   * - Registers outside the soft reset
     - +0.219 (``u_clock_sleep.idle_count[0]``)
     - +7.051
     - +1.715 (``u_tab1.bist_en``)
     - +0.632
   * - Clock gates
     - +0.476 (the master gate's enable)
     - +7.115
     - +4.413
     - +1.674

The coded outputs no longer appear among the ports, because their registers take the soft reset
through their D inputs. Ordinary sign-off timing covers them (interface slacks below). The worst
setup path runs from ``u_correction.valid_3``'s clear into the sleep control's idle count. Note
that the soft reset is a wake source, so the sleep control keeps the tree running while the soft
reset lasts whatever that count does, but the check holds these paths to the same bar as any other.

Sign-off
--------

The sign-off run (signoff 1.6d, ``signoff run signoff/fsc_chip.toml -j 8 --record``, 10:03 to
11:16, 4,052 s) ended in **SIGNOFF OPEN**: 28 checks passed, the one open check is ``rtl`` under
its ``tool:`` row, and frozen, rebuilt, levels, faults and record were not applicable (``--record``
writes the record instead of comparing it). Passed among them: DRC (the kit's deck as at its
release, 4,037 s, 0 violations), LVS (370,562 instances, 43,538 nets, 58 ports), routing, antenna,
grid, placement, macros, slack (63 of 63), electrical (28 of 28), clocks (27 of 27, worst clock-pin
slew 78.8 ps at typical), corners, parasitics, sdc, constrained, exceptions, crossings (15 of 15),
power (whole chip 64.30 mW), IR (0.25% on VDD, 0.21% on VSS), bench (12 runs), gatesim (24 of
24), equiv, coverage (lines 99.8%, branches 99.2%) and mutants (86.7% and 80.0%, against the bars
of 85% and 70%; 80.0% and 80.0% by the release bench alone).

.. list-table:: Slack at sign-off, ns (func and bist are equal)
   :header-rows: 1

   * - Check
     - slow
     - typical
     - fast
   * - func setup
     - +0.335
     - +2.766
     - +4.076
   * - func hold
     - +0.227
     - +0.158
     - +0.034
   * - shift setup
     - +14.819
     - +19.810
     - +22.531
   * - shift hold
     - +0.173
     - +0.109
     - +0.059

The fast-corner func hold is the coded output at the board (``out_valid`` into 10 pF).

- rtl: 549 of 6,114 registers reported as differing, after 2,960 s, with 59 RTL registers without
  a partner, as in shutdown_flow_3; ``make rtl-alone`` then passed (6 of 6 items, 112 s).
- record: 19 figures written to ``runs/signoff.csv``. Against shutdown_flow_3's record they moved:
  setup slack 0.241 to 0.335 ns, hold slack 0.048 to 0.034 ns, cell area 736,581 to 739,152 um2,
  wire length 3.264e6 to 3.270e6 um, synthesis cells 33,788 to 33,624, timed endpoints 64,446 to
  64,545, excepted endpoints 1,644 to 1,648 and whole-chip power 65.65 to 64.30 mW.
- The first draw of mutants on this RTL, in a check of the CI command on commit 16e16cc, failed
  its bar at 80% (24 of 30): ``out_band_start`` never reset and ``u_band1``'s BIST comparison
  left out (``bist_we_q`` stuck at 1) survived. Commit 290c7cf added two runs to ``repair_tb``
  (``reset_outputs``: the coded outputs at 0 within 1 ns of ``rst_n`` falling and after a soft
  reset mid-stream; ``bist_faults +sram_fault=25a``: faults planted in the five macros that the
  release bench's run leaves out). Each failed on a copy of the RTL with its mutant and passes on
  the RTL, and both mutants are caught in this run.

Own checks
----------

``make own-checks`` (beside the sign-off run, 1,343 s) passed, with no pending row: utilization
52.3% of the core; clock targets (above); scan shift through four chains of 1,520, 1,521, 1,521 and
1,521 flops (runs/scan_shift_sim.txt); four-state on the RTL and the final netlist; power figures
(below); gated flops, 99.4% of 6,106 flops behind a clock gate; and soft-reset timing (above).

Power
-----

scripts/power_figures (typical corner, final database with its extracted SPEF, the release
bench's windows, reports read with eight digits):

.. list-table:: Standard-cell power, typical corner, mW
   :header-rows: 1

   * - Run
     - Release 1.0 (flow_8)
     - shutdown_flow_3
     - repair_flow_1
   * - Full load
     - 20.10
     - 19.64
     - 19.84
   * - Static scene (90.7% skipped)
     - 9.51
     - 9.36
     - 9.44
   * - Still scene (98.0% skipped)
     - 8.67
     - 8.47
     - 8.54
   * - Idle
     - 2.69
     - 0.37
     - 0.37

SRAM idle worst ``u_tab4`` at 2.90% of its full load; IR drop at the BIST activity 0.86% on VDD and
0.67% on VSS. Average standard-cell power at 60 Hz, with a frame of 19,200 pixels at 80 MHz
(0.24 ms) in each 16.67 ms frame time and the idle figure for the remaining 16.43 ms:
(0.24 x 19.84 + 16.43 x 0.37) / 16.67 = 0.65 mW. The split by unit was not taken in this run.

Interface timing
----------------

scripts/interface_timing on the final database (runs/interface_timing_repair_1.txt):

.. list-table:: Slack, ns
   :header-rows: 1

   * - Interface
     - Setup, slow, shutdown_flow_3 / repair_flow_1
     - Hold, fast, shutdown_flow_3 / repair_flow_1
   * - Readout bus (``pix_data``, ``pix_line_valid``, ``pix_frame_valid``)
     - +0.428 / +0.335
     - +0.908 / +0.856
   * - Coded output (``out_data``, ``out_valid``, ``out_band_start``), 10 pF
     - +3.785 / +3.810
     - +0.048 / +0.034
   * - Ring input (``ring_in``, ``ring_sel``)
     - +44.920 / +45.604
     - +0.781 / +0.653
   * - Ring output (``ring_out``)
     - +49.013 / +49.081
     - +2.641 / +2.619

The tester inputs' hold in shift mode at the fast corner is +0.075 ns at worst (``pix_data``).

Open and weaknesses
-------------------

- This is not a release run. The machine was shared: the own checks, the interface slacks, the clock
  report and ``make rtl-alone`` ran beside the sign-off run, and a check of the CI command and
  bench simulations beside the flow. The flow was started again once, after the soft-reset repair
  of the coded outputs, and its ECO stage once more, after commit 44f3e72.
- The ``rtl`` check stays open as a fault of the sign-off command (``tool:`` row); the check alone
  passed on the same database.
- Mutant survivors: ``awake`` stuck at 1 twice and the wake left out of the master gate's enable
  (``clock_sleep``), the correction's ``abort_3`` left out of its busy term and ``cor_valid``
  never reset, a unit gate's test enable stuck at 1, ``u_tab4``'s BIST address bit 10 inverted,
  and ``fetch_far`` stuck at 1 for bank 2, which routes every prefetch through the far bank's extra
  register. The last is in the repaired prefetch: it makes each table word one cycle later, which
  the queue hides within a frame and which lengthens the wait after a flush to at most four cycles,
  the wait that the plan's FIFO margin already takes, so no port shows it. None of these changes a
  port within the specification, and the benches may not look inside the chip.
- The FIFO margin after a flush (a wait of at most four cycles against an overwrite at five) rests
  on the derivation in doc/plan.rst. The simulations model no metastability cycle, so the tightest
  alignment is not exercised by a bench.
- The kit's DRC deck with its extra rules was not run on this GDS.
- The bench's twelve runs took 43 to 56 s in flow_8 against the 40 s that the design description
  states, a listed weakness of the locked bench; this run's time of those runs was not read.
- The power split by unit and clock subtree was not taken in this run.
