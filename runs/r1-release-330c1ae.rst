r1: make signoff from a clean checkout of 330c1ae
=================================================

Run r1 is the first ``make signoff`` from a clean clone of commit 330c1ae, on 8 threads (``make signoff THREADS=8 SIGNOFF_THREADS=8``). It went from synthesis to GDS, ran ``signoff run signoff/cozad_ntt.toml`` in full, both modes at SS, TT and FF, then the project's own checks and ``make handoff``. The session ended during its first detailed route. The next one started ``make signoff`` again in the same clone, and the content stamps took it straight to detailed routing, so no stage ran twice on different inputs. The verdict was SIGNOFF FAIL.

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
     - 313
     -
     -
     - 72,682
   * - global placement and repair
     - 175
     - -147.0
     - +11.9
     - 74,743
   * - detailed placement and setup repair
     - 586
     - -5.0
     - +11.8
     - 74,949
   * - clock tree, setup and hold repair
     - 532
     - -1.0
     - +4.7
     - 81,410
   * - global route, two repair rounds
     - 2,055
     - -32.5
     - +5.0
     - 82,578
   * - detailed route
     - 7,499
     -
     -
     -
   * - final (fill, netlist, SPEF)
     - 190
     - -65.3
     - +10.2
     -

Detailed route converged in 8 passes in 2 hours 5 minutes, at 26.5 GB peak::

  Number of violations = 26738 / 4999 / 4081 / 190 / 7 / 1 / 1 / 0
  Total wire length = 622778 um, vias 920143

Sign-off
--------

::

  SIGNOFF FAIL cozad_ntt (not signed off): 23 passed; failed: crossings, slack;
  open: rtl, ir, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup/func/SS -65.3 ps over 136 endpoints (TNS -3.35 ns), worst ``u_keccak.busy_q`` to ``u_keccak.state_q[576]``; hold at FF +0.7 ps, so the pending hold row failed as stale
   * - crossings
     - the ``rst_n`` synchronizer passes; its pending row failed as stale
   * - rtl
     - 153 of 8534 registers differ, the array and FSM names of synthesis (fixed in 8bb35a0)
   * - ir
     - VDD 3.11% (21.8 mV at banks[5]), VSS 2.81%; estimate (bank M5 straps from 1836def)
   * - clocks
     - 77.4 ps at TT on three bank registers, 3 of 8,411 clock pins over 60 ps; port skew 26.6 ps
   * - electrical
     - 494 pins over 320 ps of slew at SS, worst 440 ps at ``banks[0].u_bank.wdata_q[27]/D``; the tie net is fixed
   * - power
     - 104.7 mW on the workload at TT, 64.7 mW of it in the banks (estimate)
   * - drc, lvs, routing, equiv, gatesim, bench, coverage, mutants
     - pass (0 DRC markers outside the stock rules, 22,449 there; coverage 100% of lines and 99.7% of branches; mutants 93.3% and 100%)

The project's checks passed: the scan shift simulation through all 16 chains, the four-state simulation, all 2,960 scripted registers on their sites, SLVT at 2.7%, the core at 1.602:1 and 57.9% utilization, and the self-test of each.

Findings
--------

The clock-slew miss is one leaf. The sink clustering put 16 registers of banks[1] and three of banks[2] on ``clknet_leaf_42_clk_regs``, and the three sit 20 um east of the buffer across the bank's channel, where they see 82 ps at SS. The bank buffers removed the 221 ps of run p5.

Setup is 33 ps worse after extraction than the global route promised (-65.3 against -32.5 ps). The ECO stage's extraction of the same database read the same -65.3 ps, and 505 pins over the slew limit.
