Cozad-NTT ECO flow
==================

An ECO carries a change of the RTL into the signed-off database of the current release without running the flow again. Release 2.1 is such a change on release 2.0: interface revision 3 made in metal and vias alone, with the spare cells that release 2.0 carries (Cozad-NTT design specification, Spare cells). Every cell of the 2.0 layout, fill included, keeps its master and its place, so only the metal and via masks change. The rules of ``eco/eco.mk`` apply the ECO's patches to a copy of the sources, map a hand-written edit list onto free spares of the 2.0 final database, and route the changed nets in a session that holds every other wire. ``make eco`` builds the ECO's layout in ``build/eco/flow`` and ``make eco-signoff`` signs it off. ``make signoff`` runs both after release 2.0.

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
     - A cell taken from a free spare of ``TYPE`` (a cell of the spare mix, without the ``_ASAP7_75t_L`` suffix). Every signal pin is named, but the CLK of an SDFHx1, which keeps its clock net
   * - ``pin INSTANCE PIN NET``
     - A pin of a 2.0 cell moves to another net
   * - ``dead INSTANCE``
     - A 2.0 gate that the change leaves without a function. It stays placed, its inputs go to the tie-low net of the nearest group and its output is left open
   * - ``chain LABEL``
     - The spare flop ``LABEL``, whose pins are written ``SI=chain SE=chain``, is stitched into the nearest scan chain link

A net is a 2.0 net, a new net whose name starts with ``eco_``, or ``high`` or ``low`` for an input held constant, which stays on or moves to that level's tie net of its own spare's group. Names are written as the database gives them or without the backslash escapes (``u_axi.r_data_q[29]``). The tie cells hold their groups' tie nets and are not taken. A dead gate must not be a register, so that the clock tree keeps every sink. The 2.0 flops are SDFHx1 cells with only a QN output, so a register's QN net carries its complement, and the edit list names each 2.0 net by what it computes in a comment.

Mapping onto the spares
-----------------------

``eco/map_spares.py`` carries the edit list into a database, as a command or, from a routing script, as ``map_spares(block, path)``, which returns the mapping and the changed nets by name. It writes nothing when it finds a fault, and it never skips a line. ``make eco-map`` runs it on the 2.0 final database alone and writes the mapping to ``build/eco/flow/reports/eco_mapping_plan.txt``, so that the edit list and its mapping are read before any script changes the database.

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

Routing
-------

``make eco-route`` works in three steps. ``eco/eco_metal.py plan`` maps the edit list onto the 2.0 final database in memory, writes the mapping report, and writes the result as the connections of every pin on a changed net (``build/eco/flow/eco_edits.json``). ``eco/eco_metal.py start`` opens the outputs of the dead gates on a copy of the database and clears dont_touch on every cell and net that the connections name. ``eco/eco_layout.sh`` then makes the connections and routes the changed nets as the 2.0 flow's ECO stage routes its buffers: in a session that holds every other wire, with rounds that add a held net to the routed ones when the router leaves a violation against it, the splice of the new wiring into the layout, rule checks against the 2.0 layout over the box of the rerouted wires, and at most two passes that lengthen rerouted line ends at corner faults. Each net that a round adds is a neighbour rerouted in full, and ``build/eco/flow/eco_rerouted.txt`` lists every rerouted net. The session removes the fill before the edits, and the release's final stage (``flow/final.tcl``) puts it back on the same sites and writes the netlist, DEF, SPEF, abstract and picture. The GDS follows as in the flow.

The router's own incremental routing over the whole database was tried first (run e4, first attempt). Its first iteration found 275 violations, most of them spacing between clock nets with a non-default rule and the rails far from the change, which the router finds in the 2.0 layout and sign-off does not judge (it holds such nets to the LEF spacing), and its second iteration stopped at a pin far from the change without an access point (``u_keccak.out_q[12]/SI``), leaving the 23 changed nets without wires. The error did not reach the script, which wrote the database as it stood, so sign-off failed on 23 open nets. That session ran 26 minutes and took 27 GB, and the held-net session that replaced it took 21 minutes and 8.5 GB (run e4, second attempt).

Only routing may mend timing, slew and antennas in a metal-only change. A spare buffer can add delay for hold or drive for slew, as another ``cell`` line.

Every input of the ECO is stamped by content, so an iteration starts from the saved 2.0 database and reruns only the steps whose inputs changed.

Checks
------

``make eco-signoff`` runs the sign-off command with the ECO's configuration, then the register-site check, the four-state simulation of the patched RTL, the scan shift, layout-target and spare checks on the ECO's layout, the mapping check and its self-test. ``make eco-masks`` then lists the drawn layers whose shapes differ between the 2.0 and the ECO's GDS (``scripts/mask_layers.py``, one XOR a layer), since each is a mask to make again, and ``make eco-picture`` marks the used spares, the changed nets and their rerouted neighbours on the ECO's layout. Because ``design`` names the patched copy, the bench, mutants and coverage run on the patched RTL and testbench, ``rtl`` compares the ECO's final netlist with the patched RTL, and ``equiv`` compares it with the resynthesized patched RTL. A register that the ECO takes from a spare keeps the spare's name, and ``equiv`` matches it to the RTL register: in release 2.1 ``spare_4_SDFHx1_0`` holds ``u_axi.err_overrun_q``, and all 8,414 registers were proved (run e4).

The ``[frozen]`` table starts from the 2.0 final database (``build/flow/6_final.odb``) and keeps the ports, pins, pin order, outline, placement, base layers and clock tree. The goals allow no cell added, removed, resized or moved, and at most 500 rerouted nets. The spare check names the spares used and checks the rest as in release 2.0.

Earlier ECOs
------------

Release 1.1 (commit b742a29) made interface revision 2 (``CTRL`` bit 1 ``mask_recovered`` and ``ID`` 0x435A4E02) as an ECO on the layout of release 1.0, before release 1.0 carried spares, and was signed off in run r9. A script copied the fan-in cones of the five changed endpoints (the new registers ``u_axi.ctrl_mask_q`` and ``u_seq.recovered_line_q``, the read-data registers ``u_axi.r_data_q[0]`` and ``u_axi.r_data_q[1]``, and the ``mc_error_recovered`` port) from the resynthesized netlist, placed the new cells, and routed the changed nets in a session that held every other wire as a special net, with rule-check rounds and a pass that lengthened line ends at corner faults. The ECO added 27 cells, removed 13 and rerouted 184 nets, the corner pass lengthened 15 of their line ends, and every other net kept its 1.0 wire. That session and its checks (``eco/eco_layout.sh``) now serve the flow's own ECO stage, which places and routes slew and clock buffers between detailed routing and fill in release 2.0 (runs e3 and r12). The cone copy has left the repository, because it adds cells; ``make signoff`` on a clean clone of commit b742a29 builds release 1.0 and then that ECO.
