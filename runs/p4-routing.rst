p4: first global and detailed route
===================================

The clock-tree database of p3 (RTL 2bfc99f, outline frozen) was routed by ``flow/global_route.tcl`` and ``flow/detail_route.tcl`` on M2 to M7, with a layer adjustment of 0.25 on every layer, 8 threads, and setup and hold repaired on global-route parasitics at SS and FF in one session.

Global route
------------

The first pass left overflow, which 16 extra iterations removed::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              544760        280514           51.49%             0 /  0 /  0
  M3              746383        295294           39.56%             0 /  0 /  0
  M4              574948        229056           39.84%             0 /  0 /  0
  M5              576871        124107           21.51%             0 /  0 /  0
  M6              398204        134506           33.78%             0 /  0 /  0
  M7              392492         12559            3.20%             0 /  0 /  0
  Total wirelength: 766118 um

Pin access took 15 minutes of the stage's 35. On global-route parasitics setup fell from -0.6 ps (p3, placement parasitics) to -99.7 ps over 563 endpoints. Repair brought it to -20.9 ps over 15 endpoints, and hold repair added 503 buffers (-18.3 ps to +5.0 ps). Once the moved cells and the new buffers' nets had been routed incrementally, setup read -73.0 ps (TNS -2.9 ns) and hold -9.0 ps.

The worst path runs in butterfly 1 from ``reduce.remainder_estimate_q[7]`` to ``reduce.remainder_less_q_q[18]``. The register sits at x = 39 um beside the lane's multiplier, and its only functional load 117 um to the east, where the reduction's compare logic lies::

  2   37.9   18.1   29.8  413.3 ^ place10275/Y (BUFx12_ASAP7_75t_SL)
  2    1.9   41.2  221.3  634.6 ^ _072252_/Y (AND4x1_ASAP7_75t_SL)
  ...
                              -73.0   slack (VIOLATED)

The placement of every lane stretches across the die: the multipliers lie in the west and south, and the reduction, result and output registers of all four lanes in the east (lane 1: multiplier x = 4 to 35 um, reduction 26 to 184 um). No fence holds a lane together, so the placer spreads it between the banks and the twiddle ROM that feed it. Placement parasitics on M5-like wires underrate such 100 um nets, which is why p2b and p3 closed.

Fix for this database: a second round of repair after the incremental route, now in ``flow/global_route.tcl``, and repair on extracted parasitics in the ECO stage after detailed routing. The release build, a clean clone of the committed flow with 4 threads, repeated the first round exactly (-20.870 ps after setup repair, 503 hold buffers) and ended the stage at:

.. list-table::
   :header-rows: 1

   * - Figure
     - One round (this build)
     - Two rounds (release build)
   * - Setup WNS at SS (ps)
     - -73.0
     - -23.0
   * - Setup TNS (ns)
     - -2.92
     - -0.56
   * - Hold (ps)
     - -9.0
     - +5.0
   * - Cells
     - 82,681
     - 82,723
   * - SLVT share
     - 2.5%
     - 2.7%

The detailed route below started from the one-round database, since it was already running when the second round was added. Fences that keep each lane's multiplier, reduction and result registers together would remove the cause; they change placement and are listed as open.

Clock slew
----------

A placement-parasitic reading of the p3 database at TT found 60 clock pins over 60 ps, worst 208 ps on ``banks[1].u_bank.wen_q/CLK``. The bank clock pins had been hung on the nearest register leaf after the tree was built, and leaf 135 (a BUFx12f) took the ``rclk`` and ``wclk`` pins of banks 1, 2 and 3, 150 fF at 25 fF a pin, beside its 16 registers. The ECO stage now gives each bank's two clock pins a BUFx8 of their own, fed from the net that drives the bank's leaf, so that the leaf keeps its load and the bank keeps the leaf's arrival.

Netlist
-------

The scan shift simulation failed chain 0 on the netlist written from this database: synthesis had tied ``scan_out[0]`` low on a net of the same name, which also ties ``s_axi_bresp[0]``, ``s_axi_rresp[0]`` and 128 unused bank data pins. Scan stitching moved the port to the chain's last flop and left the tie net with the port's name, so ``write_verilog`` drove the port from both. ``flow/final.tcl`` renames such nets before the netlist is written; with that, all 16 chains shift.
