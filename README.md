# Cozad-NTT

Cozad-NTT is the lattice-polynomial and hash unit of a mainframe post-quantum coprocessor. One instance sits beside each core. It runs the forward and inverse NTT, pointwise and ML-KEM base-case multiplies for q = 3329 and q = 8380417 on four butterflies over eight coefficient banks, a Keccak-f[1600] engine at one round per cycle for SHAKE128 and SHAKE256, and the rejection samplers of FIPS 203 and FIPS 204. Commands and data arrive on a 128-bit stream from the core, software reaches status and error injection over AXI4-Lite, and the L2 neighbor's 296-bit store bus passes through the block in two cycles. The block is hardened flat on ASAP7 for 1.2 GHz at the slow corner (SS, 0.63 V, 100 C).

![routed layout](runs/figures/routed.png)

**State: release 2.0 is signed off (run r12, commit dc9720f); releases 1.0 and 1.1 stay signed off.** Release 2.0 is the next stepping of the block: interface revision 2 is now in the RTL (release 1.1 carried it as an ECO on the 1.0 layout), 60 groups of spare cells make the next fix a metal-only one, and it drops into the chip where 1.1 sits. Run r12, one `make signoff SIGNOFF_ARGS=--record` on a clean clone of commit dc9720f with the locked limits beside it, gave SIGNOFF PASS in both modes at SS, TT and FF, the project's checks (the spare check among them) passed, and the 2.0 package passed `make handoff-check` and the abstract pin check against release 1.1 (record r12). Run r10 (commit 550021f) was stopped in global route (record r10), and run r11 (commit 0a9a4ad) failed sign-off on three single-pin items that its ECO stage could not mend (record r11); run e3 developed the ECO stage that mends them on r11's routed database (record e3). Later commits change documents only. The outline is a core of 192.888 x 120.420 um in a die of 195.048 x 122.580 um (23,909 um2), the same in every release.

## Targets and results

The table gives release 2.0 as signed off in run r12 (commit dc9720f), with release 1.1's figure (run r9) beside the main ones.

| Target | Limit | Measured | Source |
|---|---|---|---|
| `clk` setup at SS, 5% derates, 25 ps uncertainty, extracted | no negative slack | +7.4 ps (`lanes[2].u_bfu.out_error` to `banks[0].u_bank.wdata_q[23]`); 1.1: +1.6 ps | run r12, signoff slack |
| Hold at FF, extracted | no negative slack | +3.7 ps (`banks[7].u_bank.waddr_q[4]` into its bank); 1.1: +2.2 ps | run r12, signoff slack |
| Setup and hold at SS, TT and FF, both modes | no negative slack | setup +133.5 ps (TT), +186.8 ps (FF); hold +17.5 ps (SS), +10.4 ps (TT); shift setup 5.72 ns at SS | run r12, signoff slack |
| Host inputs from the reference register, SS | no negative slack, and no flip from a sub-picosecond move of the reference | worst +27.7 ps (`u_axi.err_current_q`); `u_host.ready_q` +37.1 ps (1.1: +1.6 ps); 920 registers within 1 ps of the mean span 4.8 ps of late arrival | run r12, `make reference-spread` |
| 256-point NTT or INTT, command accepted to done | at most 376 cycles | 364 (q = 8380417), 319 (q = 3329) | run r12, bench_max_ntt_cycles |
| Butterfly latency, bank read address to bank write | at most 14 cycles | 13 cycles, over 1,728 butterflies | CI run of ff5d3cf, `make unit-engine` |
| Keccak-f[1600] permutation, one round per cycle | 24 cycles | 24 cycles, over 2,594 permutations | CI run of ff5d3cf, `make unit-keccak` |
| Bench on the RTL, synthesized and final netlists | every run passes | 15 of 15 items on the RTL, the mask run among them; 24 of 24 gate-level items | run r12, signoff bench and gatesim |
| Testbench coverage | 90% of lines and branches | 100% lines, 99.7% branches | run r12, signoff coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | 96.7%, 100% | run r12, signoff mutants |
| Netlist against the RTL | proved | rtl and equiv pass | run r12, signoff rtl and equiv |
| Drop-in where 1.1 sat | outline, pins, pin order and edges, obstructions as 1.1's | the abstract equals 1.1's pin table: 1,001 pins, 1,035 pin shapes, 1,070 obstruction shapes | run r12, `make check-abstract-pins` |
| Spare cells | every row site within 15 um of a group, 1.5 to 2% of placed cells, tied, unloaded | 60 groups of 25, 1.72%, worst site 14.456 um | run r12, `make check-spares` |
| Clock-pin slew at TT | at most 60 ps | 49.3 ps; 1.1: 43.2 ps | run r12, signoff clocks |
| Port registers from their clock's mean arrival | within 30 ps (sign-off's limit 41.7 ps) | 16.8 ps at SS, 10.9 ps at FF; 1.1: 25.6 ps at FF | run r12, signoff clocks |
| Static IR drop, chip M8 every 20 um | at most 3% per rail | 2.18%, the worst rail (estimate) | run r12, signoff ir |
| Power on the workload at TT |  | 107.0 mW (estimate) | run r12, signoff power |
| DRC, LVS, routing | no marker beyond a stock block's | LVS clean; no DRC marker beyond a stock block's; no routing fault | run r12, signoff routing, drc and lvs |
| Scan chains through every scan flop | 16 chains, all functional flops | 8,406 flops, 525 or 526 a chain, all shift; the 60 spare flops on no chain | run r12, `scripts/scan_shift_sim.py` |
| Scripted registers from their sites | at most 2 um | all 2,960 on their sites (0.00 um) | run r12, `scripts/check_register_sites.py` |
| SLVT share | at most 35% of cells | 3.2% | run r12, `scripts/check_layout_targets.py` |
| Outline | 1.6:1 at 53% starting utilization | core 1.602:1, 61.1% as routed | run r12, `scripts/check_layout_targets.py` |
| Cells as placed (B = 4) | about 51,000 (estimate) | 87,423 with 1,500 spares (1.1: 85,904), 73,109 synthesized | run r12, signoff figures |
| Package | passes `make handoff-check` at SS, TT and FF | 968 timed ports, each within +5 / -25 ps of the netlist | run r12, `make handoff-check` |

