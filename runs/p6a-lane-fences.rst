p6a: a fence for each butterfly
===============================

Run p5's worst setup paths lie inside one butterfly's reduction (``lanes[1].u_bfu.reduce.remainder_estimate_q[7]`` to ``remainder_less_q_q[19]``, -64.2 ps at SS), where a BUFx12 drives 39 fF of wire to an AND4 whose input then slews at 409 ps. Each butterfly's registers spread over 100 um or more. Run p6a tried the cure that the placement plan suggests: one fence for each butterfly, in four columns side by side under the bank row.

How the run was made
--------------------

The netlist, floorplan and register placement were those of run p5, and the comparison is the global placement of commit 330c1ae's clean build, which ran the same flow/global.tcl without fences. A script gave each butterfly its own registers and, walking backwards from them, every cell whose loads all lie in that butterfly. This took 37,069 cells, 1,182 to 1,258 um2 a butterfly. Each went into an inclusive region 47.2 um wide, from the core's south edge to 6 um below the bank row, filled to 55 to 60%. Global placement and its design repair then ran as in flow/global.tcl.

The placer stopped at once::

  [INFO GPL-0017] Fixed instances area:         1488.735 um^2
  [ERROR GPL-0301] Utilization 187.468 % exceeds 100%.

It counts the four soft blockages of the bank channels (508 row pieces, 1,469 um2) into every region, wherever they lie, so the blockages were taken out for the trial. The placer also keeps every other cell out of an inclusive region, as if it were exclusive.

Result
------

.. list-table::
   :header-rows: 1

   * - After global placement and repair
     - Commit 330c1ae (no fences)
     - Run p6a (fences)
   * - HPWL (um)
     - 436,009
     - 1,463,683
   * - WNS (ps, placement parasitics)
     - -147.0
     - -830.0
   * - TNS (ns)
     - -25.5
     - -359.3

The worst path of p6a starts at ``lanes[3].u_bfu.q_sel_q[8]``, which the placer pulled to its fence's west edge, and crosses eight buffers before it reaches the reduction. Each butterfly takes its operands from all eight banks through the crossbars and its twiddles from the ROM, and its select and control registers fan out across it, so a column of its own lengthens far more wire than it shortens.

The fences were dropped. The flow instead repairs slew and load at global route with a margin (20% and 10% of the Liberty limits), keeps a 10 ps setup margin and an 8 ps hold margin, and leaves the last picoseconds to the ECO stage on extracted parasitics.
