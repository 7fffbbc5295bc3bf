v1: input constraints timed behind three buffers
================================================

Release 1.0's timing views failed ``make handoff-check`` at SS and TT on ``l2_in[151]``, ``l2_in[215]`` and ``l2_in[250]``, 5.1 to 7.2 ps high on hold. Run v1 built the views again with ``make handoff THREADS=4`` on run r7's final database, unchanged, with the method of 2eb5c53, and checked them with ``make handoff-check`` and ``make handoff-check-selftest``. No flow stage was run.

Cause
-----

The 1.0 views timed each input behind an ideal source with the transition that ``BUFx4_ASAP7_75t_R`` gave at the port, left out that cell's delay, and gave the net inside the block as one lumped pin capacitance. The chip then adds its driver's delay into that capacitance, which does not match the same driver on the extracted net. On ``l2_in[250]`` at SS (10.98 fF, one hold buffer at the far end of 2.4 kOhm of wire) the early delay of ``BUFx4_ASAP7_75t_R`` reads 19.2 ps into the lumped pin and 26.4 ps into the extracted net (25.1 ps derated), and the transition reaches the hold buffer at 60.1 ps against 47.5 ps at the pin. Behind the ideal source the same path reads 13 ps longer. The hold constraint that the view needed behind that driver was 111.9 ps, and the 1.0 view held 104.7 ps.

A single number cannot hold for other drivers either. With the SDC's driving cell replaced by ``BUFx12f_ASAP7_75t_R`` on both sides of the check, the 1.0 views failed at SS on 26 ports, up to 10.1 ps high on hold (``l2_in[151]``)::

  FAIL  l2_in[151]: hold slack 145.6 ps in the model, 135.5 ps in the netlist
  FAIL: 0 arcs missing and 26 slacks off in the ss model, tolerance +5 / -25 ps

Methods compared
----------------

The netlist and the raw view were timed in OpenSTA behind 21 drivers at each corner (the RVT buffers from ``BUFx2`` to ``BUFx24``, ``HB1xp67``, ``INVx1`` to ``INVx8``, and ``BUFx2``, ``BUFx4`` and ``BUFx12f`` at other thresholds), and each method was judged by the worst difference from the netlist on any driver.

.. list-table:: Worst difference from the netlist over the 21 drivers at SS, AXI inputs aside (ps)
   :header-rows: 1

   * - Method
     - Setup
     - Hold
   * - constraint behind ``BUFx4_ASAP7_75t_R``, less its delay into the lumped pin
     - -8.0 to +26.2
     - -16.0 to +6.1
   * - the same, with a fitted pin capacitance for each input
     - -3.1 to +1.7 (buffers only)
     - -2.7 to +2.3 (buffers only)
   * - tables behind ``BUFx16f``, ``BUFx5`` and ``HB1xp67``
     - -1.6 to +2.5
     - -2.3 to +1.7

The single number was exact behind its own driver, but read 6.0 ps high on setup behind ``BUFx2_ASAP7_75t_R`` and 4.8 ps high on hold behind ``BUFx12f_ASAP7_75t_R``. The capacitance that made it least sensitive to the driver came out 1.1 to 1.5 times the net's own, not less, because the delay of the net's first cell grows with the transition that reaches it. A capacitance above the net's would overstate the load of the chip's driver for its other loads and its limits, so it was not used. The tables follow the transition at the pin, as the chip's timer reads it. With ``BUFx3``, ``BUFx4`` or ``BUFx8`` as the middle point in place of ``BUFx5`` the worst difference stayed within 3.9 ps.

Fix
---

``flow/views.tcl`` writes a wrapper netlist with the raw view after ``write_timing_model``, times that view as a cell behind each of ``VIEW_DRIVERS`` (``BUFx16f_ASAP7_75t_R``, ``BUFx5_ASAP7_75t_R``, ``HB1xp67_ASAP7_75t_R``) in a new drive step, and in the time step times every input of the netlist and SPEF behind the same three buffers in place of the ideal source. ``scripts/write_timing_views.py`` makes each setup and hold constraint a table against the transition at the pin, one point a buffer, holding the netlist's constraint behind the buffer less the buffer's delay into the lumped pin. The SDC's ``BUFx4_ASAP7_75t_R`` is not among the three, so the check falls between the tables' points. The pin capacitance, the clock-to-output tables and the clock-tree paths are unchanged.

