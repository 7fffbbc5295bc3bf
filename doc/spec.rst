Cozad-NTT design specification
==============================

Cozad-NTT is the lattice-polynomial and hash unit of the mainframe's post-quantum coprocessor. The chip carries eight of them, one beside each core, and this specification describes one instance. The unit runs the number-theoretic transforms, polynomial multiplies, SHAKE hashes and rejection samplers of ML-KEM (FIPS 203) and ML-DSA (FIPS 204) on commands from its core, and it carries the store bus of its L2 neighbor from the west edge to the east edge. The ports, registers and commands are specified in the Cozad-NTT interface specification. This specification describes release 2.0, which holds interface revision 2 in its RTL, and release 2.1, which adds revision 3 to it as an ECO (see Revisions).

The block is hardened flat as one level, ``cozad_ntt``, on ASAP7 for 1.2 GHz at the slow corner (SS, 0.63 V, 100 C). It is planned at 85,890 standard cells as placed, the count of run r7, against about 51,000 in the requirement's estimate, and release 2.0 adds 1,500 spare cells (see Spare cells). Eight 128x64 two-port register-file macros (``fakeregfile_128x64``) hold the coefficients. Four butterfly units work on the eight coefficient banks, a Keccak-f[1600] engine runs one round per cycle, and a sampler turns SHAKE128 output into coefficients.

The banking follows the conflict-free ping-pong addressing of the reference FPGA accelerator document (FPGA Dynamic Partial Reconfiguration: Agile Post-Quantum Cryptography Acceleration and Microarchitecture, Section 4.1.2), and the Keccak engine its state register closed around combinational rounds (Section 4.3.1), here at one round per cycle instead of two. The partial reconfiguration and the masking described in that document are not used.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Instance
     - Function
   * - ``host_if``
     -
     - host stream registers and skid buffers, command and data demultiplexing
   * - ``seq``
     -
     - command decode and legality, pass scheduling, bank addresses, replay and error control
   * - ``keccak``, ``keccak_round``
     - ``u_keccak``
     - 1600-bit state, one round per cycle, SHAKE128 and SHAKE256 absorb, padding and squeeze
   * - ``sampler``
     - ``u_sampler``
     - SampleNTT and RejNTTPoly from SHAKE128 output into a slot
   * - ``bfu`` x 4
     - ``lanes[p].u_bfu``
     - forward, inverse, multiply and paired butterflies with mod-15 residue checks
   * - ``twiddle_rom``
     - ``u_rom``
     - zeta tables of both moduli, four read ports
   * - ``bank_xbar``
     -
     - routes four bank words to the butterflies and the results back
   * - ``bank`` x 8
     -
     - macro wrapper, parity generation and check, parity injection
   * - ``axi_regs``
     -
     - AXI4-Lite protocol on ``axi_clk``, register file on ``clk``
   * - ``l2_thru``
     -
     - two free-running ranks of 296 flops
   * - ``clk_rst``, ``clock_gate``, ``reset_sync``
     - ``u_clk_rst``
     - AXI clock gate, phase flop, reset synchronizers

The number of butterflies, B, is 4. The requirement allows 2 to 4 butterflies, and the bank map below delivers a cube of four butterflies a cycle, which splits evenly only for 2 or 4, so B = 3 is excluded. At B = 2 a layer takes 77 cycles and an 8-layer transform 616, within the limit of 1024/B + 120 = 632 cycles but above the counts of the interface specification, which are those of B = 4. Two butterflies would bring the placed count nearer the requirement's estimate, but run p1 kept B = 4 for the cycle counts of the interface specification.

Unit sizes
~~~~~~~~~~

The unit estimates of the plan added up to 53,850 cells. The table compares them with the RTL of commit 3ccf305, the RTL of run r7, synthesized by ``make unit-cells`` with the settings of ``flow/synth.tcl`` and the libraries prepared in run r7. The flat netlist carries no unit names on its gates, so this synthesis keeps each unit as a module and flattens only the submodules inside it. The cells added in placement are those of run r7's final database that serve a single unit, counted by ``make placed-cells``. Hold buffers are assigned by the register or macro pins they reach, port buffers by their port and tie cells by their load.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan
     - Synthesized
     - Added in placement
     - Difference from the plan
   * - ``host_if``
     - 2,000
     - 1,842
     - 537
     - Within the plan. The additions are 259 port buffers and 278 hold buffers in front of the host registers.
   * - ``seq``
     - 2,000
     - 1,863
     - 31
     - Within the plan.
   * - ``keccak``
     - 10,000
     - 19,342
     - 41
     - The absorb lane placement, the squeeze lane selection and the state's next-value select take 5,247 AND-OR cells beside the 5,670 XOR and XNOR cells of the round and the absorb. Synthesis adds 3,068 buffers.
   * - ``sampler``
     - 1,000
     - 1,793
     - 46
     - The two 128-bit beat registers and the byte window that picks each 3-byte group across the beat boundary take most of the 413 flops and the 640 AND-OR cells.
   * - ``bfu`` x 4
     - 7,000 each
     - 10,004 to 10,083, 40,107 in all
     - 8
     - Each lane has 799 pipeline flops, a reduction tree for each modulus and eleven mod-15 residue folds. Its carry-save trees and adders take about 2,300 XOR and XNOR and 850 majority cells.
   * - ``twiddle_rom``
     - 3,000
     - 2,805
     - 0
     - Within the plan. The tables are 1,314 AND-OR and 855 simple gates.
   * - ``bank_xbar``
     - 3,000
     - 3,823
     - 77
     - The selects of both directions take 1,768 AND-OR cells, and synthesis adds 718 buffers.
   * - ``bank`` x 8
     - 300 each
     - 372 each, 2,976 in all
     - 3,787
     - Most of the 115 flops of a bank drive an inverter, because the flop that synthesis maps to (DFFHQN) has only an inverted output. The additions are 3,147 hold buffers on the paths into the macros and bank registers and 640 tie cells on macro pins.
   * - ``axi_regs``
     - 1,500
     - 1,001
     - 231
     - Below the plan. The additions are 76 port buffers and 155 hold buffers.
   * - ``l2_thru``
     - 900
     - 1,184
     - 2,362
     - Each of the 592 flops drives an inverter (DFFHQN). The additions are 592 port buffers and 1,770 hold buffers on the ``l2_in`` paths into rank 1, five to seven a bit.
   * - ``clk_rst``
     - 50
     - 28
     - 9
     - Within the plan.
   * - top level
     -
     - 17
     -
     - Buffers between unit ports and a tie cell.
   * - Total
     - 53,850
     - 76,781
     - 7,129
     - The other 11,926 cells added in placement serve no single unit (see Estimates and repair margins).

