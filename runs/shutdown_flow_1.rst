First routed layout with the clock shutdown (development run shutdown_flow_1)
==========================================================================

One development build of the clock shutdown taken from placement to the filled GDS and the
hand-off views, with the tree script of commit c30f6c0 (trial B of runs/shutdown_tree_2.rst) on
the RTL of commit 24db43a, at eight threads. It was built stage by stage in one build folder while
other work ran beside it (tree trials, a CI run, a second ECO), so it is not a release run: no
figure here is signed off, and release 1.1 is not named from it. It shows what the release run
must still fix.

Stages and results
------------------

- Placement moved the master gate and the 22 always-on cells to the trunk head before the scan
  chains were stitched; the tree step built the master gate's trunk, the always-on and ``out_clk``
  branches and the SRAM leaves, and took 650 tree buffers a size down.
- Global route: no overflow; setup -0.77 ns before repair and +0.02 ns after it.
- Detailed route: 0 violations after its last pass.
- ECO, four rounds on extracted parasitics; round 3 kept: func setup +0.312 ns, func hold
  +0.056 ns, shift-mode hold and removal -0.752 ns, 3 pins over an electrical limit (score -0.812).
  In release 1.0's run flow_9 the ECO ended with every figure met in round 4.

Clock targets on the final database (scripts/clock_targets, extracted slow corner):

::

    core_clk  registers   5765  insertion 3.490  at the pad 0.258  mean 3.391  earliest 3.207  latest 3.748 (late 3.962)  skew 0.541
    ok   core_clk func insertion 3.490 ns (limit 3.5)
    ok   core_clk func register skew 0.541 ns (limit 0.6)
    FAIL core_clk func SRAM clock leads off the planned 0.20 ns by more than 0.1 ns: u_core.u_band0.u_sram/A_CLK 0.098, u_core.u_ref0.u_sram/A_CLK 0.072
    ok   core_clk func skew with macros 0.564 ns (limit 0.6)
    pix_clk   registers    160  insertion 1.467  at the pad 0.258  mean 1.657  earliest 1.514  latest 1.724 (late 1.838)  skew 0.211
    ring_clk  registers    172  insertion 1.975  at the pad 0.258  mean 2.156  earliest 1.916  latest 2.233 (late 2.374)  skew 0.317
    out_clk   pad input 1.946  output registers 3.260 to 3.292, 1.314 after the pad
    core_clk  registers   6097  insertion 3.490  at the pad 0.258  mean 3.396  earliest 3.200  latest 3.748 (late 3.962)  skew 0.548
    FAIL core_clk shift SRAM clock leads off the planned 0.20 ns by more than 0.1 ns: u_core.u_ref0.u_sram/A_CLK 0.077

The insertion (3.490 ns) is set by one register, ``u_band_buffer.dp_busy``, 0.124 ns after the
next latest (3.624 ns). Its clock path, read driver by driver, runs through ``eco_clock_split_2``, a
copy of a leaf driver that the ECO's split made in round 1, and ``balance_4816190``, a delay cell
that the balance of the same round put ahead of that copy. The copy's net had no extracted wire in
that round, so its subtree looked early. Without that register the insertion is 3.366 ns and the
register skew 0.417 ns, near the plan's 3.34 ns. Commit 78f2707 leaves such copies
out of the balance of their round. Two SRAM clock pins ended 0.1 to 0.13 ns behind their lead;
only delay can be added once the tree is built, and the tree step of trial C aims them 0.04 ns
early.

Interface timing (scripts/interface_timing, extracted; func setup at the slow corner, hold at the
fast; shift hold at both):

.. list-table::
   :header-rows: 1

   * - Group
     - shutdown_flow_1
     - flow_8
   * - func setup, pixel inputs
     - +0.402
     - +0.695
   * - func setup, coded outputs (board setup at 10 pF)
     - +3.672
     - +4.057
   * - func hold, pixel inputs
     - +0.474
     - +0.916
   * - func hold, coded outputs (board hold at 10 pF)
     - +0.087
     - +0.029
   * - func setup / hold, ring inputs
     - +45.061 / +0.630
     - +45.672 / +0.613
   * - func setup / hold, ring output
     - +48.955 / +2.663
     - +48.772 / +2.578
   * - shift hold, ``pix_line_valid`` (slow / fast)
     - -0.283 / -0.238
     - +0.531 / +0.079
   * - shift hold, ``pix_frame_valid`` (slow / fast)
     - -0.752 / -0.394
     - +0.588 / +0.113
   * - shift hold, other tester inputs, worst (slow / fast)
     - +0.411 / +0.065
     - +0.556 / +0.080

