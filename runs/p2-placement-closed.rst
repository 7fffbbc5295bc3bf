p2: placement within the period after the butterfly fix and setup repair
=========================================================================

The RTL of commit 2bfc99f, whose butterflies select the post-stage result after the adders (run p1's fix), went through the same flow as p1 on 8 threads. Run p2a stopped at detailed placement with only design repair, as p1 did. Run p2b added setup repair with placement parasitics ahead of detailed placement (``flow/detail.tcl``), which may swap cells to SLVT.

.. list-table::
   :header-rows: 1

   * - Figure
     - p1
     - p2a
     - p2b
   * - WNS at detailed placement (ps)
     - -173.7
     - -108.6
     - -4.8
   * - TNS (ns)
     - -16.7
     - -17.6
     - -0.08
   * - Cells
     - 75,466
     - 74,272
     - 74,451
   * - Cell area (um2)
     - 10,356
     - 10,271
     - 10,288
   * - SLVT share of cells
     - 0%
     - 0%
     - 0.7%

In p2a the worst path moved from the select tree to the modular adder itself::

  Startpoint: lanes[2].u_bfu.reduce.remainder_q[0]
  Endpoint: lanes[3].u_bfu.x_q[10]
                             891.4   data arrival time
                            -106.1   slack (VIOLATED)

A trial with Yosys's Kogge-Stone map for every carry chain made it worse (-122.1 ps at global placement, TNS -27.5 ns) and was dropped. Setup repair resized 666 cells, 541 of them to SLVT, added 168 buffers and left WNS at -4.8 ps, within the 42 ps (5% of the period) that this stage allows. The remaining paths end in the butterflies' reduction estimate and pre-add registers::

  lanes[2].u_bfu.reduce.estimate_q[13]/D   771.67  778.20   -6.53 (VIOLATED)

The Keccak round has 204 ps of slack after p2b (``u_keccak.state_q[223]`` to ``u_keccak.state_q[1210]``, ten cells, 569 ps arrival), so the folded ring holds the one-cycle loop with margin (DR-5). Global route has no overflow on any layer; M6, which carries the through bus over the bank row, is at 32% and M2 at 49% (DR-10). All 2,960 scripted registers lie on their sites after detailed placement (worst 0.00 um, limit 2 um).

Not run: the clock tree, hold repair, routing and the sign-off checks that need them.
