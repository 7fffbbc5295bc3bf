Cozad-NTT interface
===================

Cozad-NTT computes number-theoretic transforms, polynomial multiplies and SHAKE hashes for ML-KEM (FIPS 203) and ML-DSA (FIPS 204). The core sends commands and data on a 128-bit stream and receives results on another. Software on the coprocessor's control bus reads status and error records and injects errors over a 32-bit AXI4-Lite port. Three lines report completion and errors to the core's machine-check logic. The block also carries the L2 neighbor's store bus from its west edge to its east edge.

This document specifies what is seen at the ports and registers of interface revision 3, which release 2.1 implements. Internal structure is in the design specification. Revision 2, implemented by releases 1.1 and 2.0, differs only in ``ERR_LOG`` bit 29 and the ``ID`` value, and revision 1, implemented by release 1.0, also in ``CTRL`` bit 1, as described under Revisions at the end.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - 1.2 GHz memory fabric clock
   * - ``rst_n``
     - in
     - 1
     - async
     - reset of the ``clk`` domain, active low
   * - ``axi_clk_en``
     - in
     - 1
     - ``clk``
     - AXI clock phase, high in alternate ``clk`` cycles
   * - ``s_axi_aresetn``
     - in
     - 1
     - async
     - reset of the AXI slave, active low
   * - ``host_in_valid``, ``host_in_ready``, ``host_in_data[127:0]``
     - in, out, in
     - 1, 1, 128
     - ``clk``
     - command and data stream from the core
   * - ``host_out_valid``, ``host_out_ready``, ``host_out_data[127:0]``
     - out, in, out
     - 1, 1, 128
     - ``clk``
     - result stream to the core
   * - ``mc_done``
     - out
     - 1
     - ``clk``
     - one-cycle pulse when a command completes
   * - ``mc_error_recovered``
     - out
     - 1
     - ``clk``
     - one-cycle pulse when an error was recovered
   * - ``mc_error_fatal``
     - out
     - 1
     - ``clk``
     - high from an uncorrectable error until ``rst_n``
   * - ``s_axi_*``
     - 
     - 
     - ``axi_clk``
     - AXI4-Lite slave, 12-bit address, 32-bit data (AW, W, B, AR, R channels, no PROT)
   * - ``l2_in[295:0]``
     - in
     - 296
     - ``clk``
     - through bus from the west neighbor (data 255:0, ECC 287:256, control 295:288)
   * - ``l2_out[295:0]``
     - out
     - 296
     - ``clk``
     - through bus to the east neighbor
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - 
     - scan shift enable and test mode, both 0 in functional operation
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16, 16
     - ``clk``
     - scan chain inputs and outputs

A transfer takes place on a rising ``clk`` edge at which valid and ready are both high. ``host_out_ready`` may be held high, toggled or driven at random. Once ``host_out_valid`` is high, it and ``host_out_data`` stay unchanged until the transfer. ``host_in_valid`` may be raised and lowered by the core at any time.

Clocks
------

``clk`` runs at 1.2 GHz (833.3 ps). The AXI clock ``axi_clk`` is ``clk`` gated to every second edge, 600 MHz, so the two are synchronous. The chip's clock generator drives ``axi_clk_en`` high in alternate ``clk`` cycles. When ``axi_clk_en`` is sampled high at ``clk`` edge *n*, ``axi_clk`` rises at edge *n* + 1. The AXI master's clock must rise on those same edges. The AXI ports are timed against ``axi_clk`` with 667 ps of input and output delay. ``axi_clk_en`` must keep toggling during an AXI reset.

Polynomial slots
----------------

The unit holds eight polynomials of 256 coefficients, in slots 0 to 7. Slots 0 to 3 form group A and slots 4 to 7 group B. A coefficient is stored canonical, in [0, *q*), for the modulus of the command that wrote it. Slot contents survive every reset, but a command cut short by a reset leaves its destination slot partly written. A slot holds no defined value until it is first written after power-up, and a command that reads it before then can end as an uncorrectable parity error.

