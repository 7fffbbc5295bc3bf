Cozad-NTT design review
=======================

Each row is a case that fails on the design as first planned, worked through step by step, with the fix now in the design specification and the test or run that covers it. DR-1 to DR-12 come from the first design review, DR-13 and DR-14 from working out the schedules, R2-1 to R2-4 from a second review of the reset and command changes, R3-1 to R3-9 from a review of interface revision 2 and its ECO plan (the Cozad-NTT revision 2 ECO) before the ECO scripts were written, R4-1 to R4-5 from a review of the corner passes of the ECO's routing, R5-1 to R5-7 from a review of the spare-cell plan of release 2.0 (design specification, Spare cells) before its scripts were written, and R6-1 to R6-3 from a reading of the release 2.1 edit list and its mapping onto run r13's 2.0 database (``make eco-map``) before any script changed the database. That reading traced each named 2.0 net through the final netlist against the revision 3 RTL, exhaustively over the inputs of each cone (up to 2^20 cases), compared the edited logic with the RTL on 200,000 random vectors weighted to the ``ERR_LOG`` and ``ID`` addresses without a mismatch, and timed the new paths in OpenSTA with the edits applied in memory and placement estimates. It did not read ``eco/tb.patch`` or ``eco/unit.patch``, and it ran neither routing nor sign-off. Bench runs are runs of ``tb/cozad_ntt_tb.sv`` selected by the ``test`` plusarg. The status is open until the covering test or run has passed on the current design. Bench rows passed with every run of ``signoff run --only lock,design,bench`` at RTL commit 2bfc99f, and the proof rows with ``scripts/prove_bank_map.py`` at the same commit. The R3 rows were checked in runs r8 and r9 on the patched sources and the ECO's layout, and the R4 rows on run r8's and run r9's ECO layouts.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 16 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - ML-KEM inverse NTT, first layer, z = 2154, f[0] = 1, f[2] = 0. FIPS 203 with halving gives (1665, 2252). A pipeline that multiplies before it adds can only form a + zb and a - zb, and gives (1665, 1665).
     - high
     - Inverse layers form a + b and b - a at cycle 3, before the multiply. The latency stays 13 cycles.
     - ``test=ntt``
     - passed
   * - DR-2
     - ML-DSA layer with butterfly bit 0. A cube over coefficient bits {0, b, t} with b = 0 holds only two words, so the layer runs at half rate, 76 cycles, and the transform takes 384 cycles against 376.
     - high
     - The b = 0 cube is word bits 0 and 1. The map proof checks that every transform cycle reads four source banks and writes four destination banks.
     - bank-map proof, ``test=ntt``, ``test=workload``
     - passed
   * - DR-3
     - AXI read with ``rready`` held high. A registered ready lets ``rvalid`` stay high one cycle after the handshake, and the master takes a second response. The same happens on the B channel and on ``host_out``, where every later beat lands one place late.
     - high
     - ``host_out_ready``, ``s_axi_bready`` and ``s_axi_rready`` drive the enable of their output register directly.
     - ``test=ready``
     - passed
   * - DR-4
     - A one-cycle ``clk`` pulse that starts on an edge without an ``axi_clk`` edge is never sampled. A missed "taken" pulse leaves a once injection armed, so its replay fails again and ends fatal. A write strobe of one ``axi_clk`` cycle lasts two ``clk`` cycles and acts twice.
     - high
     - Only the AXI protocol registers run on ``axi_clk``. Writes reach the ``clk`` registers as one-cycle strobes qualified by ``axi_phase``, and ``clk`` events are sticky until cleared.
     - ``test=axi``, ``test=inject``
     - passed
   * - DR-5
     - 64 Keccak slices in one row across 163 um. Rho sends 712 wires across the middle, where a 17.7 um band has about 455 usable tracks. The longest path is about 160 um plus the 320 um theta wrap, about 730 ps at SS.
     - high
     - The slices are folded into a ring of two rows of 32, about 82 x 35 um, with about 900 usable tracks at the middle and the longest path near 180 um. The floorplan has three tiers.
     - placement run record (congestion over the ring, Keccak round slack)
     - congestion passed in run p1 (no overflow); round slack open
   * - DR-6
     - Base-case multiply with f = (1, 2), g = (3, 4) and gamma = 17 must give (139, 10). c0 needs a product fed into a multiply and c1 the sum of two products, and one butterfly pass forms neither.
     - medium
     - A first pass writes h = gamma x g1 into ``aux``. In the second pass lanes 1 and 3 add the reduced product of lanes 0 and 2 (PAIR mode).
     - ``test=mul``
     - passed
   * - DR-7
     - A beat offered one edge after ``rst_n`` fell was accepted with the domain in reset. ``bvalid`` and ``rvalid`` stayed high while ``s_axi_aresetn`` was low, and with ``axi_clk_en`` low the AXI registers were never reset.
     - medium
     - Each reset is synchronized on assertion and release and takes effect at a stated edge (the 5th ``clk`` edge, the 2nd ``axi_clk`` edge). The handshake outputs are inactive from then until release. ``axi_clk_en`` must toggle during an AXI reset. The minimum lengths are 8 ``clk`` and 4 ``axi_clk`` cycles. This fix replaces the first one, as R2-1 to R2-3 found.
     - ``test=reset_core``, ``test=reset_axi``, ``test=reset_both``
     - passed
   * - DR-8
     - A once parity error in an UNLOAD after 20 beats, replayed from the start, sends those beats again and reports a recovery. A multiply written in place would replay from overwritten operands. Parity corrupted in the stored word can never recover.
     - medium
     - Every pass reads slots that it never writes. UNLOAD checks a beat before offering it and reads it once more on an error. Parity injection acts on the read check.
     - ``test=inject``
     - passed
   * - DR-9
     - At 8,000 cells a butterfly, the nearest count to 51,000 picks B = 3, for which the cube map does not apply. The figure for B = 2 was also wrong. It is 616 cycles against 632.
     - medium
     - B is 2 or 4, chosen on the placed count, and the figures are corrected.
     - placement run record (cell counts and the choice of B)
     - passed (run p1)
   * - DR-10
     - Fed at chip bumps 50 um apart, the chip grid alone drops about 2.7% at 1.6 W/mm2, about 6.8% at the block's 4 W/mm2, before any drop in the block.
     - medium
     - The block's supply pins are its M7 straps, fed at the crossings of the chip's M8 straps, and the 3% is measured from there. M6 straps over the bank row are at least 3.2 um apart to keep 395 tracks for the through bus.
     - IR drop run record, placement run record (congestion over the bank row)
     - congestion passed in run p1 (no overflow); IR drop open
   * - DR-11
     - ``axi_clk_en`` drove the gate directly. The gate sits 50 to 100 ps before the mean ``clk`` arrival, outside the port-register window, and an enable registered elsewhere would put ``axi_clk`` a whole ``clk`` cycle off the master's clock, leaving 167 ps of AXI input window.
     - low
     - ``axi_clk_en`` is captured in the port flop ``axi_clk_en_q``, which drives the gate. ``axi_clk`` rises at the edge after the one that samples ``axi_clk_en`` high.
     - ``test=axi``
     - passed
   * - DR-12
     - The inverse scaling was given as n^-1 = 3316 mod 3329, but seven halvings give 2^-7 = 3303, the factor of FIPS 203.
     - low
     - The scaling is 2^-layers, 3303 mod 3329 and 8347681 mod 8380417.
     - ``test=ntt``
     - passed
   * - DR-13
     - A PMUL cycle reads two words of each operand and forms four products, which fill two words. It writes two destination banks, so a proof that demands four destination banks in every multiply cycle fails on every PMUL cycle.
     - low
     - The proof checks four reads and two distinct writes for PMUL, and four reads and four writes for transform layers only.
     - bank-map proof, RTL assertion that no cycle addresses a bank twice, ``test=mul``
     - passed
   * - DR-14
     - ML-DSA NTT from slot 0 to slot 4. The passes alternate 0 to 4, 4 to 0 and so on, so the eighth pass writes slot 0 and slot 4 holds the result of seven layers.
     - high
     - A transform writes alternately to ``dst`` and a scratch slot ``aux`` of the other group, ending in ``dst``, and leaves ``src0`` unchanged. ``src0`` lies in the group of ``aux`` for seven layers and of ``dst`` for eight, and the command is illegal otherwise. The bank-map proof executes this schedule and checks the result in ``dst``.
     - ``test=ntt`` (q = 8380417, result read from ``dst``)
     - passed
   * - R2-1
     - ``rst_n`` alone. An AXI write accepted around the assertion reached the ``clk`` registers while they were in reset and was lost, and an access waiting on the ``clk`` domain had no response until the domain was released, so the master could hang.
     - high
     - The AXI readys are low from the 3rd ``clk`` edge after ``rst_n`` falls until the domain is released. An access accepted but not performed when the domain enters reset is answered with SLVERR.
     - ``test=reset_core``
     - passed
   * - R2-2
     - With the reset ORed into the gate's enable, ``axi_clk`` ran at the ``clk`` rate while the AXI reset was held, so the release and the first updates after it had 833 ps, while sign-off timed them on ``axi_clk`` with 1,667 ps.
     - medium
     - No reset enters the clock gate. ``s_axi_aresetn`` is synchronized on ``axi_clk``, so every path from ``rst_axi`` has a full ``axi_clk`` period, as timed.
     - ``test=reset_axi``
     - passed
   * - R2-3
     - Synchronizer stages with an asynchronous clear asserted the reset at any point of the cycle into synchronous resets, clock-gate enables and handshake outputs watched by the live core and AXI master. Those paths were untimed, so a flop could go metastable, a gate could glitch its clock, and a neighbor could see a handshake change mid-cycle.
     - high
     - Both resets are synchronized on assertion as well as release (``rst_n`` by four stages and the reset register on ``clk``, whose first stage feeds only the second, ``s_axi_aresetn`` by two stages on ``axi_clk``). The synchronizers are plain flops kept off the scan chains and bypassed in test mode.
     - ``test=reset_core``, ``test=reset_axi``, ``test=reset_both``
     - passed
   * - R2-4
     - An NTT ended as uncorrectable with an UNLOAD of its ``dst`` queued behind it. The queue ran the UNLOAD, which delivered a partly written slot as good data.
     - high
     - There is no command queue. A command beat is accepted only when it can start at once, and after an uncorrectable error nothing is accepted or offered until ``rst_n``.
     - ``test=inject``, ``test=illegal``
     - passed
   * - R3-1
     - The 1.0 testbench expects ``ID`` 0x435A4E01 and ``CTRL`` fields 0x1, so it fails on revision 2, and no test sets ``mask_recovered`` during a recovered error. The bench's check that ``RECOVERED_COUNT`` equals the number of pulses no longer holds under the mask.
     - high
     - ``eco/tb.patch`` expects the new ``ID`` and fields, counts suppressed pulses, and adds the mask run, which races the write against the pulse from three edges before E to three after, in both directions and at both phases. ``model/unit.py`` describes both revisions.
     - ``test=mask,thru`` on the patched bench
     - passed (run r8)
   * - R3-2
     - The patched synthesized netlist drives ``scan_out`` with 0, while the 1.0 layout drives it from the chains, so a comparison of every output finds 16 changed endpoints that the patch does not explain.
     - medium
     - The endpoint search leaves out the ``scan_in`` and ``scan_out`` ports, as sign-off's equivalence check does for inserted scan.
     - ``eco/eco_netlist.py`` endpoint list
     - passed (run r8)
   * - R3-3
     - The cone of ``recovered_line_q`` reaches ``recovered_d``, whose support (valid flags, state, lane and bank errors, replay flags) is far over 20 inputs, so the exhaustive match fails and the whole recovery decode would be copied.
     - medium
     - A net that feeds the D pin of an unchanged register is taken as that register's 1.0 D net, and wide cones are compared on 65,536 random patterns. ``recovered_line_q`` needs one AND gate.
     - ``eco/eco_netlist.py`` edit list, sign-off ``equiv``
     - passed (run r8, one AND gate)
   * - R3-4
     - The nearest register of the same clock may sit behind a clock gate (for example the ``ERR_LOG`` fields behind ``err_log_take``), and a new flop on its leaf would miss CTRL writes.
     - medium
     - A new flop takes the leaf of a register whose clock traces to the ``clk`` port with no gate, within 20 um of the 1.0 register named as its sibling (``ctrl_pause_q``, ``recovered_q``).
     - sign-off ``equiv`` (clocks, registers), ``test=mask,thru`` on the ECO netlist
     - passed (run r8)
   * - R3-5
     - Chains 3, 7, 11 and 15 hold 526 flops and the others 525. A flop added to a 526 chain gives 527 against 525, which the scan shift check rejects, and both flops could land on one chain.
     - medium
     - Each new flop goes on a different chain of 525 flops. The integration notes give the new lengths.
     - scan shift check on the ECO netlist
     - passed (run r8, 8,406 flops in 16 chains of 525 or 526)
   * - R3-6
     - Rerouting on the 1.0 database has never completed: in run e1 the guided detailed route swept the whole die and was stopped at 20% and 25 GB. The router may also rework neighbors of the changed nets.
     - high
     - Only nets with changed pins are rerouted. The stage records the nets that the router reworked besides them, its time and its peak memory, and the ECO's sign-off bounds the rerouted nets at 1,000.
     - ECO run record, ``nets_rerouted`` goal
     - passed (run r9: rerouting completes, 194 nets rerouted, corner faults cleared, drc and routing pass)
   * - R3-7
     - A write of CTRL whose action reaches the ``clk`` domain just before ``s_axi_aresetn`` takes effect changes the bit, but its response is dropped, so the edge E of the rule never occurs.
     - low
     - The interface states that the bit still changes and gives the edge from which pulses follow it.
     - ``test=mask,thru`` (``s_axi_aresetn`` alone keeps the bit)
     - passed (run r8)
   * - R3-8
     - The registers section says a write takes effect before its response is offered, but a pulse at E still follows the old mask value.
     - low
     - The mask rule notes the one-edge difference.
     - ``test=mask,thru`` (the pulse at E)
     - passed (run r8)
   * - R3-9
     - The ECO plan named the scripts under other folders, counted four endpoints for five, and gave no ``make eco`` target, endpoint list or ``except`` list.
     - low
     - Names, target, ``eco/endpoints.txt`` and the ``[frozen]`` exceptions are aligned.
     - ECO sign-off ``frozen``
     - passed (run r8)
   * - R4-1
     - OpenROAD writes each via in the statement of its lower layer (``NEW M2 ( x y ) VIA23``), so a parser that reads only the statements of the layer asked for never sees a VIA12's M2 or a VIA23's M3, and a per-point end extension (``( x y 0 )``) applied to both ends misplaces a line end.
     - medium
     - ``eco/eco_corners.py`` follows the layer through each via and keeps the extension of each point.
     - synthetic net with vias and zero extensions; the same 15 patches on run r8's layout
     - passed
   * - R4-2
     - Any rectangle edge that lines up with the marker box was taken as the line end, so a wrong-way jog or a wide DEF via gave a patch several tracks wide, and a long gap along the track gave a long patch.
     - medium
     - A fault qualifies only as two line ends of the wire width with 18 to 20 nm across the tracks, less than 20 nm along them, and a corner of the other net's wiring opposite. Other faults are left.
     - run r8's layout (the 4 faults of one net left, 15 patched)
     - passed
   * - R4-3
     - The rounds count only held nets in new violations, and take a violation as old when the 1.0 layout has one of the same kind between the same nets anywhere in the box. A new fault between two rerouted nets, with a cell, or between a pair that already had one elsewhere passes unseen.
     - high
     - The criterion of the rounds stays, so that they route as in run r8. After the corner passes, ``reports/eco_check_new.txt`` lists every new violation at a rerouted net by place, and sign-off judges the layout.
     - listing of the ECO run
     - passed (run r9: four markers of one rerouted net, of a kind the 1.0 layout has on the same track)
   * - R4-4
     - A pass that patches nothing still runs the 35 GB check, and a layout whose check still fails goes on to sign-off with a warning only.
     - medium
     - The rule stops when a pass patches nothing. The warning stays, since sign-off judges the layout and fails it on any fault.
     - ``make eco-layout`` log; run e5
     - passed: in run e5 (2 rounds, 3 passes on run r14's 2.0 database) the second pass lengthened 0 line ends and the loop stopped there, without the rule check after it or the third pass, and left the warning; in runs e4 and r14 the first pass left the layout clean
   * - R4-5
     - Net names without escapes, non-default rules, taper rules, virtual points and other DEF units would be misread.
     - low
     - Names are matched without escapes, nets with a non-default rule, taper rule or virtual point are left unpatched, and the DEF must be in units of 1 nm.
     - run r8's layout
     - passed
   * - R5-1
     - ``scripts/scan_shift_sim.py`` counted every SDF flop against the flops on the chains. With 60 unstitched spare flops it reads 8,404 of 8,464 and fails ``make signoff``.
     - high
     - The simulation leaves ``spare_`` flops out of its count and reports how many of them are stitched. ``scripts/check_spares.py`` checks their tie-offs and open outputs.
     - ``make check-scan-shift``, ``make check-spares`` on the 2.0 layout
     - passed (runs r11, e3 and r12: 8,406 of 8,406 functional flops on 16 chains, no spare flop stitched; the spare check passed on the final databases of e3 and r12)
   * - R5-2
     - ``eco/eco_netlist.py`` stops when a released register is missing from the patched netlist, and 60 spare flops are in none, so no later ECO could start. The ECO scripts place new cells and have no step that maps a change onto spares.
     - high
     - ``eco_netlist.py`` leaves ``spare_`` cells out of the register comparison and out of the nets it reuses. ``eco/map_spares.py`` maps a hand-written edit list onto spares and makes the connections, and ``scripts/check_spare_map.py`` checks the mapping (Cozad-NTT ECO flow, Mapping onto the spares).
     - ``scripts/check_spare_map_selftest.sh`` passed on a copy of a rebuilt 2.0 final database, and the scan shift simulation passed on its mapped netlist with the spare flop stitched; no ECO has been made on release 2.0
     - passed (run e4: the 2.1 ECO mapped eight cells onto spares of groups 4 and 5 with ``eco/map_spares.py``, ``make check-spare-map`` passed on its final database, and its self-test failed each planted fault)
   * - R5-3
     - On the run r9 database, a cell marked dont_touch before its supply pins are connected is skipped by ``global_connect`` (ODB-0383), and ``check_supplies`` stops the detail stage. A dont_touch cell also refuses a new connection (ODB-0369, ODB-0370).
     - medium
     - ``scripts/place_spares.py`` connects VDD and VSS before it sets dont_touch. A fix that uses a spare clears the flag on the cells and tie net that it rewires.
     - detail stage of the 2.0 flow (``check_supplies``)
     - passed (runs r10 and r11)
   * - R5-4
     - The plan said that an unstitched spare flop keeps the chains intact for a fix. A spare flop used as a register with SI and SE tied is an unscanned functional flop, so full scan is lost.
     - medium
     - The flops stay off the chains because no spare output may be loaded. A fix that uses one stitches it in metal (SI from a chain link, SE on ``scan_en``) and runs the scan shift simulation again.
     - design specification, Spare cells
     - passed
   * - R5-5
     - The plan was too loose to check: the distance measure, the group center, the base of the percentage and the tie rule for the flop's CLK were not stated, and names such as ``spare_G_INVx1`` repeat within a group. Measured along x and y, 11% of the row sites lie more than 15 um from a group.
     - medium
     - Straight-line distance from the site's center to the center of the group's bounding box, the percentage over the placed cells with the spares, CLK exempt from the tie rule, names ``spare_G_CELL_K``.
     - ``make check-spares``
     - passed (the final databases of runs e3 and r12: 1.72% of the placed cells, every row site within 14.456 um of a group center)
   * - R5-6
     - The revision 2 figures behind the mix were wrong (16 OR, AND and OA terms, not 13), and near the AXI read-data cone, where 21 of its 27 cells sit, the two groups within 15 um held 4 three-input gates against 10 terms that need one.
     - medium
     - Figures corrected, and each group holds two NAND3 and two NOR3 in place of one XOR2 and one BUFx2.
     - design specification, Spare cells
     - passed
   * - R5-7
     - The plan counted 66 groups, 1,650 cells and 160 um2. On the real rows four grid points move off the banks and no group is added: 60 groups, 1,500 cells, 1.7%, 170 um2, about 0.1 mW.
     - low
     - Figures corrected in the design specification.
     - ``scripts/place_spares.py`` log, ``make check-spares``
     - passed in the spare stage of runs r10 and r11 (60 groups, 1,500 cells, farthest site 14.46 um); ``make check-spares`` on run r10's clock-tree database gave 1.76% of the placed cells
   * - R6-1
     - The ECO puts ``spare_4_SDFHx1_0`` into chain 6 between ``u_axi.command_cycles_q[27]`` and ``u_axi.last_cycles_q[26]``. Chain 6 then holds 526 flops and no longer inverts, while the integration notes still give chains 2, 5, 7, 10, 13 and 15 as the only ones of 526. A tester program built from the notes would miscompare on every bit that chain 6 shifts out.
     - low
     - The integration notes give the 2.1 chains: 8,407 scan flops, chains 2, 5, 6, 7, 10, 13 and 15 of 526 flops and non-inverting, and the new flop's place in chain 6.
     - ``make check-scan-shift`` on the ECO's netlist
     - passed (run e4: chain 6 traced 526 flops, non-inverting, and the integration notes give it)
   * - R6-2
     - A cell's target point is the mean of every pin on its released nets. ``overrun_next`` has only ``net6589`` (46 pins) as a released net, so it lands in group 5 although both of its other nets run to group 4, and ``read_id_n`` and ``read_id`` split between groups 5 and 4 on the way to ``u_axi.r_data_q[0]``. Each costs about 20 um of wire and a few more neighbours for the router, and no timing fault was found from the placement (``u_axi.r_data_q[0]`` 191.7 ps and the new flop's D 291 ps at SS, estimated).
     - low
     - Accepted. A target from the driver of each input net and the loads of the output net would still put ``overrun_next`` beside ``net6589``'s buffer in group 5, so no simple rule removes the crossing, and the mapping stays as reported.
     - the ECO's sign-off timing and its count of rerouted nets
     - accepted (run e4: the two cells cost no timing fault, ``u_axi.r_data_q[0]`` +159.9 ps and the new flop's D +343.8 ps of setup at SS, and 42 neighbours were rerouted)
   * - R6-3
     - Not a fault, a hazard to check by name. With placement estimates the new path from the overrun flop through ``read_overrun`` into ``u_axi.r_data_q[29]`` has -5.9 ps of hold at FF, against +1.4 ps for the 2.0 path from ``u_axi.last_cycles_q[29]`` that the extraction puts at +22.0 ps. The new scan links estimate +24.6 ps (into the spare) and +17.2 ps (out of it) at FF.
     - medium
     - A spare BUFx2 on ``eco_overrun_n`` before ``read_overrun`` if the extracted hold is negative.
     - the ECO's sign-off hold at FF on these three paths
     - passed (run e4, extracted, FF: +39.3 ps into ``u_axi.r_data_q[29]``, +24.5 ps into the spare flop's SI and +14.5 ps out of it, so no spare buffer was used)
