e1: the ECO stage on run r2's routed database
=============================================

The ECO stage (``flow/eco.tcl``) repairs the routed database on its own extraction, which equals sign-off's (-29.088 ps on both for r2). Its earlier form buffered and resized, then rerouted the touched nets, and never finished. Run e1 looked at what its detailed route did and replaced the first step with VT swaps, which keep every wire.

The rerouting attempt
---------------------

The attempt on r2's database (commit b8ef250, 4 threads) buffered 119 slew nets, resized for 41 setup endpoints and fixed 3 hold endpoints, and marked 247 nets for rerouting. The detailed router then held guides for those nets alone::

  [INFO DRT-0157] Number of guides:     8038
  [INFO DRT-0195] Start 0th optimization iteration.
      Completing 10% with 0 violations.
      elapsed time = 00:04:11, memory = 14358.25 (MB).
      Completing 20% with 0 violations.
      elapsed time = 00:10:28, memory = 24892.14 (MB).

Pin access for every instance took 14 minutes 39 seconds before that. The first pass walks every routing window of the die whatever the number of guides: 10% took 4 minutes 11 seconds on 4 threads, against 2 minutes 43 seconds on 8 threads in r2's full route, and memory rose as in the full route (8.7 GB at 10%, 23.2 GB at 100%). The router reroutes only the guided nets, but its cost is that of a full first pass, about 25 GB and an hour or more. The run was stopped at 20% for memory.

VT swaps
--------

The ASAP7 VT twins share outline and pins, so a swap needs no new wire and the extraction still holds after it. The stage now runs ``repair_timing -setup -sequence vt_swap`` first. A swap notifies the global router, which crashes on a routed database without incremental routing open::

  Signal 11 received
   2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
   3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
   4# odb::dbInst::swapMaster(odb::dbMaster*)

so the swaps run between ``global_route -start_incremental`` and ``-end_incremental``. On r2's database, 4 threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - WNS at SS, extracted (ps)
     - -29.1
     - +3.3
   * - TNS (ns)
     - -0.12
     - 0
   * - Hold at FF (ps)
     - +2.0
     - +2.0
   * - Cells swapped to SLVT
     - 
     - 27
   * - Pins over the slew limit (stage's count)
     - 71
     - 71
   * - Nets rerouted
     - 
     - 0

The stage took 287 s and 4.0 GB at its peak, most of it in extraction. Swaps do not mend slew, so buffering and rerouting remain behind ``ECO_REROUTE``, which is 0. With ``ECO = 1`` the stage runs in every ``make signoff``. Slew is repaired before routing instead (run c1).
