# Bometa-ATP

Bometa-ATP is the per-packet translation prefetcher of one port of a 2x800G NIC. It takes write
packet descriptors from transport, translates each packet's virtual address through a 1,024-entry
translation cache or over ATS, merges misses on pages already requested, parks their packets until
the translation returns, and hands the DMA engine one write command per packet. A predictor keeps
the cache up to 8 pages ahead of each message. It is one flat ASAP7 block at 1.0 GHz (SS, 0.63 V,
100 C) with nine SRAM macros, five clocks and three modes (`full`, `reduced`, `shift`).

![Final layout of run 7: rows full of cells and fillers, the nine macros in the north row, pins in red](runs/routed.png)

**Status: not signed off.** RTL freeze is declared at commit a04899b (`MERGE_DEPTH` 16). The
full-size RTL passes its testbench, coverage and mutants, and gate-level simulation passes on the
synthesized and clock-tree netlists. The first full pass through the back end (run 7) is described in
`runs/05_first_full_pass.rst`: the clock trees miss their insertion target, timing at global route
misses setup by about 100 ps and hold by about 96 ps, and detailed route was capped at four iterations,
so the routed design still has routing violations. The final layout of run 7 (flow of commit 3f5b1b9,
with the route capped as the record says) went through `signoff run signoff/atp.toml` and the project's
own checks. The sign-off run ended `SIGNOFF FAIL`: 21 checks passed; `lvs`, `electrical` and `record`
failed; `rtl`, `routing`, `drc`, `slack` and `clocks` are open. Each miss stands in `signoff/pending`.
Figures name their run in `runs/runs.csv`.

## Results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Hit throughput, full rate | 100% | 100% | bench `+test=workload`, `signoff --only bench`, c67877a |
| Hit throughput, reduced rate | 100% | 100% | bench `+test=reduced`, c67877a |
| Hit latency, full and reduced | 8 cycles | 6 and 6 cycles | bench, c67877a |
| 100-byte packets crossing 4 KB pages (own figure) | 100% | 97.7% at both rates | bench, `crossing_throughput_*_pct` (open) |
| Testbench, 12 runs | all pass | all pass, 76 s | `signoff run --only lock,design,bench`, c67877a |
| Coverage, lines and branches | 90% | 100% and 99.79% (one exclusion) | `signoff run --only coverage`, 5006d31 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | `signoff run --only mutants`, 0e803d6 |
| Four-state reset simulation | no X on control outputs | pass, `ck_core` running and stopped | `make reset-4state` |
| Protocol models | no error, under 5 min | 3 runs pass, 2 min | `make model` (Rumur) |
| Cells, synthesized / placed | about 47,000 placed | 52,060 / 52,760 at depth 16 (planned size corrected) | run 7 |
| Utilization at placement | 52% | 51.1% (core 231.0 x 142.3 um, 1.62:1, which the floorplan check rejects; the outline is now 231.0 x 144.5 um) | run 7 |
| SLVT share at placement | 32% max | 10.6% | run 7 |
| Placed setup WNS at SS, full / reduced | -50 ps (placement goal) | 0.0 / 0.0 ps | run 7 |
| Core clock insertion, tree at placement parasitics | 350 ps | 391 ps (398 and 402 in two variants) | run 7 |
| Core clock skew, same | 80 ps | 82 ps | run 7 |
| Setup and hold at global route, full rate | met | -101.7 ps setup, -96.2 ps hold | run 7 |
| Setup at SS, routed, full and reduced | met | -136.9 ps, 739 of 19,402 endpoints | `signoff run`, slack, run 7 |
| Hold, routed, worst corner | met | -99.3 ps full (FF), -138.6 ps shift (FF) | `signoff run`, slack, run 7 |
| Core clock insertion, routed, SS / FF | 350 ps | 519.5 / 385.4 ps full, 556.8 ps shift at SS | `make check-clock-tree`, run 7 |
| Core clock skew, routed | 80 ps | 203.6 ps at SS | `make check-clock-tree`, run 7 |
| Utilization, final | 52% (planned) | 55.2% on 231.0 x 142.3 um | `make check-utilization`, run 7 |
| SLVT share, final | 32% max | 11.6% of cells, 11.3% of area | `make check-slvt`, run 7 |
| DRC | clean | 10 markers in 2 judged rules (M4 bends and spacing) on the 72 windows drawn | `signoff run`, drc, run 7 |
| LVS (metal traced to pins; no device deck for the kit) | clean | 6 shorts, two of them to a supply | `signoff run`, lvs, run 7 |
| Slew limit | 320 ps | 147 pins over at SS, worst 410 ps | `signoff run`, electrical, run 7 |
| Equivalence, synthesized to final netlist | proved | pass | `signoff run`, equiv, run 7 |
| Crossings, structure, placement, grid, macros, power | pass | pass | `signoff run`, run 7 |
| Gate-level simulation, synthesized and final netlists | all runs pass | 24 of 24 | `signoff run`, gatesim, run 7 |
| Scan shift through every chain, final netlist | no wrong bit | 8 chains, 9,107 flops, 0 wrong | `make scan-shift`, run 7 |
| Rate-switch netlist simulation | no pulse under 500 ps, every descriptor once | 10 switches each way, shortest pulse 500 ps, 2,609 packets out once | `make rate-switch`, run 7 |
## Open items