Commands
--------

A command is one 128-bit beat on ``host_in``, followed by its data beats for LOAD and HASH_ABSORB. Commands run one at a time, in order, and each sees the results of every earlier command. A command beat is accepted only when the unit can start it at once, so the core sees ``host_in_ready`` low while an earlier command runs. While no command runs, ``host_in_ready`` is high unless ``pause`` is set (at the edges given under Registers), the ``clk`` domain is in reset or an uncorrectable error has stopped the unit. The data beats of a LOAD or HASH_ABSORB follow its command beat and are accepted as the unit consumes them. Result beats of UNLOAD and HASH_SQUEEZE appear on ``host_out`` in order.

``mc_done`` pulses for one cycle when a command completes, that is, when its last result is written to a slot, absorbed into the hash state, or transferred on ``host_out``. The next command beat can be accepted in the same cycle.

Command beat
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 3:0
     - ``opcode``
     - see the command table
   * - 4
     - ``modulus``
     - 0: *q* = 3329 (ML-KEM), 1: *q* = 8380417 (ML-DSA)
   * - 10:8
     - ``src0``
     - first source slot
   * - 14:12
     - ``src1``
     - second source slot
   * - 18:16
     - ``dst``
     - destination slot
   * - 22:20
     - ``aux``
     - scratch slot of NTT, INTT and BMUL
   * - 24
     - ``shake256``
     - HASH_INIT: 0 SHAKE128, 1 SHAKE256
   * - 25
     - ``last``
     - HASH_ABSORB: the message ends with these bytes
   * - 47:32
     - ``count``
     - HASH_ABSORB: bytes; HASH_SQUEEZE: beats
   * - all others
     - reserved
     - ignored, written as 0

A command ignores every field that it does not use, and such a field takes no part in the slot rules.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Command
     - Operation
     - Slot rule
   * - 1
     - LOAD
     - 64 data beats into ``dst``
     - any ``dst``
   * - 2
     - UNLOAD
     - 64 result beats from ``src0``
     - any ``src0``
   * - 3
     - NTT
     - ``dst`` = NTT(``src0``)
     - ``dst`` and ``aux`` in different groups; ``src0`` differs from both, in the group of ``aux`` for *q* = 3329 and of ``dst`` for *q* = 8380417
   * - 4
     - INTT
     - ``dst`` = NTT\ :sup:`-1`\ (``src0``)
     - as NTT
   * - 5
     - PMUL
     - ``dst[i]`` = ``src0[i]`` x ``src1[i]`` mod *q*
     - ``src0`` and ``src1`` different, in one group; ``dst`` in the other
   * - 6
     - BMUL
     - ``dst`` = MultiplyNTTs(``src0``, ``src1``), *q* = 3329 only
     - ``src0``, ``src1`` and ``aux`` different, in one group; ``dst`` in the other
   * - 7
     - HASH_INIT
     - start a SHAKE128 or SHAKE256 message
     - none
   * - 8
     - HASH_ABSORB
     - absorb ``count`` bytes from ceil(``count``/16) data beats
     - none
   * - 9
     - HASH_SQUEEZE
     - ``count`` beats of hash output
     - none
   * - 10
     - SAMPLE
     - ``dst`` = SampleNTT (``modulus`` 0) or RejNTTPoly (``modulus`` 1) of the SHAKE128 output
     - any ``dst``

NTT and INTT are the transforms of FIPS 203 (Algorithms 9 and 10, 7 layers) for *q* = 3329 and of FIPS 204 (Algorithms 41 and 42, 8 layers) for *q* = 8380417, including the final scaling of the inverse. Each layer reads the slot that the previous layer wrote and writes a slot of the other group, so the layers alternate between ``dst`` and ``aux``, and the last one writes ``dst``. This is why the group of ``src0`` depends on the number of layers. BMUL is MultiplyNTTs of FIPS 203 (Algorithm 11). NTT and INTT leave ``src0`` unchanged, PMUL and BMUL leave ``src0`` and ``src1`` unchanged, and NTT, INTT and BMUL leave the ``aux`` slot undefined. Every result is canonical in [0, *q*) and bit-exact to those algorithms, given canonical operands. Operands written under the other modulus give undefined results and can end the command as an uncorrectable residue error.

