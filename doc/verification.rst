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
     - One for writes and one for reads, changing their outputs only after ``axi_clk`` edges, with ``bready`` and ``rready`` held, toggling, random or low, and ``bready`` alone held low to keep a write response waiting
   * - AXI monitor
     - Counts transfers at ``axi_clk`` edges, pairs responses with accesses, and checks that responses hold and that outputs change only after ``axi_clk`` edges
   * - Input noise
     - Drives random values, a phantom access, or idle values on the AXI inputs in the ``clk`` cycle that follows an ``axi_clk`` edge
   * - Reset driver
     - Drives ``rst_n`` and ``s_axi_aresetn`` at a chosen fraction of a cycle for a chosen number of cycles, and counts edges from each pin change
   * - Through-bus check
     - Compares ``l2_out`` with ``l2_in`` of two cycles earlier in every cycle

Some rules hold in every run. A command beat is accepted only when no command runs, a data beat only while its LOAD or HASH_ABSORB still takes data, and a result beat only while its UNLOAD or HASH_SQUEEZE still owes one. Each ``mc_done`` closes the running command after all its beats. ``host_out_valid`` and ``host_out_data`` hold until the transfer. While ``mc_error_fatal`` is high nothing is accepted, no new beat is offered and ``mc_done`` stays low, and the line falls only with a reset. A beat that waited on ``host_out`` when the line rose stays offered until it is taken, and it is compared like any other. While a domain is in reset its outputs are quiet. Under ``rst_n`` the AXI ready outputs are low at every ``axi_clk`` edge after the first ``axi_clk`` edge that follows the 3rd ``clk`` edge of the fall, up to the first ``axi_clk`` edge after the clk domain is released. The AXI outputs change only after ``axi_clk`` edges, and every accepted AXI access gets exactly one response. Every register read through the bench's helpers also checks that the bits outside the register's fields are 0. NTT and INTT take at most 376 cycles, PMUL 100 and BMUL 220 whenever no error was recovered. In the scripted runs, where beats are offered back to back and ``host_out_ready`` is held high, LOAD and UNLOAD take at most 80 cycles and each HASH_SQUEEZE stays within the bound given below. ``DONE_COUNT``, ``RECOVERED_COUNT`` and ``LAST_CYCLES`` are compared with the pulses and times seen at the ports. The bench judges no output before the resets have acted, and a watchdog ends a run after 400,000 cycles.

