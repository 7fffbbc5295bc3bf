r12: release 2.0 from a clean clone of dc9720f
==============================================

Run r12 builds release 2.0 on a clean clone of commit dc9720f, with the locked limits beside it and an empty build folder, by one ``make signoff SIGNOFF_ARGS=--record`` on 8 flow threads and 12 sign-off threads. Commit dc9720f differs from run r11's commit 0a9a4ad in the ECO stage alone (run e3) and in documents, so every stage up to detailed routing took the same inputs.

Two earlier starts produced no figure and were stopped by hand: one on a clean clone of 7eaece6 (the flow of 0a9a4ad), in global route, and a first one of dc9720f, in detailed placement, when the command that stopped the first also ended the second's make. Run r12 then started again from an empty folder.

Up to routing
-------------

The synthesized netlist and the clock-tree database are bit-identical to run r11's (SHA-256 of ``4_cts.odb`` 4f6eeb96...), as are the routed database and its reports. The placement, clock-tree and global-route figures are therefore those of record r11.

Detailed routing ended with no violation, 666,231 um of wire and 933,311 vias; ``5_2_route.odb`` is bit-identical to run r11's (SHA-256 a080f9ed...). It took 3,132 s (run r11: 4,454 s beside other work).

ECO stage
---------

The ECO stage of dc9720f read what run e3 read on r11's database, and did the same:

- ``flow/eco_typical.tcl``: 1 of 8,964 clock sinks over 60 ps at TT, ``u_seq.cfg_read_group/CLK`` at 62.10 ps.
- ``flow/eco.tcl``: the extraction read -20.7 ps of setup, -2.0 ps of hold and four slew pins; 188 cells to SLVT took setup to +6.0 ps, and 3 hold buffers to RVT took hold to +3.6 ps, which the stage's session now reads directly, since it reads its parasitics again after the swaps (run e3's session read -754.4 ps there).
- The edit list held ``eco_slew_buffer_1`` on ``_005764_`` for ``_081910_/A`` and ``eco_slew_buffer_2`` on ``clknet_2_2__leaf__068222_`` for ``u_seq.cfg_read_group/CLK``.
- ``eco/eco_layout.sh``: 4 nets with changed pins; five rounds of 137 to 237 s at up to 6.9 GB, each routed clean in its session, with 2 new corner-spacing faults with a held net after each of the first four and 1 after the fifth; one corner pass lengthened 1 line end and left none. The same 12 nets as in run e3 were rerouted, and 86,409 nets kept their wires.

Sign-off
--------

Fill and the GDS followed, and ``signoff run signoff/cozad_ntt.toml --record`` gave::

    SIGNOFF PASS cozad_ntt: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every figure of the report equals run e3's but the RTL simulation's time. Setup is +7.398 ps at SS (``lanes[2].u_bfu.out_error`` to ``banks[0].u_bank.wdata_q[23]``), +133.5 ps at TT and +186.8 ps at FF; hold +17.5 ps at SS, +10.4 ps at TT and +3.7 ps at FF (``banks[7].u_bank.waddr_q[4]`` into its bank); the shift mode's setup 5.72 ns at SS. No pin is over its slew limit (309.8 ps at worst at SS), the clock pins reach 49.3 ps at TT, and the port registers lie within 16.8 ps of their clock's mean at SS. drc, lvs and routing pass with 0 routing faults and no marker beyond a stock block's; the bench passed 15 of 15 items, gatesim 24 of 24, coverage 100% of lines and 99.7% of branches, mutants 96.7% and 100% of the control mutants. Power on the workload is 107.0 mW at TT and the worst rail drops 2.18% (estimates, since the banks' model is typical-only). ``--record`` wrote the figures to ``runs/signoff.csv``.

