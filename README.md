# Cozad-NTT

Cozad-NTT is the lattice-polynomial and hash unit of a mainframe post-quantum coprocessor. One instance sits beside each core. It runs the forward and inverse NTT, pointwise and ML-KEM base-case multiplies for q = 3329 and q = 8380417 on four butterflies over eight coefficient banks, a Keccak-f[1600] engine at one round per cycle for SHAKE128 and SHAKE256, and the rejection samplers of FIPS 203 and FIPS 204. Commands and data arrive on a 128-bit stream from the core, software reaches status and error injection over AXI4-Lite, and the L2 neighbor's 296-bit store bus passes through the block in two cycles. The block is hardened flat on ASAP7 for 1.2 GHz at the slow corner (SS, 0.63 V, 100 C).

![routed layout](runs/figures/routed.png)

**State: releases 1.0 and 1.1 signed off.** Release 1.1 is the signed-off layout of release 1.0 with the interface revision 2 change made as an ECO on it (`CTRL` bit 1 `mask_recovered`, which keeps recovered errors off `mc_error_recovered`, and `ID` 0x435A4E02). Run r9 built both from an empty build folder on a clean clone of commit 924c482 with one `make signoff`: release 1.0 gave SIGNOFF PASS with databases bit-identical to runs r7 and r8, the ECO gave SIGNOFF PASS with 30 checks passed, both in both modes at SS, TT and FF, the project's checks passed on both, and the 1.1 package passed `make handoff-check` at SS, TT and FF. `signoff run signoff/cozad_ntt_eco.toml --release` on r9's build then gave SIGNOFF PASS with 31 checks passed. Later commits change the revision 2 unit benches, the exit status of `make unit` and the corner script's parsing, which builds the same layout (run r9's record). The outline is a core of 192.888 x 120.420 um in a die of 195.048 x 122.580 um (23,909 um2). The picture is flow/final.tcl's image of the ECO's routed layout in run r9, scaled down, and the figures below come from the ECO's sign-off in run r9 unless a row names another run.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| `clk` setup at SS, 5% derates, 25 ps uncertainty, extracted | no negative slack | +1.6 ps (`host_in_data[127]` to `u_host.ready_q`); 1.0: +1.7 ps | run r9, ECO signoff slack |
| Hold at FF, extracted | no negative slack | +2.2 ps; 1.0: +2.2 ps | run r9, ECO signoff slack |
| Setup and hold at SS, TT and FF, both modes | no negative slack | setup +126.9 ps (TT), +194.3 ps (FF); hold +15.6 ps (SS), +8.5 ps (TT); shift setup 5.73 ns at SS | run r9, ECO signoff slack |
| 256-point NTT or INTT, command accepted to done | at most 376 cycles | 364 (q = 8380417), 319 (q = 3329) | run r9, bench_max_ntt_cycles |
| Butterfly latency, bank read address to bank write | at most 14 cycles | 13 cycles, over 1,728 butterflies | CI run of ae6a106, `make unit-engine` |
| Keccak-f[1600] permutation, one round per cycle | 24 cycles | 24 cycles, over 2,594 permutations | CI run of ae6a106, `make unit-keccak` |
| Bench on the patched RTL, synthesized and final netlists | every run passes | 12 of 12 test runs on the RTL, the mask run among them; 24 of 24 gate-level items | run r9, ECO signoff bench and gatesim |
| Testbench coverage on the patched RTL | 90% of lines and branches | 100% lines, 99.7% branches | run r9, ECO signoff coverage |
| Mutants caught on the patched RTL | 85% of 30, 70% of 20 in control | 96.7%, 100% | run r9, ECO signoff mutants |
| ECO netlist against the patched RTL and its synthesis | proved | rtl and equiv pass | run r9, ECO signoff rtl and equiv |
| ECO against the 1.0 layout | ports, pins, pin order, outline, placement and clock tree kept | frozen passes; the only exceptions are the 2 new scan flops and the 13 removed 1.0 gates | run r9, ECO signoff frozen |
| ECO size | no 1.0 cell moved, at most 100 cells added, at most 1,000 nets rerouted | 0 moved, 27 added, 13 removed, 194 nets rerouted | run r9, ECO signoff goals |
| Clock-pin slew at TT | at most 60 ps | 43.2 ps | run r9, ECO signoff clocks |
| Port registers from their clock's mean arrival | within 30 ps (sign-off's limit 41.7 ps) | 25.6 ps at FF | run r9, ECO signoff clocks |
| Static IR drop, chip M8 every 20 um | at most 3% per rail | 2.18%, the worst rail (estimate) | run r9, ECO signoff ir |
| Power on the workload at TT |  | 107.0 mW (estimate) | run r9, ECO signoff power |
| DRC, LVS, routing | no marker beyond a stock block's | LVS clean; no DRC marker beyond a stock block's and no routing fault, after 15 line ends were lengthened at held corners | run r9, ECO signoff routing, drc and lvs |
| Scan chains through every scan flop | 16 chains, all flops | 8,406 flops, 525 or 526 a chain, all shift | run r9, `scripts/scan_shift_sim.py` on the ECO netlist |
| Scripted registers from their sites | at most 2 um | all 2,960 on their sites (0.00 um) | run r9, `scripts/check_register_sites.py` on the ECO layout |
| SLVT share | at most 35% of cells | 2.8% | run r9, `scripts/check_layout_targets.py` on the ECO layout |
| Outline | 1.6:1 at 53% starting utilization | core 1.602:1, 60.3% as routed | run r9, `scripts/check_layout_targets.py` |
| Cells as placed (B = 4) | about 51,000 (estimate) | 85,904 after the ECO (85,890 in 1.0), 73,190 synthesized in 1.0 | run r9, signoff figures |