A run ends with ``BENCH PASS`` only if no check failed. Each failure prints one line with its time and the run ends with ``BENCH FAIL``. The plusarg ``+trace`` prints every command, completion, error pulse, AXI transfer and reset.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Covers
   * - ``+test=ntt``
     - 20,400
     - NTT and INTT of random and edge polynomials for both moduli, each inverse of a forward result, every slot with random legal ``dst`` and ``aux`` slots, ``src0`` unloaded again after each transform, unused fields and reserved bits set
   * - ``+test=mul``
     - 9,000
     - PMUL for both moduli with a random ``aux`` field, BMUL with random operands and with odd parts of one that return every gamma, both sources unloaded again after each multiply, whole products through NTT, multiply and INTT against the schoolbook product
   * - ``+test=hash``
     - 9,400
     - SHAKE128 and SHAKE256 for lengths 0 to 504 bytes around both rates, absorbs split over several commands and commands of zero bytes, bytes past ``count`` random, one HASH_ABSORB of 1,025 data beats, squeezes of 0 to 120 beats, SampleNTT and RejNTTPoly from seeds chosen for many blocks and many rejections, SAMPLE after squeezes of 3 and 11 beats, the empty SHAKE128 message after reset
   * - ``+test=workload``
     - 7,000
     - NTT, BMUL, PMUL, INTT, SAMPLE, SHAKE absorbs and squeezes back to back with ``host_out_ready`` high, for throughput and power activity
   * - ``+test=ready +seed=1``
     - 4,000
     - UNLOAD and HASH_SQUEEZE with ``host_out_ready`` held, toggling and random, LOAD and HASH_ABSORB with random gaps, beats withdrawn and offered again, decoy beats while an UNLOAD waits, squeeze beats at their exact edges, and ``pause`` set and cleared over AXI while a command beat is offered in every cycle, with the last command before the pause accepted at either ``axi_clk`` phase
   * - ``+test=axi``
     - 7,000
     - Register reset values, unmapped and read-only accesses, address bits 1:0 set, writes of ones outside the fields, byte strobes, ``STATUS`` bits, ``pause`` while idle, during a transform and during a LOAD, pause writes at both phases, reads while a write response is held back, a read and a write on the same edge, ``bready`` and ``rready`` modes, input noise and phantom accesses, ``EVENTS`` cleared around its event and read around each of its three events, the fatal event cleared while ``mc_error_fatal`` stays high
   * - ``+test=inject``
     - 33,800
     - Once and every-access injections of both kinds for NTT, INTT, PMUL, BMUL and UNLOAD, with ``ERR_LOG``, counters, data, the source slot and the queued command after a fatal error, every-access parity in UNLOADs of all slots while ``host_out_ready`` is low or random, a once parity injection in each bank around an UNLOAD of each slot and an every-access one in a bank that the UNLOAD does not read, ``INJECT`` written during a transform and around a once injection, ``ERR_LOG`` cleared around a new error, once injections written at both phases
   * - ``+test=reset_core +seed=2``
     - 3,000
     - ``rst_n`` of minimum and longer length at random phases while idle, mid LOAD, mid UNLOAD, mid NTT, mid absorb or squeeze, and in a fatal state, with an AXI read caught by it or held through it and a write whose data comes after the window has begun
   * - ``+test=reset_axi +seed=3``
     - 2,800
     - ``s_axi_aresetn`` at random phases with a write or read in flight, a response held back by the master, a write whose data comes late, and a transform running in the clk domain
   * - ``+test=reset_both +seed=4``
     - 1,900
     - Both resets a few cycles apart or together, at minimum length, during the same activities
   * - ``+test=illegal``
     - 6,700
     - Every kind of illegal command, including each way an NTT or INTT breaks its slot rule for both moduli and every hash command but HASH_INIT after SAMPLE, LOAD lanes out of range for both moduli, the whole ``ERR_LOG`` entry of each, and legal transforms with the slot layouts that the other modulus forbids
   * - ``+test=mask,thru``
     - 5,300
     - ``CTRL`` reset and fields with ``pause`` beside ``mask_recovered``, once residue and parity injections in a PMUL with the bit clear and set, with one pulse at its edge or none and the same ``EVENTS``, ``ERR_LOG``, ``INJECT`` and ``RECOVERED_COUNT`` either way, ``EVENTS`` read around the edge of a suppressed pulse, 14 writes that set or clear the bit, raced so that the pulse falls from 3 edges before E to 3 after, each position counted in each direction and at both ``axi_clk`` phases of the pulse, pulses back after a clearing write, an UNLOAD read again with the bit clear and set, an every-access injection with the bit set still fatal, ``rst_n`` clearing the bit and ``s_axi_aresetn`` alone keeping it. Then the through bus with random data while a transform runs and through each reset

The sign-off command takes at most twelve runs from the bench list, so the mask run and the through-bus run share one entry, and the bench runs the tests named in ``+test=`` one after the other. A trailing comma is accepted. E is the edge at which ``s_axi_bvalid`` is first high with the response of a write that changes ``mask_recovered`` (Cozad-NTT interface, Registers).

The run ``workload`` prints ``FIGURE cycles``, the cycles from its first accepted command to its last ``mc_done``. Every run that completes an NTT or INTT without a recovered error prints ``FIGURE ntt_cycles``, the longest such transform from the acceptance of its command beat to its ``mc_done``.

Two latencies are measured inside the design by unit benches. ``tb/unit/engine_smoke_tb.sv`` times every butterfly item of its NTT, INTT, PMUL and BMUL commands from the read address at the bank pins to the write at the bank pins, against the limit of the Cozad-NTT design specification, Butterfly pipeline. ``tb/unit/keccak_unit_tb.sv`` requires every permutation to keep ``busy`` high for exactly 24 cycles.

