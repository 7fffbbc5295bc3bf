r10: first build of release 2.0, stopped in global route
========================================================

Run r10 started to build release 2.0 on a clean clone of commit 550021f, with the locked limits beside it and an empty build folder, by one ``make signoff SIGNOFF_ARGS=--record`` on 8 flow threads and 12 sign-off threads, and was stopped in global route. It is the first build of the RTL that holds interface revision 2, with the wide AND and OR cells barred in synthesis (run s1) and 60 spare groups placed after global placement.

Placement and clock tree
------------------------

Synthesis gave 74,206 cells (73,190 in release 1.0) and 11,876 um2. The spare stage placed 60 groups of 25 cells. Four grid points lay on banks 0, 1, 6 and 7 and moved 3 to 8.4 um into the channels, two lay on scripted Keccak registers and moved about 1 um, no group was added, and the farthest row site is 14.46 um from a group center::

  60 spare groups, 1500 cells: 6 grid points moved off the macros, 0 groups added
  farthest row site from a group centre: 14.46 um at (20.66, 121.36)

The log line counts the two points on the Keccak registers among those moved off the macros.

.. list-table::
   :header-rows: 1

   * - Stage
     - r9 (release 1.0)
     - r10
   * - global placement, WNS (ps)
     - -154.4
     - -134.5
   * - detailed placement, WNS (ps)
     - +1.7
     - +3.3
   * - detailed placement, cells
     - 75,033
     - 78,589
   * - detailed placement, estimated wire (um)
     - 719,771
     - 764,287
   * - clock tree, WNS / hold (ps)
     - +9.0 / +8.0
     - +8.8 / -68.7
   * - global route, extra iterations to remove overflow
     - 19
     - 32
   * - global route, wire (um)
     - 831,514
     - 880,944

The clock tree's hold repair left 99 buffers and -68.7 ps on scan paths from the ``axi_clk`` registers at the head of each chain into butterfly registers on ``clk``, about 170 ps later in the tree. The repair runs with the setup margin, and it leaves alone an endpoint whose functional input is within the margin, as the butterfly registers are. Global route's repair, which has no setup margin, takes them up.

Global route
------------

The first global route cleared its overflow after 32 extra iterations (19 in release 1.0), with 6% more wire. After the first repair, setup read -36.4 ps at ``u_keccak.out_q[66]`` with 26 endpoints short (release 1.0: -20.7 ps at ``u_host.head_bad_q``), and the hold repair brought hold to +5.6 ps with 34 more buffers. The incremental route after that repair then ran for 65 minutes without a line of output, inside FastRoute's maze routing (``grt::GlobalRouter::endIncremental``, seen in a backtrace), where release 1.0 had taken minutes, and the run was stopped there.

A first route of each clock-tree database with the flow's layer adjustments and no extra iteration shows the cause. The overflow grew by 37%, and the growth lies in the Keccak ring's east half and the sequencer beside it, not at the spare groups (overflow within 2 um of a group box: 846 in r9's layout at the same places, 1,243 in r10's).

.. list-table::
   :header-rows: 1

   * - First global route, no extra iteration
     - r9 (release 1.0)
     - r10
   * - overflow, all layers
     - 14,171
     - 19,466
   * - overflow on M2, M4, M6
     - 3,316, 9,188, 1,652
     - 5,464, 11,508, 2,480
   * - wire (um)
     - 699,317
     - 721,932
   * - overflow, x 60 to 100 um, y 80 to 120 um (Keccak ring east, sequencer)
     - 4,646
     - 7,792

Barring the wide cells everywhere had turned the Keccak round's and the sequencer's wide terms into trees of two-input cells, with more nets and pins in the most crowded part of the die. Commit 0a9a4ad keeps the bar to the range check's own cone (run s1), and run r11 builds it.
