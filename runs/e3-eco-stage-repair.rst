e3: the ECO stage's hold and slew repair on run r11's routed database
====================================================================

Run r11 (release 2.0, commit 0a9a4ad) routed clean and failed sign-off on three items, each a single pin: hold -1.937 ps at FF into ``banks[7].u_bank.u_macro/waddr_in[4]``, 341.2 ps of slew at SS on ``_081910_/A`` (limit 320 ps), and 61.85 ps of clock-pin slew at TT on ``u_seq.cfg_read_group/CLK`` (limit 60 ps). The ECO stage of that commit swapped VT for setup alone. Run e3 took a copy of r11's build folder and ran the ECO stage of commit dc9720f on r11's routed database (``make flow-eco`` and then ``make signoff`` in a clone, 8 flow threads, 6 sign-off threads), so that every stage before it kept r11's databases by their content stamps.

Causes
------

A probe session on r11's ECO database with SS, FF and TT loaded read each path:

- The hold path runs from ``banks[7].u_bank.waddr_q[4]`` through three BUFx2 hold buffers and an inverter into the bank, whose model asks 50 ps of hold at every corner. At FF it arrived 2.0 ps early, with 585 ps of setup slack on the same path at SS. One hold buffer in RVT added 3 ps at FF and 11 ps at SS.
- ``banks[1].u_bank.rdata_q[19]``, an SDFHx1 already in SLVT on its scripted site at (61, 57), drives ``_081910_`` at (106, 51), 45 um away, with 26.5 fF of wire. No VT swap reaches it, and the flop's larger drives are wider than its site.
- ``u_seq.cfg_read_group`` sits at (117, 52), 36 um from its leaf buffer at (133, 88), while the other 18 sinks of that gated leaf lie within 30 um of it to the west. With three corners loaded the probe read 67.0 ps at TT; a session with TT alone read 62.10 ps, against sign-off's 61.85 ps. The leaf buffer in SLVT would have brought the three-corner figure only to 64.5 ps. The flow's sessions load SS and FF, so none had seen the typical-corner bar.

The stage
---------

``flow/eco_typical.tcl`` now times the routed database at TT alone on the stage's own extraction and lists the clock pins of registers and macros over 60 ps (``ECO_CLOCK_SLEW``). Counting every pin on a clock net, the tree buffers' inputs among them, gave 26 pins up to 72.7 ps that sign-off does not judge; with the sinks alone it found the one pin that sign-off found:

    [INFO FLW-0085] typical corner: 1 of 8964 clock sinks over 60 ps, worst 62.10 ps

``flow/eco.tcl`` keeps its setup swaps and then swaps the buffers and inverters of each path within 3 ps of failing hold to RVT, one cell a path and a pass from the endpoint back, taking a swap back when the setup slack at the cell's output falls under 3 ps. The first attempt swapped any cell on the path and stopped the timer with an assertion in its edge tables. The second kept to buffers and inverters, since the RVT fast views lack arcs of the slow ones for XOR, XNOR and half adders (STA-1111), and stopped the same way: the cause was the paths found before the swaps, which a swap re-times and leaves stale. The third takes the cells of every path first and then swaps, and completed. Whether a swap of an XOR would also stop the timer was not tried, so the stage keeps to buffers and inverters. After it, the session's ``worst_slack`` read -754.4 ps of setup, where a new session on the written database read +5.97 ps and +3.65 ps of hold; the stage now reads its parasitics again after the swaps, so that the design is timed anew.

Pins still over their slew limit at SS or FF, and the farthest clock sink over the bar on each clock net, get a BUFx4 each in an edit list (``build/flow/eco_edits.json``). ``eco/eco_layout.sh``, the layout steps of the 1.1 ECO taken out of ``eco/eco.mk``, places the buffers with every other cell locked, routes only the nets whose pins changed in a session that holds every other wire as a special net, splices the wiring into the placed DEF, checks both layouts with the router's rule check, and lengthens rerouted line ends at held corners.

