Cozad-NTT ECO flow
==================

An ECO carries a change of the RTL into the signed-off database of the current release, release 2.0, without running the flow again. Every cell that the change does not touch keeps its place and every net its wire, so the block can still be changed after hand-off to chip integration. The rules of ``eco/eco.mk`` apply the ECO's patches to a copy of the sources, derive the gate-level change from the released netlist and the resynthesized copy, and make that change on a copy of the released layout with the scripts in ``eco/``. ``make eco`` builds the ECO's layout in ``build/eco/flow`` and ``make eco-signoff`` signs it off. Neither is part of ``make signoff`` or ``make ci``.

The scripts were run for release 1.1 (run r9, commit b742a29). On release 2.0 their layout steps (``eco/eco_layout.sh``) run in the flow's own ECO stage, which placed and routed two slew buffers in runs e3 and r12; the netlist steps have not been run on release 2.0.

What an ECO brings
------------------

Release 2.0 holds no ECO. An ECO brings three items of its own:

.. list-table::
   :header-rows: 1

   * - Item
     - File (make variable)
     - Content
   * - Patches
     - ``eco/*.patch``
     - Patches of ``rtl/``, ``tb/`` and ``design.json``, applied in name order with ``-p1`` to the copy in ``build/eco/src``
   * - Endpoint list
     - ``eco/endpoints.txt`` (``ECO_ENDPOINTS``)
     - Every endpoint whose function the patch changes, one a line: ``register NAME`` for a changed register, ``new NAME beside SIBLING`` for a new register and the released register it is placed beside, ``output PORT`` for a changed output. Lines that start with ``#`` are comments
   * - Sign-off configuration
     - ``signoff/cozad_ntt_eco.toml`` (``ECO_CONFIG``)
     - The release's configuration with ``design`` set to ``build/eco/src/design.json`` and its files taken from ``build/eco``, with a ``[frozen]`` table and the ECO's own goals added (see Checks)

Building an ECO
---------------

The ECO starts from the released database in ``build/flow``, as ``make signoff`` leaves it at the release's commit. ``make eco-src`` copies ``rtl/``, ``tb/`` and ``design.json`` to ``build/eco/src`` and applies the patches. ``make eco-synth`` synthesizes the copy with the release's synthesis script, libraries and settings into ``build/eco/synth``.

No tool computes the functional patch, so ``eco/eco_netlist.py`` derives it from the two netlists, which Yosys writes as JSON, and writes the edit list ``build/eco/flow/edits.json``:

1. Both netlists are simulated in functional mode (``scan_en`` and ``test_mode`` at 0) on 2,048 random patterns of the same register states, macro outputs and inputs, with registers matched by name. A register whose next-state function or clock-gate enable differs, a register that exists only in the patched netlist, and an output whose value differs are changed endpoints. ``scan_out`` is left out, since the chains exist only in the layout. The script stops unless the changed endpoints are exactly those of the endpoint list. It also stops when a released register is missing from the patched netlist, or when a new register is clocked by anything but ``clk`` directly.
2. The fan-in cone of each changed endpoint is copied from the patched netlist, gate by gate from the endpoint back. The copy stops at register outputs, ports, macro outputs, and at any released net that computes the same function. A candidate net is found by its simulation signature and accepted only if the two cones agree on every pattern of their joint support (at most 20 inputs), or else on 65,536 new random patterns over that support, with the net at 1 on at least 1 in 256 of them. A net that feeds the D pin of an unchanged register in the patched netlist is taken as that register's released D net. The new gate drives the head of the endpoint's buffer chain, so the hold buffers in front of a D pin and the port buffer stay.
3. Released gates left without a load are removed, repeatedly.
4. Each new register becomes an ``SDFHx1_ASAP7_75t_L`` scan flop. It takes the clock-tree leaf and scan-enable net of a released register of the same clock within 20 um of its sibling, in one of the shortest chains, and is inserted into that chain right after that register. No two new registers go on the same chain, so the chain lengths still differ by at most one flop.

``eco/eco_change.tcl`` then works on a copy of the released final database. It removes the filler cells, applies the edit list, places each new cell at the mean of the pins it connects to with every released cell locked, legalizes, and fails if a released cell moved. It removes the wires of the nets whose pins changed and writes the placed database and its DEF.

The detailed router, given a routed database, visits every routing window of the die and rips up untouched nets near the new wires. On the 1.0 database that took 26 GB and 11 minutes a pass, and the router stopped in its third pass. ``eco/eco_route.tcl`` therefore routes the changed nets in a session of their own. Every other routed net becomes a special net that carries the exact shapes of its wire, so the router routes around it and can move none. A held net whose wire meets a pin or obstruction of a new cell on that shape's own layer, within 45 nm, is routed again instead, because the router does not check held shapes against cells.

The router checks no corner spacing against special nets either. Each routing round therefore ends with the splice of the new wiring into the placed DEF (``eco/eco_splice.py``) and the router's own rule check (``eco/eco_check.tcl``) over the box of the rerouted wires, on the ECO's layout and on the released one. ``eco/eco_offenders.py`` lists every held net in a violation that the released layout does not have, and the next round routes those nets again. There are at most five rounds (``ECO_ROUTE_ROUNDS``) of 12 router iterations each. The rule check peaks near 35 GB, so two must not run side by side.

Corner faults on M2 and M3 that the last round leaves are cleared by ``eco/eco_corners.py``. It lengthens the end of the rerouted wire along its track until the end runs 4 nm past the held one. The two ends then face each other across the track gap, which is the minimum spacing of 18 nm, and not corner to corner. A fault qualifies only if its marker is 18 to 20 nm wide across the tracks, one corner is the end of a rerouted wire or via of the wire width, and the opposite corner belongs to the other net's wiring. Every other fault, and every fault on M4 and above, is listed and left to sign-off. The rule check runs after each pass, for at most two passes (``ECO_CORNER_PASSES``), and the passes stop early when one patches nothing. ``reports/eco_check_new.txt`` then lists every violation at a rerouted net that the released layout does not have at the same place.

``eco/eco_finish.tcl`` reads the last DEF, requires every net that was not rerouted to keep its released wire, and writes the routed database. The release's final stage (``flow/final.tcl``) adds fill and writes the netlist, DEF, SPEF and picture into ``build/eco/flow``, and the GDS follows as in the flow. Every input of the ECO is stamped by content, so an iteration starts from the saved released database and reruns only the steps whose inputs changed.

The steps from ``eco/eco_change.tcl`` to ``eco/eco_finish.tcl`` are one script, ``eco/eco_layout.sh``, which takes the database to change, the edit list and the routed database to compare with from its environment. The flow's own ECO stage runs it too, for the buffers that mend slew on the routed database (design specification, Estimates and repair margins; run e3), with the routed database before the buffers as the one to compare with.

Checks
------

``make eco-signoff`` runs the sign-off command with the ECO's configuration, then the register-site check, the four-state simulation of the patched RTL, and the scan shift and layout-target checks on the ECO's layout. Because ``design`` names the patched copy, the bench, mutants and coverage run on the patched RTL and testbench, ``rtl`` compares the ECO's final netlist with the patched RTL, and ``equiv`` compares it with the patched synthesized netlist. ``make unit`` runs the unit benches on the copy with ``UNIT_RTL`` and ``UNIT_TB`` set to ``build/eco/src/rtl`` and ``build/eco/src/tb``. The checkout must then be on ``PYTHONPATH``, because the copy holds no ``model/``, and ``ENGINE_OUT`` and ``KECCAK_OUT`` must name output folders, because the engine and Keccak scripts otherwise write inside the copy.

The ``[frozen]`` table starts from the released final database (``build/flow/6_final.odb``) and keeps the ports, pins, pin order, outline, placement and clock tree. Its ``except`` list names, group by group with a reason, the cells that the frozen checks report as changed. These are the new scan flops, which the clock-tree check counts as new sinks, and the removed released gates, which the placement check counts. The goals bound the cells moved, which must be 0, the cells added and the nets rerouted.

The ECO must keep setup and hold positive in both modes at SS, TT and FF. Only new cells may be resized or buffered, since a resized released cell could move or change the frozen placement.

Metal-only ECOs
---------------

Release 2.0 carries groups of spare cells for fixes in metal and vias alone (Cozad-NTT design specification, Spare cells), and the integration notes give the table of groups. A metal-only ECO adds, moves, resizes and swaps no cell. Every cell of the released final database, fill included, keeps its master and place, and only connections, and then wires and vias, change. Each cell that the change needs is taken from a free spare of the same cell type, its inputs move from the group's tie nets to the functional nets, and its output is connected. A spare is free while every input but CLK is on a tie net of its own group and every output is open.

The change is written by hand as an edit list, and ``eco/map_spares.py`` maps it onto the spares of a database and makes its connections:

.. code-block:: sh

   openroad -python -exit eco/map_spares.py --db 6_final.odb --edits edits.txt --out eco.odb --report spare_map.txt

``eco/eco_netlist.py`` writes the cells that synthesis chose, which need not be in the spare mix, and ``eco/eco_change.tcl`` creates and places them, so neither serves a metal-only ECO, whose edit list is written by hand. A routing script can call ``map_spares(block, path)`` on a database that is already loaded instead. It returns the mapping and the changed nets by name, whose wires the script destroys between ``global_route -start_incremental`` and ``-end_incremental``. The command leaves those wires as they were, so its database is not routed until such a step has run. The script writes nothing when it finds a fault, and it never skips a line.

Edit list
~~~~~~~~~

The list has one edit a line. ``#`` starts a comment, and blank lines are ignored.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``cell LABEL TYPE PIN=NET ...``
     - A new cell of ``TYPE`` (``NAND2x1``, without ``_ASAP7_75t_L``), taken from a spare. Every signal pin is named, but the CLK of an SDFHx1, which keeps its clock net
   * - ``pin INSTANCE PIN NET``
     - A pin of a released cell moves to ``NET``
   * - ``dead INSTANCE``
     - A released gate is left without function. It stays placed, its inputs move to the tie-low net of the nearest group and its output is left open
   * - ``chain LABEL``
     - The SDFHx1 cell ``LABEL``, whose pins are written ``SI=chain SE=chain``, is stitched into the nearest scan chain link

A net is a released net, a new net whose name starts with ``eco_``, or ``high`` or ``low`` for an input held constant, which stays on or moves to that level's tie net of its own spare's group. Names are written as the database gives them or without the backslash escapes (``u_axi.r_data_q[29]``). The tie cells hold their groups' tie nets and are not taken. A dead gate must not be a register, so that the clock tree keeps every sink.

Mapping
~~~~~~~

Each cell has a target point. For a cell on at least one released net, the target is the mean location of the released pins on those nets. The cells on new nets only are mapped in later passes, each from the spares mapped in the passes before it and the released pins moved onto its nets, in edit-list order within a pass. A cell takes a free spare of its type from the group whose center is nearest the target and still holds one, and within the group the spare nearest the target. No spare is taken twice.

The script clears dont_touch on each spare it uses and on each net whose connections change, the tie nets that an input leaves among them, since odb refuses to connect a dont_touch cell or net. Each new net is created once.

For a ``chain`` line the script finds the scan flop nearest the spare whose SI is on a net driven by another flop, a link of a chain rather than a ``scan_in`` port. The spare's SI takes that link, the flop's SI moves to the spare's QN net and the spare's SE joins the flop's SE net. SDFHx1 has QN only, so each inserted flop adds an inversion to the rest of its chain, and the scan shift simulation must be run again. The link is chosen by distance alone, so a flop inserted into one of the longer chains (526 flops in release 2.0) makes a chain of 527, which the simulation's rule of chain lengths within one flop of each other refuses.

After the connections every changed net must have at most one driver, and a net with loads must have one. The script fails on a malformed line, an unknown net, instance, pin or type, a pin of the type left unnamed, a type that no group still holds, a cell with no target point and a net left with two drivers or none.

The mapping report is a text table with one row for each cell of the list: label, type, pass, spare, group, target point, distance from the target to the spare's center in um, and every pin with its net. Sections for the moved pins, the dead gates with their group, the inserted flops with the link, its driving flop, the flop after the spare and their distances, notes (nets left without a load, a spare flop on no chain) and the changed nets follow.

Checking a mapping
~~~~~~~~~~~~~~~~~~

``scripts/check_spare_map.py`` holds the ECO's final database to the released one, the edit list and the mapping report:

.. code-block:: sh

   openroad -python -exit scripts/check_spare_map.py --before 6_final.odb --after eco/6_final.odb \
     --edits edits.txt --report spare_map.txt

It fails unless every released cell kept its master, place, orientation and status and none was added, each cell of the list is on exactly one spare that was a free spare of its type in the released database, the targets, passes and choice of group replay from the released database in the reported order, no spare is used twice, every connection of the list is present, no input named with a net is left on a tie net, every ``high`` and ``low`` input is on its own group's tie net, every dead gate has its inputs on the reported tie-low net and its output open, each inserted flop sits between the reported driver and flop, every spare the report does not name is still free, and the nets that changed are exactly those of the report, each with at most one driver. It prints one line a finding and a summary.

``scripts/check_spare_map_selftest.sh`` maps an edit list made from the given database, which must pass both checks. It then runs the mapping on each ``tests/cases/spare_map_bad_*.txt`` list and on a list that asks for one XOR2x1 more than the groups hold, each of which must fail with the messages named in its ``# fails with:`` lines, and the check on a report with a spare used twice, a report that leaves out a cell, a database with a used input back on its tie net and a mapping moved to a spare of the farthest group, each of which must fail.

``scripts/check_spares.py`` takes the mapping report with ``--used``. It then names the spares in use, fails if one of them is still free, and checks the others as on release 2.0, with the inputs of the dead gates allowed on the tie nets. Its group tables then give the free gates and flops of each group and the spares in use.

Release 1.1
-----------

Release 1.1 (commit b742a29) made interface revision 2 (``CTRL`` bit 1 ``mask_recovered`` and ``ID`` 0x435A4E02) as an ECO with these scripts on the layout of release 1.0, and was signed off in run r9. Its five changed endpoints were the new registers ``u_axi.ctrl_mask_q`` and ``u_seq.recovered_line_q``, the read-data registers ``u_axi.r_data_q[0]`` and ``u_axi.r_data_q[1]``, and the ``mc_error_recovered`` port. The ECO added 27 cells, removed 13 and rerouted 184 nets, the corner pass lengthened 15 of their line ends, and every other net kept its 1.0 wire. ``make signoff`` on a clean clone of that commit builds release 1.0 and then the ECO. Release 2.0 holds revision 2 in its RTL and is built by the flow, so the patches, endpoint list and exceptions of release 1.1 do not apply to it.
