Layout of the BIST guard at rst_n (development run repair_flow_2)
==================================================================

``make gds views THREADS=8`` from an empty build folder in a development checkout, then the
sign-off command with ``--record``, ``make rtl-alone`` and the own checks on its final database.
The design differs from repair_flow_1's in one repair (commit 98d11ed). The ``A_BIST_EN`` flop
of every SRAM wrapper and its two guard stages have no reset and follow the wrapper's broadcast
stage, which either reset clears. Before it, ``rst_n`` cleared the three flops in the same instant
as both enables, so the guard never ran at a reset pad pulse during BIST (doc/plan.rst, section
Memory BIST).

The test is ``bist_hard_reset`` in the third bench: ``rst_n`` at its shortest length (400 ns) at
six points of a BIST run started with ``ENABLE`` at 1, then ``ID``, the registers and counters at
their reset values, a table reload, a refused frame, a key frame and at the end a whole BIST. On
the RTL before the repair every trial stopped at the SRAM model's rule, first in seed 1 at
602,165 ns::

    %Error: sram_2048x64_model.sv:147: Assertion failed in repair_tb.dut.u_core.u_ref2.u_sram.unnamedblk4:
      repair_tb.dut.u_core.u_ref2.u_sram: A_MEN or A_BIST_MEN high next to a change of A_BIST_EN to 0

The five 2048x64 table macros and the three reference macros stopped in every trial. The two
512x64 band macros stopped only where the cut fell while the BIST address was below 512, since
their wrappers drop higher addresses and their BIST enable was already low otherwise. Seeds 1
and 2 run in sign-off's coverage and mutants checks. Seeds 3 and 4 run at ``NUM_PREDICTORS`` = 2
in scripts/bench_predictors (``make bench-predictors``, in CI and among the own checks), since
sign-off builds its mutants at the default parameters: a trial with a second ``[[extra_bench]]``
table and the define ``NUM_PREDICTORS=2`` stopped in the mutants check on PINNOTFOUND. The script
was seen to fail on the RTL before the repair (both seeds at the same rule) and passes on this RTL.

The flow was started at 12:19 on 2026-12-27. Its first final database missed two own checks,
so the ECO stage was changed three times and run again from the routed database (below).

.. image:: layout_repair_2.png
   :width: 420

The picture shows this run's final database (``6_final.odb``) drawn by scripts/layout_picture.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis, scan, floorplan, grid
     - 12:20
     -
   * - placement
     - 12:26
     -
   * - clock tree
     - 12:32
     -
   * - global route
     - 12:36
     - no overflow
   * - detailed route
     - 12:57
     - 0 violations
   * - first ECO, filled GDS and views
     - 14:35
     - round 3 kept; clock targets and soft-reset timing missed (below)
   * - ECO with commits 2ee689a, e904464, 019a774 and 404c537 (fourth ECO run, from 16:04)
     - 17:04
     - round 4 kept (below)
   * - filled GDS with seal ring, views
     - 17:12
     - ``make`` ended without an error

First final database
--------------------

The first ECO kept round 3 (func setup +0.426 ns, hold +0.099 ns, shift hold +0.065 ns). Its sign-off
run (14:39 to 15:29, beside the own checks) ended in SIGNOFF FAIL with 28 checks passed and
one failed::

    FAIL  electrical   27 of 28 items passed, 252 s
            fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst wire17207/X 315 fF (at most 300)

The pin drives four buffers of the scan enable's fanout tree and two antenna diodes, which the
electrical check counts as capacitance. The ``rtl`` check passed inside that full run (6,229 of
6,229 registers, 2,109 s), where every full run named in its pending row had failed it.

Two own checks failed on that database.

``clock_targets``: core_clk insertion 3.506 ns, register skew 0.668 ns, 0.686 ns with the SRAM
clock pins. The 446 registers below the write-back queue's clock gates and ``u_ref1``'s read
gate arrived up to 3.764 ns against a median of 3.273 ns (scripts/clock_path.tcl)::

    u_core.u_ref_port.gen_wb_entry\[2\].data_q\[6\]$_DFF_PN0_/CLK  arrival 3.764
      clock_tree_169                           sg13g2_buf_4             3.762  fanout 5  at (2461, 1310)
      clock_tree_178                           sg13g2_buf_8             3.542  fanout 8  at (2316, 1291)
      clock_tree_180                           sg13g2_buf_8             3.352  fanout 2  at (2466, 1299)
      u_core.u_ref_port.gen_wb_entry\[2\].u_cg_entry.u_icg sg13g2_slgcp_1           3.177  fanout 1  at (2480, 1310)
      clock_tree_1281                          sg13g2_buf_4             2.963  fanout 4  at (2468, 1249)
      clock_tree_1280                          sg13g2_buf_4             2.770  fanout 2  at (2473, 1302)
      clock_tree_1279                          sg13g2_buf_4             2.599  fanout 2  at (2465, 1321)
      clock_tree_1322                          sg13g2_buf_16            2.188  fanout 6  at (2316, 1688)