Result
------

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - setup swaps
     - 188 cells to SLVT, setup -20.7 to +6.0 ps, 4 to 1 slew pins (as in r11)
   * - hold swaps
     - 3 hold buffers to RVT, hold -2.0 to +3.6 ps at FF
   * - edit list
     - ``eco_slew_buffer_1`` on ``_005764_`` for ``_081910_/A``, placed at (82.7, 53.5); ``eco_slew_buffer_2`` on ``clknet_2_2__leaf__068222_`` for ``u_seq.cfg_read_group/CLK``, placed at (134.6, 72.6)
   * - routing
     - 4 nets with changed pins; each of five rounds routed clean in its session, and the rule check of the splice found new corner-spacing faults with a held net (2 after each of the first four rounds, which the next round released, 12 nets in all, and 1 after the fifth); one corner pass lengthened 1 line end and left none; 86,409 nets kept their wires
   * - time
     - eco_change 38 s; rounds 163 to 230 s at 5.9 to 6.9 GB; about 25 minutes for the layout step with its rule checks

Sign-off
--------

``make signoff`` in the same clone then added fill, wrote the GDS and ran ``signoff run signoff/cozad_ntt.toml`` without ``--record``. Every check passed but ``record``, which compares the figures with ``runs/signoff.csv`` of release 1.1 and found 3,846 excepted endpoints against 3,842 recorded; the four more are the spare flops' paths of release 2.0, also counted in run r11. A release run writes the record with ``--record`` instead of comparing it.

.. list-table::
   :header-rows: 1

   * - Figure
     - r11 (ECO of 0a9a4ad)
     - e3 (ECO of dc9720f)
   * - setup, SS
     - +6.991 ps
     - +7.398 ps (``lanes[2].u_bfu.out_error`` to ``banks[0].u_bank.wdata_q[23]``)
   * - hold, FF
     - -1.937 ps
     - +3.698 ps (the same bank write address)
   * - hold, SS and TT
     - +17.5 ps, +10.4 ps
     - +17.5 ps, +10.4 ps
   * - slew, SS
     - 341.2 ps at one pin (limit 320)
     - 309.8 ps at worst, no pin over
   * - clock-pin slew, TT
     - 61.85 ps at one pin (limit 60)
     - 49.27 ps at worst (``u_seq.cfg_bfu/CLK``)
   * - port registers from their clock's mean, SS
     - 16.8 ps
     - 16.8 ps
   * - cells, wire, vias
     - 87,421, 666,231 um, 933,311
     - 87,423, 666,167 um, 933,443
   * - power at TT, IR drop
     - 107.0 mW, 2.18% (estimates)
     - 107.0 mW, 2.18% (estimates)

The project's checks passed on e3's final database: all 2,960 scripted registers on their sites, the four-state simulation (901 passed, and it rejects an unreset ``fatal_q``), the scan shift simulation through all 16 chains (8,406 functional flops, 525 or 526 a chain, no spare flop stitched), SLVT 3.2%, the outline at 1.602:1 and 61.1% utilization, and the spare check (60 groups of 25 cells, 1.72% of the placed cells, every row site within 14.456 um of a group).

The host inputs
---------------

``make reference-spread FINAL=build/flow/6_final`` on e3's final database reads the host-input paths from the register nearest the mean clock arrival, as sign-off counts the port budgets, and the spread of late arrivals among the registers as near the mean as that one:

.. list-table::
   :header-rows: 1

   * - Figure, SS
     - Release 1.1 (run r9's ECO layout)
     - e3
   * - registers within 1 ps of the mean arrival, and their late arrivals' span
     - 654, 5.0 ps
     - 920, 4.8 ps
   * - ``u_host.ready_q/D``
     - +1.5 ps
     - +37.1 ps
   * - ``u_host.head_bad_q/D``
     - +15.7 ps
     - +60.1 ps
   * - ``u_host.tail_bad_q/D``
     - +36.7 ps
     - +61.0 ps
   * - worst host input
     - ``u_host.ready_q/D``
     - ``u_axi.err_current_q/D``, +27.7 ps

A move of the reference register can shift the budget by at most the 4.8 ps span, which no longer reaches any host input's slack.

``make handoff`` then built the package from e3's final database, and ``make handoff-check`` passed at SS, TT and FF (968 timed ports, each within +5 / -25 ps of the netlist) with its self-test failing each planted fault. ``make check-abstract-pins`` found the abstract equal to release 1.1's pin table (size, origin, 1,001 pins in order with direction, use and edge, 1,035 pin shapes, 1,070 obstruction shapes on 13 layers), and its self-test failed on ``host_in_data[5]`` moved one track east. ``make signoff`` exited 1 for the record comparison alone.

Run e3 is not a release run: its databases up to routing are run r11's, and its flow stages after routing ran from commit dc9720f in a clone that had been r11's build folder. Release run r12 builds dc9720f from an empty folder.
