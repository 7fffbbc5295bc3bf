r16: releases 2.0 and 2.1 rebuilt on a new host
===============================================

Run r16 is one ``make signoff`` in a clean clone of commit 1bc6600 with an empty build folder, on 8 flow threads and 12 sign-off threads, started at 03:28 on a host that had none of the earlier runs' build folders. Commit 1bc6600 has the flow, RTL, patches and scripts of commit ea8d1c2. Nothing in the clone changed while it ran. Four CI runs and one sign-off bench run (record ci1) ran beside it at low priority, each in a clone of its own.

Every database is bit-identical to run r15's (SHA-256)::

    build/flow/4_cts.odb           4f6eeb96df6e48c5...
    build/flow/5_2_route.odb       a080f9ed26934e12...
    build/flow/6_final.odb         6ae70a3aef5f8aac...
    build/eco/flow/5_3_metal.odb   2c84354ee998b28d...
    build/eco/flow/6_final.odb     8be55db529de5663...

The 2.0 GDS was written at 06:33 and the ECO's at 07:26. Sign-off gave::

    SIGNOFF PASS cozad_ntt: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  frozen       7 of 7 items passed, 275 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cozad_ntt_eco: 31 passed; not applicable: antenna, levels, faults

with setup +7.398 ps (2.0) and +7.395 ps (2.1) at SS and hold +3.698 ps at FF, as in run r15. The project's checks passed on both databases (2,960 scripted registers on their sites, the four-state simulation 901 passed, chain lengths 525 to 526, the spare check, and on 2.1 the mapping check with 8 cells and 23 nets changed). The 2.1 package passed ``make handoff-check`` at SS, TT and FF (968 timed ports each, every one within +5 / -25 ps), and ``make check-abstract-pins`` found the abstract equal to release 1.1's pin table (1,001 pins, 1,035 pin shapes, 1,070 obstruction shapes on 13 layers). The self-tests failed each planted fault. ``make signoff`` exited 0 at 08:09, 4 hours 41 minutes after it started, 10 minutes more than run r15, with CI beside it.

Clock arrivals of release 2.1
-----------------------------

Sign-off's clock check gives the mean arrival at the registers of each clock, counted from the ``clk`` pin behind its driving buffer, and the package's models give the clock-tree path. Release 2.0's figures are run r16's, which equal run e3's::

    corner   clk 2.0   clk 2.1   axi_clk 2.0   axi_clk 2.1   model path 2.1
    SS       271.8     272.2     208.3         208.9         144.7 to 303.5 ps
    TT       198.3     198.5     142.6         142.9         103.0 to 227.3 ps
    FF       157.7     157.9     106.8         107.1          79.9 to 184.6 ps

At SS the ``axi_clk`` registers are clocked 63.3 ps before the ``clk`` registers on release 2.1 (63.5 ps on 2.0). Port registers lie within 16.8 ps (``clk``) and 5.3 ps (``axi_clk``) of their clock's mean. The integration notes now give these 2.1 figures. ``make reference-spread`` was not run on this run's databases.
