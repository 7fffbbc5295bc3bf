# Cozad-NTT

Cozad-NTT is the lattice-polynomial and hash unit of a mainframe post-quantum coprocessor. One instance sits beside each core. It runs the forward and inverse NTT, pointwise and ML-KEM base-case multiplies for q = 3329 and q = 8380417 on four butterflies over eight coefficient banks, a Keccak-f[1600] engine at one round per cycle for SHAKE128 and SHAKE256, and the rejection samplers of FIPS 203 and FIPS 204. Commands and data arrive on a 128-bit stream from the core, software reaches status and error injection over AXI4-Lite, and the L2 neighbor's 296-bit store bus passes through the block in two cycles. The block is hardened flat on ASAP7 for 1.2 GHz at the slow corner (SS, 0.63 V, 100 C).

![routed layout](runs/figures/routed.png)

**State: releases 2.0 and 2.1 are signed off by one `make signoff` on a clean clone of commit ea8d1c2 (run r15); releases 1.1 and 1.0 stay signed off.** Release 2.1 is interface revision 3 (`ERR_LOG` bit 29 `overrun`, `ID` 0x435A4E03) made in metal and vias alone on the 2.0 layout with its spare cells: eight spares of groups 4 and 5 carry the new logic, one 2.0 inverter is left dead, the spare flop that holds `overrun` joins scan chain 6, and M1 to M7 and V1 to V6 change. Every cell of 2.0, fill included, keeps its master and place. Run e4's second attempt gave SIGNOFF PASS for the ECO in both modes at SS, TT and FF, with sign-off's `[frozen]` table against the 2.0 final database holding and 63 nets rerouted, and the project's checks passed on it (record e4). Its first attempt, the router's incremental routing over the whole database, stopped at a pin far from the change and failed sign-off. Run r13 rebuilt release 2.0 at commit 52d02ac on this machine, bit-identical to run r12 and signed off. Run r15, one `make signoff` on a clean clone of commit ea8d1c2 with an empty build folder, gave SIGNOFF PASS for 2.0 (30 checks) and for the 2.1 ECO (31 checks, the `[frozen]` table and the goals among them) with databases bit-identical to runs r13, e4 and r14, the project's checks passed on both, and the 2.1 package it built passed `make handoff-check` at SS, TT and FF, its self-test and the abstract pin check; it exited 0 after 4 hours 31 minutes (record r15). Run r16 did it again on a new host from a clean clone of commit 1bc6600, which has the same flow, RTL, patches and scripts, with every database bit-identical to run r15's and SIGNOFF PASS for both releases, in 4 hours 41 minutes (record r16). Run r14 had done the same, but its checkout moved from commit 7dbb22a to 484e07a while it ran. The outline is a core of 192.888 x 120.420 um in a die of 195.048 x 122.580 um (23,909 um2), the same in every release.

## Targets and results

