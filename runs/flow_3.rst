Full flow 3
===========

The second run of the whole flow, and the first that ``make signoff`` ran as one command from a
fresh clone with an empty ``HOME``: it rebuilt every stage from the RTL to the filled GDS with seal
ring and the hand-off views, then ran ``signoff run signoff/fsc_chip.toml -j 8`` and the own checks
on the result. The clone was of commit 60dd552, on 8 threads.

What changed since flow_2
-------------------------

Each change answers a miss of flow_2 (runs/flow_2.rst).

.. list-table::
   :header-rows: 1

   * - Miss in flow_2
     - Change
   * - gatesim: ``hard_reset`` failed on both netlists
     - The SRAM wrappers hold both macro enables low in test mode (RTL, commit 9ef2ef4), and the
       specification says what the outputs do there. The bench judges no output from entering test
       mode to the ``rst_n`` pulse that leaves it, and its macro models flag any macro access while
       ``test_mode`` is high (seen to fail with either wrapper term removed).
   * - rtl: 912 of 6,014 registers differed
     - Synthesis keeps the RTL's state encodings (``synth -nofsm``) and maps multipliers without
       Booth encoding. On the synthesized netlist the check then proved 6,137 of 6,137 registers
       with nothing left to random runs. Logic cells rose from 26,213 to 26,458.
   * - drc: 31 windows under Metal1's 25% (M1Fil.h), one under M2Fil.h
     - ``flow/fill.py`` puts one Metal1 square between the rails of each filler row, and squares
       need only their own 2 um at 0.42 um from drawn metal. On the flow_2 GDS the density deck
       then found no marker (Metal1 44.6% of the die).
   * - slack: shift hold -1.193 ns at the pixel inputs
     - The shift step of ``flow/cts.tcl`` puts a chain of delay cells behind each tester input
       pad, sized on the shift-mode hold need, so that hold repair no longer adds delay cells on
       every branch of the input's cone, which functional setup could not afford.
   * - clock_targets: core_clk skew 0.881 ns extracted
     - The ECO (``flow/eco.tcl``) balances the tree again on extracted arrivals: clock buffers
       with a slow extracted edge are upsized, then early subtrees get delay cells, up to the
       insertion limit less a margin. The balancing procedures moved into
       ``flow/clock_balance.tcl``, which the tree step uses too, and a gate's delay cells now sit
       behind the gate.
   * - electrical: 59 slew and 9 capacitance misses
     - The ECO runs up to three rounds of edits, routing and extraction, and each round buffers
       every net still over a limit on extracted parasitics.

Stages
------

.. list-table:: Timing through the flow (func, worst of the three corners in one session)
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Notes
   * - Clock tree (``5_1_cts``, ``5_cts``)
     - +0.49 ns
     - +0.01 ns, shift +0.05 ns
     - 373 delay cells in five rounds, sinks from 3.18 to 3.53 ns on estimates; delay chains
       behind the 16 pixel and 2 ring input pads in shift mode
   * - Detailed route (``6_2_route``), extracted
     - -0.123 ns
     - -0.240 ns
     - 82 pins over a slew or capacitance limit on extracted parasitics
   * - ECO round 1
     - +0.218 ns
     - -0.506 ns
     - 33 clock buffers upsized, 429 delay cells in two balance passes, 40 buffers for slew and
       capacitance, 127 hold buffers, 997 nets changed
   * - ECO rounds 2 and 3 (``6_3_eco``), extracted
     - +0.221 ns
     - +0.028 ns
     - 280 and more hold buffers, 6 pins left over a limit

Run times on 8 threads: synthesis to placement 3 minutes, clock tree 4.5, global route 2,
detailed route 15.5, ECO 46 (three rounds), database and GDS with seal ring and fill 4, views 1,
sign-off 54 (most of it in the kit's decks), own checks 11. The whole command took 2 hours 20
minutes.

Sign-off
--------

SIGNOFF FAIL with 25 checks passed: lock, design, size, structure, equiv, rtl, bench, coverage,
mutants, gatesim, placement, crossings, antenna, parasitics, corners, grid, routing, macros, lvs,
power, ir, sdc, constrained, exceptions and goals.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or first failure
   * - gatesim
     - pass
     - 24 of 24 runs on the synthesized and the final netlist, ``hard_reset`` included
   * - rtl, equiv
     - pass
     - the final netlist is proved equal to the RTL register by register
   * - slack
     - open
     - func and bist pass at every corner (setup +1.075 ns slow, hold +0.028 ns fast); shift hold
       -0.627 ns (slow), ``pix_line_valid`` to ``u_core.u_pix_input.column[0]``, 36 of 18,113
       endpoints, 312 at the fast corner; shift removal -0.335 ns (slow), ``rst_n`` to
       ``u_core.u_core_rst_sync.sync``
   * - electrical
     - open
     - slow corner: 2 slew misses at SRAM inputs (``u_tab1`` ``A_DIN[19]`` 0.618 ns, limit
       0.595), 4 capacitance misses up to 336 fF (limit 300) at ``u_correction.cor_data[8]``;
       typical: 1 capacitance miss
   * - clocks
     - open
     - clock-pin slew 224 ps at typical on 17 of 6,011 pins (limit 150), at
       ``u_core.u_ref_port.fill_head[1]``
   * - drc
     - fail
     - 8 ``metal1_filler_Offgrid`` markers: fill squares off the 5 nm drawing grid, which the new
       Metal1 fill placed relative to each fill polygon; the density deck passed
   * - record
     - fail
     - the figures moved from those of flow_2 in ``runs/signoff.csv``; a ``--record`` run on the
       same database wrote the new ones

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - utilization
     - pass, 52.6% of the core
   * - clock_targets
     - fail: core_clk insertion 3.671 ns (limit 3.5), skew 0.887 ns in func and 1.158 ns in shift
       (limit 0.6); pix_clk 1.387 / 0.265 ns and ring_clk 1.912 / 0.307 ns pass
   * - scan_shift_sim
     - pass, 4 chains of 1,498 to 1,499 flops shift through on ``6_final.v``
   * - four_state_sim
     - pass on the RTL and the final netlist
   * - power_figures
     - failed to run in the command: the bench package appeared as a second scope in the SAIF and
       OpenSTA's reader stopped (STA-0169). Run again with ``scripts/saif_window`` keeping only the
       trace's scope (commit a3d050e): full load 20.90 mW, idle 2.49 mW (11.9%), static scene
       10.87 mW (52.0%, limit 50%), worst SRAM idle 2.89%
   * - gated_flops
     - pass, 98.0% of 6,011 flops behind a clock gate

The registers' extracted clock arrivals ran from 3.04 to 3.93 ns (1% at 3.18, median 3.40, 99% at
3.89). The latest registers are the code entries of ``u_ref_port``, several behind delay cells of
their own from the ECO's second balance pass, which aimed them at 3.56 ns. That pass counted each
new cell at its nominal delay on unrouted nets and overshot once they were routed and extracted.

