# Bometa-ATP

Bometa-ATP is the per-packet translation prefetcher of one port of a 2x800G NIC. It takes write
packet descriptors from transport, translates each packet's virtual address through a 1,024-entry
translation cache or over ATS, merges misses on pages already requested, parks their packets until
the translation returns, and hands the DMA engine one write command per packet. A predictor keeps
the cache up to 8 pages ahead of each message. It is one flat ASAP7 block at 1.0 GHz (SS, 0.63 V,
100 C) with nine SRAM macros, five clocks and three modes (`full`, `reduced`, `shift`).

![Final layout of run 10: standard cells in grey, clock tree buffers and gates in orange, the nine macros in blue along the north edge, pins in red (fillers not drawn)](runs/routed.png)

**Status: not signed off.** The latest sign-off is run 10 (RTL 636e898 with the `DMA_CREDITS` take rule
and the M1 and P4 assertions, from a clean clone, with the ECO round in the chain;
`runs/11_run10_signoff.rst`). It ended `SIGNOFF FAIL` with 22 checks passed, the `clocks` check now
among them. The ECO round took setup from -123.3 ps to -6.1 ps at SS (7 endpoints) and met hold in
full mode, but its reroute lost the router's patches, so `routing`, `drc` and `lvs`, clean in run 9,
fail on run 10 (fixed in 0c6a9fd by routing in a session of its own, not yet run). Hold misses by
23.3 ps in shift mode at FF on `tst_se`, 2 pins break the slew limit at SS, and `record` holds run 8's
figures. The core tree measured 379.2 ps of insertion and 102.0 ps of skew at SS.

Run 10's global route showed the cause of the tree's spread: macro gates hung on the register tree's
root net, 85 um from the macro row (`runs/10_clock_tree_design.rst`). With those gates on a buffer of
their own and the leaves balanced (13c5585), run 11 (run 10's placement, detailed route by `make` from
0c6a9fd) routed its core tree at 333.6 ps with 52.0 ps of skew at SS and 226.9 ps with 39.8 ps at FF
(own check on the routed database, full mode, before the ECO round), within both limits. Run 11's ECO
round, fill and sign-off had not finished when this README was written, so none of its final figures
is here. Figures name their run in `runs/runs.csv`.

## Results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Hit throughput, full rate | 100% | 100% | bench `+test=workload`, `signoff run`, run 9 |
| Hit throughput, reduced rate | 100% | 100% | bench `+test=reduced`, run 9 |
| Hit latency, full and reduced | 8 cycles | 6 and 6 cycles | bench, run 9 |
| 100-byte packets crossing 4 KB pages (own figure) | 100% | 97.7% at both rates, the east port's ceiling (1,024 packets need 1,048 output cycles) | bench, `crossing_throughput_*_pct` (open), run 9 |
| Testbench, 12 runs | all pass | all pass | `signoff run`, bench, run 9 |
| `DMA_CREDITS` of 12 with `rst_cfg_n` pulsed under traffic, 12 rate writes racing traffic | at most 12 outstanding, every descriptor out once | pass (bench `reset_cfg` and `clock` runs; they fail on the RTL of 00d2fd7 and on planted faults) | `signoff run --only bench`, 17dea78 |
| Coverage, lines and branches | 90% | 100% and 100% (one exclusion); 1,173 of 1,173 and 483 of 483 with the bench of 17dea78 | `signoff run`, coverage, run 9 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 on bc92b17 (20 of 20 in run 9); the surviving control mutant 103 proved equivalent | `signoff run --only mutants`, bc92b17; `make prove-fill-flush` |
| Four-state reset simulation | no X on control outputs | pass, `ck_core` running and stopped | `make reset-4state`, run 9 |
| Protocol models | no error, under 5 min | 3 runs pass, 2 min | `make model` (Rumur) |
| Cells, synthesized / final | about 47,000 placed | 51,825 / 63,023 with tree, repair and taps | run 9 (planned size corrected) |
| Core outline, die area | 1.6:1, 35,100 um2 | 231.0 x 144.5 um, 35,010 um2 | `signoff run`, goals, run 9 |
| Setup at SS, final, full | met | -6.1 ps (7 endpoints, TNS -0.019 ns) after the ECO round; -22.5 ps in run 9 without it | `signoff run`, slack, run 10 |
| Hold at FF, final, full / shift | met | met / -23.3 ps (14 endpoints, `tst_se` into scan enables), removal -5.8 ps in shift | `signoff run`, slack, run 10 |
| Core clock tree, final, SS, full / reduced / shift | 350 ps, 80 ps | 379.2 / 379.4 / 400.2 ps, 102.0 ps skew (run 9: 411.9 ps, 98.7 ps) | `make check-clock-tree`, run 10 |
| Core clock tree of 13c5585, routed (before ECO and fill), full, SS / FF | 350 ps, 80 ps | 333.6 ps, 52.0 ps / 226.9 ps, 39.8 ps | own clock check on run 11's routed database |
| Core clock tree, final, FF, full | 80 ps skew | 270.4 ps, 89.7 ps skew (run 9: 284.0 ps, 87.5 ps); tree of 13c5585 at global route: 223.5 ps, 39.1 ps | `make check-clock-tree`, run 10 |
| Every `ck_tst` flop in shift, SS | 80 ps skew | 102.0 ps in run 10, set by the core tree (98.7 ps in run 9, 157.1 ps in run 8) | `make check-clock-tree`, run 10 |
| `ck_hif` and `ck_cfg` trees, SS | 80 ps skew | 326.5 ps with 16.3 ps, 118.1 ps with 1.9 ps | `make check-clock-tree`, run 9 |
| Port skew, tree and clock-path slew (`clocks`) | pass | pass | `signoff run`, clocks, run 10 |
| Clock-path slew, TT | 60 ps | within 60 ps (75.0 ps in run 9) | `signoff run`, clocks, run 10 |
| Slew limit, SS / TT / FF | 320 ps | 2 / 0 / 0 pins over, worst 346.0 ps (31 / 6 / 4 in run 9) | `signoff run`, electrical, run 10 |
| Utilization, final | 49 to 57% (52% placed) | 53.8% | `make check-utilization`, run 10 |
| SLVT share, final | 32% max | 11.1% of cells, 11.0% of area | `make check-slvt`, run 10 |
| Router violations, DRC, LVS | clean | clean in run 9; run 10's ECO reroute left 6,423 corner spacings, 21,643 DRC errors and 10 shapes missing from the GDS | `signoff run`, routing, drc, lvs, runs 9 and 10 |
| Equivalence and RTL to netlist | proved | pass | `signoff run`, equiv and rtl, run 10 |
| Crossings | pass | pass | `signoff run`, crossings, run 10 |
| Structure, placement, grid, macros, power, IR | pass | pass | `signoff run`, run 9 |
| Gate-level simulation, synthesized and final netlists | all runs pass | 24 of 24 | `signoff run`, gatesim, run 9 |
| Scan shift through every chain, final netlist | no wrong bit | 8 chains, 9,147 flops, 0 wrong | `make scan-shift`, run 10 |
| Rate-switch simulation with the routed delays, SS / FF | no pulse under 500 ps, every descriptor once | every descriptor once (2,487 / 2,659 packets, 10 switches each way under traffic); narrowest low pulse 487.7 / 492.0 ps at the switch output, which misses 500 ps in every cycle by the cells' duty-cycle loss, while no handover pulse is narrower than the steady ones; Icarus evaluates none of the SDF's timing checks | `make rate-switch-sdf`, run 9's final database (not signed off) |
| Hand-off views against the layout's timing | within 3 ps | setup within 0.05 ps, clock to output 0.2 to 2.5 ps early (12 ports, both modes, SS and FF); LEF as the GDS and the floorplan | `make check-views`, run 9's final database |
| Rate-switch netlist simulation | no pulse under 500 ps, every descriptor once | 10 switches each way under traffic, shortest pulse 500 ps, 2,609 packets out once | `make rate-switch`, run 10 |

