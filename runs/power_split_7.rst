Power split 7: flow_7 against flow_5
====================================

Written from the output of scripts/power_split.tcl (``make power-split``) on the final database
of run flow_7 (commit 0489b6b, ``6_final.odb`` with its typical SPEF), with the SAIF windows that
``make power-figures`` wrote in that run from the bench's workload, static (90.7% of tiles
skipped), still (98.0% skipped) and idle runs. Typical corner, standard cells only, in mW. The
flow_5 columns are from runs/power_split_5.rst (same script, flow_5's final database). The full
split by register group is in ``build/checks/power/split.tsv`` after a run.

.. list-table:: By unit, mW, typical corner
   :header-rows: 1

   * - Unit
     - Cells flow_7
     - Workload flow_5
     - Workload flow_7
     - Static flow_5
     - Static flow_7
     - Still flow_5
     - Still flow_7
     - Idle flow_5
     - Idle flow_7
   * - Register ring, resets and clock multiplexers
     - 1,656
     - 0.09
     - 0.09
     - 0.09
     - 0.09
     - 0.09
     - 0.09
     - 0.07
     - 0.07
   * - SRAM wrappers and BIST
     - 6,715
     - 1.14
     - 1.15
     - 0.60
     - 0.61
     - 0.54
     - 0.55
     - 0.19
     - 0.19
   * - Tile cost
     - 12,548
     - 5.08
     - 5.08
     - 0.61
     - 0.61
     - 0.28
     - 0.28
     - 0.02
     - 0.02
   * - Reference port
     - 2,743
     - 1.30
     - 1.30
     - 0.57
     - 0.57
     - 0.50
     - 0.50
     - 0.06
     - 0.06
   * - Tile coder
     - 4,952
     - 2.54
     - 2.53
     - 0.33
     - 0.33
     - 0.15
     - 0.15
     - 0.01
     - 0.01
   * - Correction
     - 6,675
     - 2.08
     - 2.07
     - 2.09
     - 2.08
     - 2.07
     - 2.07
     - 0.01
     - 0.01
   * - Buffers on nets between units
     - 812
     - 0.01
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - Pixel input and FIFO
     - 753
     - 0.61
     - 0.61
     - 0.62
     - 0.62
     - 0.61
     - 0.62
     - 0.09
     - 0.09
   * - Band buffer fill, skip flags and decisions
     - 3,011
     - 1.05
     - 1.05
     - 0.81
     - 0.81
     - 0.78
     - 0.78
     - 0.08
     - 0.08
   * - Bit packer and output port
     - 1,252
     - 0.65
     - 0.65
     - 0.11
     - 0.11
     - 0.05
     - 0.05
     - 0.01
     - 0.01
   * - Clock tree (buffers, delay cells, buffers on clock nets)
     - 1,728
     - 5.63
     - 5.56
     - 3.76
     - 3.71
     - 3.60
     - 3.55
     - 2.21
     - 2.20

.. list-table:: Clock tree of flow_7 by subtree, mW, typical corner
   :header-rows: 1

   * - Subtree
     - Cells
     - Workload
     - Static
     - Still
     - Idle
   * - Root tree (pad to the clock gates and ungated sinks)
     - 249
     - 2.13
     - 2.13
     - 2.13
     - 2.13
   * - Below the gates of the tile coder
     - 221
     - 0.82
     - 0.11
     - 0.05
     - 0.00
   * - Below the gates of the tile cost
     - 284
     - 0.81
     - 0.11
     - 0.05
     - 0.00
   * - Below the gates of the correction
     - 188
     - 0.65
     - 0.65
     - 0.65
     - 0.00
   * - Below the gates of the band buffer fill, skip flags and decisions
     - 222
     - 0.41
     - 0.33
     - 0.32
     - 0.00
   * - Below the gates of the reference port
     - 187
     - 0.22
     - 0.10
     - 0.09
     - 0.00
   * - Below the gates of the bit packer and output port
     - 32
     - 0.20
     - 0.03
     - 0.01
     - 0.00
   * - Below the gates of the SRAM wrappers and BIST
     - 199
     - 0.15
     - 0.08
     - 0.08
     - 0.00
   * - Below the gates of the pixel input and FIFO
     - 36
     - 0.10
     - 0.10
     - 0.10
     - 0.00
   * - Below the gates of the register ring, resets and clock multiplexers
     - 110
     - 0.07
     - 0.07
     - 0.07
     - 0.07

The units add up to 20.12 mW at full load, 9.55 mW in the static scene, 8.63 mW in the still
scene and 2.75 mW idle; ``make power-figures`` reports 20.10, 9.51, 8.67 and 2.69 mW for the same
runs, and this record does not explain the difference. Against flow_5 the units move by at most
0.07 mW: the clock tree's ECO of flow_6 and flow_7 (balance cells, two delay cells out of late
branches) took 0.07 mW off its full-load figure and 0.05 mW off the static one.

What the split shows and what was not changed: the root tree (249 cells, pad to the clock gates)
takes 2.13 mW in every run, idle included, which is 79% of the idle figure and 22% of the static
one; the correction's gated subtree runs in the static scene as at full load, since the
correction works on every pixel whether its tile is coded or skipped. The split was run once on
this database; no design change came from it.