The estimate missed the Keccak engine by 9,342 cells and the butterflies by 12,107, and the crossbar, the sampler, the banks and the through bus by 284 to 823 cells each. The synthesized counts include 7,301 buffers of synthesis, which global placement removes. Kept whole, the units add up to 3,591 cells more than run r7's flat netlist of 73,190 cells (``reports/synth_stat.txt``), because flat synthesis optimizes across unit ports. It merges the identical control registers of the four butterflies (valid, mode and modulus) and removes registers whose values no unit uses, such as the pair-mode registers of lanes 0 and 2, which never run PAIR. It also lets abc restructure logic across the ports. The flat netlist has 8,411 flops against 8,537, 107 of the difference in the butterflies.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Drives
   * - ``clk``
     - port ``clk``
     - 833.3 ps (functional), 10 ns (scan shift)
     - every register but the AXI protocol registers, and the banks
   * - ``axi_clk``
     - ``u_clk_rst.u_axi_gate`` on ``clk``
     - 1,666.7 ps
     - AXI4-Lite protocol registers

``axi_clk`` is ``clk`` passed by a clock gate (``ICGx1_ASAP7_75t_R`` inside the ``clock_gate`` wrapper) in alternate cycles, so it is a generated clock of ``clk`` and every path between the two is timed as synchronous. The chip's clock generator drives ``axi_clk_en`` high in alternate ``clk`` cycles. The pin is captured in the port flop ``axi_clk_en_q``, which drives the gate's enable, so ``axi_clk`` rises at the ``clk`` edge after the one that samples ``axi_clk_en`` high. The same flop gives ``axi_phase``, which is high in the ``clk`` cycle that ends with an ``axi_clk`` edge. No reset is ORed into the gate, and ``rst_n`` stays off ``axi_clk_en_q``, so ``axi_clk`` keeps running through a reset of the ``clk`` domain. In scan shift ``scan_en`` opens the gate, so ``axi_clk`` equals ``clk``.

Only the AXI protocol registers run on ``axi_clk``. The control, status, error log, inject and counter registers run on ``clk``. An AXI write reaches them as a strobe of exactly one ``clk`` cycle, qualified by ``axi_phase``, and AXI read data are taken from them at the accepting ``axi_clk`` edge. Every ``clk`` event is held in a sticky bit until software clears it, so no pulse is lost between the two clocks.

Each reset is synchronized to its own clock on assertion as well as release, so every path from a reset is a timed path of that clock.

.. list-table::
   :header-rows: 1

   * - Pin
     - Synchronizer
     - Output
     - High
     - Minimum low time
   * - ``rst_n``
     - ``u_core_sync``, four stages and the reset register on ``clk``
     - ``rst_core``
     - from the 5th rising ``clk`` edge after the pin falls to the 5th after it rises
     - 8 ``clk`` cycles
   * - ``rst_n``
     - same, OR of stages 2 to 4, registered
     - ``rst_core_window``
     - from the 3rd rising ``clk`` edge after the pin falls until ``rst_core`` falls
     -
   * - ``s_axi_aresetn``
     - ``u_axi_sync``, two stages on ``axi_clk``
     - ``rst_axi``
     - from the 2nd rising ``axi_clk`` edge after the pin falls to the 2nd after it rises
     - 4 ``axi_clk`` cycles

Control registers reset synchronously from ``rst_core`` or ``rst_axi``, because ASAP7 scan flops have no asynchronous reset. Datapath registers are not reset. While ``rst_core`` is high, ``host_in_ready``, ``host_out_valid`` and the ``mc_`` outputs are low. The extra stage of ``u_core_sync`` opens ``rst_core_window`` two cycles before ``rst_core``, and from then until release the three AXI ready outputs are low. An access that was accepted before the window but not performed when ``rst_core`` rises is answered with SLVERR, so the master always gets its response and no write is lost without one. The 8-cycle minimum of ``rst_n`` holds ``rst_core`` for at least four ``axi_clk`` edges, so the AXI side always sees the reset and answers a pending access. ``axi_clk_en`` must keep toggling during an AXI reset, because ``u_axi_sync`` and the AXI registers see the reset only on ``axi_clk`` edges.

The synchronizer flops are plain flops named ``*_sync_q``, and the flow keeps them out of the scan chains. With ``test_mode`` high both synchronizers are bypassed, so ``rst_core`` and ``rst_core_window`` follow ``~rst_n`` and ``rst_axi`` follows ``~s_axi_aresetn`` and scan controls every reset.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clock
     - Use
   * - ``func``
     - 0
     - 0
     - ``clk`` at 1.2 GHz, ``axi_clk`` at 600 MHz
     - normal operation
   * - ``shift``
     - 1
     - 1
     - ``clk`` at 100 MHz, every clock gate open
     - scan shift through 16 chains stitched by location

Butterfly pipeline
------------------