The table gives release 2.1 as signed off in run r15 (commit ea8d1c2, one `make signoff` on a clean clone), whose databases and sign-off figures are bit for bit those of runs e4 and r14, with release 2.0's figure (runs r12, r13 and r15) beside the main ones where it differs. Figures that run r15 did not make name their run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| `clk` setup at SS, 5% derates, 25 ps uncertainty, extracted | no negative slack | +7.395 ps (`lanes[2].u_bfu.out_error` to `banks[0].u_bank.wdata_q[23]`); 2.0: +7.398 ps | run r15, signoff slack |
| Hold at FF, extracted | no negative slack | +3.698 ps (`banks[7].u_bank.waddr_q[4]` into its bank), as in 2.0 | run r15, signoff slack |
| Setup and hold at SS, TT and FF, both modes | no negative slack | setup +132.8 ps (TT), +186.4 ps (FF); hold +17.6 ps (SS), +10.4 ps (TT); shift setup 5.72 ns at SS | run r15, signoff slack |
| Host inputs from the reference register, SS | no negative slack, and no flip from a sub-picosecond move of the reference | worst +26.5 ps (`u_axi.err_current_q`; 2.0: +27.7 ps); `u_host.ready_q` +37.1 ps (1.1: +1.6 ps); 927 registers within 1 ps of the mean span 4.8 ps of late arrival (2.0: 920, 4.8 ps) | run r15's databases, `make reference-spread` |
| 256-point NTT or INTT, command accepted to done | at most 376 cycles | 364 (q = 8380417), 319 (q = 3329) | run r15, bench_max_ntt_cycles |
| Butterfly latency, bank read address to bank write | at most 14 cycles | 13 cycles, over 1,728 butterflies | CI run of ff5d3cf, `make unit-engine` |
| Keccak-f[1600] permutation, one round per cycle | 24 cycles | 24 cycles, over 2,594 permutations | CI run of ff5d3cf, `make unit-keccak` |
| Bench on the RTL, synthesized and final netlists | every run passes | 15 of 15 items on the patched RTL, the overrun run among them; 24 of 24 gate-level items | run r15, signoff bench and gatesim |
| Testbench coverage | 90% of lines and branches | 100% lines, 99.7% branches | run r15, signoff coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | 96.7%, 100% | run r15, signoff mutants |
| Netlist against the RTL | proved | rtl passes against the revision 3 RTL, equiv against its resynthesis (8,414 of 8,414 registers) | run r15, signoff rtl and equiv |
| Drop-in where 1.1 sat | outline, pins, pin order and edges, obstructions as 1.1's | the abstract equals 1.1's pin table: 1,001 pins, 1,035 pin shapes, 1,070 obstruction shapes | run r15, `make check-abstract-pins` |
| Spare cells | every row site within 15 um of a group, 1.5 to 2% of placed cells, tied, unloaded | 60 groups of 25, 1.72%, worst site 14.456 um; 8 in use, 1,492 free and tied | run r15, `make check-spares` |
| Clock-pin slew at TT | at most 60 ps | 49.3 ps | run r15, signoff clocks |
| Port registers from their clock's mean arrival | within 30 ps (sign-off's limit 41.7 ps) | 16.8 ps at SS, 10.9 ps at FF | run r15, signoff clocks |
| Static IR drop, chip M8 every 20 um | at most 3% per rail | 2.18%, the worst rail (estimate) | run r15, signoff ir |
| Power on the workload at TT |  | 107.0 mW (estimate) | run r15, signoff power |
| DRC, LVS, routing | no marker beyond a stock block's | LVS clean; no DRC marker beyond a stock block's; no routing fault | run r15, signoff routing, drc and lvs |
| Scan chains through every scan flop | 16 chains, all functional flops | 8,407 flops, 525 or 526 a chain, all shift; the overrun spare flop in chain 6 | run r15, `scripts/scan_shift_sim.py` |
| Scripted registers from their sites | at most 2 um | all 2,960 on their sites (0.00 um) | run r15, `scripts/check_register_sites.py` |
| SLVT share | at most 35% of cells | 3.2% | run r15, `scripts/check_layout_targets.py` |
| Outline | 1.6:1 at 53% starting utilization | core 1.602:1, 61.1% as routed | run r15, `scripts/check_layout_targets.py` |
| Cells as placed (B = 4) | about 51,000 (estimate) | 87,423 with 1,500 spares, as in 2.0; 73,109 synthesized for 2.0 | run r15, signoff figures |
| Metal-only ECO | no cell added, removed, resized or moved; at most 500 nets rerouted; `[frozen]` against 2.0 | 0, 0, 0, 0; 63 nets; ports, pins, pin order, outline, placement, base layers and clock tree unchanged | run r15, signoff goals and frozen |
| Spare mapping | each edit-list cell on one free spare, none used twice, no used input on a tie net | 8 cells on 8 spares, 23 nets changed as mapped | run r15, `make check-spare-map` |
| Package | passes `make handoff-check` at SS, TT and FF | 968 timed ports at each corner, each within +5 / -25 ps of the netlist; the abstract equals 1.1's pin table | run r15, `make handoff-check` and `make check-abstract-pins` |

Against release 2.0 no main figure moves by more than 1 ps: setup at SS lost 0.003 ps and at TT 0.76 ps, hold is unchanged at every corner, and the clock tree, slew, power and IR drop are those of 2.0. The paths that the change adds have wide margins (record e4): hold at FF is +39.3 ps into `u_axi.r_data_q[29]`, +24.5 ps into the new scan flop's SI from `u_axi.command_cycles_q[27]` and +14.5 ps out of it into `u_axi.last_cycles_q[26]`, and `banks[7].u_bank.waddr_q[4]` keeps its +3.7 ps. Against release 1.1, release 2.0's setup at SS rose from +1.6 to +7.4 ps because the host range check is mapped on its own in synthesis, and hold at FF from +2.2 to +3.7 ps (record r12). `runs/signoff.csv` holds the sign-off figures of run r12 for 2.0 and of run e4 for 2.1, which run r15 gave again.

The runs table is [runs/runs.rst](runs/runs.rst); the records are [runs/r16-release-2.1-new-host.rst](runs/r16-release-2.1-new-host.rst), [runs/r15-release-2.1.rst](runs/r15-release-2.1.rst) and [runs/e4-metal-eco-2.1.rst](runs/e4-metal-eco-2.1.rst) for 2.1, [runs/e5-corner-stop.rst](runs/e5-corner-stop.rst) for the ECO scripts' corner loop, [runs/r13-release-2.0-rebuild.rst](runs/r13-release-2.0-rebuild.rst) and [runs/r12-release-2.0.rst](runs/r12-release-2.0.rst) for 2.0, and [runs/r9-release-1.1.rst](runs/r9-release-1.1.rst) for 1.1. The picture marks the used spares (yellow), the changed nets (red) and their rerouted neighbours (blue) on the 2.1 layout of run r15 (`make eco-picture`), the whole die and the changed region:

