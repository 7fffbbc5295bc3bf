s1: the host range check mapped without wide AND and OR cells
=============================================================

The worst setup path of release 1.1 (run r9, +1.6 ps) runs from ``host_in_data[127]`` through the range check into ``u_host.ready_q``, and it passes or fails with the register that the port budgets count from (run e2 read -1.0 ps from that alone). Its 11 cells are OR4, OR5, OR4, OR4 and OR5 for the zero test of the upper lane bits, then AO21, AND2, a buffer, AO221, AOI21 and AO21 for the next ready. The routed path spends 350 ps in them against a budget of 833.3 - 375 - 25 ps less setup, and a skew buffer on the clock pin of ``u_host.ready_q`` clocks it about 20 ps after the mean arrival.

The cause is the mapping. abc counts every input from the clock edge, so it saw the range check as short beside the Keccak round and the butterflies and mapped it for area, and the same happens on every path that is not the longest. Mapping ``host_if`` alone with ``-D`` down to 150 ps changed nothing (``&nf`` in the flow's script does not read it), and the default abc script was 50 ps slower. Mapping it without the three- to five-input AND, OR and AO cells took its worst input path from 251 to 184 ps.

Run s1 synthesized the merged RTL (commit 3d7f08f) four ways with ``flow/synth.tcl`` and timed each netlist in OpenSTA at SS in LVT with ideal clocks, no wires, the host inputs at the clock edge and the SDC's input driver. "Worst" is the worst register-to-register slack at 833.3 ps.

.. list-table::
   :header-rows: 1

   * - Netlist
     - ``host_in_data`` to ``u_host.ready_q`` (ps)
     - Worst (ps)
     - Cells
     - Area (um2)
   * - run r9 (release 1.0 RTL, 1.0 script)
     - 348.0
     - -45.1 (``lanes[0].u_bfu.multiply.product_early_q[33]``)
     - 73,198
     - 11,715
   * - merged RTL, 1.0 script
     - not timed
     - not timed
     - not counted
     - 11,667
   * - A: wide cells barred
     - 320.5
     - +6.4
     - 74,400
     - 11,893
   * - B: ``host_if`` with the range check at the last gate
     - 322.1
     - not timed
     - 72,686
     - 11,655
   * - C: A and B
     - 266.6
     - +24.0
     - 74,184
     - 11,864
   * - commit 550021f (C in the flow)
     - 265.7
     - not timed
     - 74,206
     - 11,876

A first attempt mapped only the cells whose source is ``host_if.sv`` without the wide cells and the rest as before. The cone crosses into the sequencer's gates, which the second pass mapped apart, and the path got slower (410.9 ps), so it was dropped. A second attempt selected the cells of a separate range-check module by source, and lost the same way: techmap gives part of a comparator's gates other sources, so abc saw 193 inputs and 25 outputs where the check has 129 and 1, and the path took 364.3 ps.

Commit 550021f barred the wide cells in synthesis everywhere (C). Run r10 showed the cost: the Keccak ring and the sequencer beside it were 37% more congested at the first global route, and the routing after repair did not converge.

Commit 0a9a4ad maps the input cone of the kept wire ``u_host.any_lane_bad`` (the range check, now the module ``host_range_check``) first and alone, back to the ports and registers, without the wide cells, and the rest of the design as in release 1.0 (``NARROW_WIRE``, ``NARROW_STOP_CELLS`` and ``NARROW_DONT_USE`` in ``flow/config.mk``). abc saw the cone as 129 inputs and 1 output.

.. list-table::
   :header-rows: 1

   * - Netlist
     - ``host_in_data`` to ``u_host.ready_q`` (ps)
     - Worst (ps)
     - Cells
     - Area (um2)
   * - run r9
     - 348.0
     - -45.1
     - 73,198
     - 11,715
   * - commit 0a9a4ad, the range-check cone alone without the wide cells
     - 181.9
     - -42.0 (``u_axi.done_count_q[31]``)
     - 73,117
     - 11,703

The skew buffer on ``u_host.ready_q``'s clock pin is gone. The routed result is in run r11.