Exact timing checks
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Check
   * - ``rst_n`` falls
     - An idle unit keeps ``host_in_ready`` and a fatal one keeps ``mc_error_fatal`` through the 4th edge, all host outputs are low after the 5th, and the AXI ready outputs are low at every ``axi_clk`` edge after the first one from the 4th ``clk`` edge on
   * - ``rst_n`` rises
     - ``host_in_ready`` is high after the 5th edge and a waiting command beat is accepted at the 6th, and an AXI access held through the reset is accepted at the second ``axi_clk`` edge from the 6th on
   * - ``s_axi_aresetn`` falls
     - A response held back by the master stays valid after the 1st ``axi_clk`` edge, and the slave is quiet after the 2nd
   * - ``s_axi_aresetn`` rises
     - A read started right after the 2nd ``axi_clk`` edge is accepted at the 3rd
   * - Events against register writes
     - Each race moves the write in steps of one ``clk`` cycle across the event, so that every offset and both phases occur near the change of outcome, and the outcomes change once
   * - ``EVENTS`` against its events
     - Reads follow each other through a HASH_INIT, a PMUL that recovers and an illegal command, started at six offsets, and a read accepted at one of the two edges after the event is required
   * - Squeeze beats
     - In the ready run the SHAKE128 message of the ready script is replayed twice. A HASH_SQUEEZE queued behind the HASH_ABSORB that ends it must offer its first beat at the later of the 3rd edge after acceptance and the 25th edge after the edge at which its ``mc_done`` is first high, and the next beats at the edge after each transfer. A HASH_SQUEEZE of 24 beats accepted 30 cycles after the message ends, with ``host_out_ready`` low for its first five edges, must offer beat 0 at the 3rd edge after acceptance. The core then holds beat 8 for 30 cycles, so that beat 10, which spans two blocks, is permuted during the wait. Every later beat must be offered at the edge after the transfer of the one before, except beat 21, which starts the third block and must be offered 25 edges after the transfer of beat 20
   * - Pause write
     - The ready run offers a command beat in every cycle and takes the edge at which ``s_axi_bvalid`` is first high with each response. After the setting write, the last command beat must be accepted at the last edge before that edge at which the unit is free, at either ``axi_clk`` phase, and none may follow until the clearing write's response. The first one after it must be accepted exactly at the edge after the one at which that response is first high. The unit completes its last command exactly at the first of these edges in some trials. The axi run checks the setting write against the same edge with commands at both phases and with the response held back

Recovered-error mask
~~~~~~~~~~~~~~~~~~~~

The bench checks interface revision 2. ``ID`` must read 0x435A4E02, ``CTRL`` has the fields 0x3, and every check of ``CTRL`` (reset value, read-back, byte strobes, aliased addresses, a read and a write on one edge, input noise) covers bit 1 as well as ``pause``. The mask run checks the effect of ``mask_recovered`` on ``mc_error_recovered``. The bench counts the pulses that the mask suppressed, so its check of ``RECOVERED_COUNT`` against the pulses at the port still holds. The reference model takes the interface revision (``Unit(revision=2)`` by default), and its recovered events say whether ``mc_error_recovered`` pulses.

The bench was run once on the revision 1 RTL of release 1.0 and failed every run, the first on ``register 000 reads 435a4e01, expected 435a4e02``, and the mask run with 48 failures such as ``register 004 reads 00000000, expected 00000002`` and ``UNLOAD read again with mask_recovered 1: 1 pulses``.

The mask run has three weaknesses. The interface gives no recovery latency, so the bench learns the pulse's edge from a run with the bit clear, and a uniform shift of every pulse would go unseen. The bench knows from the bank map, not from the interface, which banks the PMUL of slots 0 and 3 and the UNLOAD of slot 0 read. E falls on one phase of ``axi_clk`` only, because the response changes only at ``axi_clk`` edges, so the two phases are covered through the pulse's edge instead.

On the RTL of release 2.0 (commit 0a9a4ad, which also moves the host range check into ``host_range_check``), ``make bench-ci`` passed all 15 items of the bench check, with 100% of lines and 99.7% of branches covered and 96.7% of the mutants caught, the control mutants all caught. The one survivor is the mutant listed as 20 under Surviving mutants, numbered 21 in this draw because the new module shifts the numbering. The sign-off of release 1.1 in run r9, on copies of the sources patched for revision 2, gave the same coverage and mutant figures, and its draw held one mutant of the revision 2 logic, mutant 103 (``recovered_d & ~ctrl_mask_recovered`` stuck at 0), which the mask run caught. On release 2.0's layout, sign-off in runs r11 and e3 passed all 24 gate-level items on the synthesized and final netlists, the equivalence check, and the same bench, coverage and mutant figures.

