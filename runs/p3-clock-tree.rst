p3: first clock tree
====================

The clock tree was built on the placement of p2b (RTL 2bfc99f) by ``flow/cts.tcl``: clock wires estimated on M5, LVT buffers (BUFx12f, BUFx8, BUFx4), the sixteen bank clock pins off the tree during synthesis of the tree and then joined to the nearest register leaf net of their bank, the SDC read again after the tree so that port budgets follow it, then setup and hold repair at SS and FF with placement parasitics.

First pass
----------

The tree builder put delay buffers ahead of the AXI clock gate, so ``axi_clk`` reached its registers 667 ps after the edge while ``clk`` reached its registers at 297 ps. Hold across the two clocks, ``scan_en`` launched from the ideal edge and scan chains crossing from ``clk`` into ``axi_clk`` registers left hold open, and setup ended at WNS -72.5 ps, TNS -20.1 ns, with 81,128 cells and 1.6% SLVT.

Fix
---

``flow/cts.tcl`` moves the gate's clock pin to the root of the tree and removes the stranded delay buffers, which brings the ``axi_clk`` registers to 79 to 236 ps. Each chain starts with its ``axi_clk`` registers, and ``scan_en`` launches from the mean clock arrival in the flow.

Second pass
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Second pass
   * - Setup WNS at SS (ps)
     - -72.5
     - -0.6
   * - Setup TNS (ns)
     - -20.1
     - -0.0017
   * - Hold at SS and FF
     - not closed
     - worst +5.0 ps
   * - Cells
     - 81,128
     - 81,532
   * - Cell area (um2)
     - 10,926
     - 10,948
   * - SLVT share
     - 1.6%
     - 1.3%

Hold repair added 5,927 hold buffers (3.4% of the area). The macros' ``wdata_in`` pins started at -107 ps of hold, the 50 ps hold of the typical-only view with its 10% derate. The tree report::

  Clock axi_clk
   236.19 source latency u_axi.w_ready_q/CLK ^
   -78.86 target latency _132367_/CLK ^
   119.55 setup skew

These figures use placement parasitics and one flow session with both corners loaded. Routing, extraction and sign-off's per-corner timing, the clock slew limit of 60 ps at TT and the port-register spread of 30 ps have not been judged.
