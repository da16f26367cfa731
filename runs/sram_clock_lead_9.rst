SRAM clock lead of flow_9: why u_band1 and u_ref1 arrive late
==============================================================

In flow_8 and flow_9 (the same routed database) eight SRAM clock pins lead the registers' mean
by 0.07 to 0.23 ns, against the planned 0.2 ns, while ``u_band1`` lags it by 0.366 ns and ``u_ref1``
by 0.116 ns (runs/clock_report_8.txt). The skew with the SRAM clock pins is 0.594 ns against 0.6, set
by ``u_band1``. Hold at their inputs is met, so this is a loss of margin, not a miss. This record
reads the two clock paths driver by driver and names the causes; the fix belongs to the tree script
and has not been run yet.

The paths below were written by scripts/clock_path.tcl on flow_9's ``6_final.odb`` with its
extracted slow-corner SPEF (func mode, arrival of the rising edge at the slow corner midway between
early and late, in ns from the port; place of the driver's output pin in um). ``u_band0`` and
``u_ref0``, which lead as planned, are shown beside them.

::

    u_core.u_band1.u_sram/A_CLK  arrival 3.501
      eco_clock_split_116299                   sg13g2_buf_16            3.500  fanout 2  at (2431, 1435)
      clock_tree_1278                          sg13g2_buf_16            3.234  fanout 3  at (2378, 1688)
      trim_12515164                            sg13g2_dlygate4sd3_1     3.043  fanout 1  at (2377, 1692)
      clock_tree_1276                          sg13g2_buf_16            2.240  fanout 2  at (2417, 1446)
      clock_tree_1315                          sg13g2_buf_16            2.052  fanout 5  at (2371, 1461)
      clock_tree_1322                          sg13g2_buf_16            1.615  fanout 2  at (2436, 1839)
      clock_tree_1327                          sg13g2_buf_16            1.443  fanout 3  at (2853, 2047)
      clock_tree_1329                          sg13g2_buf_16            1.284  fanout 2  at (2904, 1729)
      clock_tree_1309                          sg13g2_buf_16            1.085  fanout 2  at (2136, 1854)
      clock_tree_1330                          sg13g2_buf_16            0.912  fanout 3  at (2042, 1813)
      clock_tree_1331                          sg13g2_buf_16            0.730  fanout 1  at (2034, 2629)
      clock_tree_1332                          sg13g2_buf_16            0.568  fanout 1  at (2034, 3472)
      u_pad_core_clk                           sg13g2_IOPadIn           0.409  fanout 1  at (2029, 3744)
    u_core.u_ref1.u_sram/A_CLK  arrival 3.250
      clock_tree_1272                          sg13g2_buf_8             3.245  fanout 8  at (2467, 1276)
      trim_11615155                            sg13g2_dlygate4sd3_1     3.072  fanout 1  at (2457, 1276)
      trim_27715316                            sg13g2_dlygate4sd1_1     2.454  fanout 1  at (2477, 1276)
      clock_tree_1270                          sg13g2_buf_8             2.227  fanout 2  at (2482, 1279)
      clock_tree_1315                          sg13g2_buf_16            2.052  fanout 5  at (2371, 1461)
      clock_tree_1322                          sg13g2_buf_16            1.615  fanout 2  at (2436, 1839)
      clock_tree_1327                          sg13g2_buf_16            1.443  fanout 3  at (2853, 2047)
      clock_tree_1329                          sg13g2_buf_16            1.284  fanout 2  at (2904, 1729)
      clock_tree_1309                          sg13g2_buf_16            1.085  fanout 2  at (2136, 1854)
      clock_tree_1330                          sg13g2_buf_16            0.912  fanout 3  at (2042, 1813)
      clock_tree_1331                          sg13g2_buf_16            0.730  fanout 1  at (2034, 2629)
      clock_tree_1332                          sg13g2_buf_16            0.568  fanout 1  at (2034, 3472)
      u_pad_core_clk                           sg13g2_IOPadIn           0.409  fanout 1  at (2029, 3744)
    u_core.u_band0.u_sram/A_CLK  arrival 2.908
      clock_tree_1240                          sg13g2_buf_8             2.906  fanout 5  at (1606, 1415)
      clock_tree_1238                          sg13g2_buf_8             2.779  fanout 2  at (1608, 1329)
      trim_15415193                            sg13g2_dlygate4sd1_1     2.647  fanout 1  at (1605, 1325)
      trim_15315192                            sg13g2_dlygate4sd1_1     2.423  fanout 1  at (1603, 1329)
      trim_15215191                            sg13g2_dlygate4sd1_1     2.228  fanout 1  at (1607, 1332)
      clock_tree_1236                          sg13g2_buf_8             2.029  fanout 2  at (1610, 1344)
      clock_tree_1310                          sg13g2_buf_16            1.853  fanout 7  at (1174, 1408)
      clock_tree_1320                          sg13g2_buf_16            1.666  fanout 2  at (1531, 1431)
      clock_tree_1325                          sg13g2_buf_16            1.394  fanout 2  at (1482, 1881)
      clock_tree_1328                          sg13g2_buf_8             1.259  fanout 1  at (1494, 1892)
      clock_tree_1309                          sg13g2_buf_16            1.085  fanout 2  at (2136, 1854)
      clock_tree_1330                          sg13g2_buf_16            0.912  fanout 3  at (2042, 1813)
      clock_tree_1331                          sg13g2_buf_16            0.730  fanout 1  at (2034, 2629)
      clock_tree_1332                          sg13g2_buf_16            0.568  fanout 1  at (2034, 3472)
      u_pad_core_clk                           sg13g2_IOPadIn           0.409  fanout 1  at (2029, 3744)
    u_core.u_ref0.u_sram/A_CLK  arrival 2.948
      clock_tree_1239                          sg13g2_buf_4             2.946  fanout 4  at (1606, 1231)
      clock_tree_1238                          sg13g2_buf_8             2.779  fanout 2  at (1608, 1329)
      trim_15415193                            sg13g2_dlygate4sd1_1     2.647  fanout 1  at (1605, 1325)
      trim_15315192                            sg13g2_dlygate4sd1_1     2.423  fanout 1  at (1603, 1329)
      trim_15215191                            sg13g2_dlygate4sd1_1     2.228  fanout 1  at (1607, 1332)
      clock_tree_1236                          sg13g2_buf_8             2.029  fanout 2  at (1610, 1344)
      clock_tree_1310                          sg13g2_buf_16            1.853  fanout 7  at (1174, 1408)
      clock_tree_1320                          sg13g2_buf_16            1.666  fanout 2  at (1531, 1431)
      clock_tree_1325                          sg13g2_buf_16            1.394  fanout 2  at (1482, 1881)
      clock_tree_1328                          sg13g2_buf_8             1.259  fanout 1  at (1494, 1892)
      clock_tree_1309                          sg13g2_buf_16            1.085  fanout 2  at (2136, 1854)
      clock_tree_1330                          sg13g2_buf_16            0.912  fanout 3  at (2042, 1813)
      clock_tree_1331                          sg13g2_buf_16            0.730  fanout 1  at (2034, 2629)
      clock_tree_1332                          sg13g2_buf_16            0.568  fanout 1  at (2034, 3472)
      u_pad_core_clk                           sg13g2_IOPadIn           0.409  fanout 1  at (2029, 3744)

Causes
------

- ``u_band1``: its leaf driver ``clock_tree_1278`` stands above the macro, at y = 1,688 um, while the
  band SRAM spans y = 1,482 to 1,673 um and has its pins on its lower edge. The leaf net serves sinks
  on both sides of the macro, and since a band SRAM blocks Metal1 to Metal4 and Metal5 runs east to
  west, a wire from above to the lower side has to go round the macro's end. The ECO then found a slow edge on that
  net and split it at the macro. Its feeder is a delay cell (``trim_12515164``, 0.8 ns, put in by the
  tree step when the subtree was early on placement estimates), so the split could not copy the
  driver beside it and gave the far half, with the SRAM clock pin in it, a level of its own
  (``eco_clock_split_116299``, 0.27 ns). The pin thus sits two ``sg13g2_buf_16`` levels below a trim
  that was sized for registers.
- ``u_ref1``: its clock pin has no leaf of its own. It shares ``clock_tree_1272`` (fanout 8) with
  registers, behind two delay cells (0.62 and 0.23 ns) that aim the whole leaf at the registers'
  arrival, so the macro's lead is lost.
- ``u_band0`` and ``u_ref0`` also sit behind a trimmed branch, but their leaf drivers stand in the
  channel between the two macros, on the side of their pins, and they lead the registers' mean by
  0.227 and 0.187 ns.

Fix for the next layout
-----------------------

- The tree step gives every SRAM clock pin a leaf buffer of its own beside the pin, fed from a head
  above any trim that serves registers alone, so that ``macro_lead`` is aimed for the pin alone.
- No leaf net serves sinks on both sides of a macro: the groups at the leaves are parted along the
  macro's edge before they are built.
- The ECO's split of a slow leaf net keeps an SRAM clock pin on the original level, and the own
  clock-targets check fails when an SRAM clock pin is more than 0.1 ns off its planned lead.
