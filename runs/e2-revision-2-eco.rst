e2: the revision 2 ECO on the 1.0 database
==========================================

Run e2 developed the revision 2 ECO (Cozad-NTT revision 2 ECO) on a copy of run r7's build, whose final database is bit-identical to that of release 1.0. It decided how the patch is derived, how the new cells are placed and how the changed nets are routed. The attempts below ran on 6 or 8 threads beside other runs, so their times are rough.

Patch
-----

The first form of ``eco/eco_netlist.py`` accepted a 1.0 net as equal to a patched one only after an exhaustive simulation over at most 20 inputs. The cone of ``recovered_line_q`` reaches ``recovered_d``, whose support is far wider, so the whole recovery decode was copied (33 cells added). A second form compared wide cones on 65,536 random patterns and took ``_017185_``, a net in a butterfly that is almost always 0, for ``recovered_d & ~ctrl_mask_q``, which is also almost always 0. Random matches now need the net at 1 on at least 1 in 256 patterns, and a net that feeds the D pin of an unchanged register is taken as that register's 1.0 D net. The patch then reads::

  changed endpoints:
    new u_axi.ctrl_mask_q
    new u_seq.recovered_line_q
    output mc_error_recovered
    register u_axi.r_data_q[0]
    register u_axi.r_data_q[1]
  new register u_axi.ctrl_mask_q beside u_axi.ctrl_pause_q: clock clknet_leaf_305_clk_regs, scan_in[8] after lanes[3].u_bfu.reduce.estimate_q[0] (position 11 of 526)
  new register u_seq.recovered_line_q beside u_seq.recovered_q: clock clknet_leaf_151_clk_regs, scan_in[9] after u_seq.recovered_q (position 77 of 526)
  added_cells 27 removed_cells 13 reused_nets 23 reconnected_pins 5

The chain search first traced only 1,482 of the 8,404 scan flops, because a chain link can pass through a string of more than eight hold buffers. It now follows up to 64.

Routing
-------

The first attempt rerouted the 85 nets with changed pins in the 1.0 database itself, with the guides of every other net cleared (6 threads)::

  [INFO DRT-0267] cpu time = 00:27:43, elapsed time = 00:04:38, memory = 2404.87 (MB), peak = 2411.42 (MB)   (pin access)
      Completing 100% with 408 violations.
      elapsed time = 00:11:03, memory = 24808.25 (MB).
  [INFO DRT-0199]   Number of violations = 473.
  [INFO DRT-0199]   Number of violations = 139.
  [ERROR DRT-1231] Pin u_seq.word_q\[5\]\[3\]/D does not have access point

The router walked every window of the die in each pass, at 26 GB, and ripped up untouched nets near the new wires until it met a pin of an untouched flop without an access point. The ECO now routes in a session of its own that holds every other routed net as a special net with the exact shapes of its wire (``eco/eco_route.tcl``). Its first run (6 threads) held 86,210 nets with 1,798,621 shapes and routed the 85 nets in 570 s at 6.5 GB, pin access included, but two M2 shorts stayed between new wires and the held net ``net5773`` beside ``eco_cell_38``::

  violation type: Short
          srcs: net:net10495 net:net5773
          bbox = (104.4310, 13.0680) - (104.4770, 13.0860) on Layer M2

A held net that meets a new wire in a violation is now released and rerouted in the next round. The second round routed it and ``_003277_`` with the others and ended with no violation. Every one of the other 86,208 nets kept its 1.0 wire through the splice into the placed DEF and the DEF's reading back.

The sign-off of that layout found what the routing session had not seen, because the router does not check held shapes against cells or, for corner spacing, against its own new wires::

  FAIL  lvs          6 of 7 items passed, 328 s
          fail shorts: 3 shorts: clknet_leaf_306_clk_regs to eco_net_48 to lanes[3].u_bfu.reduce.remainder_dsa_tree.g_compress[0].y[0], net18932 to the inside of u_axi.ctrl_mask_q, net9990 to net9993

``SDFHx1_ASAP7_75t_L`` has M2 inside, and held M2 wires ran across the new flop. The routing session now releases every held net whose wire meets a pin or obstruction of a new cell on that shape's own layer, within 45 nm (30 nets on this layout). With that, LVS passed and the routing and DRC checks failed instead::

  FAIL  drc          3 of 5 items passed, 774 s
          fail rule/M2.S.6: 2 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (88.91, 10.47) in cozad_ntt, (95.64, 14.75) in cozad_ntt; stock blocks have none
          fail rule/M3.S.6: 3 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (97.05, 14.49) in cozad_ntt, (93.56, 12.14) in cozad_ntt, (114.54, 52.45) in cozad_ntt; stock blocks have none
  FAIL  routing      5 of 7 items passed, 776 s
          fail rules/Corner_Spacing/M2: 9 in .../routing/violations.txt: _003234_ and _050575_ at 95.641 14.751 um, ...
          fail rules/Corner_Spacing/M3: 23 in .../routing/violations.txt: _000161_ and _003301_ at 99.675 13.674 um, ...