HASH_INIT clears the hash state. HASH_ABSORB appends ``count`` bytes to the message. With ``last`` set, the message ends, the padding of FIPS 202 (Section 6.2) is applied and the hash enters its output phase. HASH_SQUEEZE returns the next ``count`` x 16 bytes of the SHAKE output, continuing where the previous HASH_SQUEEZE stopped. SAMPLE reads the output of a SHAKE128 hash and fills ``dst`` by FIPS 203 Algorithm 7 (SampleNTT) or FIPS 204 Algorithm 30 (RejNTTPoly). After SAMPLE the hash output position is undefined, so the next hash starts with HASH_INIT. A HASH_SQUEEZE of 0 beats or a HASH_ABSORB of 0 bytes completes within 16 cycles, but a HASH_ABSORB of 0 bytes with ``last`` first waits up to 26 cycles more for a permutation that is running.

An illegal command ends as an uncorrectable error. A command is illegal when its opcode is 0 or above 10, its slots break the rule above, BMUL has ``modulus`` 1, HASH_ABSORB comes after the message has ended, HASH_ABSORB without ``last`` has a ``count`` that is not a multiple of 8, HASH_SQUEEZE comes before the message has ended, or SAMPLE comes before a SHAKE128 message has ended. A hash is in its output phase only from a HASH_ABSORB with ``last`` until the next HASH_INIT or SAMPLE. After a SAMPLE, every hash command but HASH_INIT is illegal. SAMPLE starts at the current output position, so a HASH_SQUEEZE before it moves the samples along the stream.

Data beats
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Command
     - Beat *k*
   * - LOAD, UNLOAD
     - coefficient 4\ *k* + *i* in bits 32\ *i* + 22 to 32\ *i* (*i* = 0 to 3); bits 32\ *i* + 31 to 32\ *i* + 23 are 0
   * - HASH_ABSORB
     - message bytes 16\ *k* to 16\ *k* + 15, byte 16\ *k* in bits 7:0; bytes past ``count`` are ignored
   * - HASH_SQUEEZE
     - output bytes 16\ *k* to 16\ *k* + 15 of this command, the first in bits 7:0

A LOAD lane whose 32 bits are *q* or more ends the command as an uncorrectable error, after the beat that holds it. Earlier beats are written, and the four coefficients of that beat are undefined.

Cycle counts
~~~~~~~~~~~~

A count is the number of rising ``clk`` edges from the edge that accepts the command beat to the edge at which ``mc_done`` is first high, with no error and ``host_out_ready`` held high. ``LAST_CYCLES`` holds the same figure.

.. list-table::
   :header-rows: 1

   * - Command
     - Cycles
   * - NTT, INTT, *q* = 8380417
     - at most 376
   * - NTT, INTT, *q* = 3329
     - at most 376
   * - PMUL
     - at most 100
   * - BMUL
     - at most 220
   * - LOAD, UNLOAD
     - 64 beats at one beat a cycle, plus at most 16
   * - HASH_SQUEEZE
     - one beat a cycle, plus 26 cycles for each permutation, plus at most 16

With gaps in the beats, ``mc_done`` of a LOAD, UNLOAD or HASH_SQUEEZE is first high at most 16 edges after the edge that transfers its last beat.

Squeeze beats
~~~~~~~~~~~~~