Against release 1.1, setup at SS rose from +1.6 to +7.4 ps because the host range check, 1.1's worst path at every corner, is now mapped on its own in synthesis and has 37.1 ps; the worst path is a butterfly's error flag into a bank's write data. Hold at FF rose from +2.2 to +3.7 ps, clock-pin slew from 43.2 to 49.3 ps with the new tree, and the farthest port register came from 25.6 to 10.9 ps of its clock's mean at FF. Record r12 compares every main figure and gives each move's cause. `runs/signoff.csv` holds the sign-off figures of run r12.

The runs table is [runs/runs.rst](runs/runs.rst); run r12's record is [runs/r12-release-2.0.rst](runs/r12-release-2.0.rst), and release 1.1's is [runs/r9-release-1.1.rst](runs/r9-release-1.1.rst). The second picture marks the 60 spare groups on the final layout of run r12 (`make spare-picture`):

![spare groups](runs/figures/spares.png)

## Open items

- `signoff/pending` is empty: nothing is waived or open in sign-off.
- No metal-only ECO has been made (design review R5-2). `eco/map_spares.py` maps a hand-written edit list onto spare cells and `scripts/check_spare_map.py` checks the result (Cozad-NTT ECO flow, Mapping onto the spares), but both have run only on copies of 2.0 databases with a test edit list, and no script yet routes the changed nets of such an ECO.
- The ECO scripts' corner pass stops early when it patches nothing, and no layout has yet needed that (design review R4-4).
- The ECO stage's routing rounds do not converge on their own: in runs e3 and r12 each round left one or two corner-spacing faults against a held net, and the corner pass cleared the last. Its hold repair swaps only buffers and inverters to RVT, and its timer read -754 ps in one session after such swaps until the parasitics were read again (record e3).
- The unit benches leave the edge from which a write of `mask_recovered` takes effect to the top-level bench, and the engine bench injects only a residue error in one butterfly (`doc/verification.rst`).
- There are no placement fences. A fence for each butterfly tripled the wire length and worsened setup (run p6a), and the scan chains have no lockup latches.
- The figures that involve the banks (their setup, hold, power and the IR drop) rest on the typical-only model of the macro and are estimates.
- One mutant survives the bench, in the fatal-state done path, which no input reaches. `doc/verification.rst` lists it with its reason.
- The placed cell count (85,890 in 1.0, and 1,500 spares more in 2.0) is well above the requirement's estimate of 51,000. Two butterflies would come nearer, but the 376-cycle transform limit needs four (run p1).

