d1: run r3's routing faults traced to the ECO stage
====================================================

Run r3's sign-off found 9,929 corner-spacing faults in the routing check, 22,151 DRC markers (V1 enclosure by M2, M2 and M3 corner spacing) and three wires missing from the GDS, although the detailed router ended with no violation. Run d1 looked for the step that changed the wires, on r3's saved databases (``/var/cache`` build of run r3, 8 threads).

Cause
-----

The DEF written from the routed database and the DEF written from the ECO stage's database differ in size by more than half, with the same 85,847 nets in each:

.. list-table::
   :header-rows: 1

   * - Database
     - DEF (bytes)
     - Lines of the NETS section
   * - ``5_2_route.odb``, detailed route
     - 90,294,261
     - 1,892,669
   * - ``5_3_eco.odb``, ECO stage of run r3
     - 40,877,241
     - 431,340
   * - ``5_2_route.odb`` after ``extract_parasitics`` in a scratch session
     - 40,876,738
     - 431,340

The router writes each net as separate segments with their own end extensions, for example::

  - _005809_ ( u_xbar.z_q\[2\]\[13\] SI ) ( u_xbar.inject_q\[0\] QN ) ( _093526_ A ) + USE SIGNAL
    + ROUTED M2 ( 98793 25497 0 ) ( 99045 * )
    NEW M3 ( 99045 25497 ) ( * 25605 )
    NEW M2 ( 99045 25605 ) ( 100305 * )

and after extraction the same net is one ordered path from via to via, with the default extension on every end::

    + ROUTED M1 ( 100305 25335 ) VIA12 VIA23 ( * 25605 ) VIA23 ( 99045 * ) VIA23
   ( * 25497 ) VIA23 ( 98793 * 0 ) VIA23 ( * 25548 ) VIA34 ( 96849 * ) VIA34 ...

OpenRCX orders every wire of the database that it extracts, and this drops the router's extensions and patches. The ECO stage extracted in its own session and then wrote its database, so every net of run r3 reached fill, GDS and sign-off in the rewritten form. Run r2 had no ECO stage, and the final stage extracts only after it has written its database, which is why r2 passed. The M2 and M3 global-route derating, which was turned off as the suspect, is not involved.

Fix
---

The stage now extracts in a session of its own (``flow/eco_extract.tcl``), which writes only ``eco_before.spef``, and ``flow/eco.tcl`` reads that SPEF at both corners. VT twins share their pins, so the parasitics hold after the swaps. The stage records each wire's opcode and point counts after reading the database and fails with FLW-0065 if any routed net has changed or lost its wire before the database is written. ``make flow-wire-check-selftest`` extracts a routed database and requires the check to fail. On r3's routed database::

  [ERROR FLW-0065] 85675 routed nets changed or lost their wires, such as net6133 _000001_ net6108 _000003_ _000004_
  the wire check rejects wires that extraction rewrote: FLW-0065

The first form of the signature also held ``getLength``, which returns a pointer in Tcl, and failed on an untouched database. A probe of each step (read, constraints, SPEF at each corner, timing, incremental routing, ``replace_cell``) found this and the signature now holds only the two counts.

The repaired stage on r3's routed database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r3's ECO stage
     - Repaired stage
   * - Routed nets with their wires unchanged
     - not checked (85,675 rewritten)
     - 85,675 of 85,675
   * - Database (bytes)
     - 184,094,398
     - 134,156,358
   * - VT swaps
     - 503
     - 503
   * - WNS at SS after the swaps (ps)
     - -0.2
     - -0.2
   * - Hold after the swaps (ps)
     - +3.5
     - +3.5
   * - Time, extraction included (s)
     - 408
     - 76 + 191
   * - Peak memory (GB)
     - 4.0
     - 3.2

Sign-off's routing check (``signoff run --only routing``, 681 s) on the repaired stage's database, against 9,929 corner-spacing faults on run r3's::

  pass rules 0 violations
  pass opens 0 of 85847 signal nets open
  pass shorts 0 shorts

The check's only failure there was the pending row for run r3's routing faults, which had nothing left to cover.

Slew at ``u_keccak.out_q[121]/D``
---------------------------------

The stage now also swaps the driver of every net over its slew limit to SLVT. On r3's database this changed nothing, since the setup swaps had already taken that driver, and the pin still reads 345.75 ps. The net is driven by the repair buffer ``wire16558`` (BUFx12) at (44.8, 40.5) um, and runs 219 um to the register at (141.5, 97.5) um, 99 um of it on M6 and M7. Global-route repair now splits nets longer than 150 um (``MAX_WIRE_LENGTH``). Run r4 is the first to carry it.

Clock-pin slew
--------------

The four clock pins over 60 ps at TT in r3 are on one leaf, ``clknet_leaf_45_clk_regs``. Its BUFx12f at (58.6, 65.9) um drives eleven ``banks[1]`` write-data registers beside it and four ``banks[2]`` write-data registers at x = 79 um. The routed net is 83 um long, 75.6 um of it on M2 and M3, running south to y = 39 um and back north around the bank row, with 14.5 fF of wire. No other leaf has more than 37 um on M2 and M3. All 674 clock nets together carry 8,102 um of their 13,151 um on M2 and M3, so the leaf nets are routed on the signal layers although the clock layers start at M4. The tree has not been changed for this, and run r4 shows whether the detour recurs.

Not run
-------

DRC and LVS of sign-off were not run on the repaired stage's database, and neither was fill or the GDS. Run r4 runs them.
