Cozad-NTT verification
======================

The top-level bench ``tb/cozad_ntt_tb.sv`` drives ``cozad_ntt`` through its ports alone and judges every output against the interface specification. It plays the core on the two host streams, the coprocessor's AXI4-Lite master and the chip's clock generator, and it drives random data on the through bus in every cycle. It knows nothing of the design's structure. Expected polynomials and hash outputs come from the reference model in ``model/``, which ``tests/gen_cases.py`` turns into the vector files in ``tests/cases``.

Bench
-----

The bench drives its inputs a tenth of a cycle after each rising ``clk`` edge and samples the outputs at the falling edge, so every check sees the values that the design and the bench take at the next rising edge. This holds for zero-delay gate-level netlists as well. ``axi_clk_en`` toggles in every cycle from a random start, and the bench works out from it which ``clk`` edges are ``axi_clk`` edges.

.. list-table::
   :header-rows: 1

   * - Part
     - Function
   * - Host driver
     - Offers queued beats on ``host_in``, back to back or with random gaps, and can offer random decoy beats
   * - Result monitor
     - Drives ``host_out_ready`` held high, toggling, random or low, and compares each transfer with the expected beat
   * - Command scoreboard
     - Decodes each accepted command beat, counts its data and result beats, pairs each ``mc_done`` with it and times it
   * - AXI agents
     - One for writes and one for reads, changing their outputs only after ``axi_clk`` edges, with ``bready`` and ``rready`` held, toggling, random or low
   * - AXI monitor
     - Counts transfers at ``axi_clk`` edges, pairs responses with accesses, and checks that responses hold and that outputs change only after ``axi_clk`` edges
   * - Input noise
     - Drives random values, a phantom access, or idle values on the AXI inputs in the ``clk`` cycle that follows an ``axi_clk`` edge
   * - Reset driver
     - Drives ``rst_n`` and ``s_axi_aresetn`` at a chosen fraction of a cycle for a chosen number of cycles, and counts edges from each pin change
   * - Through-bus check
     - Compares ``l2_out`` with ``l2_in`` of two cycles earlier in every cycle

Some rules hold in every run. A command beat is accepted only when no command runs, a data beat only while its LOAD or HASH_ABSORB still takes data, and a result beat only while its UNLOAD or HASH_SQUEEZE still owes one. Each ``mc_done`` closes the running command after all its beats. ``host_out_valid`` and ``host_out_data`` hold until the transfer. While ``mc_error_fatal`` is high nothing is accepted or offered and ``mc_done`` stays low, and the line falls only with a reset. While a domain is in reset its outputs are quiet, and the AXI ready outputs are low from the 4th ``clk`` edge after ``rst_n`` falls until the clk domain is released. Every accepted AXI access gets exactly one response. NTT and INTT take at most 376 cycles, PMUL 100 and BMUL 220 whenever no error was recovered. ``DONE_COUNT``, ``RECOVERED_COUNT`` and ``LAST_CYCLES`` are compared with the pulses and times seen at the ports. The bench judges no output before the resets have acted, and a watchdog ends a run after 400,000 cycles.

A run ends with ``BENCH PASS`` only if no check failed. Each failure prints one line with its time and the run ends with ``BENCH FAIL``. The plusarg ``+trace`` prints every command, completion, error pulse, AXI transfer and reset.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Covers
   * - ``+test=ntt``
     - 18,000
     - NTT and INTT of random and edge polynomials for both moduli, each inverse of a forward result, every slot, unused fields and reserved bits set
   * - ``+test=mul``
     - 7,000
     - PMUL for both moduli, BMUL with random operands and with odd parts of one that return every gamma, whole products through NTT, multiply and INTT against the schoolbook product
   * - ``+test=hash``
     - 5,000
     - SHAKE128 and SHAKE256 for lengths 0 to 504 bytes around both rates, absorbs split over several commands and commands of zero bytes, bytes past ``count`` random, squeezes of 0 to 120 beats, SampleNTT and RejNTTPoly from seeds chosen for many blocks and many rejections, the empty SHAKE128 message after reset
   * - ``+test=workload``
     - 7,000
     - NTT, BMUL, PMUL, INTT, SAMPLE, SHAKE absorbs and squeezes back to back with ``host_out_ready`` high, for throughput and power activity
   * - ``+test=ready +seed=1``
     - 3,600
     - UNLOAD and HASH_SQUEEZE with ``host_out_ready`` held, toggling and random, LOAD and HASH_ABSORB with random gaps, beats withdrawn and offered again, decoy beats while an UNLOAD waits
   * - ``+test=axi``
     - 5,000
     - Register reset values, unmapped and read-only accesses, byte strobes, ``STATUS`` bits, ``pause`` while idle, during a transform and during a LOAD, pause writes at both phases, a read and a write on the same edge, ``bready`` and ``rready`` modes, input noise and phantom accesses, ``EVENTS`` cleared around its event, the recovered and fatal events
   * - ``+test=inject``
     - 17,000
     - Once and every-access injections of both kinds for NTT, INTT, PMUL, BMUL and UNLOAD, with ``ERR_LOG``, counters, data and the queued command after a fatal error, ``INJECT`` written during a transform and around a once injection, ``ERR_LOG`` cleared around a new error, once injections written at both phases
   * - ``+test=reset_core +seed=2``
     - 2,400
     - ``rst_n`` of minimum and longer length at random phases while idle, mid LOAD, mid UNLOAD, mid NTT, mid absorb or squeeze, and in a fatal state, with an AXI access caught by it or held through it
   * - ``+test=reset_axi +seed=3``
     - 2,400
     - ``s_axi_aresetn`` at random phases with a write or read in flight, a response held back by the master, a write whose data comes late, and a transform running in the clk domain
   * - ``+test=reset_both +seed=4``
     - 2,400
     - Both resets a few cycles apart or together, at minimum length, during the same activities
   * - ``+test=illegal``
     - 3,600
     - Every kind of illegal command and LOAD lanes out of range for both moduli
   * - ``+test=thru``
     - 700
     - The through bus with random data while a transform runs and through each reset

