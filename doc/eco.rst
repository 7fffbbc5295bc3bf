Cozad-NTT revision 2 ECO
========================

Release 1.1 implements interface revision 2. It is built as a functional ECO on the routed and signed-off database of release 1.0, the way a change reaches a block after hand-off to chip integration. The RTL, testbench, constraints and flow of release 1.0 are not edited, so ``make`` still rebuilds the 1.0 database exactly, and the change is made on that database by script.

The change
----------

``CTRL`` bit 1 ``mask_recovered`` (RW, reset 0) stops ``mc_error_recovered`` from pulsing while it is set, and ``ID`` reads 0x435A4E02. The interface document gives the edge from which a write of the bit takes effect. In the RTL this is the following patch (``eco/rtl.patch``):

.. list-table::
   :header-rows: 1

   * - Module
     - Change
   * - ``axi_regs``
     - new register ``ctrl_mask_q`` on ``clk``, written like ``ctrl_pause_q`` from byte lane 0 of a ``CTRL`` write strobe and cleared by the ``clk``-domain reset; read at ``CTRL`` bit 1; ``ID_VALUE`` 0x435A4E02
   * - ``seq``
     - new register ``recovered_line_q``, loaded with ``recovered_d & ~ctrl_mask_recovered`` at the edge that loads ``recovered_q`` and reset with it; ``mc_error_recovered`` now comes from it through the same reset gate
   * - ``cozad_ntt``
     - the mask wired from ``u_axi`` to ``u_seq``

``recovered_q`` still drives ``EVENTS`` bit 1 and ``RECOVERED_COUNT``, and ``ERR_LOG`` takes its inputs from the sequencer as before, so the mask acts on the port alone. A pulse that ``recovered_line_q`` would launch at edge L is suppressed when ``ctrl_mask_q`` holds 1 before L. ``ctrl_mask_q`` changes at the ``axi_clk`` edge at which ``b_valid_q`` is set, one ``clk`` edge before ``s_axi_bvalid`` is first sampled high (edge E of the interface), so pulses seen at E or earlier follow the old value and pulses seen after E the new one.

In the gate netlist the change has five endpoints: the two new registers, the read-data registers ``u_axi.r_data_q[0]`` and ``u_axi.r_data_q[1]`` (``ID`` bits 0 and 1 and the new ``CTRL`` bit), and the ``mc_error_recovered`` port. They are listed in ``eco/endpoints.txt``, which also names the 1.0 register beside which each new register is placed.

Building the ECO
----------------

``make eco`` applies the patches in ``eco/`` to a copy of the sources in ``build/eco/src`` and synthesizes the copy with the unchanged synthesis script into ``build/eco/synth``. No tool computes the functional patch, so ``eco/eco_netlist.py`` derives it from the two netlists, which Yosys writes as JSON:

1. Both netlists are simulated in functional mode (``scan_en`` and ``test_mode`` at 0) on 2,048 random patterns of the same register states, macro outputs and inputs, with registers matched by name. A register whose next-state function or clock-gate enable differs, a register that exists only in the patched netlist, and an output port whose value differs are changed endpoints. The ``scan_in`` and ``scan_out`` ports are left out, since the chains exist only in the layout. The script stops unless the changed endpoints are exactly those of ``eco/endpoints.txt``.
2. The fan-in cone of each changed endpoint is copied from the patched netlist, gate by gate from the endpoint back. The copy stops at register outputs, ports, macro outputs, and at any net of the 1.0 netlist that computes the same function. A candidate net is first found by its simulation signature and is then accepted only if the two cones agree on every pattern of their joint support (at most 20 inputs), or else on 65,536 new random patterns over that support, with the net at 1 on at least 1 in 256 of them. A net that feeds the D pin of an unchanged register in the patched netlist is taken as that register's 1.0 D net. The new gate drives the head of the endpoint's buffer chain, so hold buffers in front of a D pin and the port buffer stay.
3. Gates of the 1.0 netlist left without a load are removed, repeatedly.
4. Each new register becomes an ``SDFHx1_ASAP7_75t_L`` scan flop. It takes the clock-tree leaf and scan-enable net of a 1.0 register of the same clock within 20 um of its sibling, on a chain of the shortest length, and is inserted into that chain right after it. The two new registers go on two different chains, so the chain lengths still differ by at most one flop. The scan link that led from that register to its successor now leads into the new flop, with its hold buffers, and the new flop drives the successor's scan input.

``eco/eco_change.tcl`` then works on a copy of the 1.0 final database. It removes the filler cells, applies the edit list, places each new cell at the mean of the pins it connects to with every 1.0 cell locked, legalizes, and fails if any 1.0 cell moved. It destroys the wires of the nets whose pins changed and writes the placed database and its DEF.