## Open items

- Run 11 (13c5585 tree, 0c6a9fd ECO round) is not finished; its tree and global route are judged
  only at the global-route estimate.
- The ECO round's reroute in run 10 lost the router's patches, which broke routing, DRC and LVS on the
  final layout. The reroute now runs in a session of its own from the repaired database, as the first
  detailed route does (0c6a9fd); whether that restores the patches is not yet shown. The round repairs
  in `full` mode only.
- Setup misses by 6.1 ps at SS after the ECO round (7 endpoints), hold by 23.3 ps at FF in shift mode
  on `tst_se` into scan enables (14 endpoints) and removal by 5.8 ps on `rst_core_n` in shift mode.
  The ECO round does not see shift mode, and the shift-mode hold repair on the global routes came
  before the reroute.
- 2 pins break the slew limit at SS after the ECO round (worst 346.0 ps).
- The core tree misses 350 ps of insertion and 80 ps of skew on every final layout so far (run 10:
  379.2 ps and 102.0 ps). Its cause was found in run 10's global route: macro gates on the register
  tree's root net. The tree of 13c5585 removes it, and run 11's routed database meets both limits in
  full mode at SS and FF (333.6 and 52.0 ps, 226.9 and 39.8 ps); the final layout and the other modes
  are not measured yet.
- `runs/signoff.csv` holds the figures of run 8; no later layout has been recorded with `--record`, so
  the record check fails on the moved setup slack and wire length.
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
  of hold at FF on run 9), but Icarus Verilog evaluates none of the SDF's timing checks. With delays the
  switch output's low phase is 487.7 ps at SS in every cycle, 12.3 ps under the 500 ps of the
  requirement, because the gate and OR fall later than they rise; the simulation judges handovers
  against that steady pulse.
- The hand-off views are built and checked from run 9's final database, which is not signed off, so
  they serve integration trials only.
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
| `make eco` | the ECO round on the routed database: repair on extracted parasitics, then the design routed again |
| `make rate-switch-sdf` | the rate-switch simulation with the final layout's delays at SS and FF (SDF from `NETSIM_DB`, netlist `NETSIM_NETLIST`), about 25 minutes a corner, outside `make signoff` |
| `make views` | the hand-off views of the final database in `build/atp/views`: GDS, LEF, Liberty of `full` and `reduced` at SS and FF, netlist, SPEF, SDC; `make check-views` checks them (both are part of `make signoff` from 685654f) |
| `make runs/routed.png` | the layout picture of the final database |