A beat is offered from the first rising ``clk`` edge at which ``host_out_valid`` is high with it. The unit reads the SHAKE output ahead of the core into a read-ahead register of one beat, also between commands and while ``host_out_ready`` is low. At every edge at which no permutation runs, the register takes the next output bytes if it is empty or passes its beat on at that edge. A permutation starts at the edge at which the register takes the last byte of a block, and no output is read at the 24 edges that follow. A beat that spans two blocks is taken in two parts and is whole once its second part is taken. The first permutation of the output phase starts at the 2nd edge before the one at which ``mc_done`` of the HASH_ABSORB that ends the message is first high.

A HASH_SQUEEZE takes whole beats from the register from the 2nd edge after the edge that accepts its command beat, one at each edge before which fewer than two of its beats wait on ``host_out``, until it has taken ``count`` beats. A beat taken at edge *n* is offered from edge *n* + 1, or, if the beat before it has not been transferred by edge *n*, from the edge after that transfer.

For example, a HASH_SQUEEZE whose first beat has been read ahead offers it from the 3rd edge after the accepting edge, and the beats of a block then follow at consecutive edges while ``host_out_ready`` is high. The first HASH_SQUEEZE after the message ends offers its first beat from the 25th edge after the edge at which mc_done of that HASH_ABSORB is first high, or later if it is accepted later. With ``host_out_ready`` high, the first beat that holds bytes of a new block is offered 25 edges after the transfer of the beat before it, or 26 edges after it when it spans two blocks. While the core holds ``host_out_ready`` low, the unit still reads up to two beats beyond the offered one, so a permutation that they start runs during the wait.

Errors
------

Every bank word carries an even parity bit for each coefficient, and each butterfly checks its multiply, reduction and modular adds by residues mod 15. A check fails on a parity error in a word that an NTT, INTT, PMUL or BMUL reads, or on a residue error in a butterfly.

On such an error the unit stops issuing, lets its pipeline drain, and runs the failed pass again from its first cycle, reading the same source slots, which a pass never overwrites. A pass is one layer of an NTT or INTT, the PMUL, or one of the two passes of a BMUL. If the second run is clean, ``mc_error_recovered`` pulses once at its end and the command goes on. A second failure of the same pass ends the command as an uncorrectable error, whatever the unit or the kind of the second failure.

An UNLOAD checks both words of a beat before it offers the beat. On a parity error it reads them once more. If the second read is clean the beat is sent and ``mc_error_recovered`` pulses. Otherwise the command ends as an uncorrectable error and the beat is not sent. LOAD and SAMPLE only write, and their words are checked by the next command that reads them.

An uncorrectable error leaves the destination and ``aux`` slots of its command undefined. It raises ``mc_error_fatal``, which stays high until the ``clk`` domain is reset. From then on the unit accepts no beat on ``host_in``, offers no new beat on ``host_out`` (a beat already offered stays offered until it is taken), starts no command and pulses no ``mc_done``. The AXI registers stay readable. Software reads the cause from ``ERR_LOG``, and the core resets the unit with ``rst_n``.

Registers
---------

The registers are 32 bits wide at word addresses, and address bits 1:0 are ignored. A read of an unmapped address returns 0 with SLVERR. A write to an unmapped address or to a read-only register has no effect and returns SLVERR. A write acts only on the bytes whose ``wstrb`` bit is set, and takes effect before its write response is offered. A write whose ``wstrb`` bits are all low therefore changes no register, ``ERR_LOG`` included, and is answered as any other write to its address. Bits outside the fields below read as 0 and ignore writes. Every other access returns OKAY.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x435A4E03
     - block identifier; bits 7:0 are the interface revision
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``pause``: no command beat is accepted while set; a running command completes. Bit 1 ``mask_recovered``: ``mc_error_recovered`` does not pulse while set
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - bit 0 busy (a command runs), bit 1 fatal, bit 2 hash in output phase, bit 3 paused and idle
   * - 0x00C
     - ``EVENTS``
     - W1C
     - 0
     - bit 0 done, bit 1 recovered, bit 2 fatal; each set in the cycle of its event (the ``mc_`` pulse, which ``mask_recovered`` may suppress, or the rise of ``mc_error_fatal``) and held until cleared by writing 1
   * - 0x010
     - ``ERR_LOG``
     - RO, write clears
     - 0
     - first error since cleared: bit 31 valid, bit 30 fatal, bit 29 overrun, bits 27:24 cause, 23:20 opcode, 19:16 unit, 15:8 pass
   * - 0x014
     - ``INJECT``
     - RW
     - 0
     - bits 1:0 kind (0 none, 1 residue, 2 parity, 3 none), bit 2 every access, bits 5:4 butterfly, bits 10:8 bank
   * - 0x018
     - ``DONE_COUNT``
     - RO
     - 0
     - commands completed, wrapping
   * - 0x01C
     - ``RECOVERED_COUNT``
     - RO
     - 0
     - errors recovered, wrapping
   * - 0x020
     - ``LAST_CYCLES``
     - RO
     - 0
     - cycles from acceptance to ``mc_done`` of the last completed command, saturating