The detailed router, given a routed database, visits every routing window of the die and rips up untouched nets near the new wires. On the 1.0 database that took 26 GB and 11 minutes a pass on 6 threads, with 473 violations after the first pass, and it stopped in its third pass on an untouched flop's pin without an access point (DRT-1231). The changed nets are therefore routed in a session of their own (``eco/eco_route.tcl``). It reads the placed DEF and turns every other routed net into a special net that carries the exact shapes of its wire, the router's patches included, so that the router routes around them and can move none. A held net whose wire meets a pin or obstruction of a new cell on that shape's own layer, within 45 nm, is not held but routed again, since the router does not check held shapes against cells. Global and detailed routing then see only the nets to route.

The router checks no corner spacing against special nets either. Each round therefore ends with the splice of the new wiring into the placed DEF (``eco/eco_splice.py``) and the router's own rule check (``eco/eco_check.tcl``, ``drt::check_drc``) over the box of the rerouted wires, on the spliced layout and on the 1.0 layout. Every held net in a violation that the 1.0 layout does not have (``eco/eco_offenders.py``), or in a violation that the router itself reports, is routed again in the next round, for at most five rounds. The check peaks near 35 GB, so two must not run side by side.

The rounds do not converge on their own: each new route can end next to another held line end (run e2). The corner faults that the last round leaves are cleared by ``eco/eco_corners.py``. Such a fault on M2 or M3 is two line ends of the wire width (18 nm) on adjacent tracks, 18 nm apart across the tracks and less than 20 nm apart along them. The router measures the corner rule along each axis, and the DRC deck as a distance, so the deck finds only those less than 9 nm apart along the tracks. The script lengthens the rerouted wire's end along its track by a rectangle of the wire's width, until it runs 4 nm past the held end. The two ends then face each other across the track gap, which is the layer's minimum spacing of 18 nm, and neither corner faces the other. A fault qualifies only if the marker box is between 18 and 20 nm wide across the tracks, one corner is the end of a rerouted wire or via of the wire width, and the opposite corner is a corner of the other net's wiring. Every other fault is listed and left. Only rerouted nets get such a patch, so every held net keeps its 1.0 wire. M4 and above need 44 nm of parallel run between adjacent tracks, so a fault there is left to sign-off. After a pass that patched a line end, the rule check runs again. The make rule allows two passes (``ECO_CORNER_PASSES``) and stops early when a pass patches nothing. The rounds and passes judge a check by the held nets in new violations, with a violation taken as old when the 1.0 layout has one of the same kind between the same nets anywhere in the box. After the passes, ``reports/eco_check_new.txt`` lists every violation at a rerouted net that the 1.0 layout does not have at the same place, whether or not a held net is in it.

``eco/eco_finish.tcl`` reads the last DEF, requires every net that was not routed to keep its 1.0 wire, and writes the routed database. Faults that the last check still finds go to sign-off, which judges them.

The 1.0 final stage (``flow/final.tcl``) then adds fill and writes the netlist, DEF, SPEF and picture into ``build/eco/flow``, and the GDS follows as in the flow.

Every input of the ECO (the 1.0 database, the patches, the patched sources, the scripts and their settings) is stamped by content, so an ECO iteration starts from the saved 1.0 database and reruns only the steps whose inputs changed.

Checks
------

``signoff/cozad_ntt_eco.toml`` includes the same locked limits as release 1.0 and adds a ``[frozen]`` table against the 1.0 final database. Ports, pins, pin order, outline, placement and the clock tree are kept. ``except`` names the two new scan flops, which the clock-tree check counts as new sinks, and the 13 removed 1.0 gates, which the placement check counts, each group with its reason. The frozen checks report no other change of the patch. Its own goals are no 1.0 cell moved, at most 100 cells added (fill aside) and at most 1,000 nets rerouted. ``equiv`` compares the ECO's final netlist with the patched synthesized netlist, and ``rtl`` with the patched RTL. The bench, mutants and coverage run on the patched RTL and testbench. The project's own checks (scan shift through every chain, layout targets, register sites, the four-state simulation) run on the ECO's layout and the patched RTL as they do for release 1.0.

Timing
------

The new paths are short. ``ctrl_mask_q`` to ``recovered_line_q`` is one AND gate and a wire from the AXI registers in the south tier to the sequencer, and the read-data cones are a few gates deep. The ECO must keep setup and hold positive in both modes at SS, TT and FF. Only new cells may be resized or buffered, since a resized 1.0 cell could move or change the frozen placement.

What the ECO does not change
----------------------------

The ports, pin shapes and order, outline, power grid, macro and register placement, the clock-tree buffers and every 1.0 register other than the two read-data bits keep their 1.0 form. Two chains grow by one flop each (the integration notes give the lengths). The timing views and abstract of the hand-off package are written again from the ECO's database.