A coefficient is 23 bits, canonical in [0, q), with q = 3329 or 8380417 chosen by each command. The path from the bank read address to the bank write takes 13 cycles for every butterfly mode, against the limit of 14. The butterfly unit itself takes exactly 9 clock edges, from its input registers at cycle 3 to its outputs at cycle 11.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Forward and multiply
     - Inverse
   * - 0
     - read address registered at the bank pins
     - same
   * - 1
     - bank read (218 ps, 240 ps with the 10% derate of a typical-only model), operand registers beside the bank
     - same
   * - 2
     - parity check, read crossbar into the butterfly input registers
     - same
   * - 3
     - operands pass
     - a + b and b - a + q, left uncorrected
   * - 4 to 6
     - z x b, 23 x 24 bits, in partial products summed over three stages
     - z x (b - a + q), and a + b corrected and halved beside it
   * - 7 to 9
     - Barrett reduction mod q, keeping the quotient estimate and its correction for the residue check
     - same
   * - 10
     - a + zb and a - zb mod q, canonical
     - the product halved mod q
   * - 11
     - residue checks of both results and of the reduction, outputs registered
     - same
   * - 12
     - write crossbar, parity generation, result registers beside the bank
     - same
   * - 13
     - bank write
     - same

.. list-table::
   :header-rows: 1

   * - ``in_mode``
     - Outputs
     - Used by
   * - 0 (FWD)
     - x = a + zb, y = a - zb
     - forward layers, and multiplies with a = 0
   * - 1 (INV)
     - x = (a + b)/2, y = z(b - a)/2
     - inverse layers
   * - 2 (PAIR)
     - x = p + zb, y = 0, with p the reduced product of the neighbor lane
     - second pass of BMUL, lanes 1 and 3

The residue checker runs beside cycles 3 to 11. It checks the integer product against the operands mod 15, the reduction as product = quotient x q + remainder mod 15, and each modular add and subtract with its correction, and it flags the item with its results at cycle 11. A post-stage add and the residue check of its own result do not fit one cycle together, so the reduction takes three stages and the checks of the results take cycle 11. The subtraction b - a is kept in [1, 2q) by adding q, which widens the multiplier by one bit and removes a correction from cycle 3. In PAIR mode a lane adds the reduced product of its neighbor, registered at the end of cycle 9, in its own cycle 10. The correction bits of the modular adds are used by the checks but not checked themselves, so an error that leaves a congruent but non-canonical value, or an error that is a multiple of 15, is not detected. The halvings scale an inverse transform by 2^-layers, which is 2^-7 = 3303 mod 3329 for ML-KEM and 2^-8 = 8347681 mod 8380417 for ML-DSA, the final factors of FIPS 203 Algorithm 10 and FIPS 204 Algorithm 42, so no scaling pass is needed.

NTT schedule
------------

The forward transform has layers with butterfly bit b = 7 down to 1 for ML-KEM (FIPS 203 Algorithm 9) and 7 down to 0 for ML-DSA (FIPS 204 Algorithm 41). A butterfly of layer b pairs coefficients a and a + 2^b. The inverse transform runs the same layers in the opposite order. Each layer issues 128 butterflies, four per cycle, in 32 cycles. The twiddle of the butterfly with lower index a is entry 2^(7-b) + (a >> (b+1)) of the zeta table in a forward layer and entry 2^(8-b) - 1 - (a >> (b+1)) in an inverse layer, which ``u_rom`` delivers one cycle after the index on each of its four ports.

Any butterfly of a layer can depend on the last word written by the layer before, so a layer's first read follows the cycle of the previous layer's last write. A layer therefore costs 32 + 13 = 45 cycles.

.. list-table::
   :header-rows: 1

   * - Command
     - Passes
     - Cycles of the passes
     - Limit
   * - NTT, INTT, q = 8380417
     - 8 layers
     - 8 x 45 = 360
     - 376
   * - NTT, INTT, q = 3329
     - 7 layers
     - 7 x 45 = 315
     - 376
   * - PMUL
     - 1
     - 64 + 13 = 77
     - 100
   * - BMUL
     - 2
     - (32 + 13) + (128 + 13) = 186
     - 220

The requirement limits a 256-point transform to 1024/B + 120 cycles, 376 at B = 4. The eight layers take 1024/B + 104 = 360, which leaves 16 cycles for command start (acceptance, decode and the first read address) and done (``mc_done`` after the last write). The same 16-cycle allowance holds for the other commands. There is no command queue. A command beat is accepted only when the command can start at once, so the count from acceptance to ``mc_done`` is the command's own run time.

Each pass reads one slot and writes a slot in the other group, so its source is intact for a replay. A transform alternates its writes between ``dst`` and the scratch slot ``aux``, which lie in different groups, so that the last layer writes ``dst``. Layer *i* of an *L*-layer transform writes ``dst`` when *L* - 1 - *i* is even and ``aux`` when it is odd. The first layer reads ``src0``, which therefore lies in the group of ``aux`` for the seven layers of ML-KEM and in the group of ``dst`` for the eight layers of ML-DSA. ``src0`` is never written, and ``aux`` holds no defined value after the command. The first arrangement, in which the passes alternated between ``src0`` and ``dst``, left the result of an 8-layer transform in ``src0`` (DR-14).

Bank map
--------

The eight banks hold the eight polynomial slots. Banks 0 to 3 form group A (slots 0 to 3) and banks 4 to 7 group B (slots 4 to 7). A slot has 128 words of two coefficients, word w holding coefficients 2w and 2w + 1 with an even parity bit each in bits 47:0. Bits 63:48 are written as zero.

For slot s, the group is g = s >> 2 and the skew is j = s & 3. Word w of slot s is stored in bank 4g + (m(w) XOR j), row 32j + (w >> 2), where m(w) is a 2-bit linear function of the seven word bits.

