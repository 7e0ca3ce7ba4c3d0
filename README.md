# Bometa-ATP

Bometa-ATP is the per-packet translation prefetcher of one port of a 2x800G NIC. It takes write
packet descriptors from transport, translates each packet's virtual address through a 1,024-entry
translation cache or over ATS, merges misses on pages already requested, parks their packets until
the translation returns, and hands the DMA engine one write command per packet. A predictor keeps
the cache up to 8 pages ahead of each message. It is one flat ASAP7 block at 1.0 GHz (SS, 0.63 V,
100 C) with nine SRAM macros, five clocks and three modes (`full`, `reduced`, `shift`).

![Final layout of run 9: standard cells in grey, clock tree buffers and gates in orange, the nine macros in blue along the north edge, pins in red (fillers not drawn)](runs/routed.png)

**Status: not signed off.** The latest sign-off is run 9 (route of b030e71 with the synthesis of
a578d88, filled and signed off from a clean clone of dc2394e; `runs/08_run9_signoff.rst`). It ended
`SIGNOFF FAIL` with 21 checks passed. Routing, DRC, LVS, equivalence and the `rtl` check pass. Open are
`slack` (setup -22.5 ps at SS, hold -1.8 ps at FF in full and -42.3 ps in shift), `electrical` (31 pins
over the slew limit at SS), `clocks` (clock-path slew of 75.0 ps at TT against 60), `crossings` (a stale
name in the configuration, fixed since and passing on run 9's netlist) and `record`. The own checks
passed scan shift, the rate switch, the four-state reset, utilization (53.7%) and the SLVT share, and
the core tree missed its limits at 411.9 ps of insertion and 98.7 ps of skew.

Since run 9 the RTL takes `DMA_CREDITS` only while the port is quiesced and carries the M1 and P4
assertions (636e898), and the back end has a designed start of the core tree (four-unit OR gates in
the switch and muxes, no delay buffer ahead of the register tree, long leaves split), slew and
shift-mode hold repair on the global routes, and the ECO round back in the chain with a full reroute.
Run 10 (636e898) runs them from a clean clone; its figures are not in this README yet. Figures name
their run in `runs/runs.csv`.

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
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 in run 9; 29 of 30, 19 of 20 with the bench of 17dea78 | `signoff run`, mutants |
| Four-state reset simulation | no X on control outputs | pass, `ck_core` running and stopped | `make reset-4state`, run 9 |
| Protocol models | no error, under 5 min | 3 runs pass, 2 min | `make model` (Rumur) |
| Cells, synthesized / final | about 47,000 placed | 51,825 / 63,023 with tree, repair and taps | run 9 (planned size corrected) |
| Core outline, die area | 1.6:1, 35,100 um2 | 231.0 x 144.5 um, 35,010 um2 | `signoff run`, goals, run 9 |
| Setup at SS, routed, full | met | -22.5 ps (54 endpoints, TNS -0.40 ns) | `signoff run`, slack, run 9 |
| Hold at FF, routed, full / shift | met | -1.8 ps (3 scan inputs) / -42.3 ps (78 endpoints, core to `ck_hif` capture) | `signoff run`, slack, run 9 |
| Core clock tree, routed, SS, full / reduced / shift | 350 ps, 80 ps | 411.9 / 412.1 / 433.0 ps, 98.7 ps skew | `make check-clock-tree`, run 9 |
| Core clock tree, routed, FF, full | 80 ps skew | 284.0 ps, 87.5 ps skew | `make check-clock-tree`, run 9 |
| Every `ck_tst` flop in shift, SS | 80 ps skew | 98.7 ps (`ck_hif` and `ck_cfg` flops at 345 to 361 ps inside the core's 334 to 433 ps) | `make check-clock-tree`, run 9 |
| `ck_hif` and `ck_cfg` trees, SS | 80 ps skew | 326.5 ps with 16.3 ps, 118.1 ps with 1.9 ps | `make check-clock-tree`, run 9 |
| Port skew and tree checks | pass | pass | `signoff run`, clocks, run 9 |
| Clock-path slew, TT | 60 ps | 75.0 ps, 22 pins over (gated parking banks) | `signoff run`, clocks, run 9 |
| Slew limit, SS / TT / FF | 320 ps | 31 / 6 / 4 pins over, worst 364.3 ps | `signoff run`, electrical, run 9 |
| Utilization, final | 49 to 57% (52% placed) | 53.7% | `make check-utilization`, run 9 |
| SLVT share, final | 32% max | 10.0% of cells, 9.9% of area | `make check-slvt`, run 9 |
| Router violations, DRC, LVS | clean | 0, 0 markers, no short or open | `signoff run`, routing, drc, lvs, run 9 |
| Equivalence and RTL to netlist | proved | pass | `signoff run`, equiv and rtl, run 9 |
| Crossings | pass | stale name in run 9; pass on run 9's netlist with the configuration of e10ecea | `signoff run --only lock,design,crossings` |
| Structure, placement, grid, macros, power, IR | pass | pass | `signoff run`, run 9 |
| Gate-level simulation, synthesized and final netlists | all runs pass | 24 of 24 | `signoff run`, gatesim, run 9 |
| Scan shift through every chain, final netlist | no wrong bit | 8 chains, 9,147 flops, 0 wrong | `make scan-shift`, run 9 |
| Rate-switch simulation with the routed delays, SS / FF | no pulse under 500 ps, every descriptor once | every descriptor once (2,487 / 2,659 packets, 10 switches each way under traffic); narrowest low pulse 487.7 / 492.0 ps at the switch output, which misses 500 ps in every cycle by the cells' duty-cycle loss, while no handover pulse is narrower than the steady ones; Icarus evaluates none of the SDF's timing checks | `make rate-switch-sdf`, run 9's final database (not signed off) |
| Hand-off views against the layout's timing | within 3 ps | setup within 0.05 ps, clock to output 0.2 to 2.5 ps early (12 ports, both modes, SS and FF); LEF as the GDS and the floorplan | `make check-views`, run 9's final database |
| Rate-switch netlist simulation | no pulse under 500 ps, every descriptor once | 10 switches each way under traffic, shortest pulse 500 ps, 2,609 packets out once | `make rate-switch`, run 9 |

## Open items

- Run 10 (636e898) carries the fixes below to GDS and sign-off and is not finished; nothing here is
  judged on it yet.
- Setup misses by 22.5 ps at SS in run 9 (54 endpoints), hold by 1.8 ps at FF and by 42.3 ps in shift
  mode on the capture paths from the core into the `ck_hif` synchronisers, which were repaired only at
  placement. Global route now repairs hold in shift mode as well.
- 31 pins break the slew limit at SS in run 9 (worst 364.3 ps), where the routed slew came out up to
  14% over the global-route estimate; repair now aims 20% under the limit.
- The core tree misses 350 ps of insertion (411.9 ps routed in run 9, 461.3 ps in run 8) and 80 ps of
  skew (98.7 ps). About 104 ps are spent ahead of the tree (port, port buffer, switch gate and its OR
  gate), and the register tree itself spans 289 to 372 ps at placement on run 9's placement with the
  changes of 71c18e4, which also bring the insertion at placement from 393 to 372 ps.
- Clock-path slew reaches 75.0 ps at TT on the leaves of the gated parking banks (60 ps limit).
- The ECO round did not run in runs 8 and 9. Its reroute broke down in run 8 because the detailed
  router routed every net over the old wires; it now removes every wire and routes the design again.
  Run by hand on run 9's routed database, it took setup from -22.5 to -7.1 ps and hold from -1.8 to
  +6.9 ps by the flow's extraction, with 0 router violations after 56 minutes
  (`runs/09_eco_reroute.rst`); that database was not signed off. It repairs in `full` mode only.
- `runs/signoff.csv` holds the figures of run 8; run 9 made no `--record` run, so the record check
  fails on the moved setup slack and wire length.
- A packet that crosses a page leaves as two commands, one frame each, so 100-byte packets on 4 KB
  pages run at 97.7%, the ceiling of the east port (24 crossing packets in 1,024 need 1,048 output
  cycles). Reaching 100% would need a change to the DMA command interface, and the locked throughput
  figures measure packets that do not cross a page.
- One mutant survives: a redundant retry compare in `atp_intake`, whose only effect is a one-cycle
  change of admission order that the interface leaves free. Of the control mutants, 103
  (`flush_clear` stuck at 0 in the fill load of `atp_merge`, new in the draw since the assertions
  moved the file's lines) survives; the same cycle already forces `fill_valid` to 0, so it looks
  equivalent, but its proof timed out and no test kills it.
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
| `tb/`, `model/`, `tests/` | top-level testbench, Python reference model and its tests, four-state reset simulation, Murphi models |
| `constraints/` | SDC per mode (`full.sdc`, `reduced.sdc`, `shift.sdc`) |
| `flow/`, `scripts/`, `Makefile`, `mk/` | Yosys and OpenROAD stage scripts, floorplan check; `flow/checks/` clock-tree, slew, utilization and SLVT checks |
| `tests/netsim/` | gate-level scan shift and rate-switch simulations of the final netlist |
| `signoff/` | sign-off configuration; `atp.limits.toml` holds the specification's limits |
| `runs/` | table of runs, run records, layout picture |

## Tools

The project needs the machine's `signoff` command (the project's sign-off: only `SIGNOFF PASS` is
signed off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with
pytest, the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`, and Rumur for `make model`.

## Commands

| Command | What it does |
|---|---|
| `make ci` (via `.ci/run`) | the test command: bench, coverage and mutants through sign-off, reference model tests, four-state reset simulation, the flow through global placement, the early sign-off run and the floorplan check |
| `make place` | synthesis to detailed placement in `build/atp/` |
| `make model` | the Murphi protocol models (outside CI) |
| `make signoff` | every stage to GDS, the ECO round included, the whole sign-off run, then the own checks: clock trees, clock slew, utilization, SLVT share, scan shift, rate switch, four-state reset (run 8 took about 3 h 30 min on 15 cores without the ECO round) |
| `make eco` | the ECO round on the routed database: repair on extracted parasitics, then the design routed again |
| `make rate-switch-sdf` | the rate-switch simulation with the final layout's delays at SS and FF (SDF from `NETSIM_DB`, netlist `NETSIM_NETLIST`), about 25 minutes a corner, outside `make signoff` |
| `make views` | the hand-off views of the final database in `build/atp/views`: GDS, LEF, Liberty of `full` and `reduced` at SS and FF, netlist, SPEF, SDC; `make check-views` checks them (both are part of `make signoff` from 685654f) |
| `make runs/routed.png` | the layout picture of the final database |
