Power split 2: tile costs for coded tiles only
==============================================

power_split_1 put the static scene at 69.5% of full load without a clock tree, because the band
buffer computed every predictor's block sums and tile costs for all 20 tile columns as the band
filled, whether the tile ended skipped or not. We moved the cost work behind the skip decision.
The fill now writes each pixel's difference to the band SRAM, and the tile cost unit
(``u_band_buffer.u_tile_cost``) reads a tile back once its last pixel has set the skip flag, only
for coded tiles, with one set of adders in tile order (doc/plan.rst, Fill side).

Each row below is ``scripts/power_figures`` on a clock-tree database (``5_cts``) with parasitics
estimated from placement, typical corner, SAIF from the bench's workload, idle and static runs on
that database's netlist. They are estimates, and the sign-off figures come from the final database
(run flow_2).

.. list-table::
   :header-rows: 1

   * - Database
     - Full load
     - Idle
     - Static scene
   * - RTL of commit 5deab1a, tree of that commit
     - 24.44 mW
     - 2.09 mW, 8.5%
     - 17.67 mW, 72.3%
   * - Tile cost unit, first version, tree with ``sg13g2_buf_4`` and ``_8`` below the root
     - 23.40 mW
     - 2.49 mW, 10.6%
     - 11.77 mW, 50.3%
   * - Commit 56ada4e with the tree of commit 0995bd1, coder held in a region
     - 20.20 mW
     - 1.79 mW, 8.8%
     - 9.87 mW, 48.9%

A split by cell name of the first two rows (``report_power -instances``, cells grouped by unit
prefix) shows where the static scene's power went. The second row also has the smaller tree
buffers, so the clock tree line mixes both changes.

.. list-table:: Static scene, mW
   :header-rows: 1

   * - Group
     - Before
     - After
   * - Clock tree buffers
     - 5.42
     - 4.56
   * - Band buffer registers
     - 3.50
     - 1.26
   * - Unnamed logic and repair buffers
     - 4.54
     - 2.43
   * - Correction registers
     - 1.84
     - 1.83
   * - Pixel input registers
     - 0.44
     - 0.44

Before the change the 1,700 block-sum registers of the 20 tile columns alone took 1.07 mW in the
static scene. Their clocks were gated, but the shared adder's output reached all 20 columns' data
pins at every pixel. After it, the band buffer's largest static items were its 120 tile and
decision-ready flags on the free clock (0.45 mW). They now sit behind clock gates of their own,
which the third row includes, together with the root gates hung one level higher and
``sg13g2_buf_8`` at the root of each gated subtree (commit 0995bd1).

Not checked here: extracted parasitics, the slow and fast corners, and the glitch power that a
zero-delay simulation does not see.
