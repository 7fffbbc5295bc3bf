r5: clean build of 9db2065, stopped in detailed routing
========================================================

Run r5 was ``make signoff`` at 8 threads on a clean clone of 9db2065, the first build with the clock-tree step that moves leaf sinks cut off by a bank macro row (run k1). Its stages up to the clock tree matched run r4's figures, and the tree step moved twelve sinks of two leaves::

  [INFO FLW-0043] 12 sinks of 2 leaves cut off by a macro row moved; the largest leaf, clknet_leaf_144_clk_regs, has 32 sinks

Global route then ended 48.7 ps short on eight endpoints, all of them host input paths through the lane range check, against one endpoint 14.0 ps short in run r4::

  final |  19 | 1273 | 119 |  8 | 0 | +0.2% | -88.707 | -32743.1 | -491.0 | 18 | u_host.head_bad_q/D
  final |  10 |  265 |  33 |  4 | 0 | +0.0% | -48.539 | -27977.3 | -101.0 |  8 | u_host.ready_q/D

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - WNS (ps)
     - Hold (ps)
     - Cells
   * - Synthesis
     - 216
     -
     -
     - 73,198
   * - Global placement
     - 765
     - -154.4
     - +11.8
     - 75,005
   * - Detailed placement
     - 808
     - +1.7
     - +12.1
     - 75,033
   * - Clock tree
     - 408
     - +5.3
     - +8.0
     - 82,012
   * - Global route, two repair rounds
     - 4,850
     - -48.7
     - +7.3
     - 87,141

Global route had no overflow (M2 at 60% of its derated resources) and 830,953 um of wire. Its repair rounds took 59 and 9 minutes, beside two other jobs.

Diagnosis
---------

The input and output budgets count from the register whose clock arrives nearest the mean, and the SDC picks that register when it is read. The global-route stage read the SDC before any parasitics were in, so its pick rested on cell delays alone. On this run's routed database with placement parasitics the pick made that way, ``banks[2].u_bank.raddr_q[6]``, arrives 306.1 ps late at SS, against 299.2 ps for the register picked with the parasitics in, and ``u_host.ready_q`` reads -16.1 ps against -9.2 ps. Sign-off picks on the extraction. The stage therefore repaired every input path against a reference that was too late and every output path against one that was too early, and the host input paths could not be met. The outputs keep at least 78 ps of slack with either pick. The clock-tree stage read the SDC again after the tree, once its placement parasitics were estimated, and was not affected to the same degree.

The fix is in commit cf86933 and went through run r6: each stage after the tree reads the SDC again once its parasitics are in (``repick_reference`` in ``flow/setup.tcl``).

Run r5 was stopped in detailed routing when run r6 reached the same point, since the two detailed routes do not fit the machine's memory together. Not run: detailed routing to its end, the ECO stage, fill, GDS, sign-off and the hand-off.