## Release 2.0

Release 2.0 has the function of interface revision 2 (Cozad-NTT interface, Revisions), built by the flow from RTL that holds it, so no patch step comes before synthesis. `ID` stays 0x435A4E02. Three review findings of release 1.1 are fixed at their cause. The range check of the host inputs into `u_host.ready_q`, `u_host.head_bad_q` and `u_host.tail_bad_q` was mapped by abc into chains of slow three- to five-input cells, because abc counts every input from the clock edge and saw the check as short. The check is now its own module, `host_range_check`, whose cone synthesis maps first and alone without those cells, and `host_if` keeps the data-independent terms of the next ready apart, which took the synthesized path from 348 to 182 ps (run s1). Routed (runs e3 and r12), `u_host.ready_q` has 37.1 ps of slack at SS, `u_host.head_bad_q` 60.1 ps and `u_host.tail_bad_q` 61.0 ps, against 1.5, 15.7 and 36.7 ps on release 1.1's layout. The 920 registers within 1 ps of the mean clock arrival, from which the port budgets may count, span 4.8 ps of late arrival (`make reference-spread`), so a move of the reference register cannot flip the verdict. Barring the cells everywhere, as run r10 did, made the Keccak ring 37% more congested. The skew buffer on `u_host.ready_q`'s clock is gone. The flow's ECO stage loses its `ECO_REROUTE` mode, which never completed a run, and buffers for slew now go through the ECO scripts' layout steps (`eco/eco_layout.sh`), which completed for release 1.1 in run r9 and on run r11's database in run e3. Spare cells are placed after global placement (`scripts/place_spares.py`, design specification, Spare cells, design review R5-1 to R5-7) and checked on the final database (`make check-spares`). `make check-abstract-pins` holds the 2.0 abstract to a pin table of the 1.1 abstract (`tests/cases/abstract_pins_1.1.csv`, written by `scripts/abstract_pin_table.py` from run r9's package). The macros keep their places.

| Stage | Release 1.0 (run r9) | Run r10 (550021f, stopped) | Run r11 (0a9a4ad) |
|---|---|---|---|
| Synthesis: cells | 73,190 | 74,206 | 73,117 |
| Global placement, WNS | -154.4 ps | -134.5 ps | -120.3 ps |
| Detailed placement: WNS, cells, estimated wire | +1.7 ps, 75,033, 719,771 um | +3.3 ps, 78,589, 764,287 um | +4.6 ps, 76,551, 722,877 um |
| Clock tree: WNS, hold | +9.0 ps, +8.0 ps | +8.8 ps, -68.7 ps | +9.7 ps, +6.6 ps |
| First global route, overflow before extra iterations | 14,171 | 19,466 | 14,259 |
| Global route, first repair: WNS, hold | -20.7 ps, +1.7 ps | -36.4 ps, +5.6 ps | +10.0 ps, +8.0 ps |
| Global route stage, end: WNS, hold, cells | -7.6 ps, +8.1 ps, 85,890 | not reached | +7.1 ps, +7.7 ps, 87,421 |
| Detailed route: violations, wire | 0, 666,984 um | not reached | 0, 666,231 um |
| ECO stage, extracted: setup before and after, hold, slew pins | -17.1 to +1.6 ps, +2.1 ps, 0 | not reached | -20.7 to +6.0 ps, -2.0 ps, 1 (commit 0a9a4ad); e3 with the stage of dc9720f: +6.0 ps, +3.6 ps, 2 buffers added, 12 nets rerouted |
| Sign-off: setup SS, hold FF, verdict | +1.7 ps, +2.2 ps, PASS | not reached | +7.0 ps, -1.9 ps, FAIL on 3 items; e3: +7.4 ps, +3.7 ps, all checks but the record comparison pass; r12 (dc9720f, clean clone, the same databases up to routing): +7.4 ps, +3.7 ps, PASS |

## Release 1.1

Release 1.1 is the signed-off layout of release 1.0 with the revision 2 change made as an ECO on it. It is built from commit b742a29 with `make signoff` on a clean clone, which builds release 1.0 and then the ECO, and signs off both; run r9 did so, with SIGNOFF PASS for both (30 checks for the ECO) and `make handoff-check` passing on the 1.1 package at SS, TT and FF. The ECO scripts stay in `eco/` for the next ECO (Cozad-NTT ECO flow).

