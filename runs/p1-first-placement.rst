p1: first synthesis and placement of the full RTL
=================================================

The full RTL of commit ae50bc6, with four butterflies, was synthesized at SS in LVT and taken through floorplan, power grid, scripted register placement, timing-driven global placement, detailed placement and global route (``make flow-detail``, 4 threads, about 18 minutes).

Counts and the choice of B
--------------------------

.. list-table::
   :header-rows: 1

   * - Point
     - Cells
     - Cell area (um2)
   * - Synthesis, after the scan swap
     - 72,687 (about 64,600 logic and 8,073 flops)
     - 11,587
   * - Detailed placement
     - 75,466
     - 10,356

The unit counts from synthesis of each unit alone were about 10,100 cells for a butterfly, 20,800 for the Keccak engine (of which 6,700 are the round), 2,300 for the sampler, 3,900 for the crossbar, 2,600 for the host interface and 2,000 for the sequencer. The four butterflies are the largest share, so two butterflies would give about 55,000 placed cells, nearer the estimate of 51,000. The specification's limit of 376 cycles for a 256-point transform admits only four butterflies, because two take 1024/2 + 104 = 616 cycles. B stays 4. The estimate of 51,000 cells was low mainly for the Keccak engine, whose absorb placement and squeeze selection cost about 8,500 cells beside the round, and for the butterflies, whose residue checkers and 24-bit multipliers take about 10,000 cells each against 7,000 planned.

Floorplan
---------

The core is 191.7 x 119.9 um at 53.0% starting utilization (cells with scan and the macros over the core), 1.6:1, long side east-west. The scripted placement fixed 1,600 Keccak state registers, 768 bank operand and result registers and 592 through-bus registers. After detailed placement every one lies on its site (worst 0.00 um, limit 2 um). The floorplan and scan check passes.

Timing
------

Detailed placement reached WNS -173.7 ps and TNS -16.7 ns. Every failing endpoint lies in the butterflies, at ``x_q`` of the post stage (cycle 10), 25 levels deep::

  Startpoint: lanes[3].u_bfu.pair_q[9]
  Endpoint: lanes[1].u_bfu.x_q[13]
       2    2.4   40.6   66.5   66.5 v lanes[3].u_bfu.pair_q[9]/QN (SDFHx1_ASAP7_75t_L)
      16   19.3   57.5   59.5  211.3 ^ place8292/Y (BUFx5_ASAP7_75t_L)
                             944.2   data arrival time
                            -163.9   slack (VIOLATED)

Synthesis merged the equal PAIR-mode registers of lanes 1 and 3, so one flop drove the addend select of both lanes through a buffer tree of about 180 ps, ahead of the carry chain. The Keccak round and the through bus did not appear among the failing paths.

Routing resources
-----------------

Global route finished with no overflow, using 30.8% of the resources and 710 mm of wire. The through bus over the bank row and the Keccak rho wiring therefore fit on the tracks planned for them (DR-5, DR-10).

Fix
---

The post stage now forms the own and the paired sums, each with its version less q, in parallel and selects the finished result with the mode (commit 2bfc99f). With the butterfly alone and no wires, the select paths gained about 490 ps of slack and the worst adder path stays near 700 ps. The next run measures it placed.

Not run
-------

Vt repair (SLVT stayed at 0%), the clock tree, hold repair, detailed routing and every sign-off check that needs them.
