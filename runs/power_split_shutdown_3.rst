Power split of shutdown_flow_3 against flow_7
=============================================

Written from the output of scripts/power_split.tcl (``make power-split``) on the final database
of development run shutdown_flow_3 (runs/shutdown_flow_3.rst; ``6_final.odb`` with its typical
SPEF), with the SAIF windows that ``make power-figures`` wrote in that run from the release bench's
workload, static (90.7% of tiles skipped), still (98.0% skipped) and idle runs. Typical corner,
standard cells only, in mW. The flow_7 columns are those of runs/power_split_7.rst (same script,
release 1.0's design), given there to 0.01 mW; this run's are given to 0.001 mW, since most idle
figures are below 0.01 mW. The full split by register group is in ``build/checks/power/split.tsv``
after a run.

.. list-table:: By unit, mW, typical corner
   :header-rows: 1

   * - Unit
     - Cells flow_7 / shutdown_flow_3
     - Workload flow_7 / shutdown_flow_3
     - Static
     - Still
     - Idle
   * - Register ring, resets and clock multiplexers
     - 1,656 / 1,661
     - 0.09 / 0.086
     - 0.09 / 0.084
     - 0.09 / 0.084
     - 0.07 / 0.020
   * - SRAM wrappers and BIST
     - 6,715 / 6,464
     - 1.15 / 1.097
     - 0.61 / 0.585
     - 0.55 / 0.532
     - 0.19 / 0.002
   * - Tile cost
     - 12,548 / 12,543
     - 5.08 / 5.083
     - 0.61 / 0.612
     - 0.28 / 0.271
     - 0.02 / 0.002
   * - Reference port
     - 2,743 / 2,743
     - 1.30 / 1.290
     - 0.57 / 0.571
     - 0.50 / 0.502
     - 0.06 / 0.001
   * - Tile coder
     - 4,952 / 5,049
     - 2.53 / 2.527
     - 0.33 / 0.323
     - 0.15 / 0.142
     - 0.01 / 0.001
   * - Correction
     - 6,675 / 6,667
     - 2.07 / 2.016
     - 2.08 / 2.030
     - 2.07 / 2.016
     - 0.01 / 0.001
   * - Buffers on nets between units
     - 812 / 771
     - 0.01 / 0.015
     - 0.00 / 0.010
     - 0.00 / 0.009
     - 0.00 / 0.000
   * - Clock shutdown control (new)
     - \- / 117
     - \- / 0.151
     - \- / 0.141
     - \- / 0.140
     - \- / 0.067
   * - Pixel input and FIFO
     - 753 / 900
     - 0.61 / 0.658
     - 0.62 / 0.668
     - 0.62 / 0.658
     - 0.09 / 0.043
   * - Band buffer fill, skip flags and decisions
     - 3,011 / 2,998
     - 1.05 / 1.152
     - 0.81 / 0.887
     - 0.78 / 0.856
     - 0.08 / 0.001
   * - Bit packer and output port
     - 1,252 / 1,252
     - 0.65 / 0.652
     - 0.11 / 0.112
     - 0.05 / 0.055
     - 0.01 / 0.000
   * - Clock tree (buffers, delay cells, buffers on clock nets)
     - 1,728 / 1,722
     - 5.56 / 4.919
     - 3.71 / 3.338
     - 3.55 / 3.203
     - 2.20 / 0.228
   * - Sum of the units
     -
     - 20.12 / 19.644
     - 9.55 / 9.359
     - 8.63 / 8.467
     - 2.75 / 0.365

.. list-table:: Clock tree by subtree, mW, typical corner
   :header-rows: 1

   * - Subtree
     - Cells flow_7 / shutdown_flow_3
     - Workload flow_7 / shutdown_flow_3
     - Static
     - Still
     - Idle
   * - Root tree (flow_7: pad to the clock gates and ungated sinks, no gate above it)
     - 249 / \-
     - 2.13 / \-
     - 2.13 / \-
     - 2.13 / \-
     - 2.13 / \-
   * - Root tree below the master gate (to the clock gates, ungated sinks and SRAM clocks)
     - \- / 268
     - \- / 1.767
     - \- / 1.767
     - \- / 1.767
     - \- / 0.000
   * - Root tree above the master gate, ``out_clk`` branch
     - \- / 8
     - \- / 0.122
     - \- / 0.122
     - \- / 0.122
     - \- / 0.122
   * - Root tree above the master gate, always-on branch
     - \- / 11
     - \- / 0.055
     - \- / 0.055
     - \- / 0.055
     - \- / 0.055
   * - Below the gates of the tile coder
     - 221 / 198
     - 0.82 / 0.712
     - 0.11 / 0.097
     - 0.05 / 0.046
     - 0.00 / 0.000
   * - Below the gates of the tile cost
     - 284 / 282
     - 0.81 / 0.700
     - 0.11 / 0.093
     - 0.05 / 0.043
     - 0.00 / 0.000
   * - Below the gates of the correction
     - 188 / 167
     - 0.65 / 0.587
     - 0.65 / 0.587
     - 0.65 / 0.587
     - 0.00 / 0.000
   * - Below the gates of the band buffer fill, skip flags and decisions
     - 222 / 240
     - 0.41 / 0.307
     - 0.33 / 0.252
     - 0.32 / 0.247
     - 0.00 / 0.000
   * - Below the gates of the reference port
     - 187 / 182
     - 0.22 / 0.198
     - 0.10 / 0.090
     - 0.09 / 0.081
     - 0.00 / 0.000
   * - Below the gates of the bit packer and output port
     - 32 / 30
     - 0.20 / 0.155
     - 0.03 / 0.025
     - 0.01 / 0.011
     - 0.00 / 0.000
   * - Below the gates of the SRAM wrappers and BIST
     - 199 / 188
     - 0.15 / 0.147
     - 0.08 / 0.081
     - 0.08 / 0.075
     - 0.00 / 0.000
   * - Below the gates of the pixel input and FIFO
     - 36 / 38
     - 0.10 / 0.109
     - 0.10 / 0.109
     - 0.10 / 0.109
     - 0.00 / 0.000
   * - Below the gates of the top level
     - \- / 3
     - \- / 0.010
     - \- / 0.010
     - \- / 0.010
     - \- / 0.000
   * - Below the gates of the register ring, resets and clock multiplexers (``ring_clk``)
     - 110 / 107
     - 0.07 / 0.050
     - 0.07 / 0.050
     - 0.07 / 0.050
     - 0.07 / 0.050

What the split shows. The root tree that took 2.13 mW in every flow_7 run now sits below the master
gate and takes 1.767 mW while a frame is coded and nothing idle. What still runs idle is what the
plan keeps running: the ``out_clk`` branch ahead of the master gate (0.122 mW), the always-on
branch and the shutdown control's own registers (0.055 and 0.067 mW), the ``ring_clk`` tree and the
register ring (0.050 and 0.020 mW) and the pixel input on ``pix_clk`` (0.043 mW), 0.357 of the
0.365 mW idle. The SRAM wrappers' idle share fell from 0.19 to 0.002 mW, since their clock pins now
hang below the master gate. At full load the clock tree is 0.64 mW lower than in flow_7; the
shutdown control and the larger pixel input add 0.20 mW.

The sums of the units equal the figures of scripts/power_figures of the same run (19.64, 9.36,
8.47 and 0.37 mW) to their last digit, since that script now reads its reports with eight digits.
flow_7's units added up to 20.12, 9.55, 8.63 and 2.75 mW where its figures were 20.10, 9.51, 8.67
and 2.69 mW; the difference, which runs/power_split_7.rst left unexplained, is the three-digit
rounding of the groups of the report that the figures were then read from: release 1.0 rebuilt
from its commit and measured with eight digits (runs/shutdown_flow_3.rst) gives 20.12, 9.55,
8.63 and 2.75 mW, flow_7's sums of the units.

The split was run once on this database; no design change came from it.
