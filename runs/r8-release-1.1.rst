r8: release 1.0 from scratch and the revision 2 ECO
===================================================

Run r8 built release 1.0 from scratch on a clean clone with the locked limits beside it, signed it off, applied the revision 2 ECO to its final database and signed that off. It ran at the default thread counts (8 flow threads, 12 sign-off threads) in several steps, because the ECO's scripts changed while it ran:

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Command
     - Result
   * - 1.0 layout from an empty build folder
     - 41d3b7a
     - ``make flow-gds THREADS=8``
     - 2 h 6 min; routed and final databases bit-identical to run r7's
   * - 1.0 sign-off and checks, then the ECO
     - a3cb9b5
     - ``make signoff SIGNOFF_ARGS=--record``
     - 1.0 SIGNOFF PASS, every project check passed; the ECO was stopped in its routing
   * - ECO from its synthesis on
     - fc938c9, then ba6db12 for the last step
     - ``make eco-signoff ECO_SIGNOFF_ARGS=--record``, ``make handoff``, ``make handoff-check``
     - ECO SIGNOFF OPEN (routing, drc); see below

The 1.0 flow of every commit after 41d3b7a is the same, so the saved stages stayed valid, and before step 2 the sign-off, check, ECO and hand-off folders were emptied. In step 3 the make rule of the ECO's layout stopped after its fifth routing round, because that version required a clean rule check. The last round's splice was complete, so ``eco/eco_finish.tcl`` was run by hand on it with the rule's own arguments, and ``make eco-signoff`` went on from there at ba6db12, whose rule goes on to sign-off with the faults listed.

Release 1.0
-----------

::

  SIGNOFF PASS cozad_ntt: 29 passed; not applicable: frozen, antenna, levels, faults, record
  2960 scripted registers, worst 0.00 um from site, limit 2.0 um, 0 over
  xcheck: 901 passed, 0 failed
  pass  8404 of 8404 scan flops on 16 traced chains

Setup +1.705 ps at SS (``host_in_data[127]`` to ``u_host.ready_q``), hold +2.163 ps at FF, IR drop 2.18%, power 106.96 mW, all as in run r7. ``--record`` left ``runs/signoff.csv`` unchanged for ``cozad_ntt``.

Release 1.1
-----------

::

  OPEN  drc          3 of 5 items passed, 571 s
          fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (109.00, 49.55) in cozad_ntt; stock blocks have none
          fail rule/M3.S.6: 4 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (112.89, 51.20) in cozad_ntt, (104.93, 49.47) in cozad_ntt, (103.60, 49.61) in cozad_ntt and 1 more; stock blocks have none
  OPEN  routing      5 of 7 items passed, 686 s
          fail rules/Corner_Spacing/M3: 12 in .../routing/violations.txt: _003056_ and net1088 at 95.643 5.460 um, _003342_ and _027749_ at 99.099 9.006 um, _005176_ and _005312_ at 103.599 49.613 um and 9 more
  SIGNOFF OPEN cozad_ntt_eco (not signed off): 28 passed; open: routing, drc; not applicable: antenna, levels, faults, record

Every other check passed: the bench on the patched RTL and both netlists, coverage (100% of lines, 99.7% of branches), mutants (96.7%, control 100%), ``equiv`` against the resynthesized patched RTL, ``rtl``, ``frozen``, LVS, slack, clocks, IR drop and the goals. ``--record`` added the ECO's rows to ``runs/signoff.csv``.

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
   * - Hold at FF (ps)
     - +2.163
     - +2.164
   * - Hold at SS / TT (ps)
     - +15.6 / +8.5
     - +15.6 / +8.5
   * - Clock-pin slew at TT (ps)
     - 43.2
     - 43.2
   * - Port skew (ps)
     - 25.7
     - 25.6
   * - IR drop, worst rail
     - 2.18%
     - 2.18%
   * - Power on the workload at TT (mW, estimate)
     - 106.96
     - 106.96
   * - Cells as placed
     - 85,890
     - 85,904
   * - Cells added, removed, moved
     -
     - 27, 13, 0
   * - Nets rerouted (sign-off's count)
     -
     - 194

The ECO moved setup at SS by -0.11 ps, on the same host-input path, and hold at FF by +0.001 ps. The port budgets count from the register nearest the mean clock arrival: u_xbar.a_q[2][22] in this layout, with a late arrival at SS of 291.4 ps against 290.7 ps for ``lanes[0].u_bfu.out_x[0]`` in release 1.0.

The ECO
-------

``eco/eco_netlist.py`` found the five changed endpoints of ``eco/endpoints.txt`` and added 27 cells (25 gates and 2 scan flops) and removed 13, reusing 23 nets of the 1.0 netlist. ``u_axi.ctrl_mask_q`` went into chain 8 after ``lanes[3].u_bfu.reduce.estimate_q[0]`` and ``u_seq.recovered_line_q`` into chain 9 after ``u_seq.recovered_q``, and the scan simulation shifted all 8,406 flops. The placement moved no 1.0 cell. The routing rounds are in run e2's record: five rounds routed 113, 118, 149, 167 and 184 nets, each in 6 to 7 minutes at 8 to 9 GB, with a rule check of about 3 minutes that peaks near 28 GB, and 86,111 nets kept their 1.0 wires. The list of rerouted nets is ``build/eco/flow/eco_rerouted.txt``. Sign-off counts 194 rerouted nets against the 184 that the rounds routed; the difference was not traced.

Not checked
-----------

``make handoff`` built the 1.1 package from the ECO's layout, and ``make handoff-check`` passed it: the abstract, and the late and early views at SS, TT and FF with 968 timed ports each within the check's tolerance (at SS every port but the AXI inputs within 0.9 ps of the netlist, the AXI inputs 11.1 to 11.6 ps low). ``make handoff-check-selftest`` was not run on this package. The unit benches were not patched for revision 2. The ECO's layout was not checked with ``signoff run --release``, since it is not signed off.
