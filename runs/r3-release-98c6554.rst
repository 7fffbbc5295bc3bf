r3: make signoff from a clean checkout of 98c6554
=================================================

Run r3 is ``make signoff THREADS=8 SIGNOFF_THREADS=12`` from a clean clone of commit 98c6554 that has the locked limits beside it, so the lock check runs. Against run r2 it brings these changes, each aimed at a miss of r2:

.. list-table::
   :header-rows: 1

   * - Change
     - Commit
     - Aimed at
   * - ``host_in_ready`` leaves its register through the reset gate alone
     - 4e3e2e3
     - the port rule of one gate after a handshake register
   * - scan flops and clock gates may be sized after synthesis (``PLACE_DONT_USE_CELLS``); registers on scripted sites keep their width
     - 74341d7, 98c6554
     - setup: r2's worst path started at an SDFHx1 driving 58 loads
   * - wire RC fitted to extraction (run c1), slew margin 45%
     - 74341d7
     - slew: 62 pins over 320 ps; setup after extraction
   * - global route derates M2 to 0.5 and M3 to 0.35
     - 74341d7
     - detailed routing: 2 hours, 27,349 first-pass violations, most on M2
   * - ECO stage on: VT swaps on the extraction (run e1)
     - 74341d7
     - setup: the last picoseconds after extraction