.. list-table::
   :header-rows: 1

   * - Bit of m(w)
     - Value
   * - 0
     - w0 XOR w2 XOR w4 XOR w6
   * - 1
     - w1 XOR w3 XOR w5

The four words of a row (w >> 2 fixed) take all four values of m, so each row of a slot spans its group's four banks, and each slot owns 32 rows of every bank in its group. The skew j places word w of different slots of a group in different banks, which lets a multiply read the same word of two or three slots in one cycle. As examples, word 0 of slot 5 is in bank 5, row 32, and word 13 of slot 2 (m = 2) is in bank 0, row 67.

A transform cycle works on a cube of four words that differ in two word bits E1 and E2. The cube holds four complete butterflies, and m maps E1 and E2 to independent vectors, so the four words lie in four different banks of the source group and are written to four different banks of the destination group.

.. list-table::
   :header-rows: 1

   * - Butterfly bit b
     - Coefficient distance
     - Cube word bits E1, E2
     - m of the two bits
   * - 0 (ML-DSA only)
     - 1
     - 0, 1 (each word holds one butterfly)
     - 1, 2
   * - 1
     - 2
     - 0, 1
     - 1, 2
   * - 2
     - 4
     - 1, 0
     - 2, 1
   * - 3
     - 8
     - 2, 3
     - 1, 2
   * - 4
     - 16
     - 3, 2
     - 2, 1
   * - 5
     - 32
     - 4, 5
     - 1, 2
   * - 6
     - 64
     - 5, 4
     - 2, 1
   * - 7
     - 128
     - 6, 5
     - 1, 2

For b >= 1, E1 = b - 1 is the word bit of the butterfly's distance and E2 = (b - 1) XOR 1, except that E2 = 5 when b - 1 = 6. The 32 cubes of a layer are issued in increasing order of the five remaining word bits. Every transform cycle reads all four source banks and writes all four destination banks.

PMUL takes 64 cycles. Each cycle reads words w and w' of both operands, where w' differs from w in word bit 1 when the skews of ``src0`` and ``src1`` XOR to 1 and in word bit 0 otherwise. The four reads then fall in four different banks. The four butterflies form the four products as FWD with a = 0 and write the two result words to two banks of the other group. A multiply cycle therefore writes two destination banks, not four.

BMUL (MultiplyNTTs of FIPS 203 Algorithm 11, q = 3329) runs two passes on the operands f (``src0``) and g (``src1``) and the scratch slot ``aux``, all in one group.

.. list-table::
   :header-rows: 1

   * - Pass
     - Cycles
     - Reads
     - Butterflies
     - Writes
   * - 1
     - 32
     - a cube of four words of g (word bits 0 and 1), four banks
     - each lane forms h = gamma x g1 for one word
     - h into the same words of ``aux``, four banks of the same group
   * - 2
     - 128
     - word w of f, g and ``aux``, three banks
     - lanes 0 and 2 form f0 g0 and f0 g1, lanes 1 and 3 (PAIR) add f1 h and f1 g0 to them
     - (c0, c1) into word w of ``dst``, one bank

For word w = 2i + k (k = 0 or 1), gamma is zetas[64 + i] when k = 0 and q - zetas[64 + i] when k = 1, read from the ML-KEM zeta table with the negate of ``u_rom``. The second pass gives c0 = f0 g0 + f1 h and c1 = f0 g1 + f1 g0, which is BaseCaseMultiply (FIPS 203 Algorithm 12). It starts after the last write of the first, so BMUL takes 186 cycles plus start and done.

LOAD and UNLOAD move the two words of a beat (2k and 2k + 1, which differ in m bit 0) through two banks a cycle. SAMPLE writes one word a cycle.

The map is proved by a script that walks every cycle of every layer, transform, modulus, multiply and stream for every legal choice of slots. It checks four reads and four writes in distinct banks for a transform cycle, four reads and two distinct writes for a PMUL cycle, that each schedule covers every word once, and that the schedules give the reference results. The RTL asserts that no cycle addresses a bank twice.

Error detection and replay
--------------------------

Each bank word carries an even parity bit per coefficient, generated at cycle 12 and checked at cycle 2 of the read. Each butterfly checks its multiply, reduction and modular adds under mod-15 residues. A check fails on a parity error in a word read by NTT, INTT, PMUL or BMUL, or on a residue error.

A pass is one layer of a transform, the PMUL, or one of the two passes of a BMUL. On a failed check the sequencer stops issuing, drops every item still in flight without writing it, and runs the pass again from its first cycle in the next cycle. The pass reads slots that it never writes, so the second run reads the same input and rewrites every word of the destination, and the dropped items are not missed. A clean second run pulses ``mc_error_recovered`` at its end and the command goes on. The pulse comes from ``u_seq.recovered_line_q``, which is loaded beside ``recovered_q`` unless ``CTRL`` bit 1 ``mask_recovered`` (``u_axi.ctrl_mask_q``) is set. ``recovered_q`` still sets ``EVENTS`` bit 1 and counts ``RECOVERED_COUNT``, so the mask acts on the port alone. In revision 1 the port came from ``recovered_q`` itself and ``CTRL`` had no bit 1. A second failure in the same pass, of either kind and in any unit, ends the command as an uncorrectable error.

UNLOAD checks both words of a beat before offering it. A parity error causes one more read of the two words, and the beat is sent if that read is clean. LOAD and SAMPLE only write, so their words are checked by the next command that reads them.

After an uncorrectable error ``mc_error_fatal`` stays high, and the unit accepts no beat, offers none and starts no command until ``rst_n``. With no command queue, nothing is left waiting to run on wrong data. The error log and the inject register are specified in the interface specification, section Registers. Parity injection acts on the check of the next read of the selected bank and residue injection on the check of the next item of the selected butterfly. Neither changes stored data, so a once injection recovers through the replay and an every-access injection ends as uncorrectable.