``make ci`` runs the bench, mutants and coverage on ``rtl/`` and ``tb/`` (``make bench-ci``), the unit benches with their self-test, and the four-state check.

Error log overrun
~~~~~~~~~~~~~~~~~

Release 2.1 checks interface revision 3 with the bench of ``tb/`` as ``eco/tb.patch`` changes it, and ``eco/design.patch`` makes the last entry of the run list ``+test=mask,overrun,thru`` (14,400 cycles). ``make eco-src`` applies both to the copy in ``build/eco/src``. The patched bench expects ``ID`` 0x435A4E03 in every check of ``ID`` and counts ``ERR_LOG`` bit 29 among the register's fields. It requires bit 29 clear wherever one error meets a cleared log: after each injection case of the inject run, after each illegal command and LOAD lane of the illegal run, and whenever a clearing write wins its race against a recovered error. The byte-strobe checks of the axi run also write ``INJECT``, every read-only address and one unmapped address with every strobe low.

The overrun part first plays ``tests/cases/overrun.hex``, a register script that ``tests/gen_cases.py`` writes from the reference model at revision 3. It holds host beats, writes with their strobes and the model's response, reads with the model's data and response, and resets of either domain. The script starts from a reset and covers recovered and uncorrectable errors with the log empty and full, writes with every strobe low to each writable register, to three read-only ones and to an unmapped address, and clears strobed on one byte lane. The bench issues each access once the unit is idle or fatal, as the model takes it, and compares every read under a mask that leaves out ``LAST_CYCLES``, which the model does not time, and the unit field of illegal commands and LOAD lanes. This script is the only comparison of register contents with the model.

.. list-table::
   :header-rows: 1

   * - Field
     - Hex digits
     - Content
   * - Kind
     - 1
     - 1 host beat, 2 write, 3 read, 4 ``rst_n``, 5 ``s_axi_aresetn``
   * - Address
     - 3
     - register address, 0 for a host beat
   * - Data
     - 8
     - write data or expected read data
   * - Strobes or mask
     - 8
     - ``wstrb`` of a write, compare mask of a read
   * - Response
     - 1
     - 0 OKAY, 2 SLVERR
   * - Rest
     - 15
     - 0

A host beat line carries the 128-bit beat in place of the last four fields.

The part then checks from the ports, with the PMUL of the mask run and a once residue injection in one butterfly as its recovered error:

.. list-table::
   :header-rows: 1

   * - Case
     - Check
   * - Second and third recovered error
     - ``ERR_LOG`` keeps the first entry with bit 29 set from the second error on, and ``EVENTS``, ``RECOVERED_COUNT`` and the PMUL result are as without the log
   * - Writes with every strobe low
     - To ``ERR_LOG`` and an aliased address with bit 29 set, and to ``EVENTS``, ``CTRL`` and ``INJECT``: OKAY and no change. To ``ID`` and an unmapped address: SLVERR
   * - Strobed clear
     - A strobe on one byte lane clears the log and bit 29, and the next error is logged alone
   * - Second failure of the logged pass
     - An every-access residue injection in a PMUL after a clear sets bit 30 and leaves bit 29 clear
   * - Both failures of a later command
     - An every-access injection in the PMUL after the one that logged leaves the entry with bit 30 clear and sets bit 29
   * - A later layer of the same NTT
     - A once injection recovers in the first layer, and an every-access one written after its pulse fails a later layer twice. The layer 0 entry stays and bit 29 is set
   * - Reads around a lost error
     - An illegal command meets a full log, moved by one cycle in each of six trials. Every read accepted at or before the edge F at which ``mc_error_fatal`` is first high shows bit 29 clear and every later one set. F must fall at both ``axi_clk`` phases, and reads must be accepted at the last ``axi_clk`` edge up to F and at the first one after it
   * - Clearing writes against a lost error
     - With bit 29 set, a write to ``ERR_LOG`` is raced against an illegal command in 15 trials, its strobe on all byte lanes or one, so that F falls from 3 edges before the edge before E to 3 after. The log must hold the illegal command with bit 29 clear when F is the edge before E or later, and read 0 otherwise. Each of five positions (two or more edges before, one before, at, one after, two or more after) must occur. Four more writes with every strobe low must leave the entry and bit 29
   * - Resets
     - ``rst_n`` clears bit 29 and the next error is logged without it. ``s_axi_aresetn`` alone keeps it

