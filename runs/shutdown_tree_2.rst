Clock tree with the shutdown: tree step, power estimates and global route
=========================================================================

The tree script of release 1.0 took the master gate for one more clock gate and gave an insertion
of 4.217 ns (runs/shutdown_rtl_1.rst). This record follows the tree script's change from the
placement to global routing, on the RTL of commit 24db43a, in one development build that was
taken forward stage by stage (not a clean run). Commit c30f6c0 holds the script of trials A and
B below; trial C is the change committed with this record.

What changed
------------

- flow/place.tcl moves the master gate, found by query (the clock gate on the ``core_clk`` pad net
  whose tree reaches the SRAM clock pins), to the core edge under the ``core_clk`` pad at
  (2029.0, 3469.6), and the 22 always-on cells below it (16 registers and a gate on the pad net,
  the five registers behind that gate, the driver of the master gate's enable).
- flow/cts.tcl and flow/clock_balance.tcl: the master gate's output is the root of the trunk, deep
  root gates, sites and gated subtrees; no trim goes behind the master gate; each SRAM gets a leaf
  buffer of its own in front of its two clock pins, aimed by a fine step ahead of that leaf; the
  always-on branch (one ``sg13g2_buf_8`` and a delay chain) and the ``out_clk`` branch (a chain of
  ``sg13g2_buf_16`` from the trunk head to the east pad, delayed so the pad input is 1.3 ns ahead
  of the earliest output register); one batch of smaller tree buffers before the trim.
- flow/eco.tcl aims the SRAM pins in every round and leaves an SRAM's pins on their level when it
  splits a slow clock net.
- scripts/clock_report.tcl fails an SRAM clock pin more than 0.1 ns off its planned lead. On
  flow_9's final database (the database of release 1.0) it fails, as it should:

  ::

      FAIL core_clk func SRAM clock leads off the planned 0.20 ns by more than 0.1 ns: u_core.u_tab2.u_sram/A_CLK 0.081, u_core.u_tab3.u_sram/A_CLK 0.068, u_core.u_ref1.u_sram/A_CLK -0.116, u_core.u_band1.u_sram/A_CLK -0.366

- scripts/power_split.tcl parts the root tree at the master gate into the tree below it, the
  always-on branch and the ``out_clk`` branch.

Trials at the clock tree step
-----------------------------

Each trial was judged at the tree step with scripts/clock_report.tcl on placement estimates (func,
slow corner, ns from the port) and, for A and B, with ``scripts/power_figures`` on the tree step's
database (the bench's workload, static, still and idle runs on that netlist, typical corner,
placement parasitics, standard cells only). The same power script on flow_9's tree-step database
gives the reference, so both columns are estimates of the same kind; the final figures come from
the routed and extracted database.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Insertion
     - Register skew
     - Skew with SRAM pins
     - SRAM leads (planned 0.20)
     - Delay cells
   * - flow_9 (release 1.0's tree, final database)
     - 
     - 3.140 (3.244 to an SRAM pin)
     - 0.449
     - 0.594
     - -0.366 to 0.227
     - 
   * - A
     - master gate at the trunk head, own SRAM leaves, always-on and ``out_clk`` branches; always-on cells moved after scan stitching
     - 3.178
     - 0.360
     - 0.418
     - 0.138 to 0.231
     - 315
   * - B
     - A, with the always-on cells moved before scan stitching and one batch of smaller tree buffers (650 a size down, 5 back)
     - 3.270
     - 0.349
     - 0.452
     - 0.101 to 0.258
     - 345
   * - C
     - B, with the SRAM leaves left to the fine aim (not the trim) and aimed 0.04 ns early
     - 3.271
     - 0.350
     - 0.486
     - 0.141 to 0.291
     - 324

.. list-table:: Standard-cell power at the tree step, typical corner, mW (estimates)
   :header-rows: 1

   * - Database
     - Full load
     - Static scene
     - Still scene
     - Idle
   * - flow_9's tree step (release 1.0's tree)
     - 18.10
     - 8.21
     - 7.37
     - 1.89
   * - Trial A
     - 18.40
     - 8.51
     - 7.67
     - 0.29
   * - Trial B
     - 17.80
     - 8.01
     - 7.17
     - 0.29

Trial A stops the tree between frames (idle 1.89 to 0.29 mW) but adds 0.30 mW to each busy run,
twice the plan's estimate. The split of trial A against flow_9's tree step by the same script: the
wake and sleep control, a unit that release 1.0 does not have, takes 0.17 mW at full load (its 20
registers, its logic and the buffers on its wake nets); the clock tree takes 0.10 mW more (the
always-on branch 0.06 mW and the ``out_clk`` branch 0.07 mW, the root tree below the master gate
1.30 mW against 1.36 mW for the whole root tree of release 1.0, whose 216 cells include 22
``sg13g2_buf_16`` at 0.37 mW, and the gated subtrees 0.03 mW more); the other units 0.03 mW more
together.

In trial A the always-on cells were moved after the scan chains had been stitched by location, so
their scan nets ran about 1 mm to their old neighbours, and the repair gave them buffers and
``sg13g2_sdfrbpq_2`` flops; trial B moves them first. That changed little (the control's unit
went from 0.174 to 0.173 mW at full load). The smaller buffers did the rest: the builder sizes a
buffer by the span that it drives, and one batch that takes every tree buffer with a load edge
within 0.07 ns a size down, and back where the edge then exceeds 0.12 ns, cut the clock tree from
3.77 to 3.18 mW at full load. A first attempt on trial A's database, which swapped each buffer
down as far as its edge allowed and read the edges after each swap without estimating the nets
again, judged on stale figures (the latest register read 2.93 ns, and 6.41 ns once estimated
again), so the batch estimates the nets again before it judges. A second batch on the same
database put 0.08 ns more on the latest register and left 20 load edges over 0.12 ns, so there is
one batch.

.. list-table:: Split of trial B by unit and clock subtree, mW, typical corner (estimates at the tree step)
   :header-rows: 1

   * - Group
     - Cells
     - Full load
     - Static
     - Still
     - Idle
   * - Clock tree (buffers, delay cells, buffers on clock nets)
     - 1,692
     - 3.18
     - 2.14
     - 2.05
     - 0.16
   * - of which: root tree below the master gate
     - 252
     - 1.09
     - 1.09
     - 1.09
     - 0.00
   * - of which: always-on branch
     - 13
     - 0.05
     - 0.05
     - 0.05
     - 0.05
   * - of which: ``out_clk`` branch
     - 6
     - 0.07
     - 0.07
     - 0.07
     - 0.07
   * - Clock shutdown control (``u_clock_sleep``)
     - 109
     - 0.17
     - 0.15
     - 0.15
     - 0.07
   * - Pixel input and FIFO
     - 718
     - 0.65
     - 0.66
     - 0.65
     - 0.04
   * - Register ring, resets and clock multiplexers
     - 1,554
     - 0.08
     - 0.08
     - 0.08
     - 0.02
   * - of the clock tree: below the gates of the register ring
     - 107
     - 0.04
     - 0.04
     - 0.04
     - 0.04

Trial C keeps every SRAM pin within 0.1 ns of its lead at the tree step, as B does, with the
latest pin 0.04 ns earlier (``u_band1`` at 0.141 ns of lead, against ``u_ref0`` at 0.101 ns in B)
and the earliest at 0.291 ns (``u_tab0``), which the ECO's aim on extracted parasitics can still
delay; only delay can be added after the tree step. It used 21 delay cells fewer than B. Its power
was not estimated.

In the idle run of trial B, what still switches is the ``out_clk`` branch (0.07 mW), the
always-on branch and control (0.12 mW), the ring's clock subtree (0.04 mW) and the pixel input
(0.04 mW). The bench passed all five runs (workload, idle, static, still, BIST) on the netlists of
trials A and B.

Global route of trial B
-----------------------

No overflow on any layer (Metal2 12.3%, Metal3 11.5%, Metal4 3.2%, Metal5 4.6%). Setup at the slow
corner on global-route parasitics read -0.77 ns before repair and +0.02 ns after it, hold +0.05 ns
(flow_9: -0.71 and +0.16 ns). Trial A read -1.82 ns before repair, at the pixel FIFO's entry
registers, and +0.07 ns after it.

What did not run here: the routed figures of trial B are in runs/shutdown_flow_1.rst; trial C was
taken to the tree step only. No figure of this record is a sign-off figure.