- The core clock tree misses 350 ps of insertion in three well-founded attempts at placement (391, 398,
  402 ps), and the routed tree of run 7 is worse: 519.5 ps and 203.6 ps of skew at SS. The port and
  switch take about 108 ps, the balance of the gated branches about 50; the routed leaf nets are slow.
- Routed timing misses setup by 136.9 ps and hold by up to 138.6 ps; the electrical check finds 147
  pins over the slew limit at SS, and `ck_core`, `ck_eco` and the `tst_so` ports have no port buffer.
  The ECO stage (`flow/eco.tcl`) is written but was not run.
- LVS finds 6 shorts and DRC 10 markers, left by the capped detailed route.
- The quiesce procedure of the interface specification, run exactly as written, can hang: a descriptor
  still in the intake FIFO when `enable` clears is never admitted, so `idle` never comes (6 of the
  first 13 quiesces of `tests/netsim/run.py rate --no-credit-wait --quiesced-only`). The rate-switch
  check waits for the transport credits to return before it clears `enable`. The specification needs
  that step, or the design must drain the FIFO while `enable` is low.
- `runs/signoff.csv` has no row yet: the sign-off run with `--record` did not fit in the session.
- Timing at global route is far below the placement estimate (setup -101.7 ps, hold -96.2 ps). Long
  wires from the merge table to the cache fill register and slow clock leaf nets are the causes that
  run 7 shows. Hold repair at global route stopped after 76 buffers.
- Detailed route ran only four iterations in run 7, after a first route with double-width clock trunks
  (a width the M2 to M7 width tables don't allow) stopped converging at 1,447 violations.
- The `rtl` sign-off check leaves 3,570 of 9,200 registers unmatched, among them every register behind
  the page, frame, request FIFO and L0 clock gates, while `equiv` passes between the synthesized and
  final netlists. The cause is not found yet.
- A packet that crosses a page takes a second pass, so 100-byte packets on 4 KB pages run at 97.7%. The
  locked throughput figures measure packets that do not cross a page.
- Mutant survivors: the read-data hold of `cfg_rdata` between acknowledges (`atp_regs`), which the
  interface leaves undefined, and a redundant retry compare in `atp_intake`, whose only effect is a
  delay that the interface leaves free.
- The M1 and P4 assertions that the protocol models name are not in the RTL. `DMA_CREDITS` is reset by
  `rst_cfg_n` alone. A rate write racing traffic is not tested.
- The fakeram and fakeregfile views are abstract (one Liberty view for all corners, no layout), so every
  figure that rests on them is an estimate.

Each item is listed with its reason in the plan's Status section, in `doc/design_review.rst` and, where
it is a target, in `signoff/pending`.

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
| `make signoff` | every stage to GDS, the whole sign-off run, then the own checks: clock trees, clock slew, utilization, SLVT share, scan shift, rate switch, four-state reset (hours) |