``STATUS`` bit 0 is set at the edge that accepts the command beat and cleared at the edge before the one at which ``mc_done`` or ``mc_error_fatal`` is first high. ``DONE_COUNT`` and ``LAST_CYCLES`` change at the edge at which ``mc_done`` is first high.

``ERR_LOG`` causes are 1 residue, 2 parity, 3 illegal command, 4 LOAD value out of range. The unit field holds the butterfly (0 to 3) of a residue error, the bank (0 to 7) of a parity error, and 0 for the other causes. The pass field holds the layer (0 for the first layer run) of an NTT or INTT, the pass (0 or 1) of a BMUL, 0 for a PMUL and an illegal command, and the beat of an UNLOAD or LOAD. Bit 30 is set when that error ended its command, that is, when its pass or beat failed a second time, and at once for an illegal command or a LOAD value out of range. An error is logged only while bit 31 is clear, so a later uncorrectable error does not change the fields of a log that holds an earlier recovered one.

Bit 29 ``overrun`` records that an error was lost. It is set when the unit detects an error that the log would record (a failed residue or parity check, an illegal command or a LOAD value out of range) while bit 31 is set, and the error is not recorded. The second failure of the logged pass or beat while its command runs is recorded in bit 30 and does not set ``overrun``. Every other error found with bit 31 set does, the second failure of another pass included, and the other fields keep the earlier error. A write to ``ERR_LOG`` with at least one ``wstrb`` bit set clears the whole register, whatever its data, and so does ``rst_n``.

``INJECT`` forces a failure of one check. Kind 1 corrupts the residue check of the selected butterfly for the next item that it processes, and kind 2 the parity check of the next read of the selected bank by an NTT, INTT, PMUL, BMUL or UNLOAD. The stored word is not changed. With bit 2 clear the injection acts once and the register then reads 0. With bit 2 set it acts on every such item or read until the register is written again. A once injection therefore recovers through the replay, and an every-access injection ends as an uncorrectable error.

Writes reach the ``clk`` domain as a single ``clk``-cycle action, and every ``clk`` event is held in ``EVENTS`` until software clears it, so no event or write is lost or repeated at either phase of ``axi_clk``.

A write that sets ``pause`` stops command beats at the edge at which ``s_axi_bvalid`` is first high with its response. A command beat can still be accepted at the edge before it, and none is accepted at that edge or later while ``pause`` stays set. After a write that clears ``pause``, with no command running, ``host_in_ready`` is first high at the edge after the one at which ``s_axi_bvalid`` is first high with its response, and a waiting command beat is accepted there. Both hold whichever phase of ``axi_clk`` the command beats are offered at. Data beats of a running LOAD or HASH_ABSORB do not depend on ``pause``.

