r9: both releases from one make signoff
=======================================

Run r9 built release 1.0 and the revision 2 ECO from an empty build folder on a clean clone of 924c482, with the locked limits beside it, in one invocation at the default thread counts (8 flow threads, 12 sign-off threads)::

  make signoff SIGNOFF_ARGS=--record ECO_SIGNOFF_ARGS=--record

The command ran the 1.0 flow to GDS, its sign-off and the project's checks, then the ECO from its patches to its sign-off and checks, the 1.1 package, ``make handoff-check`` and its self-test. It started at 20:52 and ended at 01:43 with exit status 0 (4 h 50 min), with a peak of 27.5 GB in the 1.0 detailed route and 35.1 GB in the ECO's rule checks (the largest process that ``/usr/bin/time -v`` saw). Two CI runs, of clean clones of 8f7a309 and 3564752, ran beside the 1.0 placement and detailed route at low priority, which changes no layout at a fixed thread count.

Release 1.0
-----------

::

  SIGNOFF PASS cozad_ntt: 29 passed; not applicable: frozen, antenna, levels, faults, record
  2960 scripted registers, worst 0.00 um from site, limit 2.0 um, 0 over
  xcheck: 901 passed, 0 failed
  pass  8404 of 8404 scan flops on 16 traced chains

The routed and final databases, the final DEF and the final netlist are bit-identical to those of runs r7 and r8 (the GDS files differ in their bytes, and KLayout's ``strmcmp`` finds their layouts identical; it reports differences between the 1.0 and the ECO GDS). The figures equal r8's: setup +1.705 ps at SS, hold +2.163 ps at FF, IR drop 2.18%, power 106.96 mW. Detailed routing took 3,377 s against r8's 2,700 s.

Release 1.1
-----------

::

  PASS  drc          3 of 3 items passed, 755 s
  PASS  routing      6 of 6 items passed, 734 s
  PASS  frozen       7 of 7 items passed, 375 s
  PASS  lvs          7 of 7 items passed, 458 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS cozad_ntt_eco: 30 passed; not applicable: antenna, levels, faults, record
  2960 scripted registers, worst 0.00 um from site, limit 2.0 um, 0 over
  pass  8406 of 8406 scan flops on 16 traced chains

The ECO's routing repeated r8's rounds exactly, and the round-5 splice is byte-identical to r8's:

.. list-table::
   :header-rows: 1

   * - Round
     - Nets routed
     - Router's violations
     - New faults of the rule check
     - Time (s), peak (GB)
   * - 1
     - 113
     - 5
     - not checked
     - 606, 9.5
   * - 2
     - 118
     - 0
     - 32
     - 407, 9.1
   * - 3
     - 149
     - 0
     - 22
     - 484, 9.6
   * - 4
     - 167
     - 0
     - 22
     - 541, 9.5
   * - 5
     - 184
     - 0
     - 19
     - 489, 9.8
   * - corner pass 1
     - 15 line ends patched on 13 nets
     -
     - 0 with a held net
     -

``eco/eco_corners.py`` lengthened 15 line ends on 13 rerouted nets, on M3 but one on M2, by 4 to 18 nm, and the rule check that followed found no new violation with a held net. The four violations it still lists at a rerouted net are of ``_002177_`` alone, an end-of-line keep-out and a spacing marker between the M3 enclosures of a VIA34 and a VIA23 that the net's own wire joins (99.72, 12.17 um). The 1.0 layout has the same kind on the same M3 track, for nets ``net17146``, ``net5577`` and ``net8384`` at 91.28, 95.64 and 102.12 um, and sign-off's DRC, which merges the shapes of a layer, passes both. ``eco/eco_finish.tcl`` found 86,111 nets with their 1.0 wires.

Every figure of sign-off is the same as in run r8, where the layout still had the corner faults, so the 15 patches moved none of them at the reported precision:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup at SS, func (ps)
     - +1.705
     - +1.596
   * - Setup at TT / FF, func (ps)
     - +125.3 / +194.3
     - +126.9 / +194.3
   * - Hold at FF / SS / TT (ps)
     - +2.163 / +15.6 / +8.5
     - +2.164 / +15.6 / +8.5
   * - Clock-pin slew at TT, port skew (ps)
     - 43.2, 25.7
     - 43.2, 25.6
   * - IR drop, worst rail (estimate)
     - 2.18%
     - 2.18%
   * - Power on the workload at TT (mW, estimate)
     - 106.96
     - 106.96
   * - Cells as placed; added, removed, moved
     - 85,890
     - 85,904; 27, 13, 0
   * - Nets rerouted (sign-off's count)
     -
     - 194
   * - DRC markers beyond a stock block's, routing faults
     - 0, 0
     - 0, 0

Sign-off counts 194 rerouted nets: the 181 nets whose wiring differs between the 1.0 and the ECO database, and the 13 nets removed with the 13 removed gates. Three of the 184 routed nets came out with their 1.0 wires.

Scripts after the run
---------------------

Commits after 924c482 change the unit benches for revision 2, make ``make unit`` fail when an iverilog bench fails, and make ``eco/eco_corners.py`` and ``eco/eco_offenders.py`` stricter after a review (design review rows R4-1 to R4-5). The round-5 splice of run r9 is byte-identical to run r8's, and the later corner script on that splice and its rule check (r8's, since r9's corner pass overwrote its own) gives a DEF byte-identical to the one r9 built, so a ``make signoff`` at the later commits builds the same layout. Its listing of new violations by place, run on r9's reports, holds the four of ``_002177_`` above and nothing else.

Hand-off, and what was not run
------------------------------

``make handoff`` built the 1.1 package from the ECO's layout and ``make handoff-check`` passed it: the abstract, and the late and early views at SS, TT and FF with 968 timed ports each within the check's tolerance. At SS every port but the AXI inputs reads within 0.9 ps of the netlist, and the AXI inputs read 11.1 to 11.6 ps low, on the safe side, as in run r8 (cause in run v1). ``make handoff-check-selftest`` on the 1.1 package then saw each of its four bad inputs fail::

  abstract of the final stage: FAIL: 1001 findings in the abstract
  abstract with an M8 obstruction: FAIL  M8: 1 obstructions
  model without an arc: FAIL  s_axi_awvalid: no setup arc in the model
  raw write_timing_model view: FAIL: 0 arcs missing and 1420 slacks off in the ss model, tolerance +5 / -25 ps

After the run, ``signoff run signoff/cozad_ntt_eco.toml --release -j 6`` on r9's build gave ``SIGNOFF PASS cozad_ntt_eco: 31 passed; not applicable: antenna, levels, faults``. The unit benches of revision 2 (``make eco-unit``) came after 924c482 and ran in CI, not in this run. Sign-off's DRC ran the deck on 52 of the die's 260 windows. The router's own rule check ran over the whole box of the rerouted wires, with the LEF's rules, and is the only check that saw every new wire. ``--record`` left ``runs/signoff.csv`` unchanged, since every figure equals run r8's.
