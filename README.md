# Cozad-NTT

Cozad-NTT is the lattice-polynomial and hash unit of a mainframe post-quantum coprocessor. One instance sits beside each core. It runs the forward and inverse NTT, pointwise and ML-KEM base-case multiplies for q = 3329 and q = 8380417 on four butterflies over eight coefficient banks, a Keccak-f[1600] engine at one round per cycle for SHAKE128 and SHAKE256, and the rejection samplers of FIPS 203 and FIPS 204. Commands and data arrive on a 128-bit stream from the core, software reaches status and error injection over AXI4-Lite, and the L2 neighbor's 296-bit store bus passes through the block in two cycles. The block is hardened flat on ASAP7 for 1.2 GHz at the slow corner (SS, 0.63 V, 100 C).

![routed layout](runs/figures/routed.png)

**State: signed off.** `make signoff` on a clean clone gave SIGNOFF PASS in both modes at SS, TT and FF in release run r7, built from an empty build folder, and the project's own checks passed. Run r7 is a clean clone of 6fe612f, fast-forwarded during detailed routing to ae6a106, whose changes touch only the hand-off views, their check and the documents. At 8 threads the flow repeats exactly, and r7's routed and final databases are bit-identical to those of run r6. The outline is a core of 192.888 x 120.420 um in a die of 195.048 x 122.580 um (23,909 um2). The picture is flow/final.tcl's image of run r7's routed layout, scaled down, and the figures below come from run r7 unless a row names another run.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| `clk` setup at SS, 5% derates, 25 ps uncertainty, extracted | no negative slack | +1.7 ps (`host_in_data[127]` to `u_host.ready_q`) | run r7, signoff slack |
| Hold at FF, extracted | no negative slack | +2.2 ps | run r7, signoff slack |
| Scan shift at 100 MHz | no negative slack | setup +5.73 ns at SS, hold as above | run r7, signoff slack |
| 256-point NTT or INTT, command accepted to done | at most 376 cycles | 364 (q = 8380417), 319 (q = 3329) | run r7, bench_max_ntt_cycles |
| Butterfly latency, bank read address to bank write | at most 14 cycles | 13 cycles, over 1,728 butterflies | CI run of ae6a106, `make unit-engine` |
| Keccak-f[1600] permutation, one round per cycle | 24 cycles | 24 cycles, over 2,594 permutations | CI run of ae6a106, `make unit-keccak` |
| Bench on RTL, synthesized and final netlists | every run passes | 12 of 12 test runs on the RTL; 24 of 24 gate-level items | run r7, signoff bench and gatesim |
| Testbench coverage | 90% of lines and branches | 100% lines, 99.7% branches | run r7, signoff coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | 96.7%, 100% | run r7, signoff mutants |
| Registers against the RTL | every register proved | 8,585 of 8,586 proved, and no difference in 64 random runs of 20,000 cycles | run r7, signoff rtl |
| Final netlist against the synthesized netlist | proved | every output and all 8,411 registers | run r7, signoff equiv |
| Clock-pin slew at TT | at most 60 ps | 43.2 ps | run r7, signoff clocks |
| Port registers from their clock's mean arrival | within 30 ps (sign-off's limit 41.7 ps) | 25.7 ps at FF | run r7, signoff clocks |
| Signal slew | Liberty's 320 ps | 318.9 ps at SS, no pin over | run r7, signoff electrical |
| Static IR drop, chip M8 every 20 um | at most 3% per rail | VDD 2.18%, VSS 1.84% (estimate) | run r7, signoff ir |
| Power on the workload at TT | | 107.0 mW (estimate) | run r7, signoff power |
| DRC, LVS, routing | no marker beyond a stock block's | 0 rule violations, 0 opens and shorts, 0 wires missing from the GDS | run r7, signoff routing, drc and lvs |
| Scan chains through every scan flop | 16 chains, all flops | 8,404 flops, 525 or 526 a chain, all shift | run r7, `scripts/scan_shift_sim.py` |
| Scripted registers from their sites | at most 2 um | all 2,960 on their sites (0.00 um) | run r7, `scripts/check_register_sites.py` |
| SLVT share | at most 35% of cells | 2.8% | run r7, `scripts/check_layout_targets.py` |
| Outline | 1.6:1 at 53% starting utilization | core 1.602:1, 60.3% as routed | run r7, `scripts/check_layout_targets.py` |
| Cells as placed (B = 4) | about 51,000 (estimate) | 85,890 after routing, 73,190 synthesized | run r7, signoff figures |

Setup and hold pass with less than 3 ps to spare, on the host input path through the lane range check and on a scan path. The runs table is [runs/runs.rst](runs/runs.rst), run r7's record is [runs/r7-release-6fe612f.rst](runs/r7-release-6fe612f.rst), and `runs/signoff.csv` holds run r7's sign-off figures.

## Open items

