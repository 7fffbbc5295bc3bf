Runs
====

One row per run that decided something. Slack figures are at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 25 ps setup uncertainty, as the flow stage named reports them, with ideal clocks up to placement and propagated clocks from the clock tree on. Hold is at SS and FF. DRC counts are the detailed router's own.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - `p1 <p1-first-placement.rst>`_
     - ae50bc6
     - detailed placement, global route
     - -173.7
     - -16.7
     - not run
     - 0
     - not run
     - 75,466
     - 10,356
   * - `p2a <p2-placement-closed.rst>`_
     - 2bfc99f
     - detailed placement, global route
     - -108.6
     - -17.6
     - not run
     - 0
     - not run
     - 74,272
     - 10,271
   * - `p2b <p2-placement-closed.rst>`_
     - 2bfc99f
     - detailed placement with setup repair, global route
     - -4.8
     - -0.08
     - not run
     - 0
     - not run
     - 74,451
     - 10,288
   * - `p3 <p3-clock-tree.rst>`_
     - 2bfc99f
     - clock tree, setup and hold repair
     - -0.6
     - -0.0017
     - +5.0 (SS and FF, placement parasitics)
     - not run
     - not run
     - 81,532
     - 10,948
   * - `p4 <p4-routing.rst>`_
     - 2bfc99f
     - global route, one repair round
     - -73.0
     - -2.9
     - -9.0 (global-route parasitics)
     - 0
     - not run
     - 82,681
     - 11,121
   * - `p4 <p4-routing.rst>`_ (release clone)
     - 2bfc99f
     - global route, two repair rounds
     - -23.0
     - -0.56
     - +5.0 (global-route parasitics)
     - 0
     - not run
     - 82,723
     - 11,126
   * - `p5 <p5-first-signoff.rst>`_
     - 2bfc99f
     - detailed route, fill, GDS, full sign-off
     - -64.2
     - -3.69
     - -1.5 (FF, extracted)
     - 0
     - 0
     - 82,681
     - 11,121
   * - `p6a <p6a-lane-fences.rst>`_
     - 2bfc99f
     - global placement with a fence for each butterfly
     - -830.0
     - -359.3
     - not run
     - not run
     - not run
     - 79,634
     - 10,884
   * - `r1 <r1-release-330c1ae.rst>`_ (clean clone of 330c1ae)
     - 409e517
     - make signoff: detailed route, fill, GDS, full sign-off
     - -65.3
     - -3.35
     - +0.7 (FF, extracted)
     - 0
     - 0
     - 82,578
     - 11,101
   * - `r2 <r2-release-1836def.rst>`_ (clean clone of 1836def)
     - 409e517
     - make signoff: detailed route, fill, GDS, full sign-off
     - -29.1
     - -0.12
     - +2.0 (FF, extracted)
     - 0
     - 0
     - 83,017
     - 11,236
   * - `c1 <c1-wire-rc.rst>`_ (r2's routed database)
     - 409e517
     - analysis: estimate against extraction, layer RC fitted
     - -19.7 (placement estimate, fitted RC; -29.1 extracted)
     - 
     - not run
     - not run
     - not run
     - 83,017
     - 11,236
   * - `e1 <e1-eco-vt-swap.rst>`_ (r2's routed database)
     - 409e517
     - ECO stage: VT swaps on the extraction, no rerouting
     - +3.3
     - 0
     - +2.0 (FF, extracted)
     - not run
     - not run
     - 83,017
     - 11,237
   * - `t1 <t1-sizable-flops.rst>`_
     - 409e517
     - global placement; detailed placement failed (DPL-0033)
     - -49.9
     - -2.96
     - +11.8
     - not run
     - not run
     - 73,979
     - 10,267
   * - `r3 <r3-release-98c6554.rst>`_ (clean clone of 98c6554, ECO fixes applied)
     - 4e3e2e3
     - make signoff: detailed route, ECO, fill, GDS, sign-off
     - -1.7
     - -0.002
     - +3.5 (ECO stage's extraction)
     - 0
     - 0 (router); sign-off routing check 9,945, DRC 22,151 in 52 windows
     - 85,288
     - 11,623
   * - `d1 <d1-eco-wires.rst>`_ (r3's routed database)
     - 4e3e2e3
     - ECO stage repaired: extraction in its own session, wire check
     - -0.2
     - -0.0002
     - +3.5 (ECO stage's SPEF)
     - not run
     - 0 (sign-off routing check, against 9,929 on r3's ECO database)
     - 85,288
     - 11,623
   * - `k1 <k1-clock-leaves.rst>`_ (r3's detailed placement)
     - 4e3e2e3
     - clock tree: leaf sinks cut off by a macro row moved
     - -11.8
     - 
     - +7.3
     - not run
     - not run
     - 81,911
     - 11,015
   * - `r4 <r4-release-e3e398b.rst>`_ (clean clone of e3e398b)
     - eac341c
     - make signoff: stopped in detailed routing when the machine was replaced
     - -14.0 (global route)
     - -0.014
     - +8.0 (global-route parasitics)
     - 0
     - 3,469 after the second pass
     - 85,250
     - 11,615
   * - `r5 <r5-release-9db2065.rst>`_ (clean clone of 9db2065)
     - eac341c
     - make signoff: stopped in detailed routing for run r6
     - -48.7 (global route)
     - -0.10
     - +7.3 (global-route parasitics)
     - 0
     - not run
     - 87,141
     - 11,763
   * - `r6 <r6-release-cf86933.rst>`_ (clean clone of cf86933)
     - eac341c
     - make signoff: detailed route, ECO, fill, GDS, sign-off; SIGNOFF FAIL on slack, from clock-tree cells swapped in the ECO stage
     - -5.4
     - -0.005
     - -0.9 (SS, extracted)
     - 0
     - 0
     - 85,890
     - 11,664
   * - `r6b <r6-release-cf86933.rst>`_ (r6's routed database, ECO stage on at 554dcf5)
     - eac341c
     - ECO, fill, GDS, sign-off, hand-off; SIGNOFF PASS
     - +1.7
     - 0
     - +2.2 (FF, extracted)
     - 0
     - 0
     - 85,890
     - 11,664
   * - `r7 <r7-release-6fe612f.rst>`_ (clean clone of 6fe612f, from scratch)
     - eac341c
     - make signoff to hand-off; SIGNOFF PASS, databases bit-identical to r6b's
     - +1.7
     - 0
     - +2.2 (FF, extracted)
     - 0
     - 0
     - 85,890
     - 11,664
   * - `v1 <v1-input-views.rst>`_ (r7's final database)
     - eac341c
     - hand-off views, input constraints timed behind three buffers; make handoff-check PASS at SS, TT and FF
     - +1.7
     - 0
     - +2.2 (FF, extracted)
     - not run
     - not run
     - 85,890
     - 11,664
   * - `e2 <e2-revision-2-eco.rst>`_ (r7's final database, revision 2 ECO)
     - eac341c with eco/rtl.patch
     - ECO development: patch, placement, routing in a held-net session, sign-off of the ECO; best SIGNOFF FAIL on corner spacing
     - +2.0
     - 0
     - +2.1 (FF, extracted)
     - 0
     - 32 (router's rule check)
     - 85,904
     - 11,666
   * - `r8 <r8-release-1.1.rst>`_ (clean clone, 1.0 from scratch)
     - eac341c, and with eco/rtl.patch for 1.1
     - make signoff: 1.0 SIGNOFF PASS, databases bit-identical to r7's; revision 2 ECO SIGNOFF OPEN (routing, drc)
     - +1.6 (1.1), +1.7 (1.0)
     - 0
     - +2.2 (FF, extracted)
     - 0
     - 19 (1.1, router's rule check), 0 (1.0)
     - 85,904 (1.1), 85,890 (1.0)
     - 11,666 (1.1), 11,664 (1.0)
   * - `r9 <r9-release-1.1.rst>`_ (clean clone of 924c482, one make signoff)
     - eac341c, and with eco/rtl.patch for 1.1
     - make signoff: 1.0 SIGNOFF PASS, databases bit-identical to r7's; revision 2 ECO SIGNOFF PASS after the corner pass; make handoff-check on 1.1
     - +1.6 (1.1), +1.7 (1.0)
     - 0
     - +2.2 (FF, extracted)
     - 0
     - 0 new with a held net (1.1, router's rule check), 0 (1.0)
     - 85,904 (1.1), 85,890 (1.0)
     - 11,666 (1.1), 11,664 (1.0)
   * - `s1 <s1-host-range-check.rst>`_ (synthesis only, four netlists)
     - 3d7f08f, and 550021f
     - synthesis with wide AND, OR and AO cells barred and the range check at the last gate; OpenSTA at SS without wires
     - +24.0 (no wires, ideal clocks)
     - 0
     - not run
     - not run
     - not run
     - 74,184 synthesized
     - 11,864 (synthesized)
   * - `r10 <r10-release-2.0.rst>`_ (clean clone of 550021f, make signoff)
     - 550021f
     - global route, stopped after 65 minutes in the incremental route after repair; 37% more overflow than release 1.0 at the first route, in the Keccak ring
     - -36.4 (global route, first repair)
     - -27.4
     - +5.6 (global route)
     - 0 after 32 extra iterations
     - not run
     - 85,309 (clock tree)
     - 11,437 (clock tree)
   * - `r11 <r11-release-2.0.rst>`_ (clean clone of 0a9a4ad, make signoff)
     - 0a9a4ad
     - make signoff: SIGNOFF FAIL on three items, hold -1.9 ps at FF into a bank's write address, one pin at 341 ps of slew at SS and one clock pin at 61.85 ps at TT; register sites, four-state and scan shift checks passed, the rest cut off by the session's end
     - +7.0 (SS, extracted)
     - 0
     - -1.9 (FF, extracted)
     - 0
     - 0
     - 87,421
     - 11,836
   * - `e3 <e3-eco-stage-repair.rst>`_ (r11's routed database, ECO stage of dc9720f, make signoff)
     - 0a9a4ad (r11's databases), flow of dc9720f
     - ECO stage: 3 hold buffers to RVT, 2 slew buffers placed and 12 nets rerouted; sign-off: every check passed but the comparison with 1.1's record; project checks passed
     - +7.4 (SS, extracted)
     - 0
     - +3.7 (FF, extracted)
     - 0
     - 0
     - 87,423
     - 11,836
   * - `r12 <r12-release-2.0.rst>`_ (clean clone of dc9720f, make signoff)
     - dc9720f
     - make signoff: release 2.0 SIGNOFF PASS, databases bit-identical to r11's up to routing, the ECO stage's edits as in e3; project checks, handoff-check and the abstract pin check passed
     - +7.4 (SS, extracted)
     - 0
     - +3.7 (FF, extracted)
     - 0
     - 0
     - 87,423
     - 11,836
   * - `r13 <r13-release-2.0-rebuild.rst>`_ (clean clone of 52d02ac, make signoff, new machine)
     - 52d02ac
     - make signoff: release 2.0 SIGNOFF PASS, databases bit-identical to r12's; project checks, handoff-check and the abstract pin check passed
     - +7.4 (SS, extracted)
     - 0
     - +3.7 (FF, extracted)
     - 0
     - 0
     - 87,423
     - 11,836
   * - `e4 <e4-metal-eco-2.1.rst>`_ first attempt (r13's final database, 7dbb22a)
     - 7dbb22a
     - release 2.1 ECO, router's incremental routing over the whole database: stopped at a pin without an access point far from the change, 23 nets left open; SIGNOFF FAIL on routing, lvs, parasitics and record
     - not timed
     - not timed
     - not timed
     - 0
     - 134 (iteration 1)
     - 87,423
     - 11,836
   * - `e4 <e4-metal-eco-2.1.rst>`_ (r13's final database, scripts of 00a7c16)
     - 00a7c16
     - release 2.1 ECO in the held-net session: 8 spares, 63 nets rerouted, 13 masks; SIGNOFF PASS, project checks and the mapping check passed
     - +7.4 (SS, extracted)
     - 0
     - +3.7 (FF, extracted)
     - 0
     - 0
     - 87,423
     - 11,836
   * - `r14 <r14-release-2.1.rst>`_ (clean clone of 7dbb22a, moved to 484e07a before the ECO, make signoff)
     - 484e07a
     - make signoff: release 2.0 SIGNOFF PASS, databases bit-identical to r12's; release 2.1 ECO SIGNOFF PASS, databases bit-identical to e4's; project checks passed on both, the 2.1 package passed handoff-check and the abstract pin check
     - +7.4 (SS, extracted)
     - 0
     - +3.7 (FF, extracted)
     - 0
     - 0
     - 87,423
     - 11,836
   * - `e5 <e5-corner-stop.rst>`_ (r14's 2.0 final database, scripts of ea8d1c2, 2 rounds, 3 corner passes)
     - ea8d1c2
     - release 2.1 ECO routing only: the second corner pass lengthened 0 line ends and the loop stopped early with 1 corner fault against a clock net left and a warning (design review R4-4); no final stage or sign-off
     - not timed
     - not timed
     - not timed
     - 0
     - 1 (scripts' rule check)
     - 87,423
     - 11,836
   * - `r15 <r15-release-2.1.rst>`_ (clean clone of ea8d1c2, make signoff)
     - ea8d1c2
     - make signoff on a clean clone of one commit: release 2.0 SIGNOFF PASS, databases bit-identical to r12's; release 2.1 ECO SIGNOFF PASS, databases bit-identical to e4's; project checks passed on both, the 2.1 package passed handoff-check at SS, TT and FF and the abstract pin check; 4 h 31 min
     - +7.4 (SS, extracted)
     - 0
     - +3.7 (FF, extracted)
     - 0
     - 0
     - 87,423
     - 11,836
   * - `ci1 <ci1-release-2.1-sources.rst>`_ (bash .ci/run on clean clones of dc9bed3)
     - dc9bed3
     - CI with the release 2.1 sources: passed in 9 min 45 s; a clone with a patch that no longer applies and one with the revision 2 ID failed
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - not counted
     - 10,367 (global placement)
   * - `r16 <r16-release-2.1-new-host.rst>`_ (clean clone of 1bc6600 on a new host, make signoff)
     - 1bc6600
     - make signoff: releases 2.0 and 2.1 SIGNOFF PASS, every database bit-identical to r15's, project checks passed on both, the 2.1 package passed handoff-check and the abstract pin check; 4 h 41 min
     - +7.4 (SS, extracted)
     - 0
     - +3.7 (FF, extracted)
     - 0
     - 0
     - 87,423
     - 11,836
