e4: the release 2.1 metal-only ECO on run r13's 2.0 database
=============================================================

Run e4 makes interface revision 3 (``ERR_LOG`` bit 29 ``overrun``, ``ID`` 0x435A4E03) on the final database of run r13, release 2.0 rebuilt at commit 52d02ac, whose clock-tree, routed and final databases are bit-identical to run r12's (SHA-256 of ``4_cts.odb`` 4f6eeb96..., ``5_2_route.odb`` a080f9ed..., ``6_final.odb`` 6ae70a3a...). It ran in the working tree on 8 flow threads and 12 sign-off threads. The first attempt, at commit 7dbb22a, routed with the router's own incremental routing over the whole database and failed. The second, whose scripts are those of commit 00a7c16, routed the changed nets in the held-net session of the 2.0 ECO stage and was signed off.

Edit list and mapping
---------------------

``eco/edits.txt`` holds eight cells, one moved pin, one dead gate and one chain insertion. A reading of the list and of its mapping onto the 2.0 database (``make eco-map``) came before any script changed the database, and its findings are design review R6-1 to R6-3. A probe that applies the list to the 2.0 final netlist and compares the next state of ``u_axi.r_data_q[0]``, ``u_axi.r_data_q[29]`` and the new register with the resynthesized revision 3 netlist found no mismatch in 20,000 random cycles of their cones, and 4 mismatches with ``read_overrun``'s B2 tied high instead of low.

The mapping put every cell within 8.3 um of its target, in groups 4 and 5:

.. list-table::
   :header-rows: 1

   * - Cell
     - Type
     - Spare
     - Distance (um)
   * - ``overrun_set_n``
     - NAND3x1
     - ``spare_5_NAND3x1_0``
     - 8.250
   * - ``overrun_set``
     - INVx1
     - ``spare_5_INVx1_2``
     - 1.063
   * - ``overrun_hold``
     - NOR2x1
     - ``spare_4_NOR2x1_1``
     - 7.807
   * - ``overrun_next``
     - AO22x1
     - ``spare_5_AO22x1_0``
     - 5.705
   * - ``overrun``
     - SDFHx1
     - ``spare_4_SDFHx1_0``
     - 6.288
   * - ``read_overrun``
     - OAI22x1
     - ``spare_4_OAI22x1_0``
     - 6.879
   * - ``read_id_n``
     - INVx1
     - ``spare_5_INVx1_0``
     - 6.546
   * - ``read_id``
     - NAND2x1
     - ``spare_4_NAND2x1_2``
     - 7.633

``_113938_`` is left dead with its input on ``spare_4_low``. The spare flop sits in chain 6 between ``u_axi.command_cycles_q[27]`` (1.9 um away) and ``u_axi.last_cycles_q[26]`` (1.1 um), on the same clock leaf as the first, with SE on ``net10103`` from ``scan_en``. 23 nets change: 10 of release 2.0, 7 new, the four tie nets of the two groups, the chain link and the scan-enable net. The register keeps the spare's name, and ``equiv`` matched it to ``u_axi.err_overrun_q`` (8,414 of 8,414 registers proved).

First attempt: incremental routing over the whole database
-----------------------------------------------------------

``eco/eco_metal.py`` of commit 7dbb22a mapped the list between ``global_route -start_incremental`` and ``-end_incremental``, removed the wires of the 23 nets and ran ``detailed_route`` on the whole database. Pin access covered 4,633 pins and track assignment 12 boxes, but the first iteration visited every window of the die::

    [INFO DRT-0199]   Number of violations = 275.
    [INFO DRT-0199]   Number of violations = 134.
    [ERROR DRT-1231] Pin u_keccak.out_q\[12\]/SI does not have access point

Of the 134 violations after the first iteration, 129 were metal spacing, most between clock nets with a non-default rule (``clknet_0__068206_``, ``clknet_0_clk_regs`` and others) and the rails, far from the change. Sign-off holds such nets to the LEF's spacing and passes them in release 2.0. The second iteration reworked them and stopped at a pin without an access point in the Keccak unit. The error did not reach the script, which went on and wrote the database with the 23 nets unrouted, so the retry on that error (``ECO_ATTEMPTS``) never ran. The session took 26 minutes and 27 GB. Sign-off failed on it::

    FAIL  parasitics   0 of 3 items passed
    FAIL  lvs          6 of 7 items passed
    FAIL  routing      5 of 6 items passed
    FAIL  record       16 of 17 items passed
            fail excepted_endpoints: 3848, recorded as 3844 (within 0.02)
    SIGNOFF FAIL cozad_ntt_eco (not signed off): 27 passed; failed: routing, lvs, parasitics, record