After the run
-------------

The misses above led to four changes, each checked on flow_3's own database rather than in a
second full run.

- **Fill grid.** ``flow/fill.py`` places tiles inside the fill area less one 5 nm grid step and
  snaps them (commit 0c02772). The seal-ringed GDS of flow_3 filled again with it passed
  ``signoff run --only drc`` (all decks, 42 minutes), with only the bond pads' 957 ``Pad.fR``
  markers noted and not counted.
- **Power windows.** ``scripts/saif_window`` keeps only the trace's scope (commit a3d050e);
  ``make power-figures`` then ran on flow_3's database with the figures given above.
- **ECO nets with bus names and hold margin** (commit 9e95c21). The electrical repair looked nets
  up by STA names, which odb stores escaped, so it skipped every bus net; and hold repaired on the
  wire-load estimates of its own new buffers read about 0.05 ns worse once routed. The ECO now
  finds the net from the STA object and repairs hold with 0.1 ns of margin.
- **One balance pass** (commit 3935b08), described in the last paragraph of the section above.

The ECO of commit 3935b08 ran on flow_3's routed database (``6_2_route``) on 6 threads in three
rounds, 58 minutes. At its own extraction it ended with setup +0.432 ns, hold +0.082 ns and 3 pins
over a slew or capacitance limit. ``scripts/clock_report.tcl`` on the resulting database gave:

.. code-block:: text

   core_clk  registers   5680  insertion 3.370  at the pad 0.258  mean 3.257  earliest 3.041  latest 3.627 (late 3.836)  skew 0.586
   ok   core_clk func insertion 3.370 ns (limit 3.5)
   ok   core_clk func register skew 0.586 ns (limit 0.6)
   FAIL core_clk func skew with macros 0.702 ns over 0.6
   core_clk  registers   6011  insertion 3.370  at the pad 0.258  mean 3.242  earliest 2.767  latest 3.627 (late 3.836)  skew 0.861
   FAIL core_clk shift register skew 0.861 ns over 0.6

In shift mode the pixel and ring registers, which take core_clk through the test muxes, stay
early: the ECO balances the functional tree only. ``signoff run --only
slack,electrical,clocks,parasitics,corners`` on the finish step's database of that ECO gave:

.. list-table::
   :header-rows: 1

   * - Item
     - flow_3
     - ECO of commit 3935b08
   * - func and bist setup (slow)
     - +1.075 ns
     - +1.178 ns
   * - func and bist hold (fast)
     - +0.028 ns
     - +0.019 ns
   * - shift hold (slow)
     - -0.627 ns, 36 endpoints
     - -0.628 ns, 35 endpoints
   * - shift removal from ``rst_n``
     - -0.335 ns (slow)
     - -0.190 ns (fast)
   * - slew and capacitance misses (slow)
     - 2 and 4
     - 2 and 1
   * - clock pins over 150 ps (typical)
     - 17, up to 224 ps
     - 8, up to 208 ps

A shift-mode pass of the same ECO was also tried on that database: two more rounds with the shift
SDC, hold repair and delay cells behind ``rst_n`` for removal. ``signoff run --only
slack,electrical,clocks,parasitics,corners`` on the result passed shift hold and removal at every
corner but failed functional and BIST setup at -0.391 ns (slow), ``pix_frame_valid`` to
``u_core.u_pix_input.column[0]``, 16 endpoints: hold repair in shift mode cannot see the
functional setup of the same pixel input paths. It was not adopted. The delay chains behind the
tester input pads, sized in the tree step on estimates, cover 1 to 2 of about 2 ns of need; sizing
them for the whole need, within the pixel inputs' functional setup slack of 1.69 ns (flow_3), is
the next step.