![2.1 ECO](runs/figures/eco.png)

![2.1 ECO, changed region](runs/figures/eco_zoom.png)

The second picture of release 2.0 marks the 60 spare groups on the final layout of run r12 (`make spare-picture`):

![spare groups](runs/figures/spares.png)

## Open items

- `signoff/pending` is empty: nothing is waived or open in sign-off.
- The router's own incremental routing over the whole database does not serve a metal-only ECO on this layout (record e4, first attempt): it reworks non-default-rule spacing faults across the die that sign-off does not judge, and stopped at a pin without an access point far from the change. The ECO routes in the held-net session of the 2.0 ECO stage instead. Its rounds did not converge on their own in run e4 either (13 to 20 corner faults against held nets after each of rounds 2 to 5), and one corner pass cleared them.
- The spare mapping chooses a group from the mean of all pins on a cell's 2.0 nets, so two cells of 2.1 sit a group away from their other nets (design review R6-2). The chain insertion takes the nearest link by distance alone and would make a 527-flop chain, which the scan shift simulation refuses, if the nearest link were in one of the seven 526-flop chains.
- The mutants of the patched design landed none in the overrun logic, the set edge of `overrun` is checked cycle-exactly for uncorrectable errors only (`doc/verification.rst`), and the model keeps queued host beats across `rst_n`, which the overrun script works around.
- The ECO scripts' corner loop stopped early on a pass that patched nothing in run e5 (2 rounds and 3 passes in place of 5 and 2), and left one corner fault against a clock net with a non-default rule, which the pass does not patch (design review R4-4, passed). Two of the scripts' messages still call the layout before the change "the 1.0 layout", and the closing warning names the configured number of corner passes where the loop stopped earlier.
- The ECO stage's routing rounds do not converge on their own: in runs e3 and r12 each round left one or two corner-spacing faults against a held net, and the corner pass cleared the last. Its hold repair swaps only buffers and inverters to RVT, and its timer read -754 ps in one session after such swaps until the parasitics were read again (record e3).
- The unit benches leave the edge from which a write of `mask_recovered` takes effect to the top-level bench, and the engine bench injects only a residue error in one butterfly (`doc/verification.rst`).
- The bench accepts OKAY with its effect for a write caught by `rst_n` with only its address or only its data taken, where the interface allows only SLVERR without effect, and it does not check the `ERR_LOG` unit field of illegal commands and LOAD lanes (`doc/verification.rst`).
- There are no placement fences. A fence for each butterfly tripled the wire length and worsened setup (run p6a), and the scan chains have no lockup latches.
- The figures that involve the banks (their setup, hold, power and the IR drop) rest on the typical-only model of the macro and are estimates.
- One mutant survives the bench, in the fatal-state done path, which no input reaches. `doc/verification.rst` lists it with its reason.
- `make handoff-2.0` copies the current integration notes and spare table document into the 2.0 package, so they describe 2.1; its views, netlist, abstract and `spare_groups.csv` are those of the 2.0 database.
- The placed cell count (85,890 in 1.0, and 1,500 spares more in 2.0 and 2.1) is well above the requirement's estimate of 51,000. Two butterflies would come nearer, but the 376-cycle transform limit needs four (run p1).

## Rebuilding each release

| Release | Commit | Command on a clean clone | Runs |
|---|---|---|---|
| 2.1 | ea8d1c2, or this commit: later commits change only documents, run records and the targets that CI runs | `make signoff` builds 2.0, makes the ECO on its final database, signs off both and builds the 2.1 package in `build/handoff` | r16 and r15 (whole command), r14, e4 (ECO) |
| 2.0 | ea8d1c2, this commit, or dc9720f | the first part of `make signoff`; `make handoff-2.0` builds the 2.0 package in `build/handoff-2.0`, which passed `make handoff-check` and the abstract pin check on run r13's database | r12 (dc9720f), r13 (52d02ac), r15 (ea8d1c2), r16 (1bc6600) |
| 1.1 | b742a29 | `make signoff` builds 1.0, makes the revision 2 ECO and signs off both | r9 |
| 1.0 | 3ccf305 | `make signoff`; `make handoff-1.0` on b742a29 for its package | r7, v1 |

## Release 2.1