The first three are the 23 open nets. The record still held release 1.1's ECO figures for ``cozad_ntt_eco``, and the ECO adds four excepted endpoints. Because the router reworks faults across the die that the change does not cause, and a fault far away can stop it, the held-net session replaced it.

Second attempt: held-net session
--------------------------------

``eco/eco_metal.py plan`` maps the list in memory and writes its connections, ``start`` opens the dead gate's output, and ``eco/eco_layout.sh`` routes with the settings of the 2.0 ECO stage (5 rounds of 12 router iterations, 2 corner passes)::

    eco route, round 1: 23 nets to route; 1 violations after routing, 1 held nets among their sources
    eco route, round 2: 24 nets spliced; 13 new violations at the rerouted nets, 13 held nets among them
    eco route, round 3: 37 nets spliced; 13 new violations at the rerouted nets, 13 held nets among them
    eco route, round 4: 50 nets spliced; 15 new violations at the rerouted nets, 15 held nets among them
    eco route, round 5: 65 nets spliced; 20 new violations at the rerouted nets, 20 held nets among them
    eco corners, pass 1: 20 line ends lengthened on 11 rerouted nets, 0 faults left
    0 new violations at the rerouted nets, 0 held nets among them
    65 nets rerouted
    [INFO FLW-0102] 86363 nets kept their 1.0 wires

The rounds did not converge: each one routed clean in its session and left corner-spacing faults against held nets that the splice revealed, and the corner pass cleared the 20 that the fifth left. The session took 21 minutes (rounds of 172 to 287 s at up to 8.5 GB). The final stage put back the same 313,573 fill cells, and the GDS followed.

A second corner pass on the finished layout, run by hand with the final check report, lengthened 0 line ends, which is the condition on which the corner loop stops early (design review R4-4). The loop itself did not reach that pass, because the check after the first one was clean. Run e5 later ran the loop with 2 rounds and 3 passes, and it stopped on that condition after its second pass.

Sign-off
--------

``make eco-signoff ECO_SIGNOFF_ARGS=--record`` gave::

    PASS  frozen       7 of 7 items passed
    PASS  goals        7 of 7 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cozad_ntt_eco: 30 passed; not applicable: antenna, levels, faults, record

