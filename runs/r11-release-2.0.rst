r11: release 2.0 from a clean clone of 0a9a4ad
==============================================

Run r11 builds release 2.0 on a clean clone of commit 0a9a4ad, with the locked limits beside it and an empty build folder, by one ``make signoff SIGNOFF_ARGS=--record`` on 8 flow threads and 12 sign-off threads. It differs from run r10 in synthesis alone: the wide AND, OR and AO cells are barred only in the cone of the host range check (run s1), and the rest of the design is mapped as in release 1.0.

Placement
---------

The placement figures follow release 1.0's, with the 1,500 spare cells on top, and the wire that run r10 added is gone. The spare stage placed the same 60 groups as in run r10, since the groups depend only on the rows, the macros and the scripted registers.

.. list-table::
   :header-rows: 1

   * - Stage
     - r9 (release 1.0)
     - r10
     - r11
   * - synthesis, cells
     - 73,190
     - 74,206
     - 73,117
   * - global placement, WNS (ps)
     - -154.4
     - -134.5
     - -120.3
   * - global placement, TNS (ns)
     - -18.8
     - -25.5
     - -20.6
   * - detailed placement, WNS (ps)
     - +1.7
     - +3.3
     - +4.6
   * - detailed placement, cells
     - 75,033
     - 78,589
     - 76,551
   * - detailed placement, estimated wire (um)
     - 719,771
     - 764,287
     - 722,877
   * - detailed placement, routing demand
     - 31.43%
     - 33.54%
     - 31.55%

The clock tree left setup at +9.7 ps and hold at +6.6 ps (release 1.0: +9.0 and +8.0 ps). The hold repair of run r10's tree had left -68.7 ps on scan links into butterfly registers, and nothing like it remains.

Global route
------------

A first route of the clock-tree database with the flow's layer adjustments and no extra iteration reads as release 1.0 does, so the spares add no congestion of note.

.. list-table::
   :header-rows: 1

   * - First global route, no extra iteration
     - r9 (release 1.0)
     - r10
     - r11
   * - overflow, all layers
     - 14,171
     - 19,466
     - 14,259
   * - overflow on M2, M4, M6
     - 3,316, 9,188, 1,652
     - 5,464, 11,508, 2,480
     - 3,104, 9,318, 1,816
   * - wire (um)
     - 699,317
     - 721,932
     - 701,436

The first route cleared its overflow after 22 extra iterations (release 1.0: 19, run r10: 32). After the first repair on the global routes, setup read +10.0 ps with no endpoint short and hold +8.0 ps, where release 1.0 read -20.7 ps at ``u_host.head_bad_q`` and run r10 -36.4 ps at ``u_keccak.out_q[66]``::

       0* | ... |  -106.279 |   -35225.4 |    -7582.9 |    520 | u_keccak.out_q\[77\]/D
    final | ... |    10.001 |   -25645.8 |        0.0 |      0 | lanes\[0\].u_bfu.check.error_q\[4\]/D

The stage ended at +7.1 ps setup and +7.7 ps hold with 87,421 cells, 3.0% of them SLVT, after 3,847 s (release 1.0: -7.6 ps and +8.1 ps).

Detailed route, ECO stage and sign-off
--------------------------------------

Detailed routing ended with no violation after four iterations (23, 5, 5 and 0 violations), 666,231 um of wire and 933,311 vias, in 4,454 s at a peak of 27.6 GB. The ECO stage's extraction read -20.7 ps of setup, -2.0 ps of hold at FF and four pins over the slew limit. Its VT swaps (188 cells) brought setup to +6.0 ps and three of the slew pins under the limit, and left the hold miss, since the stage of commit 0a9a4ad mended hold only by taking back its own swaps. Fill and the GDS followed.

``signoff run signoff/cozad_ntt.toml`` ended in SIGNOFF FAIL, with 26 checks passed and three failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Item
     - Figure
     - Cause
   * - slack
     - hold, both modes, FF
     - -1.937 ps, ``banks[7].u_bank.waddr_q[4]/QN`` to ``banks[7].u_bank.u_macro/waddr_in[4]``, the one endpoint short of 17,349
     - the 50 ps hold time of the bank's write address; the ECO stage saw the same -2.0 ps and had no means for it
   * - electrical
     - slew, both modes, SS
     - 341.2 ps at ``_081910_/A`` against 320 ps, one pin
     - ``banks[1].u_bank.rdata_q[19]``, an SDFHx1 already in SLVT on its scripted site at (61, 57), drives 45 um to the AND2 at (106, 51); a VT swap cannot mend it
   * - clocks
     - clock-pin slew, both modes, TT
     - 61.85 ps at ``u_seq.cfg_read_group/CLK`` against 60 ps, one pin of 8,473
     - the register sits 36 um from the other 18 sinks of its gated leaf and its buffer; the flow's sessions time SS and FF and never see the typical-corner bar

Setup passed everywhere: +6.991 ps at SS (``banks[2].u_bank.error_q`` to ``u_axi.inject_bank_q[0]``), +133.6 ps at TT and +187.0 ps at FF. Hold passed at SS (+17.5 ps) and TT (+10.4 ps). Port registers lay within 16.8 ps of their clock's mean arrival at SS (limit 41.7 ps). The other checks, drc, lvs, routing, equiv, gatesim, mutants, power and ir among them, passed. Power on the workload was 107.0 mW at TT (estimate). Of the project's checks, the scripted register sites (all 2,960 on their sites), the four-state simulation (901 passed) and the scan shift simulation (8,406 of 8,406 functional flops on 16 chains, chains of 525 and 526, no spare flop stitched) passed before the session ended. The layout, spare, hand-off and abstract-pin checks did not run.

The three misses are mended in the ECO stage of the next commit (run e3): hold by RVT twins of the hold buffers, and the two slew pins by a buffer each, placed and routed with every other wire kept.