The ``out_clk`` pad input now leads the output registers by 1.314 ns (flow_8: 1.036 ns), so the
board's hold on the coded output rose from +0.029 to +0.087 ns and its setup fell from +4.057 to
+3.672 ns. In shift mode the pixel registers see ``core_clk`` about 0.4 ns later than in release
1.0 (through the master gate, the trunk and the pixel subtree's trim), and the chains behind
``pix_line_valid`` and ``pix_frame_valid`` ran out of func setup on their long branches into the
pixel FIFO while the short branches (``frame_valid_last``, ``state``) were still short. Commit
466b858 repairs those at the endpoint; a second ECO from this run's routed database with that
change is described below.

Power (``scripts/power_figures`` on the final database with its typical SPEF, the bench's
windows as in release 1.0, standard cells only):

.. list-table::
   :header-rows: 1

   * - Run
     - Full load
     - Static scene (90.7% skipped)
     - Still scene (98.0% skipped)
     - Idle
   * - shutdown_flow_1
     - 19.60 mW
     - 9.31 mW (47.5%)
     - 8.47 mW (43.2%)
     - 0.39 mW (2.0%)
   * - release 1.0 (flow_8)
     - 20.10 mW
     - 9.51 mW (47.3%)
     - 8.67 mW (43.1%)
     - 2.69 mW (13.4%)
   * - Target of the change
     - at most 20.10 mW
     - at most 9.51 mW
     - at most 8.67 mW
     - at most 0.90 mW

At 60 frames a second, with 0.24 ms of each 16.67 ms frame time at full load and 16.43 ms idle,
the average standard-cell power is (0.24 x 19.60 + 16.43 x 0.39) / 16.67 = 0.67 mW, against
(0.24 x 20.10 + 16.43 x 2.69) / 16.67 = 2.94 mW for release 1.0. The SRAM idle ratio is 2.89% at
worst (``u_tab4``), as before. The bench passed its workload, idle, static, still and BIST runs on
this final netlist.

Split by unit and clock subtree against flow_7
----------------------------------------------

scripts/power_split.tcl on this run's final database and typical SPEF, with the SAIF windows of the
power figures above; flow_7's columns are from runs/power_split_7.rst. mW, typical corner.

.. list-table::
   :header-rows: 1

   * - Group
     - Workload flow_7
     - Workload
     - Static flow_7
     - Static
     - Still flow_7
     - Still
     - Idle flow_7
     - Idle
   * - Register ring, resets and clock multiplexers
     - 0.09
     - 0.09
     - 0.09
     - 0.08
     - 0.09
     - 0.08
     - 0.07
     - 0.02
   * - SRAM wrappers and BIST
     - 1.15
     - 1.10
     - 0.61
     - 0.59
     - 0.55
     - 0.53
     - 0.19
     - 0.00
   * - Tile cost
     - 5.08
     - 5.08
     - 0.61
     - 0.61
     - 0.28
     - 0.27
     - 0.02
     - 0.00
   * - Reference port
     - 1.30
     - 1.30
     - 0.57
     - 0.58
     - 0.50
     - 0.51
     - 0.06
     - 0.00
   * - Tile coder
     - 2.53
     - 2.52
     - 0.33
     - 0.32
     - 0.15
     - 0.14
     - 0.01
     - 0.00
   * - Correction
     - 2.07
     - 2.01
     - 2.08
     - 2.02
     - 2.07
     - 2.01
     - 0.01
     - 0.00
   * - Buffers on nets between units
     - 0.01
     - 0.01
     - 0.00
     - 0.01
     - 0.00
     - 0.01
     - 0.00
     - 0.00
   * - Pixel input and FIFO
     - 0.61
     - 0.64
     - 0.62
     - 0.65
     - 0.62
     - 0.64
     - 0.09
     - 0.04
   * - Band buffer fill, skip flags and decisions
     - 1.05
     - 1.14
     - 0.81
     - 0.87
     - 0.78
     - 0.84
     - 0.08
     - 0.00
   * - Bit packer and output port
     - 0.65
     - 0.65
     - 0.11
     - 0.11
     - 0.05
     - 0.05
     - 0.01
     - 0.00
   * - Clock shutdown control (new)
     - 
     - 0.15
     - 
     - 0.14
     - 
     - 0.14
     - 
     - 0.07
   * - Clock tree
     - 5.56
     - 4.97
     - 3.71
     - 3.39
     - 3.55
     - 3.26
     - 2.20
     - 0.27
   * - of the clock tree: root tree (flow_7: pad to the gates; here below the master gate)
     - 2.13
     - 1.76
     - 2.13
     - 1.76
     - 2.13
     - 1.76
     - 2.13
     - 0.00
   * - of the clock tree: always-on branch
     - 
     - 0.10
     - 
     - 0.10
     - 
     - 0.10
     - 
     - 0.10
   * - of the clock tree: ``out_clk`` branch
     - 
     - 0.12
     - 
     - 0.12
     - 
     - 0.12
     - 
     - 0.12
   * - of the clock tree: below the gates of the register ring
     - 0.07
     - 0.05
     - 0.07
     - 0.05
     - 0.07
     - 0.05
     - 0.07
     - 0.05

The units add up to 19.66 mW at full load and 0.41 mW idle, against 19.60 and 0.39 mW from the
power figures; as in runs/power_split_7.rst this record does not explain the difference. Idle, the
tree below the master gate, every unit's gated subtree and the units' ungated flops stop; what
still switches is the ``out_clk`` branch (0.12 mW), the always-on branch and the control
(0.17 mW), the ring's clock subtree and registers (0.07 mW) and the pixel input (0.04 mW). The
busy runs lose 0.59 mW in the clock tree (smaller buffers) and gain 0.15 mW in the control.

Sign-off of this database
-------------------------

``make signoff`` ran on this build after the views (signoff 1.6d, ``-j 8``), 1 h 36 min. Verdict
SIGNOFF FAIL: 25 checks passed (lock, design, size, structure, equiv, antenna, placement,
parasitics, corners, bench, coverage, routing, exceptions, grid, clocks, constrained, sdc, power,
macros, ir, gatesim, mutants, lvs, drc, goals), four failed and one stayed open:

- crossings: the pixel FIFO's Gray write pointer reaches the synchronizers from
  ``u_pix_input.write_pointer[3]``, since its top bit equals the binary pointer's and synthesis
  keeps one register for both; commit 695ab24 lists it with the Gray pointer, and the crossings
  check alone then passed on this database (``signoff run --only crossings``, its own output
  folder).
- slack: shift-mode hold -0.752 ns (slow), -0.533 ns (typical), -0.394 ns (fast) at
  ``pix_frame_valid`` to ``u_pix_input.frame_valid_last``; 61, 71 and 83 endpoints (see the second
  ECO below). Func and BIST setup +0.312 ns (slow), hold +0.056 ns (fast).
- electrical: two pins at 2.572 and 2.567 ns of slew against 2.5 ns at the slow corner, both on
  the net ``u_core.ref_busy`` from the reference port to the band buffer, which the ECO's kept round
  left unbuffered.
- record: the recorded figures of release 1.0 (hold slack, excepted endpoints, wire length) no longer
  match; they are the release run's to renew.
- rtl (open, the ``tool:`` row): 549 of 6,105 registers reported as differing inside the full run,
  as in flow_5 to flow_9; ``make rtl-alone``, the same check alone on this database, passed every
  register in 157 s.

Sign-off's figures for this database: whole-chip power 65.66 mW at full load (flow_8: 65.72 mW;
the standard cells, macros and pads together), insertion and skew within their limits (clocks
passed), bench band latency 12 cycles and band cycles 1,310, as in release 1.0, coverage 99.8% of
lines and 99.2% of branches, mutants 86.7% (control 80.0%), 32,337 logic cells, utilization 52.2%.
The own checks of ``make signoff`` (scan shift and four-state on the final netlist among them) had
not run when this record was written; ``scripts/clock_targets``, ``scripts/power_figures`` and
``scripts/interface_timing`` were run by hand on the final database, as above.