## Release 1.0

Release 1.0 is commit 3ccf305, built from scratch as run r7 and again as the first part of runs r8 and r9, whose routed and final databases are bit-identical to r7's. `make signoff` on a clean clone of 3ccf305 rebuilds and signs it off, and `make handoff-1.0` on a clean clone of b742a29 builds its package with the current views, which pass on r7's database (run v1).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `cozad_ntt` |
| `tb/` | top-level testbench `cozad_ntt_tb.sv`, macro model, unit benches, four-state check bench |
| `model/` | Python reference model, bit-exact for every command |
| `tests/` | model tests, test vectors and the 1.1 abstract's pin table (`tests/cases`, generated by `tests/gen_cases.py` and `scripts/abstract_pin_table.py`) |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Tcl flow by stage, driven by `flow/flow.mk` |
| `scripts/` | placement, floorplan and sign-off helper scripts, bank-map proof, ROM generator |
| `signoff/` | sign-off configuration and the specification's limits |
| `eco/` | ECO scripts for a change on the released database |
| `doc/` | specification (`spec.rst`), interface (`interface.rst`), ECO flow (`eco.rst`), verification plan, integration notes with the spare group table, design review |
| `runs/` | run records and figures |

## Tools

The project needs the installed tools of the ASAP7 flow: Yosys with read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3 with pytest, and ORFS's ASAP7 platform under `$FLOW_HOME`. Sign-off is the installed command `signoff`; only its verdict SIGNOFF PASS counts as signed off.

## Test command

    bash .ci/run

It installs pytest and runs `make ci` on 8 threads: the model tests and the bank-map proof, the vector check, the unit benches (the butterfly and Keccak latencies among them) and the self-test of the AXI bench, the four-state check and its self-test, `signoff run signoff/cozad_ntt.toml --only lock,design,bench,mutants,coverage`, the flow through global placement and the spare stage, with the checks of supplies, endpoints, constraints, floorplan, scan chains, layout targets and register sites, and `signoff run --early` on the globally placed database. In CI, global placement holds scan flops and clock gates at their synthesized size, which saves most of the stage's time, so `make signoff` places the design again. A clean clone of commit ff5d3cf passed it in 7 min 43 s with an empty HOME, at low priority beside run r12's global route, and one of e5b8c2e in 10 min 44 s beside run r11.

## Sign-off and hand-off

    make signoff

builds and signs off release 2.0 on 8 flow threads and 12 sign-off threads, the counts at which the releases were built (`THREADS` and `SIGNOFF_THREADS`). Placement and routing repeat exactly only at a fixed thread count, so another count gives another layout. The command builds the flow to GDS (`flow-gds`), runs `signoff run signoff/cozad_ntt.toml` in full, and then the project's own checks: the scripted register sites on the final database, the four-state simulation, the scan shift simulation through all 16 chains, the SLVT, outline and utilization check, the spare cells, and the self-test of each. It ends with `make handoff`, `make handoff-check`, `make check-abstract-pins` and their self-tests. Between detailed routing and fill, the flow's ECO stage extracts the routed database in a session of its own (`flow/eco_extract.tcl`), lists the clock pins of registers and macros over sign-off's 60 ps bar in a typical-corner session (`flow/eco_typical.tcl`), and then (`flow/eco.tcl`) swaps LVT cells to SLVT on every path within 3 ps of failing setup, clock-tree cells excepted, and buffers and inverters to RVT on every path within 3 ps of failing hold, none of which changes a wire. Pins still over their slew limit and the clock pins of the typical-corner list get a buffer each, which `eco/eco_layout.sh` places and routes with every other wire kept, the same steps that made the 1.1 ECO. `make handoff` collects the package, with late and early Liberty views at SS, TT and FF whose input constraints are tables against the pin's transition, timed behind three buffers (`flow/views.tcl`, `scripts/write_timing_views.py`), and the spare group table. `make handoff-check` reads the abstract's pins and times each corner's views against the netlist. `doc/integration.rst` describes the package. Add `SIGNOFF_ARGS=--record` to renew `runs/signoff.csv` after a change that moves the main figures. `make spare-picture` marks the spare groups on a picture of the final layout. `make layer-rc RC_RUN=NAME` fits `flow/layer_rc.tcl` to a routed run's extraction, and `make unit-cells` and `make placed-cells` count the cells of each unit as synthesized and as placed.