In repair_flow_1 the same register arrived at 3.218 ns behind two buffers ahead of the gate. The
three buffers stand within 60 um of each other, so each adds a stage and no wire. The group held
7.7% of the registers, so the 99th percentile of the arrivals, against which the ECO judges late
branches, lay inside it and no branch counted as late (``core_clk registers from 2.995 ns, 99th
percentile 3.761 ns, latest 3.822 ns``, ``0 delay cells taken out of late branches``).

``soft_reset_timing``: setup -2.526 ns into the master clock gate's enable through
``u_pix_input.read_pointer[2]``'s clear, -1.746 ns into ``u_clock_sleep.idle_count[1]``, -1.476 ns at
``scan_out[1]``. The reset net from the soft reset's gate reached ``u_pix_input`` through three
``sg13g2_buf_1`` fanout buffers and a chain of ten ``sg13g2_buf_1`` repeaters (7.1 ns from the flop's
output to the clear pin), which placement repair had built for fanout and wire length alone, since
no stage times the clear arcs. repair_flow_1 had passed the same check at +0.219 ns.

Fixes in the ECO stage
----------------------

- Commit 2ee689a: a branch of the core_clk tree is also late when its registers arrive more than
  0.3 ns after the median, and a buffer that only adds a stage (its loads all tree nodes, its
  driver a buffer within 40 um) is a candidate beside the delay cells.
- Commit e904464: the first ECO round sizes every buffer behind the gates on the soft reset to
  ``sg13g2_buf_4`` at least (941 of 944). On the first final database's extracted wires this
  brought the three paths above to +0.81, +0.96 and +2.23 ns.
- Commit 019a774: candidates were judged one by one while earlier ones were already out, so the
  cell below a removed one found no candidate above it, and a second ECO trial took out 24 cells,
  four from one chain. After its first round the earliest register arrived at 2.803 ns (skew
  0.919 ns). Every candidate is now judged before any comes out.
- Commit 404c537: a third trial took out the buf_16 ``clock_tree_1285``, whose loads then hung
  on the buf_4 that drove it, and after its first round every register below came up to 0.1 ns
  later (latest 3.837 ns, skew 0.825 ns). A repeater now comes out only below a buffer at least as
  large.

The second and third trials were stopped after their first round.

The fourth ECO run picked one repeater and the first cells of eight delay chains in its first
round and sized the soft reset tree::

    core_clk registers from 2.995 ns, median 3.247 ns, 99th percentile 3.761 ns, latest 3.822 ns, late after 3.547 ns
    clock_tree_1280: registers below up to 3.780 ns, earliest sink 3.472 ns, against the earliest register 2.995 ns; the cell (0.170 ns) comes out
    trim_9615310: registers below up to 3.820 ns, earliest sink 3.679 ns, against the earliest register 2.995 ns; the cell (0.218 ns) comes out
    9 delay cells and repeaters taken out of late branches
    soft reset tree: 944 buffers, 941 sized up to sg13g2_buf_4
    core_clk: sinks from 2.954 ns, latest register 3.558 ns, 48 delay cells
    ECO round 1: func setup 0.444 ns, hold 0.036 ns, shift hold 0.000 ns, 24 electrical pins, score -0.480
    ECO round 2: func setup 0.387 ns, hold 0.093 ns, shift hold 0.066 ns, 14 electrical pins, score -0.280
    ECO round 3: func setup 0.388 ns, hold 0.083 ns, shift hold 0.064 ns, 17 electrical pins, score -0.340
    ECO round 4: func setup 0.226 ns, hold 0.099 ns, shift hold 0.066 ns, 8 electrical pins, score -0.160
    ECO round 4 kept, score -0.16

scripts/clock_report.tcl on the rounds' databases with their extracted slow-corner SPEF:

.. list-table:: core_clk after each ECO round, ns
   :header-rows: 1

   * - Round
     - Insertion
     - Register skew
     - Skew with the SRAMs
   * - first final database (first ECO)
     - 3.506
     - 0.668
     - 0.686
   * - 1
     - 3.374
     - 0.611
     - 0.642
   * - 2
     - 3.372
     - 0.598
     - 0.600
   * - 4 (kept)
     - 3.360
     - 0.583
     - 0.588

The eight electrical pins of round 4 are the ECO's own count of clock pins with an edge over
0.16 ns at the slow corner, stricter than the specification's limit, and no pin was over a slew
or capacitance limit. The stage then stopped on a Tcl error after its last line had been read:
flow/eco.tcl had been edited in place while the stage ran, for a trial in another checkout, and
put back. The kept round's database (``6_3_eco_4.odb``) was copied to ``6_3_eco.odb``, the step that
the script's last line makes, and ``make gds views`` went on from there. The file is again equal to
commit 404c537, so a build from that commit makes the same stage.