Two earlier attempts stopped in placement: marking the scripted registers dont_touch stopped timing-driven global placement (RSZ-3006), and freeing them for legalization moved seven through-bus rank registers 2.16 um off their sites (run t1's record has both). The run on 98c6554 then stopped three times in or after the ECO stage, and each fix was committed and applied to the clone, after which ``make signoff`` resumed with every earlier stage kept:

1. The stage's make recipe printed a report that exists only when it reroutes (eaacaee).
2. Sign-off found 215 nets open in LVS and without parasitics, the nets of the 74 cells that ``repair_timing -sequence vt_swap`` had swapped: ending incremental global routing rerouted them globally and dropped their wires. The stage had re-read its earlier extraction and did not notice.
3. With incremental routing left open, the resizer's swaps still dropped the same 215 wires, which the new wire check caught (FLW-0065). The swaps now go through ``replace_cell`` (202593b and d00a492), which keeps them, and the stage extracts again after the swaps.

Before sign-off began, ``signoff/pending`` was set to the ECO stage's figures (3924042). The clone thus ran 98c6554 with eaacaee, 202593b, d00a492 and 3924042 applied, and without the RTL change eac341c.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak memory (GB)
     - WNS (ps)
     - Hold (ps)
     - Cells
   * - synthesis
     - 299
     - 0.3
     -
     -
     - 73,126
   * - global placement and repair
     - 851
     - 1.1
     - -100.9
     - +11.8
     - 74,564
   * - detailed placement and setup repair
     - 580
     - 2.3
     - +6.5
     - +12.0
     - 74,573
   * - clock tree, setup and hold repair
     - 427
     - 2.7
     - -11.8
     - +7.3
     - 81,919
   * - global route, two repair rounds
     - 3,689
     - 3.5
     - -13.8
     - +8.0
     - 85,288
   * - detailed route
     - 5,052
     - 27.6
     -
     -
     -
   * - ECO, before the swaps (extracted)
     - 408
     - 4.0
     - -41.6
     - +2.0
     - 85,288
   * - ECO, after 503 VT swaps (extracted again)
     -
     -
     - -0.2
     - +3.5
     - 85,288

Global placement read -100.9 ps against -53.6 in r2. The fitted wire RC times wires about 10% slower than the platform's values, and the worst path is a new one, from ``host_in_data`` through the range check to ``u_host.ready_q``, which the RTL change of 4e3e2e3 made 14 gates deep. Repair brought every other endpoint to its margin in each later stage, and this one to -11.3 ps after the clock tree. Global-route repair at the 45% slew margin buffered 1,283 nets (2,584 buffers, +3.9% area) in its first round and 111 in its second.

Estimate against extraction
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r2
     - Run r3
   * - WNS after global route (ps)
     - +9.0
     - -13.8
   * - WNS extracted, before any ECO (ps)
     - -29.1
     - -41.6
   * - Gap on WNS (ps)
     - 38
     - 28
   * - Endpoints failing, global route against extracted
     - 0 against 17
     - 2 against 72
   * - Pins over the slew limit, extracted
     - 71 (ECO stage's count; sign-off 62)
     - 1

The fitted RC narrowed the gap on the worst endpoint by 10 ps. It did not close it, and 72 endpoints that met their 10 ps margin at global route failed on the extraction, by up to 42 ps. That spread is the one run c1 found, and the ECO's VT swaps took all but one endpoint back: 503 cells went to SLVT (2.2% of the cells are SLVT after it), WNS moved to -0.2 ps at ``u_host.ready_q`` alone, and hold to +3.5 ps. Slew fell from 71 pins to 1: ``u_keccak.out_q[121]/D`` at 345 ps, the OR tree of the squeeze output driving the wire to its output register.

Detailed routing
----------------

The first pass took 20 minutes 10 seconds against 30 minutes 28 seconds in r2, with 21,196 violations against 27,349::

  Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  Short                0      3   1489     41    307      9    477      8    113      1     71      1      1
  eolKeepOut           0      0   6042      0    674      0    808      0     81      0      6      0      0
  [INFO DRT-0267] cpu time = 02:30:59, elapsed time = 00:20:10, memory = 22592.70 (MB), peak = 24196.91 (MB)

M2 shorts fell from 2,779 to 1,489 and M2 end-of-line keep-outs from 8,163 to 6,042, since global route now leaves half of M2 and about a third of M3 to pin access (M2 demand 215,416 against 281,021 in r2, with no overflow on any layer). The route converged in 6 passes in 1 hour 17 minutes against 11 passes in 2 hours 2 minutes, at 27.0 GB peak, on 674,818 um of wire. The router's report after its second pass holds 3,246 markers:

.. list-table::
   :header-rows: 1

   * - Region
     - Markers
     - Per 100 um2
   * - Keccak ring (north-west)
     - 1,223
     - 36
   * - south tier
     - 1,057
     - 11
   * - bank row, west and east ends
     - 486
     - 17
   * - north-east (control)
     - 420
     - 12
   * - bank channels
     - 59
     - 4

The Keccak ring holds three times the density of the rest, and the densest 10 um tiles lie at the west edge where the through-bus rank 1 column meets the ring (116 markers), at the east end of the bank row (106) and in the middle of the ring, where the rho wiring crosses (97). The router's report of its first pass was not written (``-drc_report_iter_step`` starts after it), so the table counts what the second pass left.

Sign-off
--------

The last sign-off of the run, on the database with the final ECO stage, read::

  OPEN  slack        35 of 36 items passed
          fail setup/func/SS: -0.001652 ns (at least 0), host_in_data[98] to u_host.ready_q/D; 1 of 17349 endpoints miss
  OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 1 pins over; worst u_keccak.out_q[121]/D 0.3458 ns (at most 0.32)
  FAIL  drc          2 of 8 items passed
          fail gds/wires: 3 wires, vias or pins of the database are missing from the GDS
          fail rule/V1.M2.EN.2: 20445 of 'enclosure of V1 by M2 on one side : 5nm' ...; stock blocks have none
          fail rule/M3.S.6: 1482 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...; stock blocks have none
          fail rule/M2.S.6: 210 ...   fail rule/V1.S.3: 13 ...   fail rule/M2.S.2: 1 ...
  FAIL  lvs          6 of 7 items passed
          fail gds/wires: 3 wires, vias or pins of the database are missing from the GDS

  FAIL  routing      5 of 22 items passed
          fail rules/Corner_Spacing/M3: 6197 ...   M4: 2641   M2: 732   M5: 354   M6: 2   M7: 1
  FAIL  clocks       14 of 16 items passed
          fail slew/func/TT: 75.519 ps (at most 60), banks[2].u_bank.wdata_q[45]/CLK; 4 of 8411 pins over
  FAIL  record       14 of 17 items passed
  SIGNOFF FAIL cozad_ntt (not signed off): 23 passed; failed: routing, drc, lvs, clocks, record;
    open: slack, electrical; not applicable: frozen, antenna, levels, faults

Lock, rebuilt, size, structure, placement, design, bench (15 of 15), grid, crossings, equiv, coverage, mutants, macros, parasitics, corners, gatesim (24 of 24), rtl, ir, power, sdc, constrained, exceptions and goals passed. The project's register-site check (all 2,960 at 0.00 um), the four-state simulation and its self-test, and the scan shift through all 16 chains passed. The remaining project checks and the hand-off were still running when this record was written.

The routing check reads the final database with the detailed router's own rules, and finds 9,929 corner-spacing faults on M2 to M7 where the router ended with none, so the wires changed after routing. Between the two only the ECO stage (503 VT swaps through ``replace_cell``, with incremental global routing open) and fill ran, and run r2, with neither swaps nor derating, passed. The swaps are the first suspect. Clock-pin slew reached 75.5 ps at four bank register pins against 52.0 ps in r2. Neither was analysed before the landing.

Setup misses by 1.7 ps on the one endpoint that the RTL change of 4e3e2e3 made deep, and commit eac341c restructures that cone. The slew miss is the squeeze output's OR tree. Both stand in ``signoff/pending`` with their figures.

The DRC faults are new. Run r2 had none outside the rules that stock blocks break, the detailed router reported none, and the vias are of the same four types in both runs (VIA12 260,481 against 255,503). The markers lie at ordinary logic cells all over the die, and 20,445 of them are V1 vias whose M2 reaches 5 nm past the cut on one side only. The one routing setting that changed is the M2 and M3 derating in global route, which leaves the router fewer M2 tracks near the pins. It is off again (``ROUTE_LAYER_ADJUSTMENTS`` empty) until a run shows whether it is the cause. The three wires missing from the GDS were not traced.

Not run: a second sign-off with ``--record``, so ``runs/signoff.csv`` still holds run r2's figures.