A second ECO
------------

The ECO of commit 466b858 (tester-input hold repaired at the endpoint as well) was run again, at
six threads, from a copy of this run's routed database (``6_2_route.odb``), in a build folder of its
own beside the sign-off of this run. Round by round (the ECO's own timing, extracted):

.. list-table::
   :header-rows: 1

   * - Round
     - Func setup
     - Func hold
     - Shift hold and removal
     - Pins over a limit
   * - shutdown_flow_1, round 1 / 2 / 3 (kept) / 4
     - +0.311 / +0.371 / +0.312 / +0.380
     - -0.024 / +0.085 / +0.056 / +0.093
     - -0.805 / -0.752 / -0.752 / -0.750
     - 1 / 9 / 3 / 5
   * - second ECO, round 1 / 2 / 3
     - +0.237 / +0.337 / +0.355
     - -0.026 / +0.075 / +0.098
     - -0.304 / -0.012 / +0.061
     - 4 / 6 / 1

In its first round the second ECO put 165 delay cells ahead of register endpoints in shift mode,
among them two ahead of ``u_pix_input.frame_valid_last`` (need 0.497 ns at the slow corner after the
pad chain) and one each ahead of ``state[1]``, ``state[0]``, ``first_pending`` and ``frame_open``.
In round 3 every func and shift-mode hold was met, with one pin still over an electrical limit;
its round 4 was still running when this record was written, and no sign-off ran on its database.
The ECO of commit 78f2707 (fresh copies left out of the balance) and the tree step of trial C
have not been routed yet; the release run will be their first.
