r14: releases 2.0 and 2.1 by one make signoff
=============================================

Run r14 is one ``make signoff`` in a clean clone with an empty build folder, on 8 flow threads and 12 sign-off threads, started at 02:36 on commit 7dbb22a. While the 2.0 flow ran, the clone's checkout was fast-forwarded to commit 484e07a, before the ECO's part began. The two commits differ only in files that the 2.0 flow and its checks do not read (the ECO's makefile and scripts, documents and the ECO's recorded figures), and ``make signoff`` reads the ECO's rules in a make of their own when that part starts, so the ECO ran with the scripts of 484e07a. The run is therefore not a clean clone of one commit from its start: its 2.0 part is that of both commits, and its ECO part is that of 484e07a.

Release 2.0
-----------

Every 2.0 database is bit-identical to runs r12 and r13 (SHA-256 of ``4_cts.odb`` 4f6eeb96..., ``5_2_route.odb`` a080f9ed..., ``6_final.odb`` 6ae70a3a...). The 2.0 GDS was written at 05:43. Sign-off gave::

    SIGNOFF PASS cozad_ntt: 30 passed; not applicable: frozen, antenna, levels, faults

with run r12's figures (setup +7.398 ps at SS, hold +3.698 ps at FF), and the project's checks and their self-tests passed (register sites, four-state simulation with 901 passed, scan shift through 16 chains, SLVT, outline and utilization, spares).

Release 2.1
-----------

The ECO's routed and final databases are bit-identical to run e4's (SHA-256 of ``5_3_metal.odb`` 2c84354e..., ``6_final.odb`` 8be55db5...), with the same 65 nets in the session's list. Sign-off of the ECO gave::

    PASS  frozen       7 of 7 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS cozad_ntt_eco: 31 passed; not applicable: antenna, levels, faults

with run e4's figures: setup +7.395 ps at SS, hold +3.698 ps at FF, 63 nets rerouted, no cell added, removed, resized or moved. Record e4 gives the comparison with release 2.0, the named paths and the changed masks.

The project's checks then passed on the ECO's layout: the scripted register sites, the four-state simulation of the patched RTL (901 passed), the scan shift simulation (8,406 functional flops and 1 spare flop on 16 chains of 525 or 526), SLVT, outline and utilization, the spare check with the mapping report (8 spares of 2 groups in use), the mapping check (23 nets changed as reported) and its self-test, which failed each planted fault. ``make eco-masks`` listed the same 13 changed layers as run e4, and ``make eco-picture`` marked 8 spares, 23 changed nets and 42 neighbours.

``make handoff`` built the 2.1 package from the ECO's database. ``make handoff-check`` passed at SS, TT and FF (968 timed ports each, every one within +5 / -25 ps of the netlist), its self-test failed each planted fault, and ``make check-abstract-pins`` found the abstract equal to release 1.1's pin table, its self-test failing on ``host_in_data[5]`` moved one track east. ``make signoff`` exited 0 at 07:28, 4 hours 52 minutes after it started.
