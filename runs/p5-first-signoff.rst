p5: first routed layout and full sign-off
=========================================

Run p5 took RTL 2bfc99f to a routed, filled GDS and ran ``signoff run signoff/cozad_ntt.toml`` in full, both modes at SS, TT and FF, with the IR-drop sources at the crossings of the chip's M8 straps. The verdict was SIGNOFF FAIL: 22 checks passed, and rtl, structure, crossings, ir, slack, clocks and electrical failed. Every class of miss is below.

How the run was made
--------------------

The run was made in the working build, not from a clean checkout. Synthesis to the clock tree are the databases of p3. Global route is the one-round version of p4, detailed route ran on it with 8 threads, and the final stage (fill, netlist, DEF, abstract, SPEF) and the GDS came from commit e57be1c, with the ECO stage off. The signoff run read that build with ``--record``, which wrote ``runs/signoff.csv``.

Detailed route converged in 8 passes in 1 hour 52 minutes on 8 threads, at 26 GB peak::

  Number of violations = 27314 / 5167 / 4692 / 170 / 11 / 1 / 1 / 0
  Total wire length = 621271 um, vias 925531
  M2 123458, M3 173870, M4 159562, M5 68861, M6 87265, M7 8252 um

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, rebuilt, size, design, bench, coverage, mutants, gatesim, equiv, goals
     - pass (bench_max_ntt_cycles 364, gate-level bench on the synthesized and final netlists from four starts)
   * - placement, macros, grid, routing, lvs, drc
     - pass (0 router markers, 0 DRC markers outside the 14 rules that stock blocks break, 21,834 there)
   * - parasitics, corners, sdc, constrained, exceptions, power
     - pass (104.6 mW on the workload at TT, of which 64.7 mW is the banks; estimate)
   * - slack
     - fail: setup at SS -64.2 ps, hold at FF -1.5 ps
   * - clocks
     - fail: clock-pin slew 221 ps at TT; port-register skew 26 ps passes
   * - electrical
     - fail: 303 pins over the 320 ps slew limit at SS
   * - ir
     - fail: VDD 3.11%, VSS passes
   * - crossings
     - fail: first stage of the ``rst_n`` synchronizer feeds two flops
   * - structure
     - fail: constant and unread AXI bits not listed
   * - rtl
     - fail: 152 registers not matched to the RTL

The project's own checks on the same build passed: all 8,404 scan flops shift through their 16 chains (525 or 526 flops), SLVT is 2.5% of the cells, the core is 192.89 x 120.42 um (1.602:1) at 58.0% utilization, and the 2,960 scripted registers are within 2 um of their sites.

Diagnosis and fixes
-------------------

Setup. The worst path is the one of p4, from ``lanes[1].u_bfu.reduce.remainder_estimate_q[7]`` across 117 um of the die::

  fail setup/func/SS: -0.064152 ns (at least 0), lanes[1].u_bfu.reduce.remainder_estimate_q[7]/QN to lanes[1].u_bfu.reduce.remainder_less_q_q[19]/D; 134 of 17348 endpoints miss, by 3.693 ns in all

The global route with two repair rounds ends at -23.0 ps where this one ended at -73.0 ps (p4). The ECO stage (``flow/eco.tcl``) repaired this database on extracted parasitics to -12.2 ps over 25 endpoints and hold to +3.0 ps with 51 buffers, but its incremental global route, started in a fresh session, gave every net a guide, and the detailed route then rerouted the whole design over the existing wires (1,245,427 markers in its first pass). It was stopped. Three more attempts on the same database, without the clock-buffer edit, failed earlier: repair_timing stopped with ``RSZ-0074`` (a tree from the global routes of a repaired net found 1 of 3 pins), once more with rebuffering left out, and crashed in ``makeBufferedNetGroute`` when the incremental route started after repair. The ECO stage is off (``ECO = 0``) until it repairs and reroutes only the nets it touched. The cause of the long paths is the lane placement, which needs fences.

Hold. Nine scan-shift endpoints in the twiddle ROM miss by 1.5 ps at FF in both modes. Hold was repaired to +5 ps on global-route parasitics and lost 6.5 ps to extraction.

Clock slew::

  fail slew/func/TT: 221.38 ps (at most 60), banks[1].u_bank.wen_q/CLK; 38 of 8410 pins over

The clock pins of banks 1, 2 and 3 hung on one register leaf, 150 fF of macro pins on a BUFx12f. ``flow/cts.tcl`` now gives each bank a BUFx8 fed from its leaf's input net. On the clock-tree database of the release build (commit 330c1ae, 8 threads), a TT reading in OpenSTA with placement parasitics, not a sign-off figure, gives a worst clock-pin slew of 65.6 ps, down from 208 ps on p3's database by the same reading. The remaining 21 pins over 60 ps are the inputs of leaf buffers 72 to 78, which share one upper-level net. Port registers there lie within 9.2 ps of their clock's mean arrival. The routed figure is not measured yet.

Slew::

  fail slew/func/SS: 303 pins over; worst u_seq.cfg_d2[6]/D 5.947 ns (at most 0.32), u_l2.rank2_q[120]/D 0.4407 ns (at most 0.32)

One TIELO cell drove 128 unused bank data pins, two AXI response bits and a register, across the die. ``flow/global.tcl`` now gives every tie load its own tie cell (147 TIELO and 512 TIEHI on the p3 netlist). The other 302 pins, on through-bus and butterfly nets up to 441 ps, need repair on extracted parasitics, which waits for the ECO stage.

IR drop::

  fail drop/VDD: 3.1143 % (at most 3), 21.8 mV at banks[1].u_bank.u_macro (65.838, 69.6)

The worst point is a bank's supply pin. The banks' power in this estimate is 64.7 mW of the 104.6 mW, far above the 1.5 mW a bank that the grid was sized for, because the typical-only model's internal power is counted on top. No change is made until the bank power is settled.

Crossings::

  fail synchroniser/rst_n: rst_n to u_clk_rst.u_core_sync.stage_sync_q[0]: stage 1 of 2 (u_clk_rst.u_core_sync.stage_sync_q[0]) must feed one flip-flop of its own clock and nothing else, and feeds u_clk_rst.u_core_sync.stage_sync_q[1], u_clk_rst.window_sync_q

Fixed in the RTL after freeze (commit 409e517): five stages, the window from stages 2 to 4.

Structure. ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` are always 0, and 28 AXI input bits are never read (address bits 1:0 and write-data bits outside every register's fields). They are listed under ``[[allow]]`` with their reasons, and a rerun of the check passes with them.

RTL. 49 registers of ``u_seq`` have no partner on either side (``u_seq.word_q[5][5]`` in the RTL, ``u_seq.word_q[0][10]`` in the netlist), and 152 registers are reported to differ. The equivalence check against the synthesized netlist and the gate-level bench pass, so the likely cause is the naming of two-dimensional array registers in synthesis. This has not been confirmed.

Not run or not judged
---------------------

Antenna rules do not exist for ASAP7. LVS traced metal and vias only, and the banks are black boxes. The DRC deck ran on 52 of 260 windows. The scan simulation has no gate delays. The setup and hold figures at the banks rest on their typical-only model, and power and IR drop are estimates for the same reason.