A trial in another build folder added a delay cell in later rounds to subtrees far ahead of the
latest register (1 cell in round 2, none in round 3). It was stopped in round 3, since round 4
above met the clock targets, and its change was not kept.


Sign-off
--------

The sign-off run (signoff 1.6d, ``signoff run signoff/fsc_chip.toml -j 8 --record``, 17:12 to
17:55, beside the own checks and the interface slacks, and beside a check of the CI command for
most of its length) ended in **SIGNOFF PASS**: 29 checks passed, and frozen, rebuilt, levels,
faults and record were not applicable (``--record`` writes the record instead of comparing it).
Among them: DRC (the kit's deck as at its release, 2,538 s, 0 violations), LVS, routing, antenna,
grid, placement, macros, slack (63 of 63), electrical (28 of 28), clocks (27 of 27, worst clock-pin
slew 93.8 ps at typical), corners, parasitics, sdc, constrained, exceptions, crossings (15 of 15),
power (whole chip 65.23 mW), IR (0.25% on VDD, 0.21% on VSS), bench, gatesim (24 of 24), equiv,
rtl (6,229 of 6,229 registers, 1,640 s), coverage (lines 99.8%, branches 99.2%) and mutants (86.7%
and 75.0%, against the bars of 85% and 70%).

.. list-table:: Slack at sign-off, ns (func and bist are equal)
   :header-rows: 1

   * - Check
     - slow
     - typical
     - fast
   * - func setup
     - +0.226
     - +2.686
     - +4.047
   * - func hold
     - +0.252
     - +0.171
     - +0.040
   * - shift setup
     - +16.842
     - +20.640
     - +22.630
   * - shift hold
     - +0.205
     - +0.128
     - +0.066

The worst func setup path runs from ``pix_line_valid`` into a pixel FIFO entry
(runs/paths_repair_2.txt), against +0.335 ns in repair_flow_1, through the delay chains that
shift-mode hold needs on that input. The fast-corner func hold is the coded output at the board
(``out_valid`` into 10 pF).

- rtl: the check passed inside this full run, as inside the run on the first final database, so
  its ``tool:`` row came out of ``signoff/pending`` (the command's note: "nothing fails under the
  pending row fsc_chip:rtl:registers in signoff 1.6d: remove the row if its fault is mended"), and
  ``make signoff`` no longer runs ``make rtl-alone``. ``make rtl-alone`` also passed (6 of 6, 52 s).
  Whether the command's fault is mended or the check passes on this design only was not found.
- record: 19 figures written to ``runs/signoff.csv``. Against repair_flow_1's record they moved:
  setup slack 0.335 to 0.226 ns, hold slack 0.034 to 0.040 ns, cell area 739,152 to 745,241 um2
  (the soft reset tree's larger buffers among it), wire length 3.270e6 to 3.250e6 um, synthesis
  cells 33,624 to 33,654, timed endpoints 64,545 to 64,449, excepted endpoints 1,648 to 1,508 and
  whole-chip power 64.30 to 65.23 mW.
- Mutants: nine survivors, the eight of repair_flow_1 and ``wb_count != 0`` stuck at 0 in
  ``ref_busy`` (below).

Own checks
----------

``make own-checks`` (beside the sign-off run, 17:12 to 17:25) passed every check but
``clock_targets``: utilization 52.3% of the core; scan shift through four chains of 1,520, 1,521,
1,521 and 1,521 flops; four-state on the RTL and the final netlist; power figures (below); gated
flops, 99.4% of 6,106 flops behind a clock gate; soft-reset timing; and the third bench at two
predictors.

``clock_targets`` (runs/clock_report_repair_2.txt)::

    core_clk  registers   5774  insertion 3.360  at the pad 0.258  mean 3.268  earliest 3.035  latest 3.618 (late 3.826)  skew 0.583
    ok   core_clk func insertion 3.360 ns (limit 3.5)
    ok   core_clk func register skew 0.583 ns (limit 0.6)
    FAIL core_clk func SRAM clock leads off the planned 0.20 ns by more than 0.1 ns: u_core.u_ref0.u_sram/A_CLK 0.089
    ok   core_clk func skew with macros 0.588 ns (limit 0.6)

The specification's insertion and skew targets are met in every mode. The miss is the plan's aim
for the SRAM clock lead: ``u_ref0``'s clock pin leads the register mean by 0.089 ns (0.094 ns in
shift) against 0.20 ns within 0.1 ns, while sign-off's slack check passes at every SRAM pin in every
mode and corner. The ECO stage made no change ahead of that pin. It stands in ``signoff/pending``.

``soft_reset_timing`` on the final database with its extracted SPEF:

.. list-table:: Worst slack of the clear paths, ns
   :header-rows: 1

   * - Endpoint
     - Setup, slow
     - Setup, fast
     - Hold, slow
     - Hold, fast
   * - SRAM pins
     - +3.641
     - +8.191
     - +2.002
     - +0.671
   * - Ports
     - +3.009 (``scan_out[1]``)
     - +8.172
     - none timed
     - none timed
   * - Registers outside the soft reset
     - +1.621 (``u_clock_sleep.idle_count[1]``)
     - +7.541
     - +2.322
     - +0.853
   * - Clock gates
     - +1.609 (the master gate's enable)
     - +7.288
     - +4.477
     - +1.677

Power
-----

scripts/power_figures (typical corner, final database with its extracted SPEF, the release
bench's windows):

.. list-table:: Standard-cell power, typical corner, mW
   :header-rows: 1

   * - Run
     - repair_flow_1
     - repair_flow_2
   * - Full load
     - 19.84
     - 19.71
   * - Static scene (90.7% skipped)
     - 9.44
     - 9.39
   * - Still scene (98.0% skipped)
     - 8.54
     - 8.50
   * - Idle
     - 0.37
     - 0.37

SRAM idle worst ``u_tab4`` at 2.90% of its full load; IR drop at the BIST activity 0.82% on VDD and
0.64% on VSS. Average standard-cell power at 60 Hz: (0.24 x 19.71 + 16.43 x 0.37) / 16.67 =
0.65 mW.

Interface timing
----------------

scripts/interface_timing on the final database (runs/interface_timing_repair_2.txt):

.. list-table:: Slack, ns
   :header-rows: 1

   * - Interface
     - Setup, slow, repair_flow_1 / repair_flow_2
     - Hold, fast, repair_flow_1 / repair_flow_2
   * - Readout bus (``pix_data``, ``pix_line_valid``, ``pix_frame_valid``)
     - +0.335 / +0.226
     - +0.856 / +0.855
   * - Coded output (``out_data``, ``out_valid``, ``out_band_start``), 10 pF
     - +3.810 / +3.756
     - +0.034 / +0.040
   * - Ring input (``ring_in``, ``ring_sel``)
     - +45.604 / +45.932
     - +0.653 / +0.621
   * - Ring output (``ring_out``)
     - +49.081 / +49.082
     - +2.619 / +2.627

The tester inputs' hold in shift mode at the fast corner is +0.073 ns at worst (``pix_data``).

Open and weaknesses
-------------------

- This is not a release run. The machine was shared: the own checks, the interface slacks and a
  check of the CI command ran beside the sign-off run, and bench simulations and a second ECO
  trial beside the flow. The ECO stage ran five times, three of them stopped, and the kept one
  stopped on a Tcl error after its last round (above).
- ``clock_targets`` misses the plan's SRAM clock lead at ``u_ref0`` (0.089 ns against 0.20 ns
  within 0.1 ns), pending row; the specification's clock targets are met.
- Func setup slack fell from +0.335 ns to +0.226 ns on the readout bus, in the ECO's fourth round
  (round 2 had +0.387 ns), which the round score does not weigh while the slack is positive.
- Mutant survivors: the eight of repair_flow_1 (``awake`` stuck at 1 twice, the wake left out of
  the master gate's enable, ``abort_3`` left out of the correction's busy term, ``cor_valid`` never
  reset, a unit gate's test enable stuck at 1, ``u_tab4``'s BIST address bit 10 inverted,
  ``fetch_far`` stuck at 1) and a ninth, ``wb_count != 0`` stuck at 0 in ``ref_busy``. The last
  drops the write-back queue from the datapath's busy term. The queue drains within a few cycles
  of the last tile, long before the sleep control's idle count ends, and BIST, which could start
  those cycles earlier, leaves the reference undefined anyway, so no port shows it. That is
  reasoning, not a test.
- The ``A_BIST_EN`` flop takes ``rst_n``'s effect through ``bist_mode_q``, which ``rst_n`` clears at
  any instant, so it can sample a changing input at the first edge and resolve a cycle late.
  Both enables stay low through the whole reset, so the change still falls between idle edges.
  A scratch assertion in both wrappers (both enables low at every edge while the wrapper is in
  reset), run with ``bist_hard_reset`` seeds 1 and 2 and ``bist_reset`` seed 1, found none high,
  but zero-delay simulation does not show a late resolution.
- ``bist_hard_reset`` cuts BIST from about 1,550 to 16,550 cycles after its start. The last
  read-only March element, from about cycle 18,400, is cut only by the soft reset's test.
- The kit's DRC deck with its extra rules was not run on this GDS.
- The power split by unit and clock subtree was not taken in this run.