Each of the 32 pairs was a rerouted net and a held one. The router's own rule check (``drt::check_drc``) over the same box of the spliced layout finds exactly these 32 corner-spacing faults beyond those it also reports on the 1.0 layout, which sign-off does not count. Each round now ends with that check on both layouts (``eco/eco_check.tcl``, ``eco/eco_offenders.py``), and the held nets of every new fault are routed again in the next round.

Timing
------

The first routed and extracted ECO layout missed setup by 18.6 ps at SS on ``mc_error_recovered``: the new port gate took the clock-domain reset from ``place6172``, the last buffer of the reset tree (678.8 ps), since all buffers of that tree carry the same function and it was the nearest. The 1.0 gate had read ``net6174`` from ``place6174`` (515.1 ps). Equal nets that the replaced cones read now come first, and each new cell starts at the mean of the drivers of its inputs and the loads of its outputs, not of every pin on its nets.

Rounds of the check
-------------------

Run r8 built the ECO with these rounds. Each round routes the nets with changed pins, the held nets over the new cells and the held nets released before. A round whose router ends with violations releases the held nets in them, and a round that ends clean is spliced and checked:

.. list-table::
   :header-rows: 1

   * - Round
     - Nets routed
     - Router's violations
     - New faults of the rule check
     - Held nets released for the next round
   * - 1
     - 113
     - 5
     - not checked
     - 5
   * - 2
     - 118
     - 0
     - 32
     - 31
   * - 3
     - 149
     - 0
     - 22
     - 18
   * - 4
     - 167
     - 0
     - 22
     - 17
   * - 5
     - 184
     - 0
     - 19
     - 15

The rounds do not converge: each new route meets other held wires at their corners, where the router does not look. A round takes 6 to 7 minutes of routing at 8 to 9 GB and about 3 minutes of rule checks, whose check of the ECO's layout peaks near 28 GB. Two such checks side by side ran out of memory, so rounds must not overlap with another run's check. A probe outside the flow put 20 nm obstruction squares at the outer corners of every held M2 to M4 shape inside the guides of the nets to route (206,400 squares), so that the router would keep its corners clear. It left 2,120, 887 and 835 violations after the first three passes, since the squares also crowd the pins, and was stopped. The next attempt would hold the nets near the rerouted ones as regular nets with their 1.0 wires and guides, so that the router checks them and may move them, and hold only the rest as special nets.

Corner passes
-------------

Every fault that the fifth round left on run r8's layout was two line ends on adjacent tracks of M2 or M3, 18 nm apart across the tracks and 0 to 8 nm apart along them. One of the two was always a rerouted net, often a minimum-area patch that the router had put below a via::

  violation type: Corner Spacing
          srcs: net:_005207_ net:net6409
          bbox = (112.8780, 51.1920) - (112.8960, 51.2000) on Layer M3

``eco/eco_corners.py`` lengthens the rerouted end along its track until it runs 4 nm past the held end, so the two ends face each other across the 18 nm track gap, which is the minimum spacing of both layers. On r8's spliced layout it patched 15 line ends on 13 rerouted nets. The router's rule check over the same box then found no new violation with a held net. Four violations of ``_002177_`` alone (end-of-line keep-out and spacing on M3, 99.72, 12.17 um) were already in r8's layout and sign-off passed them there. From that DEF, ``eco/eco_finish.tcl`` kept the 1.0 wires of 86,111 nets, and the final stage and GDS followed. ``signoff run signoff/cozad_ntt_eco.toml --only drc,routing,lvs,frozen,goals`` on the result::

  PASS  frozen       7 of 7 items passed, 201 s
  PASS  lvs          7 of 7 items passed, 250 s
  FAIL  drc          3 of 4 items passed, 410 s
          fail pending/*: nothing fails under the pending row cozad_ntt_eco:drc: remove the row
  FAIL  routing      6 of 7 items passed, 451 s
          fail pending/*: nothing fails under the pending row cozad_ntt_eco:routing: remove the row

The only failures were the pending rows of the faults that no longer existed, so both rows were removed. The figures were 27 cells added, 13 removed, 0 moved and 194 nets rerouted, the same as in run r8, since the patches went only to rerouted nets. The check of the patched layout took 152 s with a peak of 35 GB on 8 threads. The make rule now runs the corner script and the check after the last round, for at most two passes.