The ECO moved setup at SS from +1.705 to +1.596 ps and hold at FF from +2.163 to +2.164 ps, the same in runs r8 and r9. Setup on the host inputs depends on which register the port budgets count from, the one whose clock arrival lies nearest the mean, and an ECO that moves the mean by a fraction of a picosecond can pick another register whose late arrival differs by several picoseconds (run e2: one layout read -1.0 ps for this reason alone). The runs table is [runs/runs.rst](runs/runs.rst), run r9's record is [runs/r9-release-1.1.rst](runs/r9-release-1.1.rst), run r8's is [runs/r8-release-1.1.rst](runs/r8-release-1.1.rst), the ECO's development is in [runs/e2-revision-2-eco.rst](runs/e2-revision-2-eco.rst), and `runs/signoff.csv` holds the sign-off figures of release 1.0 and of the ECO.

## Open items

- The ECO's routing session holds every other net as a special net, and the router checks no corner spacing against special nets, so the routing rounds left 15 corner faults (run r9, as in r8), which `eco/eco_corners.py` cleared by lengthening the rerouted line ends. The rounds judge a check only by the held nets in new violations; the listing by place after the corner pass holds four end-of-line and spacing markers of one rerouted net, of a kind that the router's check also reports on the 1.0 layout on the same track and that sign-off passes (run r9).
- The corner pass stops early when it patches nothing, and no layout has yet needed that (design review R4-4). Sign-off's DRC ran the deck on 52 of the die's 260 windows in run r9; the router's own rule check covered the whole box of the rerouted wires.
- The unit benches of revision 2 leave the edge from which a write of `mask_recovered` takes effect to the top-level bench, and the engine bench injects only a residue error in one butterfly (`doc/verification.rst`).
- Setup and hold pass by about 2 ps, and the host-input setup slack depends on the register that the port budgets count from (see above). The range-check cone into `u_host.head_bad_q` and `u_host.tail_bad_q` has no skew buffer of its own, and it was the worst endpoint after global route's first repair round (-20.7 ps, runs r6 and r7).
- The 1.0 flow's own ECO stage swaps VT only, and buffering and rerouting in it (`ECO_REROUTE = 1`) has not completed a run. No release uses that mode. Rerouting on a routed database completes in the revision 2 ECO by its own method.
- There are no placement fences. A fence for each butterfly tripled the wire length and worsened setup (run p6a), and the scan chains have no lockup latches.
- The figures that involve the banks (their setup, hold, power and the IR drop) rest on the typical-only model of the macro and are estimates.
- One mutant survives the bench, in the fatal-state done path, which no input reaches. `doc/verification.rst` lists it with its reason.
- The placed cell count (85,890 in 1.0) is well above the requirement's estimate of 51,000. The design specification now plans 85,890 and gives the count of each unit (`make unit-cells`, `make placed-cells`); two butterflies would come nearer, but the 376-cycle transform limit needs four (run p1).

## Release 1.1

Release 1.1 contains interface revision 2 (Cozad-NTT interface, Revisions) and nothing else: the ports, commands, modes, resets and scan structure of release 1.0 stay. The change is an ECO on the final database of release 1.0 (Cozad-NTT revision 2 ECO). The RTL and test changes are the patches in `eco/`, which make applies to a copy of the sources in `build/eco/src`, and `rtl/`, `tb/`, `constraints/` and the flow of release 1.0 are unchanged, so `make` still rebuilds the 1.0 database exactly. `eco/eco_netlist.py` derives the patch from the 1.0 final netlist and the patched RTL synthesized with the 1.0 script, `eco/eco_change.tcl` applies it with every 1.0 cell locked, and `eco/eco_route.tcl` routes only the changed nets while every other net keeps its 1.0 wire. The router checks no corner spacing against the wires that it holds, so `eco/eco_corners.py` then lengthens each rerouted line end that stops diagonally next to a held one, and the router's rule check runs again. `signoff/cozad_ntt_eco.toml` signs it off with the same locked limits, a `[frozen]` table against the 1.0 database and its own goals. `make handoff` builds the 1.1 package in `build/handoff` from the ECO's layout: the GDS, the abstract LEF, late and early Liberty views at SS, TT and FF, the final netlist with scan, the SPEF, the SDC of both modes, `place_registers.py`, the integration notes, the run records and a manifest of SHA-256 checksums. In runs r8 and r9, `make handoff-check` on the 1.1 package passed the abstract and the timing views at SS, TT and FF: at SS every timed port reads within 0.9 ps of the netlist but the AXI inputs, 11.1 to 11.6 ps low on the safe side from the clock reconvergence credit that the netlist takes on `axi_clk`'s source path (run v1). Nothing of it is committed, and it is rebuilt from committed files alone.