Keccak engine and sampler
-------------------------

The Keccak engine holds the 1600-bit state in ``state_q`` and computes one round of Keccak-f[1600] (FIPS 202, Sections 3.2 to 3.4) per cycle, 24 cycles per permutation. It absorbs 16 bytes a beat at the rates of SHAKE128 (168 bytes) and SHAKE256 (136 bytes). Neither rate is a whole number of beats, so an absorb beat that is not the last carries 16 or 8 bytes, and a HASH_ABSORB without ``last`` has a byte count that is a multiple of 8. The last beat applies the SHAKE suffix and pad10*1 (FIPS 202, Sections 5.1 and 6.2), permutes, and puts the engine in its squeeze phase, where each beat returns the next 16 output bytes and a new permutation starts whenever the rate is used up. A reset leaves an empty SHAKE128 message in the absorb phase.

The sampler takes the SHAKE128 squeeze stream 16 bytes a beat and parses it in groups of 3 bytes across beat boundaries. For q = 3329 it forms two 12-bit candidates per group and keeps those below 3329 (SampleNTT, FIPS 203 Algorithm 7). For q = 8380417 it forms one 23-bit candidate per group, with the top bit of the third byte cleared, and keeps it if below 8380417 (RejNTTPoly, FIPS 204 Algorithm 30). It writes at most one word of two coefficients a cycle, in index order, and never stalls, so the Keccak stream waits on the sampler's ready. The unused rest of the stream is dropped, which is why the hash output position is undefined after SAMPLE.

Floorplan
---------

The core is a 1.6:1 rectangle, long side east-west, sized for 53% utilization by standard cells with scan and macros. At the estimates of 6,600 um2 of cells and 2,250 um2 of macros (8 x 8.36 x 33.6 um), the core area is 8,850 / 0.53 = 16,700 um2, and a 1.6:1 rectangle of that area measures 163.5 x 102.2 um, taken as 164 x 102 um. The outline was recomputed from each synthesized netlist until RTL freeze and is fixed since. The frozen netlist has 10,077 um2 of cells with scan and 2,247 um2 of macros, which at 53% gives a core of 192.888 x 120.420 um (1.602:1). With the 1.08 um margin on every side the die measures 195.048 x 122.580 um, 23,909 um2 (1.591:1).

.. list-table::
   :header-rows: 1

   * - Tier
     - Height
     - Contents
   * - North
     - 35 um
     - Keccak ring in the west half. Host stream registers and skid buffers under the north pins, command decode, sequencer, sampler and machine-check registers in the east half.
   * - Middle
     - 34 um
     - the bank row, with the twiddle ROM and crossbar stages beside it at its ends
   * - South
     - about 30 um
     - the four butterflies side by side under the bank row, crossbars along the row's south side, AXI slave, clock gate, reset synchronizers and scan logic along the south pins

The tiers take 99 um and leave about 3 um of the height for the gaps between them. The host streams, ``mc_`` outputs and their registers sit on the north edge, the AXI port, clock, resets, ``axi_clk_en`` and scan on the south edge, ``l2_in`` on the west and ``l2_out`` on the east.

Every signal pin of a macro is on one long edge in M4. The eight macros stand in the bank row as four facing pairs, the left macro of each pair mirrored, so that the pin edges of a pair face a shared channel. The channel holds each bank's 48 operand and 48 result registers in columns ordered by bit, each register level with its pin. Two banks need four columns of 1.35 um scan flops, so a channel is about 8 um wide, a pair about 25 um, and the four pairs about 100 um of the 164 um row.

A placement script finds the 1,600 Keccak state registers and the 8 x 96 operand and result registers by netlist name, places each on its site before global placement, and measures each against its site after detailed placement, where every one must lie within 2 um.

Through bus
~~~~~~~~~~~

``l2_in`` enters on the west edge into rank 1 (``rank1_q``), a column of flops by the west pins, and ``l2_out`` leaves from rank 2 (``rank2_q``) in a column by the east pins. The ranks are not reset, run in every functional state including reset, and are on the scan chains. ``l2_in[i]`` and ``l2_out[i]`` sit at the same height on M4 at two-track spacing, so the 296 pins of each edge span 296 x 0.096 = 28.4 um, within the height of the bank row, and abutted neighbors connect straight.

The 296 wires between the ranks run about 155 um east-west on M6 over the bank row, where the macros block only M1 to M4. The macros are 33.6 um high, which gives 33.6 / 0.064 = 525 M6 tracks. At 75% router capacity the bus needs 296 / 0.75 = 395 free tracks, so supply straps may take at most 130 tracks over the row. An M6 strap of 0.288 um with its spacing blocks 6 tracks, and with adjacent M6 straps 3.2 um or more apart at most 11 fall within the row. They block 66 tracks and leave 459 free. This keeps the bus out of the north tier, whose horizontal tracks the Keccak ring needs.

Keccak ring
~~~~~~~~~~~

The 64 slices of the Keccak state are folded into two rows of 32, z = 0 to 31 west to east in the upper row and z = 32 to 63 east to west in the lower row, so that z and z + 1 are neighbors everywhere, the wrap from 63 to 0 included. The ring measures about 82 x 35 um, a slice about 2.6 um wide and 17.5 um high. Each slice holds the 25 state bits of one z stacked by lane, and the placer puts the round logic around them.