The run ``workload`` prints ``FIGURE cycles``, the cycles from its first accepted command to its last ``mc_done``. Every run that completes an NTT or INTT without a recovered error prints ``FIGURE ntt_cycles``, the longest such transform from the acceptance of its command beat to its ``mc_done``.

Exact timing checks
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Check
   * - ``rst_n`` falls
     - An idle unit keeps ``host_in_ready`` and a fatal one keeps ``mc_error_fatal`` through the 3rd edge, and all host outputs are low after the 4th
   * - ``rst_n`` rises
     - ``host_in_ready`` is high after the 4th edge and a waiting command beat is accepted at the 5th, and an AXI access held through the reset is accepted at the first ``axi_clk`` edge from the 5th on
   * - ``s_axi_aresetn`` falls
     - A response held back by the master stays valid after the 1st ``axi_clk`` edge, and the slave is quiet after the 2nd
   * - ``s_axi_aresetn`` rises
     - A read started right after the 2nd ``axi_clk`` edge is accepted at the 3rd
   * - Events against register writes
     - Each race moves the write in steps of one ``clk`` cycle across the event, so that every offset and both phases occur near the change of outcome, and the outcomes change once

Readings of the interface
-------------------------

The bench takes the following readings where the interface specification leaves room.

.. list-table::
   :header-rows: 1

   * - Point
     - Reading in the bench
   * - Cycle counts and ``LAST_CYCLES``
     - The edge of the ``mc_done`` sample minus the edge at which the command beat was accepted
   * - HASH_SQUEEZE time
     - One beat a cycle, 24 cycles for each block that the squeeze enters, one more for the first squeeze after the message ends, and 16 cycles of latency as for LOAD and UNLOAD
   * - AXI ready window under ``rst_n``
     - Low at every ``axi_clk`` edge from the 4th ``clk`` edge after the fall to the release, since the ready outputs may change only after ``axi_clk`` edges
   * - Accesses caught by ``rst_n``
     - Either answered OKAY with their effect or SLVERR without it. A write whose address came before the window and whose data came after it is judged the same way
   * - ``pause``
     - No command beat is accepted after the write response of the setting write
   * - Uncorrectable error
     - Nothing is accepted or offered from the first cycle in which ``mc_error_fatal`` is high, and a LOAD takes no data beat after the one with the bad lane
   * - ``ERR_LOG`` pass field
     - Below the layer count for NTT and INTT, 0 for PMUL, 0 or 1 for BMUL, and the number of beats sent for a fatal UNLOAD
   * - ``ERR_LOG`` bit 30
     - Checked for injected errors, not for illegal commands and LOAD lanes
   * - Hash order after SAMPLE
     - HASH_SQUEEZE and SAMPLE are illegal, since the output phase has ended
   * - ``EVENTS`` fatal bit
     - Not cleared in the bench while ``mc_error_fatal`` is high
   * - Source slots
     - Reloaded before each use, since the specification does not say whether NTT and INTT keep ``src0``
   * - Register bits outside the fields
     - Masked in ``CTRL``, ``STATUS`` and ``INJECT`` reads

Not covered
-----------

Errors in several units in one cycle cannot be made from the ports, since ``INJECT`` selects one butterfly or one bank, so the row of the table for that case is not exercised. Parity errors in stored words exist only through ``INJECT``, and the bench does not know which banks a command reads, so it accepts a parity error in the command or in the UNLOAD that follows it. Scan shift is not run, and ``scan_out`` is not checked. AXI addresses that are not word aligned are not used. The wrapping of the counters and the saturation of ``LAST_CYCLES`` are not reached.