- Release 1.0's timing models fail their check against the netlist (`make handoff-check`) at SS and TT on three `l2_in` pins, which read 5.9 to 7.2 ps (SS) and 5.1 to 5.7 ps (TT) high on hold against a tolerance of 5 ps. The views now take each input's setup and hold constraints as tables against the transition at the pin, timed behind three buffers, and built on run r7's final database they pass at SS, TT and FF, every port but the AXI inputs within 0.9 ps of the netlist (run v1). No release carries them yet.
- Setup and hold pass by 1.7 and 2.2 ps. The range-check cone into `u_host.head_bad_q` and `u_host.tail_bad_q` has no skew buffer of its own, and it was the worst endpoint after global route's first repair round (-20.7 ps, runs r6 and r7).
- The ECO stage swaps VT only. Buffering and rerouting on the extraction (`ECO_REROUTE = 1`) has not completed a run, and `signoff/pending` lists it.
- There are no placement fences. A fence for each butterfly tripled the wire length and worsened setup (run p6a), and the scan chains have no lockup latches.
- The figures that involve the banks (their setup, hold, power and the IR drop) rest on the typical-only model of the macro and are estimates.
- One mutant survives the bench, in the fatal-state done path, which no input reaches. `doc/verification.rst` lists it with its reason.
- The placed cell count (85,890 after routing) is well above the estimate of 51,000. Two butterflies would come nearer, but the 376-cycle transform limit needs four (run p1).

## Release 1.0

Release 1.0 is commit 3ccf305, built from scratch as run r7. Its flow is that of ae6a106, and 3ccf305 adds run r7's record and figures to the documents. `make handoff` was run again on r7's build at 3ccf305 to take in the integration notes and run records, which rebuilt no view. It holds the RTL of eac341c, signed off at 1.2 GHz at SS with SIGNOFF PASS in both modes at SS, TT and FF, and `signoff run signoff/cozad_ntt.toml --release` on the same build gave SIGNOFF PASS, 30 checks passed, the record of the figures among them. `make handoff-check` passes the abstract and fails the timing views on three `l2_in` pins at SS and TT (see Open items). `make signoff` writes the hand-off package to `build/handoff`: the GDS, the abstract LEF with every signal pin reachable and the M7 straps as supply pins, late and early Liberty views at SS, TT and FF, the final netlist with scan, the SPEF, the SDC of both modes, `place_registers.py` for placing the scripted registers on a new netlist, the integration notes, the run records and a manifest of SHA-256 checksums. Nothing of it is committed, and it is rebuilt from committed files alone.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `cozad_ntt` |
| `tb/` | top-level testbench `cozad_ntt_tb.sv`, macro model, unit benches, four-state check bench |
| `model/` | Python reference model, bit-exact for every command |
| `tests/` | model tests, test vectors (`tests/cases`, generated by `tests/gen_cases.py`) |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Tcl flow by stage, driven by `flow/flow.mk` |
| `scripts/` | placement, floorplan and sign-off helper scripts, bank-map proof, ROM generator |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification (`spec.rst`), interface (`interface.rst`), verification plan, integration notes, design review |
| `runs/` | run records and figures |

## Tools

The project needs the installed tools of the ASAP7 flow: Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest, and ORFS's ASAP7 platform under `$FLOW_HOME`. Sign-off is the installed command `signoff`; only its verdict SIGNOFF PASS counts as signed off.

## Test command

    bash .ci/run

It installs pytest and runs `make ci` on 8 threads: the model tests and the bank-map proof, the vector check, the unit benches (the butterfly and Keccak latencies among them), the four-state check and its self-test, `signoff run signoff/cozad_ntt.toml --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks of supplies, endpoints, constraints, floorplan, scan chains, layout targets and register sites, and `signoff run --early` on the globally placed database. In CI, global placement holds scan flops and clock gates at their synthesized size, which saves most of the stage's time, so `make signoff` places the design again. A clean clone of commit 7d2b4c0 passed it in 8 min 15 s with an empty HOME, and one of ae6a106 in 11 min 25 s beside run r7's detailed routing.

## Sign-off and hand-off

`make signoff` builds the flow to GDS (`flow-gds`), runs `signoff run signoff/cozad_ntt.toml` in full, and then the project's own checks: the scripted register sites on the final database, the four-state simulation, the scan shift simulation through all 16 chains, the SLVT, outline and utilization check, the self-test of each, and `make handoff`. Between detailed routing and fill, the ECO stage (`flow/eco.tcl`) extracts the routed database in a session of its own and swaps LVT cells to SLVT on every path within 3 ps of failing, clock-tree cells excepted, which changes no wire. It takes a swap back if a path through it falls under the hold margin, and stops if any routed net changed. `make handoff` collects the GDS, abstract LEF, late and early Liberty views at SS, TT and FF (`write_timing_model`'s arcs retimed with the block's derates by `flow/views.tcl` and `scripts/write_timing_views.py`), netlist, SPEF, SDC of both modes, the register placement script, the integration notes and the run records in `build/handoff`, with a manifest of checksums. `make handoff-check` reads the abstract's pins and times each corner's views against the netlist. `doc/integration.rst` describes the package. Add `SIGNOFF_ARGS=--record` to renew `runs/signoff.csv` after a change that moves the main figures. `make layer-rc RC_RUN=NAME` fits `flow/layer_rc.tcl` to a routed run's extraction.