A vertical line through the middle of the ring cuts it between z = 15 and 16 and between z = 47 and 48. A lane rotated by r sends min(r, 64 - r) bits across each cut by the shorter way, so rho sends 2 x (sum over the 25 lane offsets of min(r, 64 - r)) = 2 x 356 = 712 wires across the middle, with the offsets of FIPS 202 Table 2 (Section 3.2.2). Theta's column parities add 5 wires at each cut, 722 in all. The ring's 35 um height offers 729 M4 and 546 M6 tracks at the cut. Less 66 tracks for 11 M6 straps, at 75% capacity that is about 900 usable tracks, of which the round takes 80%. The longest rho wire is about 87 um, and the longest path of a round, through theta, rho, pi and chi, is taken as 180 um in the timing estimate.

Spare cells
~~~~~~~~~~~

Spare cells let a later fix be made in metal and vias alone. They are placed in groups on a grid over the standard-cell area, so that every row site lies within 15 um of a group center, measured in a straight line from the center of the site to the center of the bounding box of the group's cells. The grid has 10 columns at 19.289 um and 6 rows at 20.070 um over the core, so a site is at most 13.9 um from the nearest grid point. A grid point that falls on a macro, its halo or a fixed cell moves to the nearest free row site, and where that leaves a row site more than 15 um from every group center, a group is added at that site. On this floorplan four grid points fall on banks 0, 1, 6 and 7 and move 3 to 8.4 um into the channels beside them, two fall on scripted Keccak registers and move about 1 um, and no group is added, so there are 60 groups (run r10).

Every group holds the same 25 cells:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use in a fix
   * - INVx1
     - 3
     - inverted enables and selects, the select of the mux, an OR from a NOR
   * - INVx4
     - 1
     - a long net or a high fanout
   * - BUFx2
     - 1
     - hold delay, splitting a load
   * - BUFx4
     - 1
     - a long net or a high fanout
   * - NAND2x1, NOR2x1
     - 3 each
     - enable and decode terms
   * - NAND3x1, NOR3x1
     - 2 each
     - wider decode terms, a three-input OR or AND with an inverter
   * - AOI22x1, OAI22x1
     - 2 each
     - and-or terms of a register's next state
   * - XOR2x1
     - 1
     - parity, residue and Keccak terms
   * - AO22x1
     - 1
     - a two-input mux with an INVx1 of the group on its select, since the kit has no mux cell
   * - TIEHIx1, TIELOx1
     - 1 each
     - the group's tie-offs
   * - SDFHx1
     - 1
     - a missing register or state bit, clocked by ``clk``

