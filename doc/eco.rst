Cozad-NTT ECO flow
==================

An ECO carries a change of the RTL into the signed-off database of the current release without running the flow again. Release 2.1 is such a change on release 2.0: interface revision 3 made in metal and vias alone, with the spare cells that release 2.0 carries (Cozad-NTT design specification, Spare cells). Every cell of the 2.0 layout, fill included, keeps its master and its place, so only the metal and via masks change. The rules of ``eco/eco.mk`` apply the ECO's patches to a copy of the sources, map a hand-written edit list onto free spares of the 2.0 final database, and route the changed nets with the router's own incremental routing over the whole database. ``make eco`` builds the ECO's layout in ``build/eco/flow`` and ``make eco-signoff`` signs it off. ``make signoff`` runs both after release 2.0.

What an ECO brings
------------------

.. list-table::
   :header-rows: 1

   * - Item
     - File (make variable)
     - Content
   * - Patches
     - ``eco/*.patch``
     - Patches of ``rtl/``, ``tb/`` and ``design.json``, applied in name order with ``-p1`` to the copy in ``build/eco/src``
   * - Edit list
     - ``eco/edits.txt`` (``ECO_EDITS``)
     - The gate-level change on the 2.0 netlist, one line per cell, pin or gate (see The edit list)
   * - Sign-off configuration
     - ``signoff/cozad_ntt_eco.toml`` (``ECO_CONFIG``)
     - The release's configuration with ``design`` set to ``build/eco/src/design.json`` and its files taken from ``build/eco``, with a ``[frozen]`` table and the ECO's own goals (see Checks)

The patched sources
-------------------

``make eco-src`` copies ``rtl/``, ``tb/`` and ``design.json`` to ``build/eco/src`` and applies the patches, so ``rtl/`` and ``tb/`` stay those of release 2.0 and ``make`` still rebuilds the 2.0 database. ``make eco-synth`` synthesizes the copy with the release's synthesis script, libraries and settings into ``build/eco/synth``. That netlist is the reference of the ``equiv`` check. It gives no gates to the layout, because a metal-only change can only use the cells that are already placed.

The edit list
-------------

No tool computes a functional patch, and the cells of a resynthesized cone are not in the spare mix. The change is therefore written by hand as the smallest edit of the 2.0 netlist, one line per item, so that a reader can check it line by line against the revision's RTL. Lines that start with ``#`` are comments.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``cell LABEL TYPE PIN=NET ...``
     - A cell taken from a free spare of ``TYPE`` (a cell of the spare mix, without the ``_ASAP7_75t_L`` suffix). Every signal pin is named. A net is a 2.0 net, a new net whose name starts with ``eco_``, or ``high`` or ``low`` for the tie net of the spare's own group
   * - ``pin INSTANCE PIN NET``
     - A pin of a 2.0 cell moves to another net
   * - ``dead INSTANCE``
     - A 2.0 gate that the change leaves without a function. It stays placed, its inputs go to the tie-low net of the nearest group and its output is left open
   * - ``chain LABEL``
     - The spare flop ``LABEL`` is stitched into the nearest scan chain link

The 2.0 flops are SDFHx1 cells with only a QN output, so a register's QN net carries its complement, and the edit list names each 2.0 net by what it computes in a comment.

Mapping onto the spares
-----------------------

``eco/map_spares.py`` carries the edit list into a database. Each cell goes onto a free spare of exactly its type in the nearest group that still holds one, nearest to the mean location of the 2.0 pins on the nets that the cell connects to. It clears ``dont_touch`` on each spare that it uses and each net that it rewires, moves the used inputs off the group's tie nets, connects the output and creates each new net once. A ``chain`` line puts the spare flop between a scan flop near it and that flop's chain predecessor: the spare's SI takes the link net, the flop's SI moves to the spare's QN net, and the spare's SE joins the flop's scan-enable net. A spare flop is clocked by the ``clk`` tree from release 2.0 on, so no clock wire changes. The script writes the mapping, with the spare, group and distance of each cell and the chain insertion, to ``build/eco/flow/reports/eco_mapping.txt``.

``scripts/check_spare_map.py`` checks the mapping on the ECO's final database against the 2.0 final database: each edit-list cell on exactly one spare that was free in release 2.0, no spare used twice, every connection of the edit list present, and no used input left on a tie net. ``make check-spare-map-selftest`` shows it failing on bad inputs.

Routing
-------

``eco/eco_metal.py`` works in one session on the 2.0 final database. It starts the global router's incremental mode, makes the connections of the edit list, removes the wires of the nets whose pins changed, ends the incremental global route and runs the detailed router over the whole database. The detailed router visits every routing window and may rip up and reroute neighbours of the new wires, so the script compares every wire with the 2.0 one and lists each rerouted net, the neighbours among them, in ``build/eco/flow/eco_rerouted.txt``. When the router stops at a pin that has no access point, the pin's net is added to the nets routed afresh and the session runs again, at most ``ECO_ATTEMPTS`` times. The release's final stage (``flow/final.tcl``) then finds every site filled, adds no fill, and writes the netlist, DEF, SPEF, abstract and picture. The GDS follows as in the flow.

Only routing may mend timing, slew and antennas in a metal-only change. A spare buffer can add delay for hold or drive for slew, as another ``cell`` line.

Every input of the ECO is stamped by content, so an iteration starts from the saved 2.0 database and reruns only the steps whose inputs changed.

Checks
------

``make eco-signoff`` runs the sign-off command with the ECO's configuration, then the register-site check, the four-state simulation of the patched RTL, the scan shift, layout-target and spare checks on the ECO's layout, and the mapping check. Because ``design`` names the patched copy, the bench, mutants and coverage run on the patched RTL and testbench, ``rtl`` compares the ECO's final netlist with the patched RTL, and ``equiv`` compares it with the resynthesized patched RTL.

The ``[frozen]`` table starts from the 2.0 final database (``build/flow/6_final.odb``) and keeps the ports, pins, pin order, outline, placement, base layers and clock tree. The goals allow no cell added, removed, resized or moved, and at most 500 rerouted nets. The spare check names the spares used and checks the rest as in release 2.0.

Earlier ECOs
------------

Release 1.1 (commit b742a29) made interface revision 2 as an ECO on the layout of release 1.0 before release 1.0 carried spares. A script copied the fan-in cones of the changed registers from the resynthesized netlist, placed the new cells, and routed the changed nets in a session that held every other wire as a special net, with rule-check rounds and a pass that lengthened line ends at corner faults (run r9). That session and its checks (``eco/eco_layout.sh``) now serve the flow's own ECO stage, which places and routes slew and clock buffers between detailed routing and fill in release 2.0 (runs e3 and r12). The cone copy has left the repository, because it adds cells. Release 1.1 rebuilds from its commit.