The project's checks then passed: all 2,960 scripted registers on their sites, the four-state simulation (901 passed, and its self-test rejects an unreset ``fatal_q``), the scan shift simulation (8,406 of 8,406 functional flops on 16 chains of 525 or 526, no spare flop stitched), SLVT 3.2%, the outline at 1.602:1 and 61.1% utilization, and the spare check (60 groups of 25 cells, 1.72% of the placed cells, every row site within 14.456 um of a group center), each self-test failing its planted faults. ``make handoff`` built the 2.0 package from the final database, and ``make handoff-check`` passed at SS, TT and FF (968 timed ports each, every one within +5 / -25 ps of the netlist; the AXI inputs read 11.2 to 11.7 ps low at SS, 7.2 to 7.5 ps at TT and 4.9 to 5.2 ps at FF, the rest within 0.9 ps), and its self-test failed each planted fault. ``make check-abstract-pins`` found the abstract equal to release 1.1's pin table (size, origin, 1,001 pins in order with direction, use and edge, 1,035 pin shapes, 1,070 obstruction shapes on 13 layers), and its self-test failed on ``host_in_data[5]`` moved one track east. ``make signoff`` exited 0 after 3 hours 40 minutes (16:19 to 19:59 on 8 flow threads and 12 sign-off threads).

``make reference-spread`` on run r12's final database: 920 registers lie within 1 ps of the mean ``clk`` arrival (271.9 ps) and span 4.8 ps of late arrival; ``u_host.ready_q`` has +37.1 ps, ``u_host.head_bad_q`` +60.1 ps and ``u_host.tail_bad_q`` +61.0 ps, and the worst host input is ``u_axi.err_current_q`` at +27.7 ps. ``make spare-table SPARE_RUN=r12`` wrote ``doc/spare_groups.rst`` and ``make spare-picture`` the picture ``runs/figures/spares.png`` from the same database, and ``runs/figures/routed.png`` is its final picture.

Against release 1.1
-------------------

Release 1.1 is run r9's ECO sign-off. Each main figure of release 2.0 against it, with the cause of every move over 2 ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (run r9)
     - 2.0 (run r12)
     - Cause of the move
   * - setup, SS
     - +1.6 ps, ``host_in_data[127]`` to ``u_host.ready_q``
     - +7.4 ps, ``lanes[2].u_bfu.out_error`` to ``banks[0].u_bank.wdata_q[23]``
     - The host range check, 1.1's worst path at every corner, is mapped on its own in synthesis and gained 35.5 ps (``u_host.ready_q`` +37.1 ps, see Host inputs). The worst path is now a butterfly's error flag into a bank's write data, on which the ECO stage's VT swaps left +6.0 ps on the stage's own extraction and sign-off reads +7.4 ps.
   * - setup, TT and FF
     - +126.9 ps, +194.3 ps, the same path
     - +133.5 ps, +186.8 ps, ``host_in_valid`` to ``u_axi.err_current_q``
     - The range check left the top; at TT and FF the worst is now ``host_in_valid`` into ``u_axi.err_current_q``, in the AXI error logic, with over 130 ps at both corners. Neither corner binds.
   * - hold, SS, TT and FF
     - +15.6 ps, +8.5 ps, +2.2 ps
     - +17.5 ps, +10.4 ps, +3.7 ps
     - under 2 ps at each corner
   * - clock-pin slew, TT
     - 43.2 ps at ``u_seq.cfg_b_select[1]``
     - 49.3 ps at ``u_seq.cfg_bfu``
     - The tree is built anew on the new placement. The gated leaf of ``u_seq``'s configuration registers reached 61.85 ps before the ECO stage gave its farthest sink a buffer; its other sinks now read up to 49.3 ps.
   * - port registers from their clock's mean, FF
     - 25.6 ps (``u_l2.rank1_q[257]``)
     - 10.9 ps (``u_host.out_q[57]``)
     - The tree is built anew on the new placement: the L2 rank registers, 25.6 ps late in 1.1, now lie within 10.9 ps, and the farthest port register is a host output register, early.
   * - host inputs, worst, SS
     - +1.6 ps (``u_host.ready_q``)
     - +27.7 ps (``u_axi.err_current_q``); ``u_host.ready_q`` +37.1 ps
     - the range check mapped on its own (run s1)
   * - cells as placed, cell area
     - 85,904, 11,666 um2
     - 87,423, 11,836 um2
     - the 1,500 spare cells (170 um2); the rest within 0.1%
   * - power at TT, IR drop (estimates)
     - 107.0 mW, 2.18%
     - 107.0 mW, 2.18%
     -