Release 2.1 has the function of interface revision 3 (Cozad-NTT interface, Revisions): `ERR_LOG` bit 29 `overrun` records that an error was lost while the log was full, and `ID` reads 0x435A4E03. The interface also settles that a write with every `wstrb` bit low changes no register, which the RTL already did, so the model changed and the bench now makes that write. `rtl/`, `tb/` and the flow stay those of 2.0, and `eco/` holds the revision 3 RTL, testbench and unit-bench changes as patches applied to a copy (`make eco-src`), the hand-written edit list `eco/edits.txt` and the scripts that carry it into the 2.0 final database (Cozad-NTT ECO flow). `eco/map_spares.py` maps each edit-list cell onto the nearest free spare of its type, moves its inputs off the group's tie nets and stitches the new flop into a chain; `eco/eco_layout.sh` routes the 23 changed nets with every other wire held. `signoff/cozad_ntt_eco.toml` signs the ECO off with a `[frozen]` table against the 2.0 final database and goals of no cell added, removed, resized or moved and at most 500 rerouted nets. `make eco-signoff` adds the project's checks on the ECO's layout, the mapping check `scripts/check_spare_map.py` with its self-test, the list of changed masks (`make eco-masks`) and the picture (`make eco-picture`). The design review's R6 rows come from a reading of the edit list and its mapping before any script changed the database. The integration notes describe the 2.1 package, whose spare table names the spares in use.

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

It installs pytest and runs `make ci` on 8 threads. On the release 2.0 sources (`rtl/`, `tb/`) it runs the model tests and the bank-map proof, the vector check, the unit benches (the butterfly and Keccak latencies among them) and the self-test of the AXI bench, the four-state check and its self-test, and `signoff run signoff/cozad_ntt.toml --only lock,design,bench,mutants,coverage`. On the release 2.1 sources, which `make eco-src` makes by applying `eco/*.patch` to a copy, it runs the unit benches and the AXI bench's self-test (`make eco-unit`), the four-state check (`make eco-xcheck`) and `signoff run signoff/cozad_ntt_eco.toml --only lock,design,bench,mutants,coverage` (`make eco-bench-ci`), so a patch that no longer applies or a wrong revision 3 `ID` fails CI ([record ci1](runs/ci1-release-2.1-sources.rst)). It also runs the flow through global placement and the spare stage, with the checks of supplies, endpoints, constraints, floorplan, scan chains, layout targets and register sites, and `signoff run --early` on the globally placed database. In CI, global placement holds scan flops and clock gates at their synthesized size, which saves most of the stage's time, so `make signoff` places the design again. A clean clone of commit f9677cd passed it in 9 min 12 s with an empty HOME, at low priority beside run r16's global route, and one of dc9bed3 in 9 min 45 s beside its placement.

## Sign-off and hand-off

    make signoff

builds and signs off release 2.0 and then the 2.1 ECO on 8 flow threads and 12 sign-off threads, the counts at which the releases were built (`THREADS` and `SIGNOFF_THREADS`). Placement and routing repeat exactly only at a fixed thread count, so another count gives another layout. The command builds the flow to GDS (`flow-gds`), runs `signoff run signoff/cozad_ntt.toml` in full, and then the project's own checks: the scripted register sites on the final database, the four-state simulation, the scan shift simulation through all 16 chains, the SLVT, outline and utilization check, the spare cells, and the self-test of each. It then runs `make eco-signoff` on the 2.0 final database and ends with `make handoff` of the 2.1 package, `make handoff-check`, `make check-abstract-pins` and their self-tests. Between detailed routing and fill, the flow's ECO stage extracts the routed database in a session of its own (`flow/eco_extract.tcl`), lists the clock pins of registers and macros over sign-off's 60 ps bar in a typical-corner session (`flow/eco_typical.tcl`), and then (`flow/eco.tcl`) swaps LVT cells to SLVT on every path within 3 ps of failing setup, clock-tree cells excepted, and buffers and inverters to RVT on every path within 3 ps of failing hold, none of which changes a wire. Pins still over their slew limit and the clock pins of the typical-corner list get a buffer each, which `eco/eco_layout.sh` places and routes with every other wire kept, the same steps that made the 1.1 ECO. `make handoff` collects the package, with late and early Liberty views at SS, TT and FF whose input constraints are tables against the pin's transition, timed behind three buffers (`flow/views.tcl`, `scripts/write_timing_views.py`), and the spare group table. `make handoff-check` reads the abstract's pins and times each corner's views against the netlist. `doc/integration.rst` describes the package. Add `SIGNOFF_ARGS=--record` to renew `runs/signoff.csv` after a change that moves the main figures. `make spare-picture` marks the spare groups on a picture of the final layout. `make layer-rc RC_RUN=NAME` fits `flow/layer_rc.tcl` to a routed run's extraction, and `make unit-cells` and `make placed-cells` count the cells of each unit as synthesized and as placed.
