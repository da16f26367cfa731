The sign-off command's rtl check beside other checks (shutdown_flow_1's database)
================================================================================

Four partial runs of the sign-off command (signoff 1.6d) on the final database and netlist of the
development run shutdown_flow_1 (checkout at commit c30f6c0, the RTL of release 1.1's design),
each with its own ``--out``, while the development build of shutdown_flow_2 ran beside them at
eight threads. They ask which company inside one run makes the rtl check fail, as it did inside
every full run from flow_5 to flow_9 and in shutdown_flow_1.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks in the run, cores
     - Machine beside it
     - rtl check
   * - 1
     - ``--only rtl``, ``-j 8``
     - the development build at synthesis (load about 2.4)
     - pass, 154 s; one proof at ABC's conflict limit of 3,000
   * - 2
     - ``--only logic`` (size, equiv, rtl, structure, crossings), ``-j 8``
     - the development build at placement
     - pass, 135 s
   * - 3
     - ``--only rtl``, ``-j 8``
     - the development build and ten busy loops (load about 9)
     - pass, 170 s; one proof at a conflict limit of 3,000
   * - 4
     - ``--only function,logic`` (bench, coverage, mutants, gatesim and the logic group), ``-j 6``
     - the development build at global and detailed route (load 11 to 14)
     - pass, 1,469 s; its first proof came 9 minutes after reading both designs and ran at a
       conflict limit of 100; no second, optimised reading of the designs followed

In the failing full runs the first proof came 47 minutes after reading (flow_9: 02:35 to 03:22),
and the check then read both designs a second time in an optimised form, after which 66 RTL
registers of ``u_correction.read_pipe`` and 7 netlist registers of ``u_tile_coder`` had no partner
and 550 registers failed. Run 4 shows that the function group's checks in the same run slow the rtl
check about tenfold and move it to the low conflict limit, and run 3 that a machine load of about
nine alone did not. A full run adds the layout, timing and deck groups, and there the check then takes the
second reading. This is inside the command; the configuration has no setting for it (patience = 10
did not change flow_8's result). The pending row ``fsc_chip:rtl:registers`` therefore stays, with
``make rtl-alone`` standing in, and the release run of record is still made with the machine to
itself. The crossings check failed in runs 2 and 4 on ``write_pointer[3]``, since that checkout
predates the crossing entry of commit 695ab24.

Logs: ``build/signoff/rtl_try1`` to ``rtl_try4`` of that checkout (not committed).