E is the edge at which ``s_axi_bvalid`` is first high with the write's response (Cozad-NTT interface, Registers).

The patched bench was run once on the RTL of release 2.0. Every run failed, the first on ``register 000 reads 435a4e02, expected 435a4e03``, and the mask, overrun and through-bus run with 55 failures such as ``overrun line 139: read of 010 gave 81510000 000, model a1510000 000``. It also failed on four copies of the patched ``axi_regs.sv``, each with one fault:

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - ``err_log_lost`` without ``!err_log_repeat``
     - Overrun part 2 failures, the first ``overrun line 165: read of 010 gave e1530000 000, model c1530000 000``; inject run 15
   * - ``err_overrun_q`` without its reset
     - Overrun part 1 failure, ``overrun line 181: read of 010 gave a1510000 000, model 81510000 000``
   * - ``err_log_repeat`` without ``err_current_q``
     - Overrun part 19 failures, the first ``overrun line 177: read of 010 gave e1510000 000, model a1510000 000``
   * - ``err_log_repeat`` without the pass comparison
     - Overrun part 1 failure, ``register 010 reads e1300000, expected a1300000``, the later layer of the NTT

A register script written by a model that still cleared the log on a write without strobes failed on the patched RTL at the four reads that follow such writes.

The set edge is checked exactly for uncorrectable errors only. A recovered error is detected inside its pass at an edge that the interface does not give, so for recovered errors the bench relies on the outcome of the race sweep of the inject run. The later-layer case needs the write of ``INJECT`` after the pulse to land before the NTT ends, which its seven layers allow, and fails if it does not. The model's script compares register contents between commands only, since the model has no timing.

On the copy patched at commit e1f9e57, ``make eco-src`` and then ``signoff run signoff/cozad_ntt_eco.toml --only lock,design,bench -j 4`` passed all 15 items of the bench check. ``signoff run signoff/cozad_ntt_eco.toml --only mutants,coverage -j 4`` covered 100% of lines (1,248) and 99.7% of branches (580 of 582) and caught 29 of 30 mutants (96.7%) and 20 of 20 control mutants, the figures of release 2.0. The survivor is again mutant 21, listed as 20 under Surviving mutants. That draw held no mutant of the overrun logic. Draws with ``--seed 2`` and ``--seed 3`` caught 27 and 30 of 30 and 19 of 20 control mutants each, also with no mutant in ``u_axi.err_overrun_q`` or its cone. Their survivors lie in logic that revision 3 does not change and are listed under Not covered.

Unit benches
~~~~~~~~~~~~

``make unit`` runs the unit benches on ``rtl/`` and ``tb/``, and two of them check revision 2. The register bench ``tb/unit/axi_regs_unit_tb.sv`` expects ``ID`` 0x435A4E02 and connects the ``ctrl_mask_recovered`` output of ``axi_regs``. It checks ``mask_recovered`` wherever it checks ``pause``, which covers the reset value at the register and at the output, read-back of each bit alone and of both, ones written outside the fields, writes without byte lane 0 and at aliased addresses, both orders of address and data, a read and a write on one edge, the response ready modes, and ``s_axi_aresetn`` alone keeping the bit while ``rst_n`` clears it, also with a write in flight. A recovered event with the bit set must still set ``EVENTS`` bit 1, count in ``RECOVERED_COUNT`` and be logged, and ``STATUS`` must not report a pause. The engine smoke bench ``tb/unit/engine_smoke_tb.sv`` runs a PMUL with a once residue injection in butterfly 0, first with the bit set and then with it clear. It requires no pulse of ``mc_error_recovered`` and then exactly one, and in both cases ``EVENTS`` 0x3, ``RECOVERED_COUNT`` one higher, ``ERR_LOG`` 0x81500000 and the correct product. An every-access parity injection must still end its PMUL as fatal with the bit set, and ``CTRL`` must read 0 after ``rst_n``.

The unit benches leave the edge rule around E to the top-level bench, and the engine bench injects a residue error in one butterfly only.

