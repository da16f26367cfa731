Second routed layout with the clock shutdown (development run shutdown_flow_2)
==============================================================================

One ``make signoff THREADS=8`` from a fresh clone of commit 882f287 with an empty ``HOME``, started
at 11:39 on 2026-12-26. It is a development run, not a release run: partial sign-off runs,
timing scripts and an ECO trial ran beside it (runs/rtl_check_shutdown.rst, and the trial below),
so no figure here is signed off. It is the first run of the tree step of trial C
(runs/shutdown_tree_2.rst) with the ECO of commits 466b858 and 78f2707 and the crossing entry of
commit 695ab24, all from placement to the filled GDS in one build.

.. image:: layout_shutdown_2.png
   :width: 420

The picture shows this run's final database (``6_final.odb``, commit 882f287) drawn by
scripts/layout_picture: the four north table macros, the south row of the fourth table bank and
the three reference banks, the two band SRAMs in the middle, cell density and wires.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis to placement
     - 11:51
     - as shutdown_flow_1 (same inputs)
   * - clock tree
     - 12:03
     - insertion 3.270 ns, register skew 0.349 ns, 0.485 ns with the SRAM clock pins, every SRAM
       lead 0.141 to 0.290 ns against the planned 0.20 ns (scripts/clock_report.tcl on
       ``5_cts.odb``, placement estimates)
   * - global route
     - 12:08
     - no overflow
   * - detailed route
     - 12:37
     - 0 violations, 0 antenna violations
   * - ECO, four rounds
     - 14:31
     - round 4 kept: func setup +0.256 ns, hold +0.087 ns, shift-mode hold and removal +0.051 ns,
       no pin over a slew or capacitance limit, one clock pin (the master gate's) with an edge over
       0.16 ns at the slow corner
   * - filled GDS and views
     - 14:44
     -

ECO rounds (``build/flow/logs/6_3_eco.log``):

::

    ECO round 1: func setup -0.091 ns, hold 0.039 ns, shift hold -0.311 ns, 14 electrical pins, score -0.682
    ECO round 2: func setup 0.247 ns, hold 0.068 ns, shift hold -0.047 ns, 10 electrical pins, score -0.247
    ECO round 3: func setup 0.135 ns, hold 0.088 ns, shift hold 0.055 ns, 7 electrical pins, score -0.140
    ECO round 4: func setup 0.256 ns, hold 0.087 ns, shift hold 0.051 ns, 1 electrical pins, score -0.020
    ECO round 4 kept, score -0.02

The shift-mode hold that failed shutdown_flow_1 (-0.752 ns at ``pix_frame_valid``) is met from
round 3, and the two slews on ``u_core.ref_busy`` did not come back.

Clock targets on the final database
-----------------------------------

scripts/clock_targets (own check, extracted slow corner) failed:

::

    core_clk  registers   5765  insertion 3.561  at the pad 0.258  mean 3.457  earliest 3.183  latest 3.819 (late 4.036)  skew 0.636
    FAIL core_clk func insertion 3.561 ns over 3.5
    FAIL core_clk func register skew 0.636 ns over 0.6
    FAIL core_clk func SRAM clock leads off the planned 0.20 ns by more than 0.1 ns: u_core.u_tab0.u_sram/A_CLK 0.084, u_core.u_tab3.u_sram/A_CLK 0.080, u_core.u_band0.u_sram/A_CLK 0.077, u_core.u_band1.u_sram/A_CLK 0.003
    FAIL core_clk func skew with macros 0.636 ns over 0.6
    out_clk   pad input 1.969  output registers 3.381 to 3.414, 1.412 after the pad

Why the tree grew during the ECO
--------------------------------

The same arrivals (midpoint of early and late at the slow corner, every register clock pin of
``core_clk``) were taken on the tree step's database and on the routed database and the first two
ECO rounds, each extracted as the ECO extracts it:

.. list-table::
   :header-rows: 1

   * - Database
     - Register mean
     - Earliest
     - Latest
     - Register skew
   * - ``5_cts`` (placement estimates)
     - 3.334
     - 3.179
     - 3.528
     - 0.349
   * - ``6_2_route``
     - 3.252
     - 2.964
     - 3.591
     - 0.627
   * - ``6_3_eco_1``
     - 3.362
     - 3.058
     - 3.650
     - 0.592
   * - ``6_3_eco_2``
     - 3.455
     - 3.184
     - 3.811
     - 0.627
   * - ``6_final``
     - 3.457
     - 3.183
     - 3.819
     - 0.636

The routed tree itself met insertion (3.333 ns from the pad) but not the skew, and the ECO's first
two rounds moved nearly every subtree 0.1 to 0.15 ns later each. Read driver by driver
(scripts/clock_path.tcl), two of the ECO's edits of slow clock edges did it:

- **The pad's net.** The master gate's clock pin is the one sink on the pad's net
  ``core_clk_p2c`` whose edge stays over the ECO's 0.16 ns, since its edge comes from the 280 um
  of wire between the pad and the trunk head. Each round the split moved one of the other two
  sinks of that net below a new ``sg13g2_buf_16``, and the sink it chose was the always-on branch
  each time: four buffers in series (``eco_clock_split_8``, ``_7``, ``_6``, ``_4``) put the
  always-on registers of ``u_clock_sleep`` 0.39 ns later (3.322 ns at the tree step, 3.708 ns at
  the end), and the master gate's edge did not change.
- **Copies high in the trunk.** The split copies a leaf driver and hangs the copy on the net above
  it. ``clock_tree_1311`` was copied twice, in rounds 1 and 2, onto the net of ``clock_tree_1329``,
  a ``sg13g2_buf_8`` that feeds most of the register tree; each copy added its input and about
  700 um of wire to that net, and the subtree below it arrived 0.1 ns later a round. Release 1.0's
  run flow_9 split seven nets in round 1 and none after, since no slow edge was left.

On top of that, ``u_band_buffer.frame_active`` and ``skip_valid`` hang on ``clock_tree_1282``, a
``sg13g2_buf_2`` that the tree step's downsizing left on a net 280 um from its driver; they set the
insertion, 0.10 ns after the next register (the always-on ones). The SRAM leads fell behind
because the ECO aims each SRAM leaf once a round while the register mean moved on after it.

Sign-off and own checks
-----------------------

The sign-off run (signoff 1.6d, ``-j 8``, 14:44 to 16:16) ended in **SIGNOFF FAIL**: 28 checks
passed, the rtl check is open under its ``tool:`` row, and the record failed. Passed among them:
DRC (the kit's deck as at its release, 5,482 s), LVS, routing, antenna, grid, placement, macros,
slack in every mode and corner (setup +0.331 ns, hold +0.051 ns), electrical (28 of 28), clocks
(27 of 27), corners, parasitics, sdc, constrained, exceptions, crossings (15 of 15, with the Gray
pointer's top bit listed), power (whole chip 65.75 mW), IR, bench, coverage, gatesim (24 of 24) and
mutants (86.7% and 80.0% by the release bench alone).

- rtl: 549 of 6,105 registers reported as differing, after 3,737 s, with 59 RTL registers of
  ``u_correction.read_pipe`` without a partner; ``make rtl-alone`` then passed in 143 s.
- record: ``excepted_endpoints`` 1,644 against release 1.0's recorded 1,560, and ``wire_length_um``
  3.268e6 against 3.171e6; the other 19 figures lie within 2%. The record is renewed only from the
  design that the release run builds.
- Own checks: utilization 52.2% pass, scan shift through four chains of 1,518 and 1,519 flops pass,
  four-state pass on the RTL and the final netlist; clock targets fail as above.
- Mutant survivors in the new logic are those of runs/shutdown_rtl_1.rst (``awake`` stuck at 1,
  twice, and the wake sources left out of the gate's enable); the specification makes the
  shutdown invisible at the pads, so no bench that keeps to the ports can catch them.

Power
-----

scripts/power_figures (own check, typical corner, final database with its extracted SPEF, the
release bench's windows): standard cells 19.70 mW at full load, 9.41 mW in the static scene
(47.8%), 8.57 mW in the still scene (43.5%) and 0.39 mW idle (2.0%); SRAM idle worst ``u_tab4`` at
2.89% of its full load; gated flops 99.4% of 6,097. Release 1.0 (flow_8): 20.10, 9.51, 8.67 and
2.69 mW. Average standard-cell power at 60 Hz, with a frame of 19,200 pixels at 80 MHz (0.24 ms)
in each 16.67 ms frame time and the idle figure for the remaining 16.43 ms:
(0.24 x 19.70 + 16.43 x 0.39) / 16.67 = 0.67 mW, against (0.24 x 20.10 + 16.43 x 2.69) / 16.67 =
2.94 mW for release 1.0.

Fix and trials
--------------

Both trials start from this run's ``6_2_route.odb`` at eight threads in a build folder of their
own. Every stage before the ECO is unchanged by them, so a fresh build repeats that database.

- **Trial 1** (commit 2ba6db6): the ECO leaves pins on a pad's net out of its split and its count
  of slow clock edges, and only a ``sg13g2_buf_16`` feeds a copy. After round 1: register mean
  3.279 ns, latest 3.503 ns (insertion 3.245 ns), register skew 0.438 ns, 0.453 ns with the SRAM
  pins (this run's round 1: 3.392 and 0.592 ns); setup -0.262 ns, hold -0.004 ns, shift hold
  -0.231 ns. After round 2: latest 3.623 ns (insertion 3.365 ns), skew 0.543 ns, 0.557 ns with the
  SRAM pins, every SRAM lead 0.115 to 0.249 ns; setup +0.013 ns, hold +0.044 ns, shift hold
  +0.021 ns. Round 2 had put ``eco_clock_split_3``, a level that round 1 had made over three
  subtrees of ``clock_tree_1311`` (1,212 registers, ``u_reg_ring`` and ``u_correction`` among them),
  below another buffer, and those registers came 0.12 ns later; round 3 began a third such level,
  and the trial was stopped there.
- **Trial 2** (commit 2bc992b): as trial 1, and a split without a copy moves only registers below
  its new buffer; a far half of tree nodes is left as it is. Figures as above, on each round's
  extracted database:

  .. list-table::
     :header-rows: 1

     * - Round
       - Setup / hold / shift hold (ns)
       - Electrical pins
       - Insertion (ns)
       - Register skew / with SRAMs (ns)
       - SRAM leads (ns)
     * - 1
       - +0.323 / +0.027 / -0.226
       - 10
       - 3.281
       - 0.479 / 0.489
       - 0.069 (``u_band1``) to 0.237
     * - 2
       - -0.021 / +0.096 / +0.054
       - 17
       - 3.283
       - 0.483 / 0.493
       - 0.083 (``u_band1``) to 0.237

  The tree now holds still from round to round, and insertion and skew are within the
  specification with 0.22 and 0.11 ns to spare. ``u_band1`` stays 0.12 ns behind its lead of
  0.20 ns: the tree step's second aim, on placement estimates that gave it a lead of 0.308 ns, put
  a ``sg13g2_buf_1`` (``balance_25``, 0.14 ns once routed) behind two delay cells ahead of its
  leaf, the routed wires made it late, and the ECO only adds delay ahead of an SRAM. Rounds 3 and 4 had not ended when this
  record was written.
- **Trial 3** (not committed): as trial 2, and a late SRAM pin gets back the aim cells ahead of its
  leaf. It stopped in round 1 on GRT-0703: the resizer's removal of a routed cell inside the
  incremental global route fails, as the ECO's own comment on late branches says of the same
  removal. Taking cells out must come before the incremental route starts, where only round 1's
  routed arrivals are known.
- **Trial 4** (commit 0b10599): as trial 2, and in round 1,
  before the incremental global route, an SRAM pin more than 0.05 ns behind its lead on the routed
  database's extracted arrivals gets back the aim cells ahead of its leaf; it took ``balance_25``
  (0.134 ns) out ahead of ``u_band1``'s leaf, which had been 0.121 ns behind. After round 1: func
  setup +0.435 ns, hold +0.027 ns, shift hold -0.225 ns, 17 electrical pins; register mean
  3.290 ns, latest 3.551 ns (insertion 3.293 ns), register skew 0.493 ns, 0.511 ns with the SRAM
  pins, every SRAM lead 0.156 to 0.250 ns. Trial 2's round 3 gave setup +0.386 ns, hold +0.093 ns,
  shift hold +0.057 ns and 7 electrical pins. The later rounds of trial 4 had not ended when this
  record was written.

Open
----

- The whole of trial 4: its rounds 2 to 4, and the clock targets on its final database. Seen
  since in shutdown_flow_3 (runs/shutdown_flow_3.rst), a build of trial 4's commit from the RTL
  whose round 1 equals trial 4's: round 3 kept, every clock target met.
- The ECO's electrical misses: 17 pins after trial 2's round 2 and 7 after its round 3, and 17
  after trial 4's round 1; whether the last round repairs all of them is not yet seen for this ECO.
  In shutdown_flow_3 the kept round counts 7, all clock pins over the ECO's own 0.16 ns edge bar.
- The record of sign-off figures (``runs/signoff.csv``) is renewed from the design that the
  release run builds, once the ECO is settled (done from shutdown_flow_3).
