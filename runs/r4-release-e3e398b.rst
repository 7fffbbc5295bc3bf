r4: clean build of e3e398b, stopped in detailed routing
========================================================

Run r4 was ``make signoff`` at 8 threads on a clean clone of e3e398b, the first commit with the repaired ECO stage, the 150 um wire-length limit and the M2 and M3 global-route derating. At global route it was fast-forwarded to 03684f9, whose changes touch only the hand-off, CI and documents, so no stage's inputs changed. The machine was replaced while the detailed router was in its third pass, and the run ended there. Nothing after global route was kept.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - WNS (ps)
     - Hold (ps)
     - Cells
   * - Synthesis
     - 336
     -
     -
     - 73,190
   * - Global placement
     - 1,079
     - -154.4
     - +11.8
     -
   * - Detailed placement
     - 907
     - +1.7
     -
     - 75,033
   * - Clock tree
     - 478
     - +5.3
     - +8.0
     - 82,015
   * - Global route, two repair rounds
     - 4,085
     - -14.0
     - +8.0
     - 85,250

Global route ended with no overflow, 11,615 um2 of cells and 2.7% of them SLVT. Its routing took 1,029 s, the first repair round to 3,460 s and the second to 4,009 s. The detailed router's first pass left 21,050 violations after 26 minutes and its second 3,469 after 30 minutes, at a peak of 26.5 GB.

One endpoint failed at global route, ``host_in_data[127]`` through the lane range check to ``u_host.ready_q``, by 14.0 ps. Every cell of that cone was already SLVT, so the ECO stage's VT swaps had no room left on it. The stage's report placed the register's clock 54.6 ps before the register that the input budget counts from. The diagnosis that followed on run r5's clock-tree database (see r6) found two causes. The tree clocks ``u_host.ready_q`` early, and each stage after the tree picked the reference register of the port budgets while its clock nets had no parasitics, a register that arrives 7 ps after the one sign-off picks on the extraction, which makes every input path look that much worse in the flow.

Not run: detailed routing to its end, the ECO stage, fill, GDS, sign-off and the hand-off.