``eco/unit.patch`` brings the register bench to revision 3 and sets the ``ID`` of the engine smoke bench to 0x435A4E03. The register bench expects bit 29 in the values of its error-log section. It drives a lost error in the cycle before, at and after the strobe of a write to ``ERR_LOG`` on one byte lane, at both ``axi_clk`` alignments, and requires the log cleared, the error taken with bit 29 clear, and the error taken. A write with every strobe low at the same three cycles must keep the entry and set bit 29. ``rst_n`` must clear the bit and ``s_axi_aresetn`` must keep it. ``make unit`` on the copy, with ``UNIT_RTL=build/eco/src/rtl``, ``UNIT_TB=build/eco/src/tb``, the checkout on ``PYTHONPATH`` and ``ENGINE_OUT`` and ``KECCAK_OUT`` set, passed every bench, the register bench with 21,315 checks and the engine smoke bench with 291. The register bench failed on the ``axi_regs.sv`` of release 2.0 (40 failures), and on the copy with the revision 2 ``ID`` (11, the first ``read 000 gave 435a4e02/00, expected 435a4e03/00``), with ``mask_recovered`` written without its strobe (3) and with the overrun set winning over a clearing write (9, the first ``read 010 gave a4103f00/00, expected 84103f00/00``). These faults were made by hand with the same commands. ``make eco-unit`` now runs the unit benches and ``make unit-selftest`` on the copy, with 0x435A4E03 as the ``ID`` and the revision 2 ``ID`` as the self-test's fault, and both passed.

Each bench failed on the bad inputs below when the benches were brought to revision 2 in release 1.1, on the sources that ``rtl/`` now holds. ``make unit-selftest`` repeats the first two rows on every run of ``make ci`` in about one second, and requires the register bench to fail on each.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Bench
     - Result
   * - ``axi_regs.sv`` with the revision 1 ``ID``
     - Register
     - 11 failures, the first ``read 000 gave 435a4e01/00, expected 435a4e02/00``
   * - ``axi_regs.sv`` writing ``mask_recovered`` without its byte strobe
     - Register
     - 3 failures, the first ``read 004 gave 00000001/00, expected 00000003/00``
   * - ``axi_regs.sv`` reading ``CTRL`` without bit 1
     - Register
     - 27 failures, the first ``read 004 gave 00000000/00, expected 00000002/00``
   * - ``axi_regs.sv`` without the reset of ``mask_recovered``
     - Register
     - 34 failures, the first ``read 004 gave 0000000X/00, expected 00000000/00``
   * - ``axi_regs.sv`` of release 1.0
     - Register
     - No elaboration, as ``ctrl_mask_recovered`` is not a port of the release 1.0 module
   * - ``seq.sv`` with the mask gate removed (``recovered_line_q <= recovered_d``)
     - Engine
     - 1 failure, ``residue in PMUL, mask_recovered set: 1 recovered pulses``
   * - ``seq.sv`` with ``EVENTS`` and ``RECOVERED_COUNT`` fed from the gated pulse
     - Engine
     - 2 failures, ``EVENTS: read 00000001, expected 00000003`` and ``RECOVERED_COUNT: read 00000006, expected 00000007``
   * - RTL of release 1.0
     - Engine
     - 3 failures, ``ID: read 435a4e01, expected 435a4e02``, ``CTRL: read 00000000, expected 00000002`` and ``1 recovered pulses``

In release 1.1 the register bench passed 18,657 checks and the engine smoke bench 291 on these sources, and every other unit bench passed as it did on release 1.0. The iverilog benches of ``make unit`` (register, L2 pass-through and bank model) are piped through ``tail`` and run with ``pipefail``, so a failure of theirs fails make, which in release 1.0 it did not. Each was run once on a broken copy (an ``ID`` of 0x435A4E03, the second L2 rank loaded from the port, the bank model writing unmasked data), and each target failed, while the same targets on the sources passed.

Readings of the interface
-------------------------

The bench takes the following readings where the interface specification leaves room.

