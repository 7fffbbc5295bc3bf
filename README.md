# Cozad-NTT

Cozad-NTT is the lattice-polynomial and hash unit of a mainframe post-quantum coprocessor. One instance sits beside each core. It runs the forward and inverse NTT, pointwise and ML-KEM base-case multiplies for q = 3329 and q = 8380417 on four butterflies over eight coefficient banks, a Keccak-f[1600] engine at one round per cycle for SHAKE128 and SHAKE256, and the rejection samplers of FIPS 203 and FIPS 204. Commands and data arrive on a 128-bit stream from the core, software reaches status and error injection over AXI4-Lite, and the L2 neighbor's 296-bit store bus passes through the block in two cycles. The block is hardened flat on ASAP7 for 1.2 GHz at the slow corner (SS, 0.63 V, 100 C).

![routed layout](runs/figures/routed.png)

**State: not signed off.** The outline is fixed at a core of 192.888 x 120.420 um, a die of 195.048 x 122.580 um (23,909 um2). The last `make signoff` that reached its end is run r3 (clean clone of 98c6554, RTL 4e3e2e3), whose verdict was SIGNOFF FAIL. Its routing, DRC and LVS faults came from the ECO stage, which wrote the database after extracting it, and are fixed (run d1). Runs r4 and r5 stopped in detailed routing. Run r6, a clean build of cf86933, is the release candidate and had not finished when this was written. The picture and the figures below come from run r3 unless a row names another run.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| `clk` setup at SS, 5% derates, 25 ps uncertainty, extracted | no negative slack | -1.7 ps on one endpoint | run r3, signoff slack |
| Hold at FF, extracted | no negative slack | +3.5 ps | run r3, signoff slack |
| Scan shift at 100 MHz | no negative slack | setup +5.72 ns at SS, hold as above | run r2, signoff slack |
| 256-point NTT or INTT, command accepted to done | at most 376 cycles | 364 (q = 8380417), 319 (q = 3329) | run r2, bench_max_ntt_cycles |
| Butterfly latency, bank read address to bank write | at most 14 cycles | 13 cycles, over 1,728 butterflies | CI run of 44d90d7, `make unit-engine` |
| Keccak-f[1600] permutation, one round per cycle | 24 cycles | 24 cycles, over 2,594 permutations | CI run of 44d90d7, `make unit-keccak` |
| Bench on RTL, synthesized and final netlists | every run passes | 15 of 15 runs; gate-level 24 of 24 | run r3, signoff bench and gatesim |
| Testbench coverage | 90% of lines and branches | 100% lines, 99.7% branches | CI run of 9af1636 |
| Mutants caught | 85% of 30, 70% of 20 in control | 96.7%, 100% | CI run of 9af1636 |
| Registers against the RTL | every register proved | 8,582 of 8,583 proved, one on 20,000 random cycles | run r2, signoff rtl |
| Clock-pin slew at TT | at most 60 ps | 75.5 ps, 4 pins over | run r3, signoff clocks |
| Port registers from their clock's mean arrival | within 30 ps | 17.9 ps | run r2, signoff clocks |
| Signal slew | Liberty's 320 ps | 1 pin over at SS, 345.8 ps | run r3, signoff electrical |
| Static IR drop, chip M8 every 20 um | at most 3% per rail | VDD 2.17%, VSS 1.84% (estimate) | run r2, signoff ir |
| Power on the workload at TT | | 107.0 mW (estimate) | run r3, signoff power |
| DRC, LVS, routing | no marker beyond a stock block's | router 0 at its end; sign-off routing check 9,929 corner-spacing and 16 end-of-line faults, DRC 22,151 markers in 52 of 260 windows, 3 wires missing from the GDS; run r2 passed all three | run r3, signoff routing, drc and lvs |
| Equivalence, final against synthesized netlist | proved | pass | run r2, signoff equiv |
| Scan chains through every scan flop | 16 chains, all flops | 8,404 flops, 525 or 526 a chain, all shift | run r3, `scripts/scan_shift_sim.py` |
| Scripted registers from their sites | at most 2 um | all 2,960 on their sites (0.00 um) | run r3, `scripts/check_register_sites.py` |
| SLVT share | at most 35% of cells | 2.2% | run r3, `scripts/check_layout_targets.py` |
| Outline | 1.6:1 at 53% starting utilization | core 1.602:1, 60.1% as routed | run r3, `scripts/check_layout_targets.py` |
| Cells as placed (B = 4) | about 51,000 (estimate) | 85,288 after routing, 73,126 synthesized | run r3 |

