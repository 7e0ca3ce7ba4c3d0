# Bometa-ATP

Bometa-ATP is the per-packet translation prefetcher of one port of a 2x800G NIC. It takes write
packet descriptors from transport, translates each packet's virtual address through a 1,024-entry
translation cache or over ATS, merges misses on pages already requested, parks their packets until
the translation returns, and hands the DMA engine one write command per packet. A predictor keeps
the cache up to 8 pages ahead of each message. It is one flat ASAP7 block at 1.0 GHz (SS, 0.63 V,
100 C) with nine SRAM macros, five clocks and three modes (`full`, `reduced`, `shift`).

![Final layout of run 11b: standard cells in grey, clock tree buffers and gates in orange, the nine macros in blue along the north edge, pins in red (fillers not drawn)](runs/routed.png)

**Status: not signed off, and release 1.0 is not yet declared.** The latest layout is run 11b: run 11's
routed database (RTL 636e898, tree of 13c5585) taken through the ECO round of e893c08, filled and
streamed. It was not made from a clean checkout, so it is not a release. `signoff run --record` on it
ended `SIGNOFF FAIL` with 23 checks passed: `routing`, `drc`, `lvs` and `record` failed only on pending
rows that 04cfb2a removes, so two misses remain open. Setup misses by 33.3 ps at SS in `full`
(132 endpoints, the worst through the merge match and allocation loop), and 2 pins break the slew limit
at SS (worst 333.6 ps). Hold is met in every mode and corner, routing, DRC and LVS are clean, and the
core tree meets 350 ps and 80 ps at both rates (335.3 ps and 52.5 ps at SS). The figures come from
`runs/13_eco_patches.rst` and `runs/runs.csv`.

Runs 10 and 11 lost the router's patches in their ECO round, which broke routing, DRC and LVS. The
extractor rewrites every wire of the database that it runs on and drops the patches, and both ECO
sessions wrote their database after extracting. The reroute session now writes its database first
(529b717).

