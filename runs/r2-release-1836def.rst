r2: make signoff from a clean checkout of 1836def
=================================================

Run r2 is ``make signoff THREADS=8 SIGNOFF_THREADS=8`` from a clean clone of commit 1836def, in one pass from synthesis to hand-off. Against run r1 it brings three changes, each aimed at a miss of r1 or p5:

.. list-table::
   :header-rows: 1

   * - Change
     - Commit
     - Aimed at
   * - synthesis maps the arrays to flops before the memory passes and keeps the FSM encoding
     - 8bb35a0
     - rtl: 153 registers unmatched or different
   * - global route repairs slew and load with 20% and 10% margins, setup margin 10 ps, hold 8 ps
     - d1cd7b7
     - electrical: 494 pins over the slew limit; setup and hold after extraction
   * - M5 straps every 1.08 um over each bank, joined to M6
     - 1836def
     - ir: VDD 3.11%

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - WNS (ps)
     - Hold (ps)
     - Cells
   * - synthesis
     - 315
     -
     -
     - 73,126
   * - global placement and repair
     - 299
     - -53.6
     - +11.9
     - 74,410
   * - detailed placement and setup repair
     - 666
     - +7.6
     - +12.0
     - 74,460
   * - clock tree, setup and hold repair
     - 647
     - +2.9
     - +7.8
     - 81,212
   * - global route, two repair rounds
     - 2,971
     - +9.0
     - +8.0
     - 83,017
   * - detailed route
     - 7,301
     -
     -
     -
   * - final (fill, netlist, SPEF)
     - 214
     - -29.1
     - +19.1
     -

Global placement read -53.6 ps against -147.0 ps in run r1. Timed without wires, the synthesized netlist's worst register-to-register slack had moved from -129.5 to -67.9 ps with the new synthesis. Global route overflow was 0 on every layer. Detailed route converged in 11 passes in 2 hours 2 minutes, at 26.9 GB peak::

  Number of violations = 27349 / 5310 / 4066 / 127 / 2 / 2 / 1 / 1 / 1 / 1 / 0
  Total wire length = 631087 um, vias 930104

Sign-off
--------

The first verdict failed on five rows of the pending list that no longer fail (rtl registers, the ``rst_n`` synchronizer, IR drop, clock slew and hold), which the tool reports as stale, and on the recorded setup figure, which moved from -64.2 to -29.1 ps. A second run of the command on the same build, with the pending list cut to the two open items and ``--record``, renewed ``runs/signoff.csv``.

::

  SIGNOFF OPEN cozad_ntt (not signed off): 26 passed; open: slack, electrical;
  not applicable: lock, frozen, antenna, levels, faults, record

The lock check is not applicable in a clone outside the working tree, where the locked limits are not found.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup/func/SS -29.1 ps over 17 endpoints (TNS -0.12 ns); hold at FF +2.0 ps; shift setup +5.72 ns
   * - electrical
     - 62 pins over 320 ps of slew at SS (49 at TT, 66 at FF), worst 346 ps; capacitance passes
   * - rtl
     - pass: 8,582 of 8,583 registers proved, one (``u_seq.cfg_d2[6]``) on 20,000 random cycles
   * - crossings
     - pass
   * - ir
     - pass: VDD 2.17% (15.2 mV at banks[5]), VSS 1.84% (estimate)
   * - clocks
     - pass: 52.0 ps of clock-pin slew at TT, port skew 17.9 ps, skew 58.4 ps
   * - power
     - 105.3 mW on the workload at TT, 64.7 mW of it in the banks (estimate)
   * - drc, lvs, routing, equiv, gatesim, bench, coverage, mutants, placement, macros, grid, sdc, constrained, exceptions, corners, parasitics
     - pass (0 DRC markers outside the stock rules, 23,516 there; coverage 100% and 99.7%; mutants 93.3% and 100%)

The project's checks passed: the scan shift simulation through all 16 chains (8,404 flops), the four-state simulation, all 2,960 scripted registers on their sites, SLVT at 1.4%, the core at 1.602:1 and 58.5% utilization, and the self-test of each.

The worst setup path::

  u_keccak.lane_q[8]/QN (SDFHx1)   19.3 fF  slew 252 ps   156 ps
  place9283 .. place9281 (3 buffers, 58 loads)            313 ps
  OAI22, OR4, OR4, OR4 (24.4 fF), BUFx6f                  301 ps
  u_keccak.out_q[3]/D                 slack -29.1 ps

The lane-select register of the squeeze output drives 58 loads through three placement buffers from the smallest scan flop, so its own output slews at 252 ps.

ECO stage
---------

A clean clone of b8ef250 (ECO = 1) took r2's databases up to detailed route by their content stamps and ran the ECO stage on them. It extracted the routed database, read the same -29.1 ps and 71 pins over the slew limit, buffered 119 nets for slew, repaired all 41 setup endpoints (8 buffers, 31 cells resized) and 3 hold endpoints, and handed 247 nets to global route. Its detailed route reached 26 GB at 20% of the first pass on 8 threads, beside the sign-off run of r2, and the kernel stopped it at 32 GB. Run again alone on 4 threads, its detailed route spent 16 minutes on pin access and then grew to 24.9 GB by 20% of the first pass, which took 10 minutes, so the memory follows the area swept and not the thread count. ECO is 0 again until the stage completes a run.