Results
-------

``make handoff`` built each corner in about 6.5 minutes at 4 threads, and ``make handoff-check`` read::

  PASS  968 timed ports, every one within +5 / -25 ps
  PASS  968 timed ports, every one within +5 / -25 ps
  PASS  968 timed ports, every one within +5 / -25 ps

.. list-table:: Views less netlist, worst high and low (ps)
   :header-rows: 1

   * - Corner
     - Check
     - 1.0 views, AXI inputs aside
     - 1.0 views, AXI inputs
     - Run v1, AXI inputs aside
     - Run v1, AXI inputs
   * - SS
     - setup
     - -4.4 to +0.1
     - -11.3 to -11.2
     - -0.1 to +0.7
     - -11.4 to -11.1
   * - SS
     - hold
     - -0.1 to +7.2
     - -10.9 to -10.6
     - -0.9 to +0.0
     - -11.6 to -11.4
   * - TT
     - setup
     - -3.9 to +0.1
     - -7.2 to -7.1
     - -0.2 to +0.5
     - -7.3 to -7.1
   * - TT
     - hold
     - -0.1 to +5.6
     - -7.0 to -6.7
     - -0.5 to +0.2
     - -7.4 to -7.2
   * - FF
     - setup
     - -3.9 to +0.1
     - -5.1 to -5.0
     - -0.2 to +0.3
     - -5.0 to -4.9
   * - FF
     - hold
     - -0.1 to +4.5
     - -4.8 to -4.6
     - -0.3 to +0.2
     - -5.2 to -5.0

The check was also run with the SDC's driving cell replaced on both sides, as a probe and not a new check.

.. list-table:: Driving cell replaced, views less netlist, AXI inputs aside (ps)
   :header-rows: 1

   * - Driving cell
     - Corner
     - Setup
     - Hold
     - Slacks off
   * - ``BUFx2_ASAP7_75t_R``, 1.0 views
     - SS
     - -1.3 to +4.7
     - -0.1 to +4.9
     - 0
   * - ``BUFx12f_ASAP7_75t_R``, 1.0 views
     - SS
     - -9.3 to +0.1
     - -0.1 to +10.1
     - 26
   * - ``BUFx2_ASAP7_75t_R``
     - SS, TT, FF
     - -1.0 to +2.2
     - -1.2 to +1.0
     - 0
   * - ``BUFx12f_ASAP7_75t_R``
     - SS, TT, FF
     - -0.6 to +0.1
     - -0.1 to +0.9
     - 0

``make handoff-check-selftest`` passed, and ``write_timing_model``'s own SS view still fails the check on 1,420 slacks.

The AXI inputs read low by the clock reconvergence pessimism that the netlist credits on them: their delays count from an ``axi_clk`` register, whose source path through ``u_clk_rst.u_axi_gate.u_icg`` the launch shares with the capture, and OpenSTA removes 11.24 ps at SS, 7.18 ps at TT and 4.97 ps at FF from every such path::

  -11.24  177.71   clock reconvergence pessimism

The wrapper's delays are numbers, so it credits nothing. The offset is on the safe side and was left.

Left open
---------

The drivers' delays into the pin are taken without derates, so a chip that derates its own driver reads the views about 1 ps pessimistic on the longest ``l2_in`` nets at SS. Transitions faster than those of ``BUFx16f_ASAP7_75t_R`` (an ``INVx8`` gives 1.6 to 4 ps on the smallest nets) or slower than those of ``HB1xp67_ASAP7_75t_R`` fall outside the tables. The 21-driver comparison includes such drivers, but the check does not. The tables were read by OpenSTA only. The probe with other driving cells and the 21-driver comparison were run by hand and are not part of ``make handoff-check``. The 1.0 figures at SS come from run r7's record, those at TT and FF from r7's check output. No release package carries the new views yet, and sign-off was not run again, since the views change no layout.