## Release 1.0

Release 1.0 is commit 3ccf305, built from scratch as run r7 and again as the first part of runs r8 and r9, whose routed and final databases are bit-identical to r7's. It holds the RTL of eac341c, signed off at 1.2 GHz at SS with SIGNOFF PASS in both modes at SS, TT and FF, and `signoff run signoff/cozad_ntt.toml --release` on r7's build gave SIGNOFF PASS, 30 checks passed. Its package had timing views that failed `make handoff-check` on three `l2_in` pins at SS and TT. `make handoff-1.0` builds the 1.0 package from the flow's own layout into `build/handoff-1.0`, with the views of the current method, which pass on r7's database (run v1).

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
| `signoff/` | sign-off configuration of release 1.0 and of the revision 2 ECO, and the specification's limits |
| `eco/` | revision 2 as patches of the RTL, testbench and bench list, the endpoint list, and the ECO scripts |
| `doc/` | specification (`spec.rst`), interface (`interface.rst`), revision 2 ECO (`eco.rst`), verification plan, integration notes, design review |
| `runs/` | run records and figures |

## Tools

The project needs the installed tools of the ASAP7 flow: Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest, and ORFS's ASAP7 platform under `$FLOW_HOME`. Sign-off is the installed command `signoff`; only its verdict SIGNOFF PASS counts as signed off.

## Test command

    bash .ci/run

It installs pytest (and `patch` where it is missing) and runs `make ci` on 8 threads: the model tests and the bank-map proof, the vector check, the unit benches (the butterfly and Keccak latencies among them), the four-state check and its self-test, `signoff run signoff/cozad_ntt.toml --only lock,design,bench,mutants,coverage`, the same groups of `signoff/cozad_ntt_eco.toml` on the patched sources of release 1.1, the unit benches on those sources (`make eco-unit`) with a self-test of the register bench, and the four-state check of the patched RTL, the flow through global placement with its checks of supplies, endpoints, constraints, floorplan, scan chains, layout targets and register sites, and `signoff run --early` on the globally placed database. In CI, global placement holds scan flops and clock gates at their synthesized size, which saves most of the stage's time, so `make signoff` places the design again. The ECO needs the routed 1.0 database, so CI does not build it. A clean clone of commit 1a4e0d5 passed it in 8 min 34 s with an empty HOME, and one of 3564752 in 10 min 58 s at low priority beside run r9's detailed routing.

## Sign-off and hand-off

    make signoff

builds and signs off both releases on 8 flow threads and 12 sign-off threads, the counts at which the releases were built (`THREADS` and `SIGNOFF_THREADS`). Placement and routing repeat exactly only at a fixed thread count, so another count gives another layout. The command builds the flow to GDS (`flow-gds`), runs `signoff run signoff/cozad_ntt.toml` in full, and then the project's own checks: the scripted register sites on the final database, the four-state simulation, the scan shift simulation through all 16 chains, the SLVT, outline and utilization check and the self-test of each. It then builds the ECO (`make eco`), runs `signoff run signoff/cozad_ntt_eco.toml` in full and the same project checks on the ECO's layout and the patched RTL (`make eco-signoff`), and ends with `make handoff`, `make handoff-check` and its self-test. Between detailed routing and fill, the 1.0 flow's ECO stage (`flow/eco.tcl`) extracts the routed database in a session of its own and swaps LVT cells to SLVT on every path within 3 ps of failing, clock-tree cells excepted, which changes no wire. `make handoff` collects the package of release 1.1 (`make handoff-1.0` that of release 1.0), with late and early Liberty views at SS, TT and FF whose input constraints are tables against the pin's transition, timed behind three buffers (`flow/views.tcl`, `scripts/write_timing_views.py`). `make handoff-check` reads the abstract's pins and times each corner's views against the netlist. `doc/integration.rst` describes the package. Add `SIGNOFF_ARGS=--record` to renew `runs/signoff.csv` after a change that moves the main figures of release 1.0. `make layer-rc RC_RUN=NAME` fits `flow/layer_rc.tcl` to a routed run's extraction, and `make unit-cells` and `make placed-cells` count the cells of each unit as synthesized and as placed.
