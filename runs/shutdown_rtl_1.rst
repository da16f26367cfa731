Shutdown RTL 1: the clock shutdown's RTL against both benches
=============================================================

The first RTL of the clock shutdown between frames (``clock_sleep`` with the master gate, and the
wake outputs of ``pix_input`` and ``reg_ring``) was run against the release bench, which is
unchanged, and against the second bench ``sleep_tb``, written from the specification by another
author than the RTL's. Sign-off's ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants``
ran in one run of their own (``-j 8``, 8 min 48 s), and the flow through global placement with the
early sign-off run and the floorplan check (the CI flow) in another.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Release bench, twelve runs on the RTL
     - pass, 38.7 s; band latency 12 cycles, band 1,310 cycles, static 90.7% and still 98.0% skipped,
       as in release 1.0
   * - ``sleep_tb``, five runs (wake, ring_asleep, reset_asleep with seeds 3 and 8, test_hold)
     - pass, about 8 s together; each also from all ones, all zeros and four random starts
       (30 of 30)
   * - Coverage, both benches
     - lines 99.8%, branches 99.2%
   * - Mutants, both benches
     - 26 of 30 over all modules, 16 of 20 in control logic (bars 26 and 14)
   * - Synthesis
     - 32,337 logic cells (32,113 in release 1.0), ``u_clock_sleep`` 61 of them with 20 flops and
       two clock gates
   * - Flow through global placement, early sign-off, floorplan check
     - pass; four scan chains of 1,518 to 1,519 flops

Seen to fail
------------

The key checks of ``sleep_tb`` were each seen to fail once, on a temporary bad input of the bench
that was taken out again: a pixel of a swept frame driven one high (the decoded band differs), one
refused frame left out of the expected count (``DROPPED_COUNT`` differs), an answer expected one
high while asleep, and ``test_mode`` left at 0 (``ring_out`` misses 82 of 160 bits shifted on
``core_clk``). Altered copies of the RTL, outside the repository, were failed by the bench as well:
no wake from the FIFO pointers, from the ring request or from the soft reset, the master gate's
test enable tied low, no hold while BIST is pending, and ``out_clk`` taken behind the gate.

Weaknesses
----------

- Three survivors are in ``clock_sleep``: ``awake`` stuck at 1 (survivors 2 and 109) and the wake
  sources left out of the gate's enable (survivor 93). The first two keep the tree running and the
  third delays a wake by one cycle, which the FIFO's margin takes, so none changes any port within
  the specification's pixel rate, and a bench that may not look inside the chip cannot catch them.
  Sign-off's proof that they change no output did not finish in its time, so they count as
  survivors. The other four survivors of this draw are in release 1.0's RTL.
- The 32-cycle idle count and the exact wake cycle are not visible at the ports. The wake sweep
  covers 13 cycles before to 19 cycles after the cycle in which the gate closes on this RTL, which
  was located with probes in a temporary copy, not by the bench.
- The synchronizers' metastability cycle is not modelled in simulation, so the one-cycle margin of
  the wake latency table is not exercised.
- Only an 80 MHz pixel clock is used in ``sleep_tb``. ``KEY_REQUEST`` written while asleep,
  ``TABLE_FILL`` against a frame and scan shift are not in it.
- The clock generation of ``sleep_tb`` repeats 16 lines of the release bench, which is locked.

First clock tree step
---------------------

With the tree script of release 1.0 unchanged, the flow was run once more from the same placement
to the clock tree step (``5_cts.odb``), and scripts/clock_report.tcl read it on placement
estimates (func, slow corner):

::

    core_clk  registers   5765  insertion 4.217  at the pad 0.258  mean 4.147  earliest 3.999  latest 4.474 (late 4.726)  skew 0.476
    FAIL core_clk func insertion 4.217 ns over 3.5
    ok   core_clk func register skew 0.476 ns (limit 0.6)
    ok   core_clk func skew with macros 0.529 ns (limit 0.6)
    out_clk   pad input 1.919  output registers 4.016 to 4.240, 2.097 after the pad

The script takes the master gate for one more clock gate (191 gates and muxes in three heights) and
builds its output net as a gated subtree from the registers up, so the trunk, the deep root gates
and the sites of section Clock distribution of the plan are not built below it, and the insertion
is 0.7 ns over the limit. On the pad net, which now holds the always-on flops, the ``out_clk`` pad and the master gate, it
built six sites and single loads. The tree script therefore has to take the master gate's output as the root of
the trunk construction, as the plan says, before any routed run.

What did not run: gatesim, equivalence and everything after the clock tree step. The layout has not
been built with the shutdown.