The mix follows the revision 2 change, the one fix made so far on this design. It added 27 cells: 16 OR, AND and OA terms (seven OR3, one OR5, one AND4, one AND2, two OA222, two OA211, one OA21 and one OA22), two OAI22, two NAND2, one NOR2, three inverters, one buffer and two scan flops. 21 of them sit in the read-data cone of the AXI slave, where two groups lie within 15 um, so the three-input gates and the two-input NAND and NOR carry most of the mix, and the inverters turn them into OR and AND terms. All cells are LVT, the base library, at sizes the placement may use (the kit's xp sizes are barred).

The 60 groups hold 1,500 cells, 1.7% of the placed cells with the spares counted among them (against 85,890 placed cells in release 1.0), about 170 um2 and about 0.1 mW, mostly the clock pins of the 60 flops.

``scripts/place_spares.py`` creates the groups after global placement and scan stitching, and before detailed placement. Cells are named ``spare_G_CELL_K`` (group G, the K-th cell of that type in the group) and the tie nets ``spare_G_high`` and ``spare_G_low``. Each group is laid out from its center outward on free sites of the row nearest the center and the rows above and below it, avoiding the taps and the scripted registers, and is placed FIRM, so detailed placement moves the other cells around it. Every input of a gate, inverter or buffer is tied low through the group's TIELOx1, but the NAND and AOI inputs, which are tied high through its TIEHIx1, so that every spare output is at a fixed level. The flop's D, SI and SE pins are tied low and its CLK pin is on ``clk``, the one input that is not tied. Every output is left unconnected. The supply pins are connected before the cells are marked dont_touch, since a dont_touch cell is skipped by the supply connection.

The gates, tie cells and tie nets are marked dont_touch, so repair, buffering, resizing and VT swaps leave them alone. The flops are left free, because the tree builder stops on a dont_touch sink. They have no timing path, since their inputs are constants and their outputs are unloaded, so no repair step has a reason to change them. The flops are not stitched into the scan chains, because a stitched flop's output would drive the next scan input and no spare output may be loaded. A fix that uses a spare flop must stitch it in, in metal as well: SI from a link of a chain and SE on ``scan_en``, and the scan shift simulation is then run again. Full scan of the functional flops is unchanged, and the scan shift simulation leaves the ``spare_`` flops out of its count of flops on chains. A fix that uses a spare clears dont_touch on the cells and the tie net that it rewires.

``scripts/check_spares.py`` reads the final database and fails unless every group holds the mix above, every spare input but CLK is on a tie net of its own group, every CLK is on the ``clk`` tree, every spare output is unconnected, every row site lies within 15 um of a group center and the spares are 1.5 to 2% of the placed cells, spares included.

Power grid
----------

The grid is built by ``flow/pdn.tcl``.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch per net
     - Use
   * - M1, M2
     - horizontal
     - 0.018 um
     - 0.54 um (row pairs)
     - followpin rails
   * - M5
     - vertical
     - 0.12 um
     - 5.4 um, 1.08 um over the banks
     - straps, also over the macros' M4 supply stripes
   * - M6
     - horizontal
     - 0.288 um
     - 6.48 um (VDD and VSS 3.24 um apart)
     - straps between M5 and M7
   * - M7
     - vertical
     - 0.544 um
     - 10.8 um
     - straps, the block's supply pins
   * - M8, M9
     -
     -
     -
     - the chip's grid

The chip's grid crosses the block on M8 and M9 and feeds the M7 straps through via stacks where its M8 straps cross them. The IR drop is measured from those crossings, which are named as point sources on M7 at the chip grid's pitch, stated in the integration notes. The drop of the chip grid above the M7 pins is the chip's budget.

The current follows from a power density near 4 W/mm2 over the 0.0230 mm2 core of run p1, about 92 mW, plus 1.5 mW for each of the eight banks, about 104 mW in all, which draws about 165 mA per rail at 0.63 V, an average of 6.4 uA/um2 and 8.5 uA/um2 over a macro. The limit is 3% per rail. With the kit's per-length resistances of minimum-width wires, the estimated drop per rail is 0.2 mV on the M1 and M2 rails between M5 straps, 0.7 to 0.9 mV along M5, 0.8 mV along M6 and 2.5 mV along M7 if the chip's M8 straps of each net cross the block every 20 um, about 4.4 mV (0.7%) in all. With M8 only at the block's edges the M7 term alone would reach 91 mV, so the chip's M8 straps must cross the block at 25 um or closer. These figures are estimates. The sign-off IR check of run p5, on the workload's power with the banks' typical-only model, read 3.11% on VDD at a bank's supply pin and less on VSS, also an estimate. That model draws 8.1 mW a bank on the workload (64.7 mW for the eight), not the 1.5 mW assumed above, and one M5 strap of each net over a bank carried it all from the bank's 44 M4 stripes to M6.

Each bank therefore has M5 straps of its own every 1.08 um, joined to its M4 stripes below and to the M6 straps above. On the placed database of the same netlist, with run p5's instance powers, OpenROAD's grid analysis put the worst drop at 21.4 mV (3.06%) on VDD with the old grid and 14.8 mV (2.12%) with the bank straps, and 2.74% and 1.80% on VSS (estimates). The straps block 56 of a bank's 174 M5 tracks, 23% of the M5 tracks across the bank row. The sign-off IR check of run r2, routed with these straps, read 2.17% on VDD (15.2 mV at banks[5]) and 1.84% on VSS, estimates on the same model.

The M6 straps over the bank row lie 3.24 um apart at least, so the through bus keeps the tracks it needs (see Floorplan). M6 and M7 straps are joined with a cut pitch of 0.34 x 0.08 um, which keeps the vias clear of the V6 spacing rule.

Clock tree
----------

The clock enters on the south edge. The tree is built with the M5 wire setting and LVT buffers, and the banks' clock pins are on the register tree, not on a separate tree. The tree is built without them, and then each bank's ``rclk`` and ``wclk`` get a BUFx8 of their own beside the macro, fed from the net that drives the nearest register leaf of that bank, so that a leaf does not carry 50 fF of macro pins and the bank keeps the leaf's arrival. Clock slew at every clock pin is at most 60 ps at TT, and the tree is built against that limit at SS. Port registers lie within 30 ps of their clock's mean arrival. The clock gate of ``axi_clk`` sits by the AXI slave at the root of its subtree, with ``axi_clk_en_q`` beside it. The ``axi_clk`` registers are clocked earlier than the ``clk`` registers, by the difference of mean arrivals given in the Cozad-NTT integration notes, Clocks, and paths between the two clocks are timed as synchronous with that skew.

The banks' model is typical-only, so their 50 ps hold time applies at every corner and would cost hold buffers on their 8 x 144 = 1,152 input pins. The banks are therefore clocked early from the register tree by about their hold time, which the short paths from the result and address registers beside them can afford in setup.

Timing budget
-------------

At 833.3 ps, 25 ps of setup uncertainty leaves 808 ps, and the 5% derates about 770 ps between flops. Clock-to-output and setup leave about 650 ps for logic and wire. LVT is the base library for flops and clock buffers. SLVT is limited to 35% of the cells and used only on critical paths.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Note
   * - register to register on ``clk``
     - about 650 ps of logic and wire
     - the butterfly stages are sized to it
   * - Keccak round
     - about 700 ps estimated at SS in LVT
     - the tightest loop, first in SLVT and placement priority
   * - host input to register
     - 833.3 - 375 - 25 = 433 ps
     - registers by the north pins
   * - register to host output
     - 833.3 - 375 - 25 = 433 ps
     - registers by the north pins
   * - ``l2_in`` to rank 1
     - 833.3 - 400 - 25 = 408 ps
     - rank 1 by the west pins
   * - rank 2 to ``l2_out``
     - 833.3 - 420 - 25 = 388 ps
     - rank 2 by the east pins
   * - rank 1 to rank 2
     - one cycle over about 155 um of M6
     - repeaters on every wire
   * - register to ``mc_`` output
     - 833.3 - 300 - 25 = 508 ps
     -
   * - ``axi_clk_en`` to ``axi_clk_en_q``
     - 833.3 - 375 - 25 = 433 ps
     - port flop by the south pin
   * - AXI input to register, register to AXI output
     - 1,666.7 - 667 - 25 = 975 ps
     - timed on ``axi_clk``
   * - bank read to operand register
     - 833.3 - 240 - 25 = 568 ps, less setup
     - registers level with the pins

Port budgets count from the mean clock arrival at the port registers and lose a further 5% to the derates. Every input but the resets and scan ends at a flop within a few gates, and every output comes from a flop, with only buffers between or the one reset gate of a handshake output. The ready inputs (``host_out_ready``, ``s_axi_bready``, ``s_axi_rready``) drive the enable of their output register directly, because a registered ready would repeat a transfer.

Estimates and repair margins
----------------------------

Placement, clock-tree and global-route repair time the design on estimated wires. The wire resistance and capacitance per layer (``flow/layer_rc.tcl``) are fitted to the extraction of a routed run of this block (run c1). The extraction rules give 3 to 15% more capacitance per um than the platform's values on every signal layer and less resistance on M2 to M4, and the vias that the detailed router adds for pin access make up about half of a net's resistance.

No per-um value predicts the detours and vias of a single long net, so repair keeps margins that come from the same comparison. Extraction read the slew of long and high-fanout nets up to 1.83 times their global-route estimate, so global-route repair aims at 320 / 1.83 = 175 ps against the 320 ps limit, a slew margin of 45%. Setup repair keeps 10 ps and hold repair 8 ps. The gap on setup differs from path to path, so the last picoseconds are repaired on the extraction itself: the ECO stage swaps cells between LVT and SLVT on the routed database, which changes no wire (run e1). A hold miss that the swaps leave is mended by the RVT twins of the buffers and inverters on its path, which keep their wires too. Slew that no swap mends, and a clock pin of a register or macro over sign-off's 60 ps bar at TT, which the flow checks in a typical-corner session of its own, get a buffer each; ``eco/eco_layout.sh`` places the buffers with every other cell locked and routes only the nets whose pins changed, holding every other wire (run e3). Registers on scripted sites keep the width that synthesis gave them, and every other flop and clock gate may be sized.

The placed count differs from the synthesized count by the cells that the flow removes and adds. Global placement removes every buffer of synthesis before it inserts port buffers and repairs, and the hold margin, the slew margin and the clock tree add the rest. The steps below account for run r7, from its synthesized netlist to its final database, counted by ``make placed-cells``. Each step's cells are told apart by the instance names that OpenROAD and the flow scripts give them.

.. list-table::
   :header-rows: 1

   * - Step
     - Cells
     - Instance names
   * - synthesized netlist (commit 3ccf305, as in run r7)
     - 73,190
     -
   * - synthesis buffers removed ahead of global placement
     - -6,353
     -
   * - tie cells, one for each load, in place of the two of synthesis
     - +657
     - named after their load
   * - port buffers
     - +966
     - ``input``, ``output``, ``scan_in_``, ``scan_out_``, ``test_mode_buffer``
   * - repair kept by timing-driven global placement
     - +6,475
     - ``place``
   * - slew, capacitance and wire-length repair
     - +2,667
     - ``wire``, ``load_slew``, ``max_length``
   * - setup repair
     - +223
     - ``rebuffer``, ``split``, ``clone``
   * - hold repair
     - +6,962
     - ``hold``
   * - clock tree, 641 buffers and 462 dummy loads
     - +1,103
     - ``clkbuf_``, ``delaybuf_``, ``bank_clock_``, ``skew_``, ``clkload``
   * - placed, run r7's final database
     - 85,890
     -

Scan flops replace 8,404 flops one for one and the seven synchronizer flops stay plain, so scan adds no cells. No clock gate is added to the 21 of synthesis. The count leaves out the 3,433 tap and end-cap cells, the 319,458 fill cells and the eight macros. Of the hold buffers, 3,147 lie on the paths into the bank macros and bank registers, 1,770 on the ``l2_in`` paths into rank 1, 639 in front of the registers of other units, 1,374 on the scan shift paths and 32 on paths to several units or none. The last two groups serve no single unit, and neither do the repair cells, the clock tree, the 34 scan and test port buffers and the 18 tie cells without a load, 11,926 cells in all.

Main risks
----------

1. The 23-bit multiply and reduction share their pipeline with the residue checker, in 3 and 4 stages. If the first placement shows short slack, the stages are retimed in the RTL.
2. The Keccak round at about 700 ps is over the 650 ps budget in LVT, in a loop of one cycle. The folded ring keeps rho within 87 um, SLVT is spent there first, and the round's slack is read at every placement.
3. The through bus and the Keccak ring compete for horizontal tracks. The bus stays over the bank row on M6, which depends on the M6 strap spacing of 3.2 um or more, and the congestion over the row is read at the first placement.
4. Hold at the banks. The early bank clock must cover 50 ps without breaking setup into the macros, and any shortfall costs buffers on up to 1,152 pins.
5. The IR drop near 4 W/mm2, higher over the Keccak ring. The grid leaves about half of the 21 mV unused, and the first IR run on the workload's power decides whether M5 is tightened over the ring.
6. The cell count. Run r7 places 85,890 cells, 68% over the requirement's estimate of about 51,000, mainly in the Keccak engine, the butterflies and the hold buffers of the bank macros and the through bus. B stays 4 for the cycle counts of the interface specification.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - Release
     - Interface revision
     - Build
   * - 1.0
     - 1
     - The flow, from the frozen RTL
   * - 1.1
     - 2
     - An ECO on the layout of release 1.0 (Cozad-NTT ECO flow)
   * - 2.0
     - 2
     - The flow, from RTL that holds revision 2
   * - 2.1
     - 3
     - An ECO on the layout of release 2.0 (Cozad-NTT ECO flow), from the patches in ``eco/``

The RTL of release 2.0 was changed after freeze for the revision 2 request and for nothing else. It differs from the RTL of release 1.0 only by ``CTRL`` bit 1 ``mask_recovered``, the register ``u_seq.recovered_line_q`` that drives ``mc_error_recovered`` (see Error detection and replay) and the ``ID`` value 0x435A4E02, so every other function of the unit is unchanged.

Release 2.1 changes only ``u_axi`` (``axi_regs``). The new register ``u_axi.err_overrun_q`` holds ``ERR_LOG`` bit 29. It is set when ``error_valid`` from the sequencer finds ``err_valid_q`` set and the error is neither taken by a clearing write in the same cycle nor the repeat that sets ``err_fatal_q``, that is, a fatal error of the pass held in ``err_pass_q`` while ``err_current_q`` marks the entry as the running command's. A strobed write of ``ERR_LOG`` and ``rst_core`` clear it, and the clear wins over the set. The ``ID`` value becomes 0x435A4E03. A write without strobes already left every register unchanged in releases 1.0 to 2.0, since ``err_log_clear`` needs a strobe bit, so the no-strobe rule of revision 3 needs no change of the RTL.