``mask_recovered`` lets diagnostic software inject errors through ``INJECT`` without raising machine checks at the core. While it is set, a recovered error does not pulse ``mc_error_recovered``, and ``EVENTS`` bit 1, ``RECOVERED_COUNT`` and ``ERR_LOG`` record it exactly as they do with the bit clear. Let E be the edge at which ``s_axi_bvalid`` is first high with the response of a write that changes the bit. A pulse of ``mc_error_recovered`` that would be high at E or earlier follows the old value, and one that would be high at the edge after E or later follows the new value. This holds at either phase of ``axi_clk``, and also when the write's strobe falls in the cycle in which the recovered error is detected. Note that the pulse at E itself still follows the old value, one edge later than the general rule that a write takes effect before its response is offered. If ``s_axi_aresetn`` takes effect after the write has reached the ``clk`` domain, the response is dropped but the bit still changes, and pulses follow the new value from the edge after the one at which the response would have been first high. Uncorrectable errors and ``mc_error_fatal`` do not depend on the bit.

``overrun`` is set at the edge that ends the cycle in which the lost error is detected, which is the edge at which the log would have taken it. For an uncorrectable error this is the edge F at which ``mc_error_fatal`` is first high, at which ``EVENTS`` bit 2 is set too. A read accepted at F or earlier returns the bit clear and a read accepted after F returns it set, at either phase of ``axi_clk``. A recovered error is detected in its pass, before its pulse of ``mc_error_recovered``, so a read accepted after the pulse shows the bit.

Let E be the edge at which ``s_axi_bvalid`` is first high with the response of a write to ``ERR_LOG`` that has a ``wstrb`` bit set. The write clears the log and ``overrun`` at the edge before E, which is always an ``axi_clk`` edge. An error detected in the cycle that ends at that edge, the cycle of the write's action in the ``clk`` domain, is taken into the log as the first error since the clear, with ``overrun`` clear. An error detected in an earlier cycle is cleared with the log, and one detected in a later cycle is logged in the empty log. An uncorrectable error is therefore in the log after the write when F is the edge before E or later, and cleared when F is earlier. An error at the other phase of ``axi_clk`` than the edge before E has F two edges before E, and is cleared, or at E, and is logged. A write with every ``wstrb`` bit low leaves the log as it is, and an error detected in the cycle of its action finds the log as it would without the write. ``rst_n`` clears ``overrun`` with the log when the ``clk`` domain enters reset. ``s_axi_aresetn`` alone does not change the bit.

Resets
------

Each reset is synchronized to its own clock, on assertion as well as release, so it takes effect a few cycles after its pin changes.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Takes effect
     - Released
   * - ``rst_n``
     - 8 ``clk`` cycles
     - at the 5th rising ``clk`` edge after ``rst_n`` falls
     - at the 5th rising ``clk`` edge after ``rst_n`` rises
   * - ``s_axi_aresetn``
     - 4 ``axi_clk`` cycles, with ``axi_clk_en`` toggling
     - at the 2nd rising ``axi_clk`` edge after ``s_axi_aresetn`` falls
     - at the 2nd rising ``axi_clk`` edge after ``s_axi_aresetn`` rises

``rst_n`` alone resets the ``clk`` domain. The running command is abandoned, with its destination slot partly written, and partial LOAD or HASH_ABSORB data is dropped, so the core sends the whole command again. The hash state is cleared to an empty SHAKE128 message. The registers take their reset values and ``mc_error_fatal`` falls. While the domain is in reset ``host_in_ready``, ``host_out_valid`` and the ``mc_`` lines are low. In the first cycle after release ``host_in_ready`` is high and a command beat is accepted. The AXI slave keeps running, and its outputs change only at ``axi_clk`` edges. ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low from the first ``axi_clk`` edge after the 3rd rising ``clk`` edge after ``rst_n`` falls (that is, from the 4th or the 5th edge) until the first ``axi_clk`` edge after the domain is released. An access accepted before then but not yet performed when the domain enters reset is answered with SLVERR and has no effect, so the master always gets its response. This includes a write of which only the address or only the data was taken before then and the rest after release. The first access after release is accepted at the second ``axi_clk`` edge after the domain is released.