``--record`` replaced release 1.1's ECO figures with release 2.1's. Every cell kept its master and place (``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` 0), the ports, pins, pin order, outline, placement, base layers and clock tree are those of 2.0, and sign-off counts 63 rerouted nets against the limit of 500 (the session's list has 65, two of them with the same wiring as in 2.0). The bench passed 15 of 15 items on the patched RTL, gatesim 24 of 24 (the overrun run on the final netlist among them), mutants 96.7% (29 of 30) and 100% of the control mutants, coverage 100% of lines and 99.7% of branches, and ``equiv`` and ``rtl`` proved the final netlist against the resynthesized revision 3 RTL and against the RTL itself.

Every main figure against release 2.0 (run r13, the same as r12):

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 (run r13)
     - 2.1 (run e4)
   * - setup, func, SS
     - +7.398 ps
     - +7.395 ps, the same path
   * - setup, func, TT and FF
     - +133.5 ps, +186.8 ps
     - +132.8 ps, +186.4 ps, the same path
   * - hold, func and shift, SS, TT and FF
     - +17.5 ps, +10.4 ps, +3.698 ps
     - +17.6 ps, +10.4 ps, +3.698 ps, the same paths
   * - output setup and hold, func, SS
     - +148.6 ps, +61.5 ps
     - +147.9 ps, +61.5 ps
   * - setup, shift, SS
     - 5.716 ns
     - 5.717 ns
   * - clock-pin slew at TT
     - 49.3 ps
     - 49.3 ps
   * - port registers from their clock's mean, SS
     - 16.8 ps (``clk``), 5.1 ps (``axi_clk``)
     - 16.8 ps, 5.3 ps
   * - power at TT, IR drop (estimates)
     - 107.0 mW, 2.18%
     - 107.0 mW, 2.18%
   * - wire
     - 666,167 um
     - 666,250 um
   * - timed and excepted endpoints
     - 35,672 and 3,846
     - 35,676 and 3,848

No figure moves by more than 2 ps. The largest move is setup at TT, 0.76 ps less on ``host_in_valid`` into ``u_axi.err_current_q``.

The paths that the change adds or loads, timed in a session of the flow's own constraint reading on each final database and its SPEF, one corner loaded (the bank hold reads +3.64 ps there and +3.698 ps in sign-off):

.. list-table::
   :header-rows: 1

   * - Path
     - Check
     - 2.0
     - 2.1
   * - ``banks[7].u_bank.waddr_q[4]`` into ``waddr_in[4]`` of its bank
     - hold, FF, func and shift
     - +3.6 ps
     - +3.6 ps
   * - ``u_axi.command_cycles_q[27]`` into ``spare_4_SDFHx1_0/SI``
     - hold, FF, shift
     - (no path)
     - +24.5 ps
   * - into ``u_axi.last_cycles_q[26]/SI``
     - hold, FF, shift
     - +18.6 ps from ``command_cycles_q[27]``
     - +14.5 ps from the spare flop
   * - into ``u_axi.r_data_q[29]/D``
     - hold, FF, func
     - +74.3 ps
     - +39.3 ps, from ``s_axi_araddr[4]``
   * - into ``spare_4_SDFHx1_0/D``
     - hold, FF, func
     - (no path)
     - +41.3 ps
   * - into ``u_axi.r_data_q[29]/D``, ``u_axi.r_data_q[0]/D``, ``spare_4_SDFHx1_0/D``
     - setup, SS, func
     - +516.2 ps, +212.5 ps, (no path)
     - +495.3 ps, +159.9 ps, +343.8 ps

The project's checks passed on the ECO's layout: the 2,960 scripted registers on their sites, the four-state simulation of the patched RTL (901 passed), the scan shift simulation (8,406 of 8,406 functional flops and 1 of 60 spare flops on 16 chains of 525 or 526; chain 6 now 526 flops and non-inverting), SLVT 3.2%, the outline at 1.602:1 and 61.1%, the spare check with the mapping report (8 spares of 2 groups in use, the other 1,492 free and tied, 1,372 free outputs open, every row site within 14.456 um of a group), and the mapping check (every released cell kept, each cell on one spare that was free, no spare used twice, the targets replayed, 23 nets changed as reported). The mapping check's self-test failed each of its planted faults.

Masks
-----

``make eco-masks`` compared the 2.0 and 2.1 GDS layer by layer::

       layer  name                   before (um2)    after (um2)  differs (um2)
      19/0    M1 drawing                4441.0680      4441.0666         0.0215
      20/0    M2 drawing                4095.5266      4097.0052         7.0345
      21/0    V1 drawing                 818.9165       818.9165         0.1315
      25/0    V2 drawing                 166.8043       166.9031         0.6574
      30/0    M3 drawing                3312.9549      3315.7300        12.6669
      35/0    V3 drawing                  71.1037        71.1832         0.3646
      40/0    M4 drawing                4260.9906      4260.1504        13.5272
      45/0    V4 drawing                  44.8980        44.9389         0.0939
      50/0    M5 drawing                3672.5374      3671.4124         3.2591
      55/0    V5 drawing                  39.2955        39.3477         0.0676
      60/0    M6 drawing                5142.7655      5145.1474         4.2455
      65/0    V6 drawing                   8.3436         8.3395         0.0082
      70/0    M7 drawing                3144.2950      3140.4905         4.1111
    13 of 39 layers differ

Thirteen masks change, M1 to M7 and V1 to V6, M1 by 0.02 um2. No layer below M1 and no layer above M7 changed. The same script on two copies of the 2.0 GDS found no layer different.

``runs/figures/eco.png`` marks the used spares (yellow), the changed nets (red) and their rerouted neighbours (blue) on the 2.1 layout, and ``runs/figures/eco_zoom.png`` shows the changed region alone.

Package
-------

``make handoff`` built the 2.1 package from this database, with the spare table naming the spares in use. ``make handoff-check`` passed at SS, TT and FF (968 timed ports each, every one within +5 / -25 ps of the netlist; the AXI inputs read 4.9 to 5.2 ps low at FF, as on 2.0), and its self-test failed each planted fault. ``make check-abstract-pins`` found the abstract equal to release 1.1's pin table (1,001 pins, 1,035 pin shapes, 1,070 obstruction shapes on 13 layers), and its self-test failed on ``host_in_data[5]`` moved one track east. The first ``make handoff`` stopped at the manifest, because the two ECO pictures were added to ``runs/figures`` while it ran, so the file list it had read at the start was short; the second built the package.

Not run or open
---------------

 The early stop of the corner loop was exercised by hand in this run and by the loop itself in run e5. The mapping places two cells a group away from their nets (design review R6-2).
