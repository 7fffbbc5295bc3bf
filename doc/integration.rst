Cozad-NTT integration notes
===========================

Cozad-NTT is hardened flat as one block, ``cozad_ntt``, on ASAP7 for 1.2 GHz at the slow corner (SS, 0.63 V, 100 C). The die measures 195.048 x 122.580 um, with a 1.08 um margin around the core on every side (Cozad-NTT design specification, Floorplan). The chip places eight instances, one beside each core, and abuts each block with its L2 neighbors so that the through bus passes straight from ``l2_in`` to ``l2_out``. The block occupies M1 to M7 and leaves M8 and M9 to the chip. Its ports, registers and commands are specified in the Cozad-NTT interface, and its structure in the Cozad-NTT design specification.

These notes describe the package of release 2.1, which carries interface revision 3 (``ERR_LOG`` bit 29 ``overrun`` and ``ID`` 0x435A4E03, Cozad-NTT interface, Revisions) as a metal-only ECO on the layout of release 2.0. Every cell of release 2.0, fill included, keeps its master and place: eight spare cells of groups 4 and 5 carry the new logic, one 2.0 inverter is left dead, and the spare flop that holds ``overrun`` joins scan chain 6. Only metal and via shapes change, on M1 to M7 and V1 to V6 (see Changes between releases). Release 2.1 drops into the chip where releases 2.0 and 1.1 sat: the outline, the pins with their shapes, order and edges, the abstract's obstructions, the port budgets, the driving cell and the load are those of release 1.1, and ``make check-abstract-pins`` compares the abstract with a table of release 1.1's. Its figures come from run e4 on run r13's 2.0 database.

Release 2.0 is the block's stepping after release 1.1. It has the function of interface revision 2, which release 1.1 carried as an ECO on the layout of release 1.0, built from RTL that holds it, with 60 groups of spare cells for metal-only fixes (see Spare cells), a new synthesis and placement of the same function, and its timing. Release 2.0 was signed off in run r12 (commit dc9720f) and rebuilt bit-identically up to its final database in run r13. Figures given with run e3 are equal in run r12, whose databases are bit-identical to e3's up to routing and whose ECO stage made the same edits. Figures that this document gives with an earlier run are those of release 1.0 or 1.1 and are marked so.

Changes between releases
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 2.0
     - Release 2.1 (run e4)
   * - Function, registers, ``ID``
     - interface revision 2, ``ID`` 0x435A4E02
     - the same
     - interface revision 3, ``ERR_LOG`` bit 29 ``overrun``, ``ID`` 0x435A4E03
   * - Outline, pins, pin order and edges, abstract obstructions
     - see Pins and Abstract
     - the same, checked against the 1.1 abstract by ``make check-abstract-pins``
     - the same
   * - Port budgets, driving cell, load
     - see Port budgets
     - the same SDC files
     - the same
   * - Macro places
     - see Pins
     - the same
     - the same
   * - How it is built
     - ECO on the 1.0 layout (27 cells added, 13 removed)
     - the flow from RTL, with the host range check mapped on its own in synthesis
     - metal-only ECO on the 2.0 layout: 8 spares used, 1 gate left dead, 63 nets rerouted, M1 to M7 and V1 to V6 changed
   * - Spare cells
     - none
     - 60 groups of 25 cells (see Spare cells)
     - 1,492 spares left, 8 in use (see Spare cells)
   * - Scan
     - 8,406 scan flops on 16 chains, two added by the ECO without restitching
     - the same 8,406 functional flops, stitched by location by the flow; the 60 spare flops are on no chain
     - 8,407 scan flops, the spare flop of ``overrun`` in chain 6
   * - Placed cells, cell area
     - 85,904, 11,666 um2 (run r9)
     - 87,423 with the 1,500 spares, 11,836 um2 (run e3)
     - the same cells and places
   * - Setup at SS, hold at FF, extracted
     - +1.6 ps into ``u_host.ready_q``, +2.2 ps (run r9)
     - +7.4 ps into ``banks[0].u_bank.wdata_q[23]``, +3.7 ps into a bank write address (run e3); the host inputs have 27.7 ps at worst
     - +7.4 ps into the same register, +3.7 ps into the same bank write address
   * - Clock-pin slew at TT, port registers from their clock's mean
     - 43.2 ps, 25.6 ps at FF (run r9)
     - 49.3 ps, 16.8 ps at SS and 10.9 ps at FF (run e3)
     - 49.3 ps, 16.8 ps at SS and 10.9 ps at FF
   * - Power on the workload at TT, static IR drop (estimates)
     - 107.0 mW, 2.18% (run r9)
     - 107.0 mW, 2.18% (run e3)
     - 107.0 mW, 2.18%

