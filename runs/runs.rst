Runs
====

Every run that decided something has a record beside this table. Timing is at the slow corner
(1.08 V, 125 C) in func mode unless the record says otherwise. Hold before the clock tree is read
with ideal clocks and is not a closure figure. Overflow and DRC count are given only for runs that
reached global or detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC count
     - Cell area (um2)
   * - synthesis_count
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 674,000
   * - floorplan_1
     - global placement
     - 
     - 
     - 
     - 
     - 
     - 
   * - place_1
     - detailed placement
     - -0.501
     - -40.6
     - -0.61
     - 
     - 
     - 874,191
   * - place_2
     - detailed placement
     - +1.015
     - 0
     - -0.604
     - 
     - 
     - 878,623
   * - cts_route_1
     - ECO on the routed database, GDS with seal ring and fill
     - -0.062
     - -0.06
     - -0.194 (fast corner)
     - 0
     - 0 router violations; kit DRC not run
     - 
   * - power_split_1
     - power estimate on place_2
     - 
     - 
     - 
     - 
     - 
     - 
   * - signoff_trial_1
     - full sign-off run on the routed snapshot of cts_route_1
     - -0.062
     - -0.06
     - -0.194 (fast corner)
     - 0
     - deck not finished
     - 
   * - power_split_2
     - power estimates at the clock tree on three revisions
     -
     -
     -
     -
     -
     -
   * - flow_2
     - full flow to a filled GDS with seal ring, full sign-off and own checks (RTL freeze)
     - met (func, bist, every corner, extracted)
     - 0
     - -1.193 (shift, slow); func and bist met
     - 0
     - 0 router violations; kit DRC see record
     - 
   * - flow_3
     - ``make signoff`` from a fresh clone: filled GDS with seal ring, full sign-off, own checks
     - +1.075 (func and bist, extracted)
     - 0
     - -0.627 (shift, slow); func and bist +0.028
     - 0
     - 0 router violations; 8 fill squares off grid (fixed after the run, see record)
     - 701,309
   * - flow_4
     - ``make signoff`` from a fresh clone of 8f59d7e (release attempt): filled GDS with seal ring, views, full sign-off, own checks
     - -0.313 (func and bist, one endpoint, extracted)
     - -0.313
     - -0.617 (shift removal, slow); func and bist +0.032
     - 0
     - 0 router violations; kit DRC clean, also with its extra rules
     - 741,320
   * - eco_trials_5
     - the ECO alone on routed databases (flow_4's and this placement's), three trials before flow_5; see runs/flow_5.rst
     - +0.288 to +0.325 (func, extracted)
     -
     - -0.017 (shift, fast, three register paths) in the last trial
     -
     -
     -
   * - flow_5
     - ``make signoff`` from a fresh clone of a000217 (release attempt): filled GDS with seal ring, views, full sign-off, own checks
     - +0.536 (func and bist, extracted)
     - 0
     - +0.028 (func, fast); shift +0.042 (fast)
     - 0
     - 0 router violations; kit DRC clean
     - 742,355
   * - flow_6
     - ``make signoff`` from a fresh clone of e91f6e7 (release attempt): filled GDS with seal ring, views, full sign-off, own checks
     - +0.498 (func and bist, extracted)
     - 0
     - +0.029 (func, fast); shift +0.065 (fast)
     - 0
     - 0 router violations; kit DRC clean
     - 744,599
   * - flow_7
     - ``make signoff`` from a fresh clone of 0489b6b (release attempt): filled GDS with seal ring, views, full sign-off, own checks, all own checks met
     - +0.488 (func and bist, extracted)
     - 0
     - +0.029 (func, fast); shift +0.062 (fast)
     - 0
     - 0 router violations; kit DRC clean
     - 743,699
   * - power_split_7
     - power split by unit and clock subtree on flow_7's final database, against flow_5
     -
     -
     -
     -
     -
     -
   * - flow_8
     - ``make signoff`` from a fresh clone of 089546a (release 1.0): filled GDS with seal ring, views, full sign-off, rtl check alone, own checks; flow_7's design byte for byte to the routed database
     - +0.488 (func and bist, extracted)
     - 0
     - +0.029 (func, fast); shift +0.062 (fast)
     - 0
     - 0 router violations; kit DRC clean, also with its extra rules (run of its own)
     - 743,699
   * - flow_9
     - ``make signoff`` from a fresh clone of 053d41b (release 1.0's design, rtl row and rtl check alone taken out) with the machine to itself: flow_8's figures; SIGNOFF FAIL with the rtl check its only failure, and that check passes run on its own
     - +0.488 (func and bist, extracted)
     - 0
     - +0.029 (func, fast); shift +0.062 (fast)
     - 0
     - 0 router violations; kit DRC clean
     - 743,699
   * - sram_clock_lead_9
     - clock paths of ``u_band1`` and ``u_ref1`` on flow_9's final database (scripts/clock_path.tcl): causes of their late SRAM clock
     -
     -
     -
     -
     -
     -
   * - shutdown_rtl_1
     - clock shutdown RTL: release bench and ``sleep_tb`` pass, coverage and mutants with both, flow through global placement; clock tree step with the unchanged tree script: insertion 4.217 ns over 3.5
     -
     -
     -
     -
     -
     -
   * - shutdown_tree_2
     - clock tree step and global route with the shutdown's tree script (trials A to C); estimated standard-cell power at the tree step 17.80/8.01/7.17/0.29 mW (full, static, still, idle) against 18.10/8.21/7.37/1.89 mW for release 1.0's tree step
     - +0.02 (global route, trial B)
     - 0.00
     - +0.05
     - 0
     - 
     - 
   * - shutdown_flow_1
     - development run to GDS and views with the shutdown (not a release run); power 19.60/9.31/8.47/0.39 mW; shift hold -0.752 ns at ``pix_frame_valid``, insertion 3.490 ns, two SRAM leads and two slews missed
     - +0.312 (ECO, extracted)
     - 
     - +0.056 (func); -0.752 (shift)
     - 0
     - 0 router violations
     - 
   * - shutdown_flow_2
     - development ``make signoff`` of commit 882f287 (not a release run): 28 sign-off checks passed, record failed, rtl open; power 19.70/9.41/8.57/0.39 mW; clock targets missed (insertion 3.561 ns, skew 0.636 ns, four SRAM leads); ECO trials from its routed database
     - +0.331 (sign-off)
     - 
     - +0.051 (func); +0.051 (shift, ECO)
     - 0
     - 0 router violations, DRC clean
     - 738,410
   * - rtl_check_shutdown
     - sign-off's rtl check in partial runs on shutdown_flow_1's database: passed alone, with the logic group, under load, and with the function and logic groups (1,469 s)
     -
     -
     -
     -
     -
     -
   * - shutdown_flow_3
     - development build of commit e715f57 from the RTL to GDS and views, then the sign-off command with ``--record`` (not a release run): SIGNOFF OPEN, 28 checks passed, rtl open under its ``tool:`` row, ``make rtl-alone`` passed; every clock target met; power 19.64/9.36/8.47/0.37 mW; release 1.0 rebuilt beside it and read with eight digits: 20.12/9.55/8.63/2.75 mW
     - +0.241 (sign-off)
     - 
     - +0.091 (func); +0.048 (coded output); +0.062 (shift)
     - 0
     - 0 router violations, DRC clean
     - 736,581
   * - repair_flow_1
     - development build of commit 290c7cf (the four design repairs) from the RTL to GDS and views, then the sign-off command with ``--record`` (not a release run): SIGNOFF OPEN, 28 checks passed, rtl open under its ``tool:`` row, ``make rtl-alone`` passed; every own check passed, soft-reset timing included; power 19.84/9.44/8.54/0.37 mW
     - +0.335 (sign-off)
     - 
     - +0.227 (func, slow); +0.034 (coded output); +0.059 (shift)
     - 0
     - 0 router violations, DRC clean
     - 739,152
   * - repair_flow_2
     - development build of the RTL of commit 98d11ed (``A_BIST_EN`` guard at ``rst_n``) with the flow of commit 404c537, from the RTL to GDS and views, then the sign-off command with ``--record`` (not a release run): SIGNOFF PASS, 29 checks passed, rtl passed inside the full run; own checks passed but ``clock_targets`` (``u_ref0``'s SRAM clock lead 0.089 ns against the plan's 0.20 ns within 0.1 ns); the first final database had missed clock targets and soft-reset timing, and the ECO stage was mended and run again; power 19.71/9.39/8.50/0.37 mW
     - +0.226 (sign-off)
     - 
     - +0.252 (func, slow); +0.040 (coded output); +0.066 (shift)
     - 0
     - 0 router violations, DRC clean
     - 745,241
