Cozad-NTT integration notes
===========================

Cozad-NTT is hardened flat as one block, ``cozad_ntt``, on ASAP7 for 1.2 GHz at the slow corner (SS, 0.63 V, 100 C). The die measures 195.048 x 122.580 um, with a 1.08 um margin around the core on every side (Cozad-NTT design specification, Floorplan). The chip places eight instances, one beside each core, and abuts each block with its L2 neighbors so that the through bus passes straight from ``l2_in`` to ``l2_out``. The block occupies M1 to M7 and leaves M8 and M9 to the chip. Its ports, registers and commands are specified in the Cozad-NTT interface, and its structure in the Cozad-NTT design specification.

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
     - ``write_abstract_lef`` of the final database, with every occupied layer blocked over the whole outline
   * - ``cozad_ntt.v``
     - netlist
     - ``write_verilog`` of the final database
   * - ``cozad_ntt.spef``
     - parasitics
     - OpenRCX with the platform's extraction rules
   * - ``cozad_ntt_ss.lib``, ``cozad_ntt_tt.lib``, ``cozad_ntt_ff.lib``
     - timing models
     - ``write_timing_model`` at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), in the functional mode
   * - ``cozad_ntt_func.sdc``, ``cozad_ntt_shift.sdc``
     - constraints
     - ``write_sdc`` after reading each mode's SDC on the final database with its SPEF at SS
   * - ``place_registers.py``
     - placement script
     - places and fixes the Keccak state registers, the bank operand and result registers and the through-bus ranks by netlist name, for any rerun of the block's placement

ASAP7 has one extraction rule set for all corners, so one SPEF serves the three timing models. The models are built without the SDC's driving cells, so each arc starts at the block's pin and the chip adds its own drivers. Both SDC files hold the port delays resolved against this layout, each with the register pin that it counts from. The abstract blocks M1 to M7 over the whole outline, pin shapes included, so the chip reaches the signal pins at the die edge and the supply pins only by vias from M8.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Edge
     - Chip provides
   * - ``clk``
     - south, middle of the edge
     - 1.2 GHz (833.3 ps) in functional operation, at most 100 MHz in scan shift
   * - ``axi_clk_en``
     - south
     - high in alternate ``clk`` cycles, timed on ``clk``, toggling during an AXI reset too
   * - ``rst_n``
     - south
     - asynchronous, low for at least 8 ``clk`` cycles
   * - ``s_axi_aresetn``
     - south
     - asynchronous, low for at least 4 ``axi_clk`` cycles

``clk`` is the block's only clock input. The AXI clock ``axi_clk`` is made inside the block by a clock gate on ``clk`` whose enable is ``axi_clk_en`` registered, so ``axi_clk`` rises at the ``clk`` edge after the one that samples ``axi_clk_en`` high and runs at 600 MHz. The chip's AXI master must be clocked on those same edges, since the AXI ports are timed on ``axi_clk`` as a clock synchronous to ``clk``. In scan shift the gate is held open and ``axi_clk`` equals ``clk``.

Each reset is synchronized inside the block on assertion and release, so the chip may drive both asynchronously. Inside the block each reset pin reaches its synchronizer within one period of that synchronizer's clock, and neither has a hold check.

Port budgets
------------

The functional SDC gives each port an external delay that counts from the clock's mean arrival at the block's port registers, not from the edge at the ``clk`` pin. The delays therefore hold when the chip balances its clock tree to the block's registers, using the insertion delay that the timing models carry as the minimum and maximum clock-tree path of ``clk``. The chip's share of each cycle is the delay below, and the block's share is the rest of the period less 25 ps of setup uncertainty.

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

Pins
----

All signal pins sit on the die edge. The chip's clock tree reaches ``clk`` from the south, and the through bus needs the neighbors at the same height on the west and east edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Placement
   * - north
     - M5
     - ``host_in_*``, ``host_out_*``, ``mc_*``
     - over the east half of the edge
   * - south
     - M5
     - ``clk``, ``rst_n``, ``axi_clk_en``, ``s_axi_*``, ``scan_en``, ``test_mode``
     - at two-track steps around ``clk``, which sits at the middle of the core width, with the AXI port to its west and ``scan_en`` and ``test_mode`` to its east
   * - south
     - M5
     - ``scan_in[i]``, ``scan_out[i]``
     - near 1/4 and 3/4 of the i-th sixteenth of the core width, counted from the west
   * - west
     - M4
     - ``l2_in[295:0]``
     - bit 0 lowest, 0.096 um apart, centred on the bank row
   * - east
     - M4
     - ``l2_out[295:0]``
     - ``l2_out[i]`` at the height of ``l2_in[i]``

Power
-----

The block's supply pins are its M7 straps. They are 0.544 um wide and run the full core height, each net at a pitch of 10.8 um, with VDD and VSS alternating 5.4 um apart.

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

The chip's M8 straps of each net must cross the block at this pitch, six of each net over the die height, and drop a via stack to every M7 strap of the same net that they cross. These crossings are the source points of the block's IR-drop sign-off, whose limit is 3% of the supply per rail inside the block. The drop of the chip's grid down to the M7 pins is the chip's budget. With M8 straps only at the block's edges, the M7 straps alone would drop about 91 mV (Cozad-NTT design specification, Power grid). The same section estimates the block's power at about 104 mW, which is not a sign-off figure.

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

The chains are stitched by location. The scan flops are split into 16 slices of equal count west to east, so chain lengths differ by at most one flop, and chain i runs up the west half of slice i and down its east half, starting with its ``axi_clk`` registers. The frozen netlist has 8,404 scan flops, so chains 3, 7, 11 and 15 hold 526 and the other twelve 525. The netlist gives the order. Each scan pin has a buffer beside it, and the chains have no lockup latches. The shift SDC times the chains at 10 ns with the same uncertainty and derates as the functional mode.

Limits of the views
-------------------

The bank macro ``fakeregfile_128x64`` has a single typical view, which every corner uses with a 10% derate in place of 5%. Figures that rest on it, such as the bank read and write paths, the hold margin at the bank inputs and the bank power, are estimates at SS and FF. The macro has no layout, so its instances in ``cozad_ntt.gds`` are empty cells that the chip's library must fill.

The timing models have no arcs for the ports timed on ``axi_clk``, since ``write_timing_model`` makes none for a clock generated inside the block. The AXI4-Lite ports, ``s_axi_aresetn`` and the ``scan_in`` pins whose chain starts at an ``axi_clk`` register are therefore bare pins in the models, and the chip times them with the netlist, the SPEF and the functional SDC. ``scan_en`` and ``test_mode`` are held at 0 in the models and have no arcs either. The models list VDD and VSS as plain input pins.

The figures in the project overview (Cozad-NTT, Targets and results) come from named runs, which the run records (Runs) list with their RTL commit and the stage that each reached. They describe those runs. A hand-off is identified by the sums in its manifest, and a figure holds for it only when it comes from the run that built it.
