Power split 5: flow_5 against flow_4
====================================

Written from the output of scripts/power_split.tcl (``make power-split``) on the final database
of run flow_5 (commit a000217, ``6_final.odb`` with its typical SPEF), with the SAIF windows that
``make power-figures`` wrote in that run from the bench's workload, static (90.7% of tiles
skipped), still (98.0% skipped) and idle runs. Typical corner, standard cells only, in mW. The
flow_4 columns are from the same script on flow_4's final database (runs/power_split_4.rst). The
units are those of that record; the full split by clock subtree and register group is in
``build/checks/power/split.tsv`` after a run.

.. list-table:: By unit, mW, typical corner
   :header-rows: 1

   * - Unit
     - Cells
     - Workload flow_4
     - Workload flow_5
     - Static flow_4
     - Static flow_5
     - Still flow_5
     - Idle flow_4
     - Idle flow_5
   * - Register ring, resets and clock multiplexers
     - 1,708
     - 0.09
     - 0.09
     - 0.09
     - 0.09
     - 0.09
     - 0.07
     - 0.07
   * - SRAM wrappers and BIST
     - 6,681
     - 1.13
     - 1.14
     - 0.60
     - 0.60
     - 0.54
     - 0.19
     - 0.19
   * - Tile cost
     - 12,548
     - 5.07
     - 5.08
     - 0.61
     - 0.61
     - 0.28
     - 0.02
     - 0.02
   * - Reference port
     - 2,752
     - 1.30
     - 1.30
     - 0.57
     - 0.57
     - 0.50
     - 0.06
     - 0.06
   * - Tile coder
     - 4,942
     - 2.54
     - 2.54
     - 0.33
     - 0.33
     - 0.15
     - 0.01
     - 0.01
   * - Correction
     - 6,615
     - 2.06
     - 2.08
     - 2.08
     - 2.09
     - 2.07
     - 0.01
     - 0.01
   * - Buffers on nets between units
     - 820
     - 0.01
     - 0.01
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.00
   * - Pixel input and FIFO
     - 746
     - 0.60
     - 0.61
     - 0.61
     - 0.62
     - 0.61
     - 0.09
     - 0.09
   * - Band buffer fill, skip flags and decisions
     - 3,004
     - 1.07
     - 1.05
     - 0.81
     - 0.81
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
     - 0.01
     - 0.01
   * - Clock tree (buffers, delay cells, buffers on clock nets)
     - 1,693
     - 5.53
     - 5.63
     - 3.71
     - 3.76
     - 3.60
     - 2.18
     - 2.21

The units add up to 20.18 mW at full load, 9.59 mW in the static scene, 8.67 mW in the still
scene and 2.76 mW idle; ``make power-figures`` reports 20.10, 9.51, 8.67 and 2.69 mW for the
same runs, and this record does not explain the difference. Against flow_4, the ECO of flow_5
added 398, 67 and 19 hold buffers, 240 delay cells for shift-mode hold and six split clock nets,
and the static ratio of the power figures moved from 47.5% to 47.3%.