.. list-table::
   :header-rows: 1

   * - Point
     - Reading in the bench
   * - Cycle counts and ``LAST_CYCLES``
     - The edge that samples ``mc_done`` high minus the edge at which the command beat was accepted
   * - HASH_SQUEEZE time
     - One beat a cycle, 26 cycles for each block that the squeeze enters and for one more permutation in the first squeeze after the message ends, which may still wait for the last data block and the padded block, and 16 cycles as for LOAD and UNLOAD
   * - ``EVENTS`` timing
     - A bit is set at the edge that ends the cycle of its event, as a register that samples the pulse, so a read accepted after that edge shows it and a read answered before it does not
   * - Write responses
     - A write acts no later than the edge at which its response is first offered, so a read accepted after it returns the new value
   * - Accesses caught by ``rst_n``
     - Either answered OKAY with their effect or SLVERR without it, since the bench cannot see when an access is performed. A write whose address came before the window and whose data came after it is judged the same way, although the Cozad-NTT interface, Resets, allows only SLVERR without effect
   * - Uncorrectable error
     - A beat counts as already offered only if it was offered and not taken in the cycle before ``mc_error_fatal`` rose, and a LOAD takes no data beat after the one with the bad lane
   * - ``ERR_LOG`` pass field
     - Below the layer count for NTT and INTT and 0 or 1 for BMUL, since the bench does not know which pass an injection hits, and for an UNLOAD the number of its beats sent before it ended
   * - ``ERR_LOG`` unit field
     - Not checked for illegal commands and LOAD lanes, although the Cozad-NTT interface, Registers, gives 0 for them
   * - ``src1`` of NTT and INTT
     - Ignored as an unused field (Cozad-NTT interface, Command beat), so only ``src0`` is checked to be unchanged
   * - Banks read by an UNLOAD
     - A once parity injection fails the beat that holds the first word that the UNLOAD reads from its bank, or none if the UNLOAD reads nothing there and the injection stays armed. A beat holds two words, so at most two banks first fail at one beat. An every-access injection in a bank that a once injection did not find leaves the UNLOAD untouched

Not covered
-----------

Errors in several units in one cycle cannot be made from the ports, since ``INJECT`` selects one butterfly or one bank, so the row of the table for that case is not exercised. The bench writes every slot before it reads it, so parity errors in stored words exist only through ``INJECT``. The bench does not know which banks a command reads, so it accepts a parity error in the command or in the UNLOADs that follow it, and it unloads every slot where an UNLOAD alone must meet the injected bank. For the same reason it cannot force a beat to wait on ``host_out`` when ``mc_error_fatal`` rises. It holds ``host_out_ready`` low or random around every-access parity errors in several banks, which leaves such a beat whenever the design reads ahead. The ``aux`` slot after NTT, INTT and BMUL is undefined and not read. Cycle counts of the other commands are judged only against the limits of the interface specification, and squeeze beats are timed exactly only in the cases of the ready run listed above. Within those, only SHAKE128 block boundaries are timed, not SHAKE256 ones. A HASH_SQUEEZE that follows one which has already started a permutation, the read-ahead under random ``host_out_ready``, and a clearing write of ``pause`` while a command runs are checked only against the limits. The bench does not run scan shift or check ``scan_out``; the layout checks below do. The wrapping of the counters and the saturation of ``LAST_CYCLES`` are not reached.

Draws of other seeds on the revision 3 copy left survivors that the sign-off draw does not hold: with ``--seed 2``, ``lane_bad`` of ``host_range_check`` with ``u_seq.modulus_q`` stuck at 1, ``u_clk_rst.u_core_sync.reset_n`` inverted on the test-mode bypass, which no run enters, ``u_seq.kill_front`` stuck at 0 in ``stage2_live`` and the twiddle ROM's ``entry != 23'd0`` stuck at 1, and with ``--seed 3`` the saturation test of ``command_cycles_q`` stuck at 1. None of them has been answered with a test.

Surviving mutants
-----------------

One mutant of the sign-off's draw survives the bench. It is not answered by a change of the design. Mutant 5, ``u_keccak.out_valid_q`` stuck at 1 in the load condition of the squeeze output register, no longer reads a squeeze beat ahead, so it offers the first beat of a HASH_SQUEEZE whose output was ready one edge late. The run ``+test=ready +seed=1`` catches it at its squeeze checks.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Effect at the ports
     - Reason it survives
   * - 20
     - ``u_seq.state_q[3]`` read as 0 where ``done_d`` decodes the state S_OUTPUT, so that S_FATAL decodes as S_OUTPUT too
     - ``mc_done`` would pulse under ``mc_error_fatal`` if the last beat of an UNLOAD or HASH_SQUEEZE were taken in the fatal state
     - Equivalent at the ports. An uncorrectable error arises only in decode, in a pass or in a LOAD, never while the last result beat waits on ``host_out``, so no input reaches the change. The sign-off's proof did not finish within its time, so the mutant counts as a survivor and not as proved