## Results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Hit throughput, full rate | 100% | 100% | bench `+test=workload`, `signoff run`, run 11b |
| Hit throughput, reduced rate | 100% | 100% | bench `+test=reduced`, run 11b |
| Hit latency, full and reduced | 8 cycles | 6 and 6 cycles | bench, run 11b |
| 100-byte packets crossing 4 KB pages (own figure) | 100% | 97.7% at both rates, the east port's ceiling (1,024 packets need 1,048 output cycles) | bench, `crossing_throughput_*_pct` (open), run 11b |
| Testbench, 12 runs | all pass | all pass | `signoff run`, bench, run 11b |
| `DMA_CREDITS` of 12 with `rst_cfg_n` pulsed under traffic, 12 rate writes racing traffic | at most 12 outstanding, every descriptor out once | pass (bench `reset_cfg` and `clock` runs; they fail on the RTL of 00d2fd7 and on planted faults) | `signoff run --only bench`, 17dea78 |
| Coverage, lines and branches | 90% | 100% and 100% (one exclusion); 1,173 of 1,173 and 483 of 483 with the bench of 17dea78 | `signoff run`, coverage, run 11b |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 with the bench of 17dea78; the surviving control mutant 103 proved equivalent | `signoff run`, mutants, run 11b; `make prove-fill-flush` |
| Four-state reset simulation | no X on control outputs | pass, `ck_core` running and stopped | `make reset-4state`, run 11b |
| Protocol models | no error, under 5 min | 3 runs pass, 2 min | `make model` (Rumur) |
| Cells, synthesized / final | about 47,000 placed | 51,820 / 60,497 standard cells without fillers | `signoff run` and `make check-slvt`, run 11b (planned size corrected) |
| Core outline, die area | 1.6:1, 35,100 um2 | 231.0 x 144.5 um, 35,010 um2 | `signoff run`, goals, run 11b |
| Setup at SS, final, `full` | met | -33.3 ps (132 endpoints, TNS -1.757 ns); best -6.1 ps in run 10 | `signoff run`, slack, run 11b |
| Hold at FF, final, every mode | met | met, worst +4.9 ps (shift) | `signoff run`, slack, run 11b |
| Core clock tree, final, SS, `full` / `reduced` | 350 ps, 80 ps | 335.3 / 335.7 ps, 52.5 ps skew | `make check-clock-tree`, run 11b |
| Core clock tree, final, SS, `shift` | 350 ps (the plan's own limit), 80 ps | 356.4 ps, 52.5 ps skew | `make check-clock-tree`, run 11b |
| Every `ck_tst` flop in shift, SS / FF | 80 ps skew | 55.5 / 51.0 ps (157.1 ps at SS in run 8) | `make check-clock-tree`, run 11b |
| Port skew, tree and clock-path slew (`clocks`) | pass | pass | `signoff run`, clocks, run 11b |
| Slew limit, SS / TT / FF | 320 ps | 2 / 0 / 0 pins over, worst 333.6 ps | `signoff run`, electrical, run 11b |
| Utilization, final | 49 to 57% (52% placed) | 53.3% | `make check-utilization`, run 11b |
| SLVT share, final | 32% max | 11.9% of cells, 11.5% of area | `make check-slvt`, run 11b |
| Router violations, DRC, LVS | clean | clean (runs 10 and 11 lost the router's patches in their ECO round) | `signoff run`, routing, drc, lvs, run 11b |
| Equivalence and RTL to netlist | proved | pass | `signoff run`, equiv and rtl, run 11b |
| Crossings | pass | pass | `signoff run`, crossings, run 11b |
| Structure, placement, grid, macros, power, IR | pass | pass | `signoff run`, run 11b |
| Gate-level simulation, synthesized and final netlists | all runs pass | 24 of 24 | `signoff run`, gatesim, run 11b |
| Scan shift through every chain, final netlist | no wrong bit | 8 chains, 9,147 flops, 0 wrong | `make scan-shift`, run 11b |
| Rate-switch netlist simulation, zero delay | no pulse under 500 ps, every descriptor once | 10 switches each way under traffic, shortest pulse 500 ps, 2,609 packets out once | `make rate-switch`, run 11b |
| Rate-switch simulation with the routed delays, SS / FF | no pulse under 500 ps, every descriptor once | every descriptor once (2,737 / 2,393 packets, 10 switches each way under traffic); steady low phase at the switch output 472.3 / 485.9 ps, which misses 500 ps in every cycle by the cells' duty-cycle loss, and no handover pulse narrower than the steady ones; gate enable hold margins at least 44.8 ps; Icarus evaluates none of the SDF's timing checks | `make rate-switch-sdf`, run 11b |
| Hand-off views against the layout's timing | within 3 ps | setup within 0.05 ps, clock to output 0.2 to 2.7 ps early (12 ports, both modes, SS and FF); LEF as the GDS and the floorplan | `make check-views`, run 11b |

### Clock insertion and skew for each mode

Latest arrival at the registers and macro clock pins with the SDC's derates, and the spread of the
register arrivals, on run 11b's final layout (own check `make check-clock-tree`, extracted parasitics,
one session a mode with every corner). `ck_eco` drives the core tree in `reduced` and `ck_tst` drives
every tree in `shift`.

| Tree | Mode (clock) | SS insertion / skew (ps) | TT | FF |
|---|---|---|---|---|
| core, 8,941 flops and 9 macros | `full` (`ck_core`) | 335.3 / 52.5 | 262.8 / 42.6 | 227.9 / 40.2 |
| core | `reduced` (`ck_eco`) | 335.7 / 52.5 | 263.1 / 42.6 | 228.2 / 40.2 |
| core | `shift` (`ck_tst`) | 356.4 / 52.5 | 279.0 / 42.6 | 241.9 / 40.2 |
| `ck_hif`, 200 flops | `full` and `reduced` | 315.5 / 29.4 | 249.9 / 26.7 | 217.2 / 26.1 |
| `ck_hif` | `shift` (`ck_tst`) | 359.5 / 29.4 | 278.8 / 26.7 | 237.7 / 26.1 |
| `ck_cfg`, 66 flops | `full` and `reduced` | 115.1 / 2.2 | 85.8 / 2.4 | 70.8 / 2.5 |
| `ck_cfg` | `shift` (`ck_tst`) | 325.1 / 2.2 | 236.7 / 2.4 | 189.2 / 2.5 |
| every `ck_tst` flop | `shift` | 359.5 / 55.5 | 279.0 / 45.2 | 241.9 / 51.0 |

The macro clock pins arrive at 262 to 334 ps at SS in `full`, within the register spread.

## Open items

- Setup at SS misses by 33.3 ps on run 11b (132 endpoints), on paths from `u_lookup/s3_pasid` through
  28 cells of the merge match, allocation and update loop into `u_merge`, the one-cycle loop that the
  requirements name as a risk. Runs 9, 10, 11 and 11b missed by 22.5, 6.1, 28.9 and 33.3 ps. The ECO
  round meets setup on the old routes (+0.9 ps estimated in run 11) and then routes every net again,
  which moves the loop's slack by tens of picoseconds. A reroute of the changed nets alone stopped on
  `DRT-1231` (a pin with no access point on an untouched flop) and is not in the flow. What limits the
  figure is the loop's depth, which leaves no margin for route-to-route variation.
- 2 pins break the 320 ps slew limit at SS (333.6 and 323.2 ps) after the ECO round.
- In `shift` the core tree's insertion is 356.4 ps at SS against the plan's 350 ps, which the plan
  applies to every mode (the requirement names both rates). `ck_tst` passes two more buffer levels,
  which the tree builder put on it for the switch and the two test muxes, before it reaches the switch.
- The switch output's steady low phase is 472.3 ps at SS and 485.8 ps at FF with run 11b's delays,
  because the OR3x4 falls 26 ps later than it rises (`runs/12_switch_duty_cycle.rst`). With unequal
  rise and fall delays one of the two phases is always under 500 ps. The closest cells within the
  insertion limit (OR3x2 and BUFx6f port buffers, run 9's switch) reach 486.8 ps, at 15 ps of insertion.
- Release 1.0 needs one `make signoff` from a clean checkout; run 11b's ECO round was run by hand on run
  11's routed database with the committed scripts (its repair databases at 4 and 12 threads are
  identical), and its sign-off run and own checks by hand in the same build.
- A packet that crosses a page leaves as two commands, one frame each, so 100-byte packets on 4 KB
  pages run at 97.7%, the ceiling of the east port (24 crossing packets in 1,024 need 1,048 output
  cycles). Reaching 100% would need a change to the DMA command interface, and the locked throughput
  figures measure packets that do not cross a page.
- Two drawn mutants survive `signoff run --only mutants` on bc92b17 (29 of 30 and 19 of 20, both bars
  met). Mutant 27 turns the S1 term of the retry-in-flight check in `atp_intake` into a match on a
  replay. The term itself never decides anything, because parking cannot offer the next retry in the
  cycle after one is taken, but the mutant holds a retry back while a replay sits in S1, so new
  descriptors are admitted ahead of it. This shows at the DMA port: in the workload run one second
  part of a crossing packet left 17 cycles later, behind 17 commands that had followed it, and every
  run still passes. The interface specification leaves that order free, and the reference model keeps
  no timing, so no check that follows from them can catch it, and it stays a survivor.
- Control mutant 103 (`flush_clear` stuck at 0 in the fill load of `atp_merge`) loads the fill
  register in the cycle in which the flush empties it. `make prove-fill-flush` proves it equivalent:
  merge and lookup with the mutant agree with the RTL at every output towards the rest of the block in
  every cycle, and at the cache ways' pins in every cycle in which a way uses them, from a start of
  zeros (Yosys `equiv_make`, then SBY k-induction on z3 in 13 s against its limit of 120 s, 20 s with
  the build). A flush that leaves the fill register valid fails it in 65 s
  (`make prove-fill-flush-fails`). The sign-off still counts 103 as a survivor, since its own proof
  on the whole design ends undecided.
- The bench's rate race pauses transport and the DMA engine's credit returns while a handover is in
  progress, so a descriptor or credit crossing the switch at those ports is covered only by the
  rate-switch netlist simulation. The bench sees the core clock only through its outputs, so a switch
  whose two sides ignore each other's enable went uncaught in 7 seeds; pulse widths stay with the
  netlist simulation.
- The switch's clock gates have their enables held by case analysis in every mode, so sign-off's timing
  never checks them. The rate-switch simulation with delays measures their margins (at least 44.8 ps
  of hold at FF on run 9), but Icarus Verilog evaluates none of the SDF's timing checks. The simulation
  judges handover pulses against the steady pulse that the cells' rise and fall delays leave.
- The hand-off views are built and checked from run 11b's final database, which is neither signed off
  nor a release, so they serve integration trials only.
- The fakeram and fakeregfile views are abstract (one Liberty view for all corners, no layout), so every
  figure that rests on them is an estimate.

The quiesce procedure of the interface specification now waits for transport to hold all 8 descriptor
credits before `enable` clears; run without that wait, it hangs (6 of the first 13 quiesces of
`tests/netsim/run.py rate --no-credit-wait --quiesced-only`), and the bench's quiesce case checks the
procedure with descriptors in the intake FIFO. Each item is listed with its reason in the plan's Status
section, in `doc/design_review.rst` and, where it is a target, in `signoff/pending`.

## Repository

| Path | Contents |
|---|---|
| `doc/` | specification (`plan.rst`, `interface.rst`), design review, protocol models, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` behavioural models of the three macros |
| `tb/`, `model/`, `tests/` | top-level testbench, Python reference model and its tests, four-state reset simulation, Murphi models, equivalence proof of a mutant (`tests/formal/`) |
| `constraints/` | SDC per mode (`full.sdc`, `reduced.sdc`, `shift.sdc`) |
| `flow/`, `scripts/`, `Makefile`, `mk/` | Yosys and OpenROAD stage scripts, floorplan check; `flow/checks/` clock-tree, slew, utilization and SLVT checks |
| `tests/netsim/` | gate-level scan shift and rate-switch simulations of the final netlist |
| `signoff/` | sign-off configuration; `atp.limits.toml` holds the specification's limits |
| `runs/` | table of runs, run records, layout picture |

## Tools

The project needs the machine's `signoff` command (the project's sign-off: only `SIGNOFF PASS` is
signed off), Yosys with `read_slang`, SBY with z3, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with
pytest, the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, and Rumur for `make model`.

## Commands

| Command | What it does |
|---|---|
| `make ci` (via `.ci/run`) | the test command: bench, coverage and mutants through sign-off, reference model tests, four-state reset simulation, the proof of mutant 103 and its failing case, the flow through global placement, the early sign-off run and the floorplan check |
| `make prove-fill-flush` | the equivalence proof of control mutant 103 in `atp_merge` with `atp_lookup` (`tests/formal/`), about 20 s; `make prove-fill-flush-fails` shows it refuting a broken flush |
| `make place` | synthesis to detailed placement in `build/atp/` |
| `make model` | the Murphi protocol models (outside CI) |
| `make signoff` | every stage to GDS, the ECO round included, the whole sign-off run, then the own checks: clock trees, clock slew, utilization, SLVT share, scan shift, rate switch, four-state reset (run 8 took about 3 h 30 min on 15 cores without the ECO round) |
| `make eco` | the ECO round on the routed database: hold repair in `shift`, then repair in `full`, both on extracted parasitics, then the design routed again |
| `make rate-switch-sdf` | the rate-switch simulation with the final layout's delays at SS and FF (SDF from `NETSIM_DB`, netlist `NETSIM_NETLIST`), about 25 minutes a corner, outside `make signoff` |
| `make views` | the hand-off views of the final database in `build/atp/views`: GDS, LEF, Liberty of `full` and `reduced` at SS and FF, netlist, SPEF, SDC; `make check-views` checks them (both are part of `make signoff` from 685654f) |
| `make runs/routed.png` | the layout picture of the final database |