Views
-----

``make handoff`` builds the views from the final layout database and collects them in ``build/handoff``, with the SHA-256 sum of each file in ``manifest.sha256``.

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Source
   * - ``cozad_ntt.gds``
     - layout
     - the final DEF streamed by KLayout with the standard-cell GDS
   * - ``cozad_ntt.lef``
     - abstract
     - ``write_abstract_lef`` of the final database, its obstructions opened at every pin (see Abstract)
   * - ``cozad_ntt.v``
     - netlist
     - ``write_verilog`` of the final database
   * - ``cozad_ntt.spef``
     - parasitics
     - OpenRCX with the platform's extraction rules
   * - ``cozad_ntt_ss_late.lib``, ``cozad_ntt_ss_early.lib``, and the same for ``tt`` and ``ff``
     - timing models, a late and an early view a corner
     - ``write_timing_model`` at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C) in the functional mode, each arc retimed with the block's derates (see Timing models)
   * - ``cozad_ntt_func.sdc``, ``cozad_ntt_shift.sdc``
     - constraints
     - ``write_sdc`` after reading each mode's SDC on the final database with its SPEF at SS
   * - ``place_registers.py``
     - placement script
     - places and fixes the Keccak state registers, the bank operand and result registers and the through-bus ranks by netlist name, for any rerun of the block's placement
   * - ``spare_groups.csv``, ``spare_groups.rst``
     - spare cells
     - the center, bounding box and cells of each spare group, written by ``scripts/check_spares.py`` from the final database (see Spare cells)
   * - ``integration.rst``, ``runs/*.rst``, ``runs/figures/*``
     - notes and run records
     - these notes, and the record of every run with its figures

ASAP7 has one extraction rule set for all corners, so one SPEF serves the timing models of all three corners. Both SDC files hold the port delays resolved against this layout, each with the register pin that it counts from. A hand-off is identified by the sums in its manifest, and a figure holds for it only when it comes from the run that built it.

``make handoff-check`` checks the package as the chip reads it (see Abstract and Timing models), and ``make handoff-check-selftest`` shows that each check fails on a bad input.

Pins
----

All signal pins sit on the die edge, each a 0.024 x 0.192 um shape, 0.096 um apart on the south, west and east edges and 0.192 um apart on the north edge. The chip's clock tree reaches ``clk`` from the south, and the through bus needs the neighbors at the same height on the west and east edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Placement
   * - north
     - M5
     - ``host_in_*``, ``host_out_*``, ``mc_*``
     - from x = 143.5 to 193.8 um, in the order ``host_in_valid``, ``host_in_ready``, ``host_in_data``, ``host_out_valid``, ``host_out_ready``, ``host_out_data``, ``mc_done``, ``mc_error_fatal``, ``mc_error_recovered``
   * - south
     - M5
     - ``clk``, ``rst_n``, ``axi_clk_en``, ``s_axi_*``, ``scan_en``, ``test_mode``
     - from x = 87.0 to 97.7 um, ``clk`` at 97.548 um (the middle of the core width), the AXI port to its west and ``scan_en`` and ``test_mode`` to its east
   * - south
     - M5
     - ``scan_in[i]``, ``scan_out[i]``
     - near 1/4 and 3/4 of the i-th sixteenth of the core width, counted from the west
   * - west
     - M4
     - ``l2_in[295:0]``
     - from y = 55.308 to 83.628 um, bit 0 lowest, 0.096 um apart, centred on the bank row
   * - east
     - M4
     - ``l2_out[295:0]``
     - ``l2_out[i]`` at the height of ``l2_in[i]``

Through-bus pairing follows from the heights. ``l2_out[i]`` of one block abuts ``l2_in[i]`` of its east neighbor at the same y, on the same layer, so the chip needs no wire between abutted blocks. ``l2_out`` equals ``l2_in`` of two ``clk`` cycles earlier, so a chain of n blocks delays the bus by 2n cycles.

Abstract
--------

``write_abstract_lef -bloat_occupied_layers`` blocks every occupied layer, M1 to M7, over the whole outline, pin shapes included. A router that must overlap a pin shape to connect to it then meets the obstruction, so such a pin is not reachable. The hand-off session (``flow/abstract.tcl``) therefore cuts the obstruction of each layer around the pins on that layer.

.. list-table::
   :header-rows: 1

   * - Shape
     - Opening in the obstruction
   * - signal pin (M4, M5)
     - the pin shape grown by the layer's minimum spacing (0.024 um), clipped to the outline
   * - VDD and VSS strap (M7)
     - the strap itself, so that the chip's vias from M8 land on it

The obstruction stays whole on M1 to M3 and M6, and the abstract holds nothing on V7, M8, V8 and M9. ``scripts/check_abstract_lef.py`` reads the abstract and confirms that every port of the netlist is a pin with a shape on the outline's edge and clear of the obstruction on its own layer by that spacing, that VDD and VSS are pins with M7 shapes outside the obstruction, and that no pin shape or obstruction lies above M7. On run r7's abstract it finds 592 reachable pins on M4, 407 on M5 and 18 straps of each supply net, and passes. Its self-test (``make handoff-check-selftest``) shows that it rejects the abstract that the final stage writes (every pin under the obstruction) and one with an added M8 obstruction. The self-test passed on run r6's package.

Power
-----

The block's supply pins are its M7 straps. They are 0.544 um wide and run from y = 1.071 to 121.617 um (VDD) and 121.509 um (VSS), each net at a pitch of 10.8 um, with VDD and VSS alternating 5.4 um apart, 18 straps of each net.

.. list-table::
   :header-rows: 1

   * - Net
     - Block pins
     - Centre lines from the die's west edge
     - Chip straps
     - Centre lines from the die's south edge
   * - VDD
     - M7, vertical
     - x = 8.48 + 10.8k um
     - M8, horizontal, 20 um pitch
     - y = 5 + 20k um
   * - VSS
     - M7, vertical
     - x = 3.08 + 10.8k um
     - M8, horizontal, 20 um pitch
     - y = 15 + 20k um

The chip's M8 straps of each net must cross the block at this pitch, six of each net over the die height, and drop a via stack to every M7 strap of the same net that they cross. These 108 crossings of each net are the ideal source points of the block's IR-drop sign-off, whose limit is 3% of the supply per rail inside the block. Run r7 read 2.18% (15.3 mV) on VDD at ``banks[5]`` and 1.84% (12.9 mV) on VSS at ``banks[2]``. The drop of the chip's grid down to the M7 pins adds to these figures and is the chip's budget. With M8 straps only at the block's edges, the M7 straps alone would drop about 91 mV (Cozad-NTT design specification, Power grid).

In run e3 (release 2.0) the block draws 107.0 mW on the workload at TT: 77.8 mW internal, 16.0 mW switching and 1.2 mW leakage, of which 64.7 mW is in the eight banks and 9.5 mW in the clock network, against 107 mW in run r7 (release 1.0). The workload runs 5,893 ns and takes 630 nJ. The activity comes from a simulation without cell delays, so glitch power is left out.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Edge
     - Chip provides
   * - ``clk``
     - south
     - 1.2 GHz (833.3 ps) in functional operation, at most 100 MHz in scan shift
   * - ``axi_clk_en``
     - south
     - high in alternate ``clk`` cycles, timed on ``clk``, toggling during an AXI reset too

``clk`` is the block's only clock input. The AXI clock ``axi_clk`` is made inside the block by a clock gate on ``clk`` (``u_clk_rst.u_axi_gate.u_icg``) whose enable is ``axi_clk_en`` registered in ``axi_clk_en_q``. When ``axi_clk_en`` is sampled high at ``clk`` edge n, ``axi_clk`` rises at edge n + 1, so it runs at 600 MHz on every second ``clk`` edge. ``axi_clk_en`` has an input delay of 375 ps at most and 0 ps at least against ``clk``, like the host inputs. The chip's AXI master must be clocked on the ``clk`` edges at which ``axi_clk`` rises. In scan shift the gate is held open and ``axi_clk`` equals ``clk``.

The insertion delay is the mean arrival of the clock at the block's registers, counted from the ``clk`` pin with the ``BUFx4_ASAP7_75t_R`` that the SDC puts on it. Each timing model also carries the least early and the greatest late arrival at any register or bank as the minimum and maximum clock-tree path of ``clk``, derates included, counted from the pin with an ideal edge, for the rising edge.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean arrival, ``clk`` registers (ps)
     - Mean arrival, ``axi_clk`` registers (ps)
     - Model clock-tree path, min to max (ps)
   * - SS
     - 272.2
     - 208.9
     - 144.7 to 303.5
   * - TT
     - 198.5
     - 142.9
     - 103.0 to 227.3
   * - FF
     - 157.9
     - 107.1
     - 79.9 to 184.6

Port registers lie within 30 ps of their clock's mean (16.8 ps at SS for ``clk`` and 5.3 ps for ``axi_clk``). At SS the mean arrival of ``axi_clk`` lies 63.3 ps before that of ``clk``. The figures are release 2.1's, from sign-off and the package of run r16 (release 2.0, run e3: 271.8 and 208.3 ps at SS, 144.6 to 303.5 ps; release 1.1: 269.8 and 202.6 ps at SS, 141.8 to 310.2 ps, port registers within 22.1 ps).

Port budgets
------------

The functional SDC gives each port an external delay that counts from the clock's mean arrival at the block's registers, not from the edge at the ``clk`` pin. The delays therefore hold when the chip balances its clock tree to the block's registers, with its own launching and capturing registers at the insertion delay above. The chip's share of each cycle is the delay below, and the block's share is the rest of the period less 25 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - ``host_in_valid``, ``host_in_data``, ``host_out_ready``
     - ``clk``
     - 375
     -
   * - ``host_in_ready``, ``host_out_valid``, ``host_out_data``
     - ``clk``
     -
     - 375
   * - ``mc_done``, ``mc_error_recovered``, ``mc_error_fatal``
     - ``clk``
     -
     - 300
   * - ``axi_clk_en``
     - ``clk``
     - 375
     -
   * - ``l2_in``
     - ``clk``
     - 400
     -
   * - ``l2_out``
     - ``clk``
     -
     - 420
   * - ``scan_in``, ``scan_out`` (functional mode)
     - ``clk``
     - 375
     - 375
   * - ``s_axi_*`` inputs and outputs
     - ``axi_clk``
     - 667
     - 667

The minimum input and output delays are 0 ps. The budgets assume a ``BUFx4_ASAP7_75t_R`` driving each input and a load of 5 fF on each output, with 5% on-chip variation on cells and wires and 10% on the banks. In scan shift the scan ports have 4,000 ps of a 10 ns period, and the other ports keep their functional budgets.

The AXI ports count from the mean arrival of ``axi_clk``, which lies before that of ``clk`` (see Clocks). In the timing models their arcs are written against ``clk`` (see Timing models), so the chip times them against ``clk`` with a multicycle of two ``clk`` cycles for setup and one back for hold, which is the AXI master's own relation to ``clk``. For an instance named ``u_ntt``:

.. code-block:: tcl

   set_multicycle_path -setup 2 -through [get_pins {u_ntt/s_axi_*}]
   set_multicycle_path -hold 1 -through [get_pins {u_ntt/s_axi_*}]

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Edge
     - Minimum low time
     - Takes effect and is released
   * - ``rst_n``
     - south
     - 8 ``clk`` cycles
     - at the 5th rising ``clk`` edge after the pin falls, and after it rises
   * - ``s_axi_aresetn``
     - south
     - 4 ``axi_clk`` cycles, with ``axi_clk_en`` toggling
     - at the 2nd rising ``axi_clk`` edge after the pin falls, and after it rises

Each reset is synchronized inside the block on assertion and release, so the chip may drive both asynchronously. Inside the block each reset pin reaches its synchronizer within one period of that synchronizer's clock (833.3 ps for ``rst_n``, 1,666.7 ps for ``s_axi_aresetn``), and neither has a hold check.

``rst_n`` alone resets the ``clk`` domain. The running command is abandoned with its destination slot partly written, the registers take their reset values and ``mc_error_fatal`` falls. While the domain is in reset ``host_in_ready``, ``host_out_valid`` and the ``mc_`` lines are low, and the AXI slave keeps running and answers with SLVERR any access that it cannot perform. ``s_axi_aresetn`` alone resets the AXI slave, which drops an access in progress without a response. The ``clk`` domain is not affected. ``axi_clk`` keeps running during either reset as long as ``axi_clk_en`` toggles. The Cozad-NTT interface, section Resets, gives the cycle-exact behavior.

Machine check
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Behavior
     - Output delay (ps)
   * - ``mc_done``
     - one-cycle pulse when a command completes
     - 300
   * - ``mc_error_recovered``
     - one-cycle pulse when an error was recovered by a replay
     - 300
   * - ``mc_error_fatal``
     - high from an uncorrectable error until ``rst_n``
     - 300

The three lines come from registers on ``clk`` and are low while the ``clk`` domain is in reset. The chip's machine-check logic samples them on ``clk``.

Scan
----

Every register but the reset synchronizers is on one of 16 chains from ``scan_in[i]`` to ``scan_out[i]``.

.. list-table::
   :header-rows: 1

   * - Port
     - Functional operation
     - Scan shift
   * - ``scan_en``
     - 0
     - 1, every scan flop takes its chain input and every clock gate is open
   * - ``test_mode``
     - 0
     - 1, ``rst_n`` and ``s_axi_aresetn`` bypass their synchronizers and drive the resets directly
   * - ``clk``
     - 1.2 GHz
     - at most 100 MHz

The chains are stitched by location. The scan flops are split into 16 slices of equal count west to east, so chain lengths differ by at most one flop, and chain i runs up the west half of slice i and down its east half, starting with its ``axi_clk`` registers. Release 1.0 has 8,404 scan flops, so chains 3, 7, 11 and 15 hold 526 and the other twelve 525. The revision 2 ECO adds two scan flops without restitching: ``u_axi.ctrl_mask_q`` in chain 8 after ``lanes[3].u_bfu.reduce.estimate_q[0]``, and ``u_seq.recovered_line_q`` in chain 9 after ``u_seq.recovered_q``. Release 1.1 therefore has 8,406 scan flops, chains 3, 7, 8, 9, 11 and 15 hold 526 and the other ten 525. Release 2.0 stitches its 8,406 functional scan flops in the flow, so chains 2, 5, 7, 10, 13 and 15 hold 526 and the other ten 525 (run e3); those six chains are non-inverting and the others inverting. The revision 3 ECO of release 2.1 adds the spare flop ``spare_4_SDFHx1_0``, which holds ``ERR_LOG`` bit 29 ``overrun``, to chain 6 between ``u_axi.command_cycles_q[27]`` and ``u_axi.last_cycles_q[26]``. Release 2.1 therefore has 8,407 scan flops, chains 2, 5, 6, 7, 10, 13 and 15 hold 526 and are non-inverting, and the other nine hold 525 and are inverting (run e4, ``scripts/scan_shift_sim.py``). The netlist gives the order. Each scan pin has a buffer beside it, and the chains have no lockup latches. The shift SDC times the chains at 10 ns with the same uncertainty and derates as the functional mode.

Spare cells
-----------

Release 2.0 carries 60 groups of 25 spare cells for fixes made in metal and vias alone (Cozad-NTT design specification, Spare cells). Every standard-cell row site lies within 15 um of a group's center. Each group holds three INVx1, one INVx4, one BUFx2, one BUFx4, three NAND2x1, three NOR2x1, two NAND3x1, two NOR3x1, two AOI22x1, two OAI22x1, one XOR2x1, one AO22x1, one TIEHIx1, one TIELOx1 and one SDFHx1, all LVT. The cells are named ``spare_G_CELL_K`` and the tie nets ``spare_G_high`` and ``spare_G_low``. NAND2, NAND3 and AOI22 inputs are tied high, all other inputs low, and the flop's D, SI and SE low with its CLK on the ``clk`` tree. Every output is open. The flops are on no scan chain in release 2.0. Release 2.1 uses eight spares of groups 4 and 5 and leaves one 2.0 inverter (``_113938_``) dead with its input on ``spare_4_low``, and its spare flop is stitched into chain 6. The table gives what is left in each group.

``spare_groups.csv`` in the package gives each group's center, bounding box and mix, as ``scripts/check_spares.py`` wrote it from the final database, and the table below lists the centers.

.. include:: spare_groups.rst

A metal-only fix uses the spares as follows:

1. Each gate of the fix is taken from the nearest group that holds its type. The kit has no mux cell, and the spare mix holds none of the kit's OR3 cells (OR3x1 and larger), so a two-input mux is an AO22x1 with an INVx1 on its select, an OR3 a NOR3x1 with an INVx1, and a new register bit an SDFHx1.
2. dont_touch is cleared on each spare used and on the tie net that it leaves, its inputs are moved from the tie net to the functional nets, and its output is connected. A spare flop also takes SI from a link of a chain and SE from ``scan_en``, and the scan shift simulation is run again, so that full scan is kept.
3. Only the changed nets are routed, with every other wire held, and the router's rule check, extraction, timing and sign-off follow (Cozad-NTT ECO flow). No cell moves, so the cell layouts stay as they are, and a held net is rerouted only where the new wires meet it.

Release 2.1 was made this way from a hand-written edit list (``eco/edits.txt``) and ``make eco``, which the Cozad-NTT ECO flow describes.

Timing models
-------------

Each corner has two Liberty views of the block: ``cozad_ntt_<corner>_late.lib`` with the late delays and ``cozad_ntt_<corner>_early.lib`` with the early ones. The chip reads the late view for maximum and the early view for minimum delays, in OpenSTA for instance:

.. code-block:: tcl

   read_liberty -max cozad_ntt_ss_late.lib
   read_liberty -min cozad_ntt_ss_early.lib

Both views of a corner have the same pins, arcs and setup and hold constraints, and differ only in their clock-to-output tables. Read alone, the late view gives the outputs' hold from their latest arrival, 47 to 194 ps optimistic at SS in run r7.

The views come from three sessions of their own corner. The first runs ``write_timing_model`` on the final netlist and SPEF. It relates an arc only to a clock defined on a port, so it reads the functional SDC without the generated clock ``axi_clk``, and ``clk`` reaches the AXI registers through their clock gate. Its view gives the pins, their capacitance and the arcs, but its numbers leave out the on-chip variation derates, and each clock-to-output arc has one table, the late one. The second session times that view as a cell in a wrapper netlist, as the chip will, with the inputs driven in turn by three buffers that span the library's drive strengths (``BUFx16f_ASAP7_75t_R``, ``BUFx5_ASAP7_75t_R`` and ``HB1xp67_ASAP7_75t_R``), and records each buffer's delay and transition at every input pin. The third times every port of the netlist and SPEF again under the functional SDC with its derates, from an ideal ``clk`` edge at the pin and without clock uncertainty: each input at a zero input delay behind each of the three buffers, through its extracted net, and each output at a zero output delay under each load of the view's tables. ``scripts/write_timing_views.py`` then writes these numbers into the arcs:

- setup constraint: a table against the transition at the pin with one point a buffer, each one ``clk`` period less the input's setup slack behind that buffer and less the buffer's delay into the pin. For ``rst_n`` and ``s_axi_aresetn`` their maximum delay takes the place of the period, so that the chip's own ``set_max_delay -ignore_clock_latency`` (see Resets) gives the block's slack.
- hold constraint: a table against the same transitions, each point the buffer's delay into the pin less the input's hold slack behind it.
- clock to output: the late arrival at the port in the late view and the early arrival in the early view, each with its transition. The loads were set on the port, and the chip adds the output pin's own capacitance to the load that it looks up, so each table's index is the load plus that capacitance.
- clock-tree paths: the least early and the greatest late arrival at a register or bank (see Clocks).

The arcs hold the block's derates, so the chip derates its own cells and wires and leaves the block's arcs at 1.0. An arc counts from the ``clk`` pin, so the chip's clock tree and the cell that drives each input add their own delay at the pin. Every signal port with a timed path has arcs against ``clk``, the AXI ports, ``s_axi_aresetn`` and the ``scan_in`` pins of chains that start at an ``axi_clk`` register included. ``scan_en`` and ``test_mode`` are held at 0 in the functional mode and have no arcs. ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` are constant and the unused ``s_axi_awaddr``, ``s_axi_araddr`` and ``s_axi_wdata`` bits reach no register, so they have none either. VDD and VSS are plain input pins.

The chip times its driver into the view's pin capacitance, which is that of the whole net inside the block, and reads the constraint at the transition that its driver gives there. On the extracted net the same driver also meets the net's resistance, and the transition at the net's first cell is slower than at the pin, by amounts that depend on the driver's strength. Each table point holds that difference for one buffer, so the chip's driver delay and the constraint at its transition give the netlist's slack behind that buffer, and a driver between two buffers falls between two points. Transitions within 1 ps of each other make one point. The tables cover the transitions of the three buffers, and beyond them the chip's timer extrapolates. The pin capacitance stays the net's total, the charge that the chip's driver delivers, which its capacitance and transition limits need. The buffers' delays into the pin are taken without derates, so a chip that derates its own driver reads the views pessimistic by the derate's share of that delay, about 1 ps for ``BUFx4_ASAP7_75t_R`` on the longest ``l2_in`` nets at SS.

``scripts/check_timing_model.py`` times the block as a cell of its two views in a wrapper netlist, under the port constraints of the package's functional SDC, and compares each port's worst setup and hold slack with the timing of the netlist and SPEF under that SDC. Both sides time ``clk`` without the SDC's driving cell, because the arcs count from the pin and the chip drives ``clk`` from its own tree. The other inputs keep theirs. In the wrapper a delay that counts from a register pin of the block is replaced by a number, the delay plus that pin's clock arrival in the netlist (late for a maximum, early for a minimum). Ports on ``axi_clk`` move to ``clk`` with the multicycle above. The derates are left out of the wrapper, since the views stand for the derated block. The check fails when a port that the netlist times has no arc, or when the views' slack reads more than 5 ps above the netlist's or more than 25 ps below it. The SDC's ``BUFx4_ASAP7_75t_R`` is not one of the three buffers of the tables, so the check tests the tables between their points.

.. list-table:: Worst slack of each port group at SS, run r7's final database (ps)
   :header-rows: 1

   * - Ports
     - Check
     - Model
     - Netlist and SPEF
     - Model less netlist
   * - host inputs
     - setup
     - 8.8
     - 8.6
     - -0.1 to +0.2
   * - host inputs
     - hold
     - 31.3
     - 31.8
     - -0.8 to -0.1
   * - host outputs
     - setup
     - 106.3
     - 106.3
     - -0.0 to +0.1
   * - host outputs
     - hold
     - 74.2
     - 74.2
     - -0.1 to +0.0
   * - ``mc_*``
     - setup
     - 120.4
     - 120.4
     - +0.0 to +0.0
   * - ``mc_*``
     - hold
     - 208.0
     - 208.0
     - +0.0 to +0.0
   * - ``axi_clk_en``
     - setup
     - 236.2
     - 236.3
     - -0.1 to -0.1
   * - ``axi_clk_en``
     - hold
     - 77.0
     - 77.4
     - -0.4 to -0.4
   * - ``l2_in``
     - setup
     - 102.6
     - 102.1
     - -0.1 to +0.7
   * - ``l2_in``
     - hold
     - 72.9
     - 73.1
     - -0.8 to -0.1
   * - ``l2_out``
     - setup
     - 222.5
     - 222.5
     - -0.0 to +0.1
   * - ``l2_out``
     - hold
     - 86.5
     - 86.6
     - -0.1 to +0.0
   * - ``scan_in``
     - setup
     - 197.1
     - 197.1
     - -0.1 to -0.1
   * - ``scan_in``
     - hold
     - 42.4
     - 43.3
     - -0.9 to -0.2
   * - ``scan_out``
     - setup
     - 269.5
     - 269.5
     - +0.0 to +0.0
   * - ``scan_out``
     - hold
     - 76.8
     - 76.8
     - -0.0 to +0.0
   * - AXI inputs
     - setup
     - 460.0
     - 471.4
     - -11.4 to -11.1
   * - AXI inputs
     - hold
     - 18.8
     - 30.3
     - -11.6 to -11.4
   * - AXI outputs
     - setup
     - 743.9
     - 743.8
     - +0.0 to +0.1
   * - AXI outputs
     - hold
     - 88.1
     - 88.2
     - -0.1 to +0.0
   * - ``rst_n``
     - setup
     - 532.7
     - 532.8
     - -0.1 to -0.1
   * - ``s_axi_aresetn``
     - setup
     - 1434.9
     - 1435.0
     - -0.1 to -0.1

At TT and FF every port but the AXI inputs reads within 0.5 ps of the netlist, and the AXI inputs read 7.1 to 7.4 ps (TT) and 4.9 to 5.2 ps (FF) low. On release 2.0's package (run r12), every port group but the AXI inputs reads within 0.9 ps below and 0.7 ps above the netlist at all three corners, and the AXI inputs read 11.2 to 11.7 ps (SS), 7.2 to 7.5 ps (TT) and 4.9 to 5.2 ps (FF) low. The check passes at all three corners. With the SDC's driving cell replaced by ``BUFx2_ASAP7_75t_R`` or by ``BUFx12f_ASAP7_75t_R`` in the netlist's timing and the views' alike, every port but the AXI inputs reads between 1.2 ps below and 2.2 ps above the netlist at every corner, the largest on setup behind ``BUFx2_ASAP7_75t_R`` at SS (``l2_in[160]``).

The AXI inputs read low on both setup and hold by the clock reconvergence pessimism that the netlist removes on them. Their delays count from a register clock pin on ``axi_clk``, so the launch and the capture share the clock's source path from ``clk`` through the gate ``u_clk_rst.u_axi_gate.u_icg``, and OpenSTA credits the spread between the late and the early arrival at the gate's output: 11.2 ps at SS, 7.2 ps at TT and 5.0 ps at FF. The wrapper gives the same delays as numbers, which share no path with the capture, so it credits nothing. The offset is on the safe side.

Estimates
---------

The bank macro ``fakeregfile_128x64`` has a single typical view, which every corner uses with a 10% derate in place of 5%. Figures that rest on it are estimates: the bank read and write paths, the hold margin at the bank inputs, the banks' 64.7 mW of the block's power on the workload, the IR drop, which follows from that power, and every SS and FF figure of a path through a bank. The macro has no layout, so its instances in ``cozad_ntt.gds`` are empty cells that the chip's library must fill.

Placement script
----------------

``place_registers.py`` places the 1,600 Keccak state registers (``u_keccak.state_q[i]``), the 768 bank operand and result registers (``banks[b].u_bank.rdata_q[i]`` and ``wdata_q[i]``) and the 592 through-bus rank registers (``u_l2.rank1_q[i]`` and ``rank2_q[i]``) on their sites and fixes them (FIRM). It runs in OpenROAD's Python on a database that holds the new netlist after the floorplan and power grid, with the bank macros and the pins placed, and before global placement:

.. code-block:: sh

   NORTH_TIER=35 openroad -python -exit place_registers.py 2_2_pdn.odb 3_1_registers.odb

``NORTH_TIER`` is the height of the north tier in um. The script finds the registers by name, so the new netlist must keep these names. It prints how many of each group it placed and how far the worst one landed from its target, and stops without writing the database when it finds no Keccak or bank registers. Legalization and sizing must keep the fixed registers on their sites, and each must lie within 2 um of its site after detailed placement (Cozad-NTT design specification, Floorplan).
