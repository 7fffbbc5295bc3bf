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

In the gate netlist the change is four endpoints: the two new registers, the two read-data registers ``u_axi.r_data_q[0]`` and ``u_axi.r_data_q[1]`` (``ID`` bits 0 and 1 and the new ``CTRL`` bit), and the gate ahead of the ``mc_error_recovered`` port buffer.

Building the ECO
----------------

``make eco`` applies the patches in ``eco/`` to a copy of the sources in ``build/eco/src`` and synthesizes the copy with the unchanged synthesis script into ``build/eco/synth``. No tool computes the functional patch, so ``scripts/eco_netlist.py`` derives it from the two netlists:

1. The 1.0 final netlist and the patched synthesized netlist are simulated in functional mode (``scan_en`` and ``test_mode`` at 0) on the same random register states and inputs, with registers matched by name. A register whose next-state function, an output port whose value, or a clock gate whose enable differs between the two is a changed endpoint, and so is a register that exists only in the patched netlist. The script stops if the changed endpoints are not exactly the ones expected from the patch (listed in ``eco/endpoints.txt``).
2. The fan-in cone of each changed endpoint is copied from the patched netlist, gate by gate from the endpoint back. The copy stops at register outputs, ports and at any net of the 1.0 netlist that computes the same function as the net reached. Such a net is first found by its simulation signature and is then accepted only if an exhaustive simulation over the union of both nets' supports (at most 20 inputs) shows them equal; otherwise the gate is copied and the walk goes on. Register outputs keep their polarity because both netlists use flops with a QN output.
3. Gates of the 1.0 netlist left without a load are removed, repeatedly.
4. Each new register becomes an ``SDFHx1_ASAP7_75t_L`` scan flop. Its clock pin joins the clock-tree leaf net of the nearest 1.0 register of the same clock, its ``SE`` pin the scan-enable net of that register, and it is inserted into that register's chain just after it, so the chain keeps its order and grows by one.

``flow/eco_change.tcl`` then works on a copy of the 1.0 final database. It removes the filler cells, applies the edit list written by ``scripts/eco_netlist.py``, places each new cell at the centre of its pins with every 1.0 cell locked, legalizes, and reroutes only the nets whose pins changed: their wires are destroyed, incremental global routing gives them guides, and the detailed router routes the guided nets while every other net keeps its wires, which the stage checks before it writes the database. Fill, the final netlist, DEF, SPEF and GDS follow as in the 1.0 final stage, into ``build/eco/flow``. The stage records the nets that the router reworked, its peak memory and its time.

Every input of the ECO (the 1.0 database, the patches, the patched sources, the scripts and their settings) is stamped by content, so an ECO iteration starts from the saved 1.0 database and reruns only the steps whose inputs changed.

Checks
------

``signoff/cozad_ntt_eco.toml`` includes the same locked limits as release 1.0 and adds a ``[frozen]`` table against the 1.0 final database. Ports, pins, pin order, outline, placement and the clock tree are kept, and ``except`` names only the cells that the patch removes or adds, each with its reason. Its own goals are no 1.0 cell moved, at most 100 cells added (fill aside) and at most 1,000 nets rerouted. ``equiv`` compares the ECO's final netlist with the patched synthesized netlist, and ``rtl`` with the patched RTL. The bench, mutants and coverage run on the patched RTL and testbench. The project's own checks (scan shift through every chain, layout targets, register sites, the four-state simulation) run on the ECO's layout and the patched RTL as they do for release 1.0.

Timing
------

The new paths are short. ``ctrl_mask_q`` to ``recovered_line_q`` is one AND gate and a wire from the AXI registers in the south tier to the sequencer, and the read-data cones gain at most a few gates. The ECO keeps setup and hold positive in both modes at SS, TT and FF. Only new cells may be resized or buffered, since a resized 1.0 cell would move or change the frozen placement.

What the ECO does not change
----------------------------

The ports, pin shapes and order, outline, power grid, macro and register placement, the clock-tree buffers and every 1.0 register other than the two read-data bits keep their 1.0 form. Two chains grow by one flop each. The timing views and abstract of the hand-off package are written again from the ECO's database.