Layout checks
-------------

``make signoff`` runs the sign-off command on the final layout and then the project's own checks of the targets that the command does not measure. Each has a self-test (``make signoff-scripts-selftest``) that feeds it a bad input and requires it to fail.

.. list-table::
   :header-rows: 1

   * - Check
     - What it does
     - Bad inputs it rejects
   * - ``scripts/scan_shift_sim.py``
     - Traces the 16 chains of the final netlist from ``scan_in`` to ``scan_out`` through the scan flops, buffers and inverters, then simulates the netlist in Icarus with the ASAP7 cell models, ``test_mode`` and ``scan_en`` high, and shifts a random sequence through every chain. Each chain must deliver the sequence after exactly its traced length and with its traced polarity.
     - a missing netlist, a chain cut at ``scan_in[5]``, one scan flop with its clock cut
   * - ``scripts/check_layout_targets.py``
     - SLVT cells at most 35% of the standard cells (fill and taps not counted), the core a 1.6:1 rectangle within 1% with the long side east-west, and utilization between the 53% start and the flow's ceiling.
     - a missing database, impossible targets
   * - ``scripts/check_register_sites.py``
     - Every scripted register within 2 um of the site that ``scripts/place_registers.py`` gave it, on the final database.
     - the unplaced database
   * - ``scripts/sim_x_check.sh``
     - A four-state Icarus simulation of the RTL in which no control output is unknown after each reset.
     - a copy of the RTL whose sticky fatal-error register has no reset

Further checks run inside the flow and the hand-off, each with a bad input that it must reject:

.. list-table::
   :header-rows: 1

   * - Check
     - Where it runs
     - What it does
     - Bad inputs it rejects
   * - ``flow/check_global.tcl``
     - ``make ci``, on the globally placed database
     - Reads both constraints and fails on a constraint that names nothing, a supply pin off VDD and VSS, or an unconstrained endpoint.
     - an SDC naming a missing port, one naming a missing pin, the SDC without the machine-check output delays, a cell with its VDD pin cut
   * - ``scripts/check_floorplan.py --global``
     - ``make ci``
     - The floorplan and scan targets on the globally placed database: banks, channels, pins, chains and layers, with only fixed cells held off the banks.
     - the power-grid database, a bank moved onto its neighbour, a fixed register moved into a bank
   * - wire check of the ECO stage
     - ``flow/eco.tcl``, ``make flow-wire-check-selftest``
     - Every routed net keeps the opcode and point counts of its wire through the stage, so that no extraction or swap rewrites the router's wires.
     - a routed database after ``extract_parasitics``
   * - ``scripts/check_abstract_lef.py``
     - ``make handoff-check``
     - Every signal pin of the abstract has a shape on the outline's edge clear of the obstruction, VDD and VSS have their M7 straps as pins, and nothing lies above M7.
     - the final stage's abstract with every pin under the obstruction, an abstract with an M8 obstruction
   * - ``scripts/check_timing_model.py``
     - ``make handoff-check``
     - Times the late and early Liberty views of a corner as a cell in a wrapper and compares every port's setup and hold slack with the netlist and SPEF under the package's SDC. A port without an arc fails, as does a view more than 5 ps above or 25 ps below the netlist.
     - the SS late view without the arcs of ``s_axi_awvalid``; ``write_timing_model``'s own SS view, read as both views

The database that ``make ci`` checks is placed with every scan flop and clock gate held at its synthesized size, because sizing them in design repair takes most of the time of global placement. The checks of ``make ci`` judge its structure and not its cell sizes or placement, which differ from the release flow's. The list of held cells is part of each stage's stamp, so ``make signoff`` places the design again.

The timing models fail their check at SS and TT on three ``l2_in`` pins, which read 5.1 to 7.2 ps high on hold, and pass at FF; every other slack reads between 11.3 ps below and 4.9 ps above the netlist's at SS (Cozad-NTT integration notes, Timing models). ``write_timing_model``'s own view, which leaves out the derates and has one clock-to-output table, fails the same check on 1,420 slacks at SS.

The scan simulation has no delays beyond 100 ps of clock-to-output on the flops, so it proves the chains' wiring, length and polarity, not shift timing, which the sign-off command times in the ``shift`` mode. Port-register skew, clock slew and insertion delay are measured by the sign-off command's clock check, not by a script of the project.