``s_axi_aresetn`` alone resets the AXI slave. An access in progress is dropped without a response, as the master is reset with it. ``s_axi_bvalid``, ``s_axi_rvalid`` and the three ready outputs are low while the slave is in reset. The ``clk`` domain and its registers are not affected, and a write whose action has already reached the ``clk`` domain takes effect. The first access after release is accepted at the first ``axi_clk`` edge after release.

Both resets together reset both domains as above. ``axi_clk`` keeps running during either reset as long as ``axi_clk_en`` toggles.

Through bus
-----------

``l2_out`` equals ``l2_in`` of exactly two ``clk`` cycles earlier. The two register ranks are not reset and run in every functional state of the unit, in reset too. In scan shift they are part of the chains.

Scan
----

In functional operation ``scan_en`` and ``test_mode`` are 0. In shift mode both are 1 and ``clk`` runs at up to 100 MHz. Every register is on one of 16 chains from ``scan_in[i]`` to ``scan_out[i]``, except the reset synchronizers, which test mode bypasses from the reset pins. Every clock gate is open while ``scan_en`` is high, so ``axi_clk`` equals ``clk`` in shift. The chain order and lengths are given in the integration notes.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two commands on one slot
     - Commands run in order; each sees every earlier result
   * - An AXI read and write of one register accepted on the same ``axi_clk`` edge
     - The read returns the value before the write
   * - ``EVENTS`` cleared in the cycle its event sets it
     - The bit stays set
   * - ``ERR_LOG`` cleared in the cycle an error is detected
     - The new error is logged, with ``overrun`` clear
   * - An error detected while ``ERR_LOG`` holds one
     - The log keeps the earlier error and ``overrun`` is set, unless the error is the second failure of the logged pass, which sets bit 30
   * - ``ERR_LOG`` written with every ``wstrb`` bit low
     - No effect, OKAY
   * - ``INJECT`` written in the cycle a once injection acts
     - The written value stands
   * - ``INJECT`` written while a command runs
     - It acts from the next item or read of the selected unit. An UNLOAD reads ahead of ``host_out``, so the beat that meets it can be any beat not yet offered
   * - Errors in several units in one cycle
     - One failure of the pass; the log takes the residue error of the lowest butterfly, else the parity error of the lowest bank
   * - ``pause`` set while a command runs
     - The command completes; the next command beat waits
   * - ``mask_recovered`` written in the cycle of a recovered error
     - The pulse follows the rule for the edge at which it would be high (see Registers); ``EVENTS`` and ``RECOVERED_COUNT`` take the error either way
   * - ``rst_n`` during a LOAD, UNLOAD or hash command
     - The command is abandoned; see Resets

Revisions
---------

.. list-table::
   :header-rows: 1

   * - Release
     - Revision
     - ``ID``
     - Changes
   * - 1.0
     - 1
     - 0x435A4E01
     - first release
   * - 1.1
     - 2
     - 0x435A4E02
     - ``CTRL`` bit 1 ``mask_recovered`` added (RW, reset 0), made as an ECO on the layout of release 1.0
   * - 2.0
     - 2
     - 0x435A4E02
     - no interface change, with revision 2 built into the RTL
   * - 2.1
     - 3
     - 0x435A4E03
     - ``ERR_LOG`` bit 29 ``overrun`` added (RO, cleared with the log), made as an ECO on the layout of release 2.0

In revision 2, ``ERR_LOG`` bit 29 reads 0 and a lost error leaves no trace in the register. In revision 1, ``CTRL`` bit 1 also reads 0 and ignores writes, and every recovered error pulses ``mc_error_recovered``. Nothing else differs between the revisions.

A write whose ``wstrb`` bits are all low changes no register in any revision. The ports, commands, other registers, resets, modes and the 16 scan chains are the same. The length of each chain differs between releases and is given in the integration notes.
