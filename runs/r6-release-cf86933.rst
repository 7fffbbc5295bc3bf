r6: release build, clean clone of cf86933
=========================================

Run r6 is ``make signoff`` at 8 threads on a clean clone of cf86933, with the locked limits beside it. It is the first build in which each stage after the clock tree picks the port budgets' reference register once its parasitics are in (run r5's diagnosis), ``u_host.ready_q`` has a BUFx2 of its own on its clock pin, and clock-tree hold repair keeps off paths within the setup margin. Its first sign-off failed on slack alone, because the ECO stage had swapped clock-tree cells. Commit 554dcf5 keeps clock cells out of the swaps, and the ECO stage and everything after it were built again from r6's routed database, in a clone of 554dcf5 whose build was a copy of r6's (run r6b). No input of the stages before the ECO stage differs between the two commits, so their content stamps matched and they were not rebuilt.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - WNS (ps)
     - Hold (ps)
     - Cells
   * - Synthesis
     - 204
     -
     -
     - 73,198
   * - Global placement
     - 836
     - -154.4
     - +11.8
     - 75,005
   * - Detailed placement
     - 906
     - +1.7
     - +12.1
     - 75,033
   * - Clock tree
     - 489
     - +9.0
     - +8.0
     - 82,002
   * - Global route, two repair rounds
     - 4,594
     - -7.6
     - +8.1
     - 85,890
   * - Detailed route
     - 4,036
     - 
     - 
     - 85,890
   * - ECO on the extraction, before swaps
     - 
     - -17.1
     - +2.1
     - 85,890
   * - ECO after swaps, r6 (clock cells swapped)
     - 174
     - -7.4
     - -0.8
     - 85,890
   * - ECO after swaps, r6b (clock cells kept)
     - 177
     - +1.6
     - +2.1
     - 85,890

The clock-tree step placed ``u_host.ready_q``'s clock 22.2 ps later::

  [INFO FLW-0046] u_host.ready_q/CLK clock arrival 306.8 ps, 329.0 ps behind 1 BUFx2_ASAP7_75t_L

Global route had no overflow and 831,514 um of wire, and its first repair round left three endpoints on the host input paths, 20.7 ps short, against eighteen and 88.7 ps in run r5. The second round ended at -7.6 ps on two. The detailed router needed six passes (22,377, 3,618, 3,114, 162, 50 and 0 violations) in 67 minutes, at a peak of 26.8 GB.

First sign-off
--------------

::

  FAIL  slack        31 of 36 items passed, 300 s
          fail setup/func/SS: -0.00543 ns (at least 0), host_in_data[127] to u_host.ready_q/D; 1 of 17349 endpoints miss
          fail hold/func/SS: -0.000892 ns (at least 0), u_keccak.lane_q[14]/QN to u_keccak.beat_q[9]/SI; 1 of 17345 endpoints miss
          fail hold/func/FF: -0.000178 ns (at least 0), lanes[1].u_bfu.post_u_q[8][5]/QN to lanes[0].u_bfu.post_u_q[9][9]/SI
          fail hold/shift/SS and hold/shift/FF: the same two paths
  SIGNOFF FAIL cozad_ntt (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, levels, faults, record

Every other check passed, among them clock-pin slew (43.2 ps at TT, against 75.5 ps in run r3, with the leaf sinks cut off by a macro row moved), signal slew, routing, DRC and LVS.

The ECO stage had swapped 281 cells, 68 of them clock-tree buffers and the root ``clkbuf_0_clk`` among them, because a path's pins include its clock path. A faster clock buffer moves every register below it, and the swaps left setup at -7.4 ps and hold at -0.8 ps where the extraction before them read +2.1 ps of hold. ``flow/eco.tcl`` now leaves every cell that drives a clock net at its VT, and takes a swap back if a path through it falls under the hold margin. On r6's routed database and extraction the stage then swapped 224 cells, took none back, and read setup +1.6 ps, hold +2.1 ps and no pin over its slew limit.

Final sign-off (r6b)
--------------------

The ECO stage of r6b swapped 224 cells and kept every routed net's wires::

  [INFO FLW-0083] 0 swaps taken back for hold
  [INFO FLW-0062] 224 cells swapped to another VT
  [INFO FLW-0066] 86281 routed nets kept their wires
  [INFO FLW-0061] eco_swap: 0 pins over their slew limit

The sign-off of r6b read::

  PASS  slack        36 of 36 items passed, 425 s
  PASS  electrical   13 of 13 items passed, 423 s
  PASS  clocks       16 of 16 items passed, 1034 s
  PASS  routing      6 of 6 items passed, 826 s
  PASS  drc          3 of 3 items passed, 695 s
  PASS  lvs          7 of 7 items passed, 350 s
  figures: ... power_mw=106.96 period_ns=0.8333 setup_slack_ns=0.001705 hold_slack_ns=0.002163 ...
  SIGNOFF PASS cozad_ntt: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's checks passed: all 2,960 scripted registers on their sites, the four-state simulation and its self-test, the scan shift through 8,404 flops on 16 chains, the SLVT share (2.8%), outline and utilization (60.3%) with their self-tests.

.. list-table::
   :header-rows: 1

   * - Figure
     - r6
     - r6b
   * - Setup at SS (ps)
     - -5.4, ``u_host.ready_q``
     - +1.7, ``u_host.ready_q``
   * - Hold, worst corner (ps)
     - -0.9 at SS, scan path into ``u_keccak.beat_q[9]``
     - +2.2 at FF, scan path into ``u_seq.cfg_write_en[2]``
   * - Setup at TT and FF (ps)
     - +121.6, +192.5
     - +125.3, +194.3
   * - Clock latency of ``clk`` at SS (ps)
     - 246.2
     - 269.8
   * - Port-register skew, worst corner (ps)
     - 22.7
     - 25.7 at FF (limit 41.7)
   * - Clock-pin slew at TT (ps)
     - 43.2
     - 43.2
   * - Worst signal slew at SS (ps)
     - under 320
     - 318.9
   * - Power on the workload at TT (mW, estimate)
     - 107.0
     - 107.0
   * - IR drop, VDD and VSS (estimate)
     - 2.18%
     - 2.18%, 1.84%

The clock latency at SS rose by 23.6 ps, since r6's swaps had sped up the tree's root and branches and r6b leaves them as the tree builder made them.

Release sign-off and hand-off
-----------------------------

``signoff run signoff/cozad_ntt.toml --release`` on the same build read::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS cozad_ntt: 30 passed; not applicable: frozen, antenna, levels, faults

``make handoff`` wrote the package, and was run again at 3b0ffc3 to take in the integration notes and run records of this run, which rebuilt no stage and no view. ``make handoff-check`` passed the abstract (1,001 pins, 592 reachable on M4 and 407 on M5, 18 M7 straps of each supply net) and failed the timing models at all three corners, with no arc missing: 1,865 port slacks outside the tolerance at SS, 1,866 at TT and 1,729 at FF. ``make handoff-check-selftest`` passed.

Left open
---------

Setup and hold pass by 1.7 and 2.2 ps, on the host input path through the lane range check and on a scan path. The range-check cone into ``u_host.head_bad_q`` and ``u_host.tail_bad_q`` has the same depth as the one into ``u_host.ready_q`` and no skew buffer of its own, and it was the worst endpoint after global route's first repair round (-20.7 ps). r6b reused r6's stages up to detailed routing. A from-scratch build of the release commit was not run.
