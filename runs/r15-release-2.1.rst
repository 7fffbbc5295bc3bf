r15: releases 2.0 and 2.1 by one make signoff on a clean clone of one commit
=============================================================================

Run r15 is one ``make signoff`` in a clean clone of commit ea8d1c2 with an empty build folder, on 8 flow threads and 12 sign-off threads, started at 14:33. Nothing in the clone changed while it ran. Run e5 (the ECO's routing alone, in a folder of its own, on run r14's database) and a CI run ran beside its placement and global route; neither touched its folder.

Release 2.0
-----------

Every 2.0 database is bit-identical to runs r12, r13 and r14 (SHA-256 of ``4_cts.odb`` 4f6eeb96..., ``5_2_route.odb`` a080f9ed..., ``6_final.odb`` 6ae70a3a...). The flow's ECO stage rerouted 12 nets for slew, as in run r12, and the 2.0 GDS was written at 17:29, 2 hours 56 minutes after the start. Sign-off gave::

    SIGNOFF PASS cozad_ntt: 30 passed; not applicable: frozen, antenna, levels, faults

with setup +7.398 ps at SS and hold +3.698 ps at FF, as in run r12. The project's checks and their self-tests passed: 2,960 scripted registers on their sites, the four-state simulation (901 passed), the scan shift simulation (8,406 functional scan flops on 16 chains of 525 or 526, no spare flop stitched), SLVT 3.2%, the outline at 1.602:1 and 61.1% utilization, and the spare check (60 groups, 1.72%, worst row site 14.456 um from a group).

Release 2.1
-----------

The ECO's routed and final databases are bit-identical to runs e4 and r14 (SHA-256 of ``5_3_metal.odb`` 2c84354e..., ``6_final.odb`` 8be55db5...). The held-net session ran 5 rounds of 174 to 288 s at up to 8.5 GB, the corner pass lengthened 20 line ends on 11 rerouted nets and left no fault, and the session's list holds the same 65 nets. The ECO's GDS was written at 18:20. Sign-off of the ECO gave::

    PASS  frozen       7 of 7 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS cozad_ntt_eco: 31 passed; not applicable: antenna, levels, faults

with setup +7.395 ps at SS and hold +3.698 ps at FF, 63 nets rerouted, and no cell added, removed, resized or moved. The mutants check passed with one survivor, mutant 21 of the draw (``u_seq.state_q[3]`` stuck at 0 in the logic of ``u_seq.done_d``), which the verification plan lists as 20 under Surviving mutants: no input reaches it. Record e4 gives the comparison with release 2.0, the named paths and the changed masks; this run's figures equal it.

The project's checks then passed on the ECO's layout: the scripted register sites, the four-state simulation of the patched RTL (901 passed), the scan shift simulation (8,406 functional flops and 1 spare flop on 16 chains of 525 or 526), SLVT, outline and utilization, the spare check with the mapping report (8 spares of groups 4 and 5 in use, 1,372 free outputs unconnected), the mapping check (8 cells, 1 moved pin, 1 dead gate, 1 chained flop, 23 nets changed) and its self-test, which failed each planted fault. ``make eco-masks`` listed the same 13 changed layers as run e4 (M1 to M7, V1 to V6), and ``make eco-picture`` marked 8 spares, 23 changed nets and 42 neighbours.

``make handoff`` built the 2.1 package from the ECO's database, writing each corner's timing views in sessions of their own. ``make handoff-check`` passed at SS, TT and FF (968 timed ports each, every one within +5 / -25 ps of the netlist), its self-test failed each planted fault (an abstract of the final stage, an M8 obstruction, a model without the arcs of ``s_axi_awvalid``, and write_timing_model's own view, 1,433 slacks off at SS), and ``make check-abstract-pins`` found the abstract equal to release 1.1's pin table (1,001 pins, 1,035 pin shapes, 1,070 obstruction shapes on 13 layers), its self-test failing on a missing abstract and on ``host_in_data[5]`` moved one track east. ``make signoff`` exited 0 at 19:04, 4 hours 31 minutes after it started, 21 minutes less than run r14 with the same thread counts. The pictures ``runs/figures/eco.png`` and ``eco_zoom.png`` are this run's ``make eco-picture``.

Host input budgets on both databases
------------------------------------

``make reference-spread`` was run afterwards on this run's two final databases (``FINAL`` set to each)::

                                      2.0          2.1
    mean clk arrival                  271.9 ps     272.3 ps
    registers within 1 ps of it       920          927
    late arrival spread among them    4.8 ps       4.8 ps
    u_host.ready_q/D                  +37.1 ps     +37.1 ps
    u_host.head_bad_q/D               +60.1 ps     +60.1 ps
    u_host.tail_bad_q/D               +61.0 ps     +61.0 ps
    worst host input                  +27.7 ps     +26.5 ps (u_axi.err_current_q/D in both)

The mean clock arrival is 0.4 ps later on the 2.1 layout, so the window of 1 ps holds 7 registers more; the cause of that move was not traced. No verdict is within the spread of the reference.