The runs table is [runs/runs.rst](runs/runs.rst), and `runs/signoff.csv` holds the sign-off figures of run r2.

## Open items

- Setup at SS on the host input paths through the lane range check into `u_host.ready_q` and `u_host.head_bad_q`: -1.7 ps in run r3, -14.0 ps at global route in run r4 and -48.7 ps in run r5. Run r5 showed that each stage after the tree picked the port budgets' reference register before its parasitics were in, 7 ps late against sign-off's pick. Commit cf86933 picks it again once they are in and delays `u_host.ready_q`'s clock by a BUFx2 (+22 ps). Not yet through a full run.
- One pin over the slew limit in run r3, `u_keccak.out_q[121]/D` at 345.8 ps. Nets are now split at 150 um (e3e398b). Not yet through a full run.
- Clock-pin slew of 75.5 ps at TT on four bank register pins in run r3, against 60 ps. The tree step that moves sinks cut off by a macro row (run k1) has not yet been through a full run.
- The ECO stage swaps VT only. Buffering and rerouting on the extraction (`ECO_REROUTE = 1`) has not completed a run.
- The Liberty models fail their check against the netlist (`make handoff-check`): they leave out the 5% derates and carry one clock-to-output table, so they read up to 37 ps high on input setup and up to 132 ps high on output hold at SS (run r3).
- There are no placement fences. A fence for each butterfly tripled the wire length and worsened setup (run p6a), and the scan chains have no lockup latches.
- The figures that involve the banks (their setup, hold, power and the IR drop) rest on the typical-only model of the macro and are estimates.
- One mutant survives the bench, in the fatal-state done path, which no input reaches. `doc/verification.rst` lists it with its reason.
- The placed cell count (85,288 after routing in run r3) is well above the estimate of 51,000. Two butterflies would come nearer, but the 376-cycle transform limit needs four (run p1).

## Release 1.0

Release 1.0 is to be built by one `make signoff` on a clean clone of its commit. It has not been built yet.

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

It installs pytest and runs `make ci` on 8 threads: the model tests and the bank-map proof, the vector check, the unit benches (the butterfly and Keccak latencies among them), the four-state check and its self-test, `signoff run signoff/cozad_ntt.toml --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks of supplies, endpoints, constraints, floorplan, scan chains, layout targets and register sites, and `signoff run --early` on the globally placed database. In CI, global placement holds scan flops and clock gates at their synthesized size, which saves most of the stage's time, so `make signoff` places the design again. A clean clone of commit 44d90d7 passed it in 10 min 44 s with an empty HOME, beside two flow runs.

## Sign-off and hand-off

`make signoff` builds the flow to GDS (`flow-gds`), runs `signoff run signoff/cozad_ntt.toml` in full, and then the project's own checks: the scripted register sites on the final database, the four-state simulation, the scan shift simulation through all 16 chains, the SLVT, outline and utilization check, the self-test of each, and `make handoff`. Between detailed routing and fill, the ECO stage (`flow/eco.tcl`) extracts the routed database in a session of its own and swaps LVT cells to SLVT on every path within 3 ps of failing, which changes no wire, and stops if any routed net changed. `make handoff` collects the GDS, abstract LEF, Liberty models at SS, TT and FF, netlist, SPEF, SDC of both modes, the register placement script, the integration notes and the run records in `build/handoff`, with a manifest of checksums. `make handoff-check` reads the abstract's pins and times each model against the netlist. `doc/integration.rst` describes the package. Add `SIGNOFF_ARGS=--record` to renew `runs/signoff.csv` after a change that moves the main figures. `make layer-rc RC_RUN=NAME` fits `flow/layer_rc.tcl` to a routed run's extraction.
