r7: release build from scratch, clean clone of 6fe612f
======================================================

Run r7 is ``make signoff THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_ARGS=--record`` on a clean clone of 6fe612f with the locked limits beside it, built from an empty build folder. It is the from-scratch build of the release that run r6 made in two parts (r6 through detailed routing at cf86933, r6b from the ECO stage on at 554dcf5). The flow inputs of 6fe612f are those of 554dcf5. During detailed routing the clone was fast-forwarded to ae6a106, which changes only the hand-off views (``flow/views.tcl``, ``scripts/write_timing_views.py``, their Makefile rules), the model check and the documents, so the sign-off, the project's checks and ``make handoff`` ran at ae6a106. The session that started the run ended during global placement, and the run resumed from the saved stages with the same command.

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
     - 262
     -
     -
     - 73,190
   * - Global placement
     - 787
     - -154.4
     - +11.8
     - 75,005
   * - Detailed placement
     - 896
     - +1.7
     - +12.1
     - 75,033
   * - Clock tree
     - 489
     - +9.0
     - +8.0
     - 82,002
   * - Global route, two repair rounds
     - 4,429
     - -7.6
     - +8.1
     - 85,890
   * - Detailed route
     - 3,996
     -
     -
     - 85,890
   * - ECO, before and after swaps
     - 169
     - -17.1, +1.6
     - +2.1, +2.1
     - 85,890
   * - Fill and final report
     - 211
     - +1.7
     - +15.6
     - 405,348 with fill

Every stage gave the figures of run r6 and r6b. At 8 threads the flow repeats exactly: the clock-tree database, the routed database ``5_2_route.odb`` and the final database ``6_final.odb`` are bit-identical to those of r6 and r6b, and the final SPEF differs from r6b's only in its date line. Global route had no overflow and 831,514 um of wire, and the detailed router needed six passes (22,377, 3,618, 3,114, 162, 50 and 0 violations) in 61 minutes at a peak of 26.5 GB. The ECO stage read::

  [INFO FLW-0083] 0 swaps taken back for hold
  [INFO FLW-0062] 224 cells swapped to another VT
  [INFO FLW-0066] 86281 routed nets kept their wires
  [INFO FLW-0061] eco_swap: 0 pins over their slew limit

Sign-off
--------

::

  PASS  slack        36 of 36 items passed, 444 s
  PASS  electrical   13 of 13 items passed, 442 s
  PASS  clocks       16 of 16 items passed, 1053 s
  PASS  routing      6 of 6 items passed, 838 s
  PASS  drc          3 of 3 items passed, 780 s
  PASS  lvs          7 of 7 items passed, 376 s
  figures: ... power_mw=106.96 period_ns=0.8333 setup_slack_ns=0.001705 hold_slack_ns=0.002163 ...
  SIGNOFF PASS cozad_ntt: 29 passed; not applicable: frozen, antenna, levels, faults, record

``--record`` rewrote ``runs/signoff.csv`` with the same figures as r6b's. ``signoff run signoff/cozad_ntt.toml --release`` on the same build read::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS cozad_ntt: 30 passed; not applicable: frozen, antenna, levels, faults

The project's checks passed, each with its self-test::

  2960 scripted registers, worst 0.00 um from site, limit 2.0 um, 0 over
  xcheck: 901 passed, 0 failed
  pass  8404 of 8404 scan flops on 16 traced chains
  pass  SLVT 2.8% of standard cells (2,423 of 85,890; fill, tap cells and macros not counted), at most 35%
  pass  core 192.89 x 120.42 um, 1.602:1 with the long side east-west (target 1.6:1 east-west, within 1%)
  pass  utilization 60.3% (cells 11,664 um2, taps 100 um2, macros 2,247 um2), started at 53%, at most 70%

Timing models
-------------

``make handoff`` built the late and early views of each corner on r7's final database. ``make handoff-check`` read::

  build/handoff/cozad_ntt.lef: 195.048 x 122.58 um, 1001 pins
  M4: 592 signal pins reachable from the edge
  M5: 407 signal pins reachable from the edge
  PASS
  corner ss: worst slack of each port group (ps), model against netlist and SPEF
  l2_in           hold        73.6     73.1          +0.3 to +7.2
  AXI inputs      setup      460.1    471.4        -11.3 to -11.2
  FAIL  l2_in[250]: hold slack 121.4 ps in the model, 114.2 ps in the netlist
  FAIL: 0 arcs missing and 3 slacks off in the ss model, tolerance +5 / -25 ps
  FAIL: 0 arcs missing and 3 slacks off in the tt model, tolerance +5 / -25 ps
  PASS  968 timed ports, every one within +5 / -25 ps

At SS the outputs, ``axi_clk_en``, ``scan_in`` and the resets read within 0.5 ps of the netlist, the host and ``l2_in`` inputs up to 4.9 ps high on hold (the three pins below aside) and up to 4.4 ps low on setup, and the AXI inputs 11.3 ps low. ``make handoff-check-selftest`` passed, and ``write_timing_model``'s own SS view fails the same check on 1,420 slacks.

Before ae6a106 the models were ``write_timing_model``'s own views, which leave out the derates and carry one clock-to-output table. The table compares the two on the same final database (r6b's package against r7's).

.. list-table::
   :header-rows: 1

   * - Corner
     - Slacks off, r6b's models
     - Slacks off, r7's views
   * - SS
     - 1,865
     - 3
   * - TT
     - 1,866
     - 3
   * - FF
     - 1,729
     - 0

The three that remain are ``l2_in[151]``, ``l2_in[215]`` and ``l2_in[250]``, 5.1 to 7.2 ps high on hold at SS and TT. They are among the eleven ``l2_in`` pins whose net inside the block carries more than 10 fF (11.0 to 12.2 fF, against a median of 2.6 fF), and the views give each net as a lumped pin capacitance. On ``l2_in[250]`` at SS the wrapper's driving cell reads 19.2 ps into the lumped pin and the netlist's 25.1 ps into the extracted net, while the path behind it reads 13 ps shorter in the netlist than behind the ideal source at which the views are timed. A port buffer at each ``l2_in`` pin, ahead of the hold buffers, would shorten these nets. That needs a new placement and was not run.

Left open
---------

Setup and hold pass by 1.7 and 2.2 ps, as in r6b. The timing models fail their check on the three ``l2_in`` pins above. The ECO stage swaps VT only, and buffering with rerouting (``ECO_REROUTE = 1``) was not run.
