k1: clock leaves cut off by a bank macro row
============================================

Run r3 failed sign-off's clock-pin slew limit of 60 ps at TT on four pins, all on the leaf ``clknet_leaf_45_clk_regs`` (75.5 ps). Its BUFx12f at (58.6, 65.9) um drives eleven ``banks[1]`` write-data registers beside it and four ``banks[2]`` write-data registers at x = 79 um, with the abutted macros of banks 1 and 2 (x 61.66 to 78.38 um, y 52.66 to 86.26 um) between them. The macros block M1 to M4, leaf nets are routed on the signal layers, and the net ran 83 um, 75.6 um of it on M2 and M3, south around the macro row and back (run d1). The tree builder's sink clustering does not see the macros.

Fix
---

``flow/cts.tcl`` now merges abutting macros into rows after the tree is built and moves every leaf sink that has a row between it and its leaf driver, spanning the box between the two one way and inside it the other way, to the nearest leaf driver of the same clock gate or root and the same depth that reaches it directly. A straight-line test flagged nine leaves on r3's tree, seven of which only clip a macro's corner and route without a detour in r3's guides, so it was not used. Run k1 ran the clock-tree stage on r3's detailed placement, at 4 threads, once unchanged (it reproduced r3's stage report) and once with the step::

  [INFO FLW-0045] banks\[2\].u_bank.wdata_q\[45\] moves from clknet_leaf_45_clk_regs to clknet_leaf_44_clk_regs
  [INFO FLW-0045] banks\[2\].u_bank.wdata_q\[43\] moves from clknet_leaf_45_clk_regs to clknet_leaf_44_clk_regs
  [INFO FLW-0045] banks\[2\].u_bank.wdata_q\[42\] moves from clknet_leaf_45_clk_regs to clknet_leaf_44_clk_regs
  [INFO FLW-0045] banks\[2\].u_bank.wdata_q\[40\] moves from clknet_leaf_45_clk_regs to clknet_leaf_44_clk_regs
  [INFO FLW-0043] 8 sinks of 2 leaves cut off by a macro row moved; the largest leaf, clknet_leaf_44_clk_regs, has 30 sinks

The other four moves are ``banks[3]`` registers on leaf 144, the same case across the macros of banks 3 and 4, which r3 happened to route over the row on M6.

.. list-table::
   :header-rows: 1

   * - Figure (SS estimates on the stage's database)
     - Unchanged
     - With the step
   * - Leaves with sinks cut off by a macro row
     - 2
     - 0
   * - Leaf sinks, worst and mean
     - 29, 15.70
     - 30, 15.70
   * - Leaf sink slew, worst and mean (ps)
     - 72.27, 21.26
     - 72.27, 21.24
   * - Skew, ``clk`` and ``axi_clk`` (ps)
     - 301.9, 117.9
     - 301.9, 117.9
   * - Stage WNS and hold (ps)
     - -11.8, +7.3
     - -11.8, +7.3
   * - Hold buffers
     - 4,223
     - 4,221
   * - Leaf 45 in the global-route guides, M2 and M3 against all layers (um)
     - 75.2 of 83.2
     - 3.4 of 3.4

The guides before the step are r3's final ones, after its two repair rounds; those after it come from the stage's first global route alone (1,525 s).

Left open
---------

Leaf 44 ends with 30 sinks, one more than the tree builder made, and its estimated slew rises from 22.3 to 24.7 ps. The moved ``banks[2]`` registers arrive 4.1 ps later, and two moved ``banks[3]`` registers 12.9 and 7.5 ps earlier. The dummy loads that the tree builder sized are not resized. A cut-off sink with no leaf of its gate and depth on its side would stay where it is, with warning FLW-0044; none occurred. The worst estimated leaf sink slew, 72.3 ps at ``u_seq.cfg_tw_negate/CLK`` at SS, lies on a long leaf that reaches its sinks by a staircase and is not changed.

Not run: global-route repair, detailed routing and sign-off on the changed tree. Run r4 was built before the change, so the step has not yet been through a full run.
