r13: release 2.0 rebuilt on a new machine
=========================================

Run r13 rebuilds release 2.0 with ``make signoff`` on a clean clone of commit 52d02ac, whose flow inputs are those of commit dc9720f (run r12), on a machine that replaced r12's, to give the ECO of release 2.1 its starting database. It ran on 8 flow threads and 12 sign-off threads, without ``--record``, from 20:26 to 23:54.

The clock-tree, routed and final databases are bit-identical to run r12's (SHA-256 of ``4_cts.odb`` 4f6eeb96..., ``5_2_route.odb`` a080f9ed...; ``6_final.odb`` 6ae70a3a...). Global route took 3,128 s and detailed routing 3,101 s at 27.7 GB; iteration 0 left 21,900 violations and iteration 7 none, as in run r12. The ECO stage made run r12's edits.

Sign-off gave::

    SIGNOFF PASS cozad_ntt: 30 passed; not applicable: frozen, antenna, levels, faults

with every figure of run r12: setup +7.398 ps at SS, hold +3.698 ps at FF, 87,423 placed cells, 11,836 um2, 107.02 mW. The project's checks passed (2,960 scripted registers on their sites, the four-state simulation with 901 passed, the scan shift simulation of 8,406 functional flops on 16 chains of 525 or 526, SLVT 3.2%, outline and utilization, the spare check), and so did the 2.0 package's ``make handoff-check`` at SS, TT and FF (968 timed ports, each within +5 / -25 ps) and ``make check-abstract-pins``. The log ends with the last self-test's expected fault (``host_in_data[5]`` one track east) and no error from make; the session ended before the exit status was written, so it is not recorded.
