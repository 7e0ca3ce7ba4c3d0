# Bometa-ATP

Bometa-ATP is the per-packet translation prefetcher of one port of a 2x800G NIC. It takes write
packet descriptors from transport, translates each packet's virtual address through a 1,024-entry
translation cache or over ATS, merges misses on pages already requested, parks their packets until
the translation returns, and hands the DMA engine one write command per packet. A predictor keeps
the cache up to 8 pages ahead of each message. It is one flat ASAP7 block at 1.0 GHz (SS, 0.63 V,
100 C) with nine SRAM macros, five clocks and three modes (`full`, `reduced`, `shift`).

![Final layout of run 48 (revision B): standard cells in grey, clock tree buffers and gates in orange, spare cells in green, the nine macros in blue along the north edge, pins in red (fillers not drawn)](runs/routed.png)

## Status

**Release 1.3 (da4eafc, run 24) is the only signed-off layout. Revision B (release 2.0) is not
declared, because no layout of the RTL at this commit has finished. The last finished layout is
run 48, of 10a8632.** Run 55, one `make signoff` of 5a03c66 (the RTL of this commit, whose spare
stage has one cluster more since a2a2ff1) from a clean checkout, ended in detailed route: the
kernel's out-of-memory killer stopped its router in iteration 2, when bench, coverage and mutant
runs of the same RTL and bench compilations ran beside it. It has no routed database and no sign-off
result (Layouts of revision B, below).

Which defect each layout and the RTL at this commit still has:

| Defect | Release 1.3 (da4eafc), signed off | Run 48 (10a8632), last finished layout | RTL at this commit |
|---|---|---|---|
| 1. A flush written during a running flush's sweep is ignored, so an entry allocated after the clear keeps an answer given before the second write's remap | has it | has it | mended |
| 2. After a reset the ATS drain ends on a completion that answered nothing | has it | mended | mended |
| 3. `rst_hif_n` drops `ats_cpl_ready` and `ats_req_valid` between `ck_hif` edges | has it | mended | mended |
| 4. A 2 MB prefetch matches a 4 KB entry | has it | mended | mended |
| 5. Packets of an answered or issued page stay on the waiting chain | has it (no packet merges into an issued entry while packets wait) | has it: `case_answer_stream` leaves Q1 to Q6 waiting 536 core cycles after the answer at both rates | mended |
| 6. A pass cut short clears an entry's waited-on flag | no passes in this RTL | no passes in this RTL; `case_pass_cut_short` fails on the same wait as defect 5 | mended |

Release 1.3's ATS interface, merge and parking units are those of e9f40c1. For defects 2 to 6 the
rows of release 1.3 and run 48 come from the bench of 0a913f5 on their RTL (`signoff run --only
bench`, and `+test=answer_stream` and `+test=pass_cut_short` at seed 1). For defect 1 they come from
reading their RTL: the flush state machine of da4eafc and 10a8632 is that of 0a913f5, on which the
case of defect 1 fails. That case was not run on their RTL.

Each defect has a bench case that fails on the RTL before its mend and passes on the RTL at this
commit (design review, Review of revision B's RTL and checks):

| Defect | Mend | Bench cases | Fails on |
|---|---|---|---|
| 1 | 5a03c66: a flush written during the sweep is kept, and the flush runs again from its drain when the sweep ends, with `flush_busy` at 1 throughout | `case_flush_in_sweep` (`registers`) | 0a913f5 |
| 2 | ba33180: the `ck_hif` side records the tags that are out | `case_drain_copy` (`reset_core`, `reset_hif`) | e9f40c1 |
| 3 | ba33180: the ports close on `ck_hif` edges | `case_far_host_reset` (`reset_hif`) | e9f40c1 |
| 4 | a79f88e: a prefetch matches entries of its own page size | `case_prefetch_first_page` (`pressure`) | e9f40c1 |
| 5 | 10a8632, d7f8c48 and 6e68fec: the waiting chain is retried in passes that end only at the tail | `case_merge_while_waiting`, `case_issued_page_full_table`, `case_issued_page_answer_race`, `case_issued_page_two_mb`, `case_issued_page_bucket_head` (`pressure`, `issued_page_other_waiting`), `case_answer_stream` (`pressure`, `answer_stream`) | e9f40c1, ff5f096, d0ef878, 86ba540 |
| 6 | 6e68fec: with the restart gone, every pass end that clears a flag follows a comparison of every waiting packet | `case_pass_cut_short` (`pressure`, `pass_cut_short`) | 86ba540 |

A pass over the waiting chain starts at the head and retries its packets one at a time, packets
that join during the pass included, and ends only at the tail. A packet that can leave in order (a
hit, a fault, its page pending or answered, or a free entry) leaves, and one that cannot keeps its
place. After a packet was kept for want of an entry, no later retry of that pass allocates, and the
next pass starts at the head, where the oldest waiting packet takes the entry that has freed
(interface specification, Translation and ATS; design plan, rule 3). The retry register's page
compare checks each bit of an entry's page against the carry that the bits below would bring, so no
36-bit adder lies on the admission path (c453c4b); `make prove-head-page` proves it equal to the
adder form.

### Layouts of revision B

| Run | Commit | Reached | Figures | Record |
|---|---|---|---|---|
| 48 | 10a8632 | `SIGNOFF PASS` (28 passed); two own checks failed | setup +13.6 ps at SS, hold +5.4 ps at FF in every mode; clock-path slew 58.5 ps at TT against 55 ps (mended by 33ddf42); rate-switch netlist runs unknown at 653.7 ns (mended by d7f8c48) | `runs/32_revb_release.rst` |
| 51 | 33ddf42 | routed, stopped in the post-route round | 0 router violations; clock-path slew 50.3 ps at TT | `runs/33_revb_tree_twins.rst` |
| 53 | 96a4fcc | routed, stopped in the post-route round | tree stage -0.2 / +7.4 ps; 0 router violations; -39.0 ps of setup at SS before the round | `runs/34_revb_retry_compare.rst` |
| 54 | e79b89f (RTL and flow of 96a4fcc) | detailed route, router killed for memory | every figure as run 53 up to detailed route | `runs/35_revb_rebuild.rst` |
| 55 | 5a03c66 | detailed route, router killed for memory in iteration 2 (2,430 violations at 60%) | 59,512 cells synthesized; tree stage -0.2 ps of setup, hold -167.4 ps at the scan chains' first flops (from the `tst_si` ports), repaired to +10.0 ps by global route's hold pass; global route 715,522 um, 0 overflow, 0.0 ps of setup against its 20 ps margin, +10.0 ps of hold | `runs/36_revb_flush_rebuild.rst` |

| Release | Commit | Run | What it is | State |
|---|---|---|---|---|
| 1.1 | 695469d | 16 | first signed-off layout | signed off; core tree 354.9 to 357.2 ps, over the 350 ps limit |
| 1.2 | fb7c6c2 (rebuilt by da4eafc) | 18, 19, 24 | the tree of 83094d3, every target met but the three open items below | `SIGNOFF PASS`, every own check passes |
| 1.3 | da4eafc | 24 | release 1.2's layout with the prefetch-disable ECO (`CONTROL.prefetch_off`) | `SIGNOFF PASS` for both layouts, every own check passes |
| 2.0 (revision B) | the head of main | 27 to 55 | a new layout from the same outline, floorplan, macros, pins, grid, limits and flow: prefetch disable in the RTL, spare cells, a deterministic netlist, timed switch enables, a balanced switch output, 55 ps of clock-path slew at TT, the RTL mends above | not declared: no layout of the current RTL has finished |

Releases 1.2 and 1.3 rebuild from da4eafc: `git checkout da4eafc`, then `make signoff` with
`PYTHON_EXE` set and an empty `build/` (run 24 took 5 h 39 min and rebuilt release 1.2's final DEF
and netlist byte for byte before building the ECO on it, which it signed off with its own
configuration, `runs/24_release_1_3.rst`). Their synthesis script depends on the memory layout of
the Yosys process, so such a rebuild can also give another netlist and layout, which passed sign-off
as well (run 20). From revision B a rebuild depends only on the committed files, the installed
tools, the ASAP7 files under `FLOW_HOME` and the pinned thread counts (plan, Rebuilding the layout),
and the build folder keeps every stage's database with content stamps, so `make signoff` goes on from
the last finished stage of a build folder whose inputs are unchanged.

### Checks of the RTL at this commit

| Item | Limit | Measured | Source |
|---|---|---|---|
| Bench | every run passes | 19 of 19 items (12 runs), 470 s, four checks at a time, `case_flush_in_sweep` included | `.ci/run` on a clean clone of a2a2ff1 (`signoff run --only lock,design,bench,coverage,mutants`) |
| Bench cases of the answer stream | fail on 86ba540, pass on 6e68fec | `case_answer_stream`: Q1 to Q6 on page 100 must leave after P and in order within one pass over the waiting chain after their answer (8 cycles a packet, 536 to 545 cycles) while the held answers return one every 20 to 30 cycles; 86ba540: 1,082 to 1,153 cycles, once the stream stops (both rates); 6e68fec: 290 to 349 cycles, seeds 1 to 14. `case_pass_cut_short`: order P, Q1 to Q6, Q7; 86ba540: Q7 2 cycles after P (seeds 1 and 4, both rates); 6e68fec: in order, 18 to 33 cycles after the answer | design review D7, D8 |
| Coverage | 90% | pass; 4 of 781 points left out (walks that start empty) | same run |
| Mutants | 85% / 70% | 96.7% and 95% (106 set aside by rule), survivors 25 and 96 (Open items); mutant 20 is caught by `case_prefetch_after_kept` | same run |
| Head-page compare | equal to the adder form | proved, 6,652 compare points; a carry that skips a bit differs (16 points) | `make prove-head-page`, `make prove-head-page-fails` |
| Four-state RTL rate-switch run | 10 switches each way, every descriptor once, no unknown output | passes: 20 handovers, 10 of them with traffic flowing, 3,371 packets out once, shortest pulse 500.0 ps; its failing case still fails | `make rate-switch-rtl` and `make rate-switch-rtl-fails` in CI, 700f39b |
| Four-state reset, reference model, fill-flush proof | pass | pass, ck_core running and stopped, with a flush after reset (`flush_busy` clears, `STATUS` known); 41 model tests; mutant 103's variant proved equivalent in 40 s | `.ci/run` on a clean clone of a2a2ff1 |
| Lost reset of `chain_live` (merge unit, reset branch of the table state), on a copy of the RTL | caught at the ports | `reset_core` fails in `case_reset_under_replay`: after a core reset during a chain's replay the next flush stays busy (`STATUS.flush_busy stays 1`) and the packet of a new page never leaves (4 errors); `make reset-4state` fails: `STATUS.flush_busy` reads x, `dsc_credit` turns unknown. | `signoff run --only lock,design,bench` and `tests/reset_4state/run.py` on the copy |
| CI time | 20 min (aim) | 33 min 28 s for `.ci/run` on a clean clone of a2a2ff1 with an empty `HOME`, with a layout run beside it for its last half, over the 20-minute aim; every check passes | `.ci/run` |
| Crossings, `rst_core_n` | every crossing under an entry whose reason holds | 17 of 17; `other` takes the switch's 3 flops, `reset` the 3 synchronizers (6 crossings) | `signoff run --only crossings` on the mended netlist |
| Hand-off views, `ats_cpl_ready` | within 3 ps | 1.4 ps at SS and FF on run 38's routed database; `make check-views` passes on run 48 | views flow, runs 38 and 48 |

Earlier layouts of revision B and their figures are in the run records: run 34
(`runs/30_revb_clean_build.rst`), runs 37 to 49 (`runs/31_revb_mends.rst`,
`runs/32_revb_release.rst`), runs 50 and 51 (`runs/33_revb_tree_twins.rst`), runs 52 and 53
(`runs/34_revb_retry_compare.rst`), run 54 (`runs/35_revb_rebuild.rst`) and run 55
(`runs/36_revb_flush_rebuild.rst`).

## Results of release 1.2 (run 18)

The figures of releases 1.2 and 1.3 stand until release 2.0 is declared.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Hit throughput, full rate | 100% | 100% | bench `+test=workload`, `signoff run`, run 18 |
| Hit throughput, reduced rate | 100% | 100% | bench `+test=reduced`, run 18 |
| Hit latency, full and reduced | 8 cycles | 6 and 6 cycles | bench, run 18 |
| 100-byte packets crossing 4 KB pages (own figure) | 100% | 97.7% at both rates, the east port's ceiling (1,024 packets need 1,048 output cycles) | bench, `crossing_throughput_*_pct` (open), run 18 |
| Testbench, 12 runs | all pass | all pass | `signoff run`, bench, run 18 |
| `DMA_CREDITS` of 12 with `rst_cfg_n` pulsed under traffic, 12 rate writes racing traffic | at most 12 outstanding, every descriptor out once | pass (bench `reset_cfg` and `clock` runs; they fail on the RTL of 00d2fd7 and on planted faults); the interface does not allow a write of `rate` with packets inside the block, so the rate writes racing traffic go beyond it | `signoff run`, bench, run 18 |
| Coverage, lines and branches | 90% | 100% and 100% (two exclusions), 1,208 of 1,208 and 503 of 503 | `signoff run`, coverage, run 18 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 (control mutant 103 set aside and redrawn; proved equivalent by `make prove-fill-flush`) | `signoff run`, mutants, run 18 |
| Four-state reset simulation | no X on control outputs | pass, `ck_core` running and stopped | `make reset-4state`, run 18 |
| Protocol models | no error, under 5 min | 3 runs pass, 2 min | `make model` (Rumur) |
| Cells, synthesized / final | about 47,000 placed | 52,839 synthesized, 53,613 placed, 61,463 standard cells final without fillers | `signoff run` and `make check-slvt`, run 18 (planned size corrected) |
| Core outline, die area | 1.6:1, 35,100 um2 | 231.0 x 144.5 um, 35,010 um2 | `signoff run`, goals, run 18 |
| Setup at SS, final, `full` / `reduced` / `shift` | met | +17.6 / +171.1 / +592.1 ps (run 16: +10.8 ps in `full`; run 13: -21.4 ps on 138 endpoints) | `signoff run`, slack, run 18 |
| Hold at FF, final, every mode | met | +5.3 ps (run 13: -2.5 ps in `shift` on one synchronizer input) | `signoff run`, slack, run 18 |
| Core clock tree, final, SS, `full` / `reduced` | 350 ps, 80 ps | 333.3 / 334.1 ps, 50.8 ps skew (run 16: 354.9 ps; run 13: 350.9 ps) | `make check-clock-tree`, run 18 |
| Core clock tree, final, SS, `shift` | 350 ps (the plan's own limit), 80 ps | 335.4 ps, 50.8 ps skew (run 16: 357.2 ps) | `make check-clock-tree`, run 18 |
| Every `ck_tst` flop in shift, SS / FF | 80 ps skew | 50.8 / 49.7 ps (157.1 ps at SS in run 8) | `make check-clock-tree`, run 18 |
| Port skew, tree and clock-path slew (`clocks`) | pass | pass, clock-path slew 59.7 ps at TT against 60 ps | `signoff run`, clocks, run 18 |
| Slew, capacitance and port buffers (`electrical`) | pass | pass, worst slew 280.3 ps at SS against 320 ps; `tst_se` reaches its loads through one port buffer | `signoff run`, electrical, run 18 |
| Utilization, final | 49 to 57% (52% placed) | 53.7% | `make check-utilization`, run 18 |
| SLVT share, final | 32% max | 11.3% of cells, 11.1% of area | `make check-slvt`, run 18 |
| Router violations, DRC, LVS | clean | clean | `signoff run`, routing, drc, lvs, run 18 |
| Equivalence and RTL to netlist | proved | equiv: every compare point proved against the synthesized netlist; rtl: all but 4 of 30,049 compare points proved, and those 4 (`u_merge.prefetch[0]`, `[13]`, `[14]` and `[15]`) rest on 64 random runs of 20,000 cycles with no difference, so the RTL check is not a full proof | `signoff run`, equiv and rtl, runs 18 and 19 |
| Crossings | pass | pass | `signoff run`, crossings, run 18 |
| Structure, placement, grid, macros, power, IR | pass | pass (IR drop 2.47% on VDD and 2.69% on VSS, 72.0 mW in the workload, an estimate on the abstract macro views) | `signoff run`, run 18 |
| Gate-level simulation, synthesized and final netlists | all runs pass | 24 of 24 | `signoff run`, gatesim, run 18 |
| Scan shift through every chain, final netlist | no wrong bit | 8 chains, 9,204 flops, 0 wrong | `make scan-shift`, run 18 |
| Rate-switch netlist simulation, zero delay | no pulse under 500 ps, every descriptor once | 10 switches each way under traffic (a write of `rate` with packets inside the block, which the interface does not allow), shortest pulse 500 ps, 2,609 packets out once | `make rate-switch`, run 18 |
| Rate-switch simulation with the routed delays, SS / FF | no pulse under 500 ps, every descriptor once | every descriptor once (2,598 / 2,418 packets, 10 switches each way under traffic, which the interface does not allow); steady low phase at the switch output 472.2 / 485.8 ps, which misses 500 ps in every cycle by the cells' duty-cycle loss, and no handover pulse narrower than the steady ones; gate enable margins at least 44.5 ps of hold and 868.2 ps of setup; Icarus evaluates none of the SDF's timing checks | `make rate-switch-sdf` on run 18's layout |
| Hand-off views against the layout's timing | within 3 ps | setup within 0.05 ps, clock to output 0.2 to 1.6 ps early (12 ports, both modes, SS and FF); LEF as the GDS and the floorplan | `make check-views`, run 18 |

### Release 1.3: the prefetch-disable ECO on release 1.2's layout (run 24)

The configuration, targets and scripts named in this table are those of da4eafc.

Run 24's sign-off of the ECO layout gave every figure of run 22 (the RTL simulation time aside), and
its own checks gave run 22's figures; the layout is the same, byte for byte in its DEF and netlist.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sign-off of release 1.2's rebuilt layout | `SIGNOFF PASS` | `SIGNOFF PASS`, 29 passed, every figure as in run 19 | `signoff run signoff/atp.toml`, run 24 |
| Sign-off of the ECO layout | `SIGNOFF PASS` | `SIGNOFF PASS`, 30 passed (antenna, rebuilt, levels, faults not applicable; record compared, 21 of 21) | `signoff run signoff/atp_eco.toml`, run 24 |
| Frozen: ports, pins, pin order, outline, placement, clock tree | unchanged but the 3 new flops | 0 changes; 0 cells moved, removed or resized | `frozen`, run 24 |
| Cells added, nets routed again (the ECO's own goals) | at most 40, at most 60 | 23 (19 logic and flops, 4 hold buffers; fill not compared), 50 | `goals`, run 24 |
| Setup at SS / hold at FF, every mode | met | +17.6 ps in `full` / +5.3 ps, the same paths as release 1.2 | `slack`, run 24 |
| Predictor's registers (the update loop), `full`, flow's extraction | no loss | 52.1 ps before, 52.0 ps after | `make eco-reports`, run 24 (as run 22) |
| Patched bench, coverage, mutants | all pass, 90%, 85% / 70% | 12 runs pass; 1,210 of 1,210 lines, 503 of 503 branches; 29 of 30 and 20 of 20 | `signoff run`, run 24 (bench of da4eafc) |
| The same with the tests added after da4eafc | all pass, 90%, 85% / 70% | 12 runs pass in 5.8 s; 1,210 of 1,210, 503 of 503; 30 of 30 and 20 of 20, and 28 of 30 and 18 of 20 in the seed-2 draw; gate-level 24 of 24 | `signoff run --only`, run 25 (1b815a7) |
| Equivalence and RTL to netlist | proved | equiv against the resynthesis: every point; rtl against the patched RTL: all but the same 4 of 30,067 points, which rest on random runs | `signoff run`, run 24 |
| Routing, DRC, LVS, crossings (the new synchronizer listed) | clean | clean | `signoff run`, run 24 |
| Clock-path slew at TT | 60 ps | 59.7 ps (no `ck_hif` wire moved) | `clocks`, run 24 |
| Core tree at SS, `full` / `shift`, skew | 350 ps, 80 ps | 333.4 / 335.5 ps, 50.8 ps (9,000 flops; `ck_cfg` 115.0 ps with 67 flops) | `make check-clock-tree`, run 24 |
| Utilization, SLVT share | 49 to 57%, 32% | 53.8%, 11.2% of cells (6,917 of 61,486) | own checks, run 24 |
| Scan shift through the chains with the new flops | no wrong bit | 8 chains, 9,206 flops, 0 wrong | `make scan-shift`, run 24 |
| Rate switch, zero delay; four-state reset of the patched RTL | pass | pass; pass | own checks, run 24 |
| Rate switch with the routed delays, SS / FF | as release 1.2 | the same figures as release 1.2: steady low phase 472.2 / 485.8 ps (still open, see below), every descriptor once (2,598 / 2,418 packets), gate enable margins at least 44.5 ps of hold and 868.2 ps of setup | `make rate-switch-sdf` on the ECO layout of runs 22 and 23 (the same layout) |
| Hand-off views against the layout's timing | within 3 ps | setup within 0.05 ps, clock to output 0.2 to 1.6 ps early; LEF byte for byte release 1.2's | `make check-views BUILD=build/eco`, run 24 |

### Clock insertion and skew for each mode

Latest arrival at the registers and macro clock pins with the SDC's derates, and the spread of the
register arrivals, on run 18's final layout (own check `make check-clock-tree`, extracted parasitics,
one session a mode with every corner). `ck_eco` drives the core tree in `reduced` and `ck_tst` drives
every tree in `shift`.

| Tree | Mode (clock) | SS insertion / skew (ps) | TT | FF |
|---|---|---|---|---|
| core, 8,998 flops and 9 macros | `full` (`ck_core`) | 333.3 / 50.8 | 259.3 / 42.0 | 222.1 / 38.1 |
| core | `reduced` (`ck_eco`) | 334.1 / 50.8 | 260.0 / 42.0 | 222.8 / 38.1 |
| core | `shift` (`ck_tst`) | 335.4 / 50.8 | 261.1 / 42.0 | 223.6 / 38.1 |
| `ck_hif`, 200 flops | `full` and `reduced` | 313.4 / 31.9 | 248.0 / 30.1 | 215.9 / 30.0 |
| `ck_hif` | `shift` (`ck_tst`) | 331.9 / 31.9 | 257.6 / 30.1 | 220.4 / 30.0 |
| `ck_cfg`, 66 flops | `full` and `reduced` | 114.9 / 1.1 | 85.6 / 1.2 | 70.5 / 1.4 |
| `ck_cfg` | `shift` (`ck_tst`) | 303.1 / 1.1 | 219.9 / 1.2 | 175.3 / 1.4 |
| every `ck_tst` flop | `shift` | 335.4 / 50.8 | 261.1 / 42.4 | 223.6 / 49.7 |

The macro clock pins arrive at 271 to 297 ps at SS in `full`, within the register spread. The tree
is that of 83094d3 on the placement of 8c03469: late branches of gated banks skip the lowest delay
buffer above them, and late macro gates get a branch buffer of their own. The latest sink is now
`u_park/g_queue[2].entry_number[3]_reg`, in a bank with a spread of its own of about 20 ps. Release
1.1's tree (run 16) reached 354.9 ps with 69.9 ps of skew on the same placement, with the merge
unit's page registers latest (`runs/20_tree_bank_branches.rst`).

## Open items

Revision B, at this commit:

- Release 2.0 is not declared: no layout of this RTL has finished. Run 55 (`make signoff` of
  5a03c66 from a clean checkout) reached detailed route, where its router (28 GB resident) was
  killed for memory in iteration 2 while other simulation jobs ran beside it. What is left is
  detailed route, the post-route round, the threshold-voltage stage, sign-off, then `signoff run
  --record` on the layout and a sign-off run that compares them, every own check, `signoff/pending`
  with the placed count, and this README. Its stages took about as long as run 54's (placement
  18 min, tree stage 64 min, global route 70 min, detailed route's first two iterations 38 and
  62 min), so the run up to the verdict takes nine hours or more on this host, and nothing else may
  run beside its router. The build folder keeps every stage's database with content stamps, so
  `make signoff` in a checkout goes on from the last stage whose inputs are unchanged where that
  folder survives. For run 55's folder that is the scan stage, since a2a2ff1 adds a spare cluster
  at release 1.3's changed cells (below), so the next layout starts at the spare stage.
- CI's spare reach report on the stitched placement failed on the netlist of 5a03c66: the
  register decode's cluster, which follows a trial placement, moved 23 um east of release 1.3's
  changed cells, and `eco_control_high` (OR4) had no distinct OR4 spare within 25 um. The spare
  stage now also places a cluster at the centre of those cells in the band (51 clusters, 1,122
  cells); on run 55's scan database the report then passes with 24.0 um at worst.
- `case_flush_in_sweep` needs a retry admitted in exactly the first flush's clear cycle, since
  retries wait through the sweep. That happens in about one round in six (3 of 32 rounds at seed 12
  on the mended RTL, by a probe of the merge unit bound in from outside the repository for that
  count only), so the case runs 32 rounds; on 0a913f5 it fails in 7 of 32 rounds at seed 12 (49
  scoreboard errors, old-frame commands after `flush_busy` reads 0) and in 7 or 8 at seeds 1, 3 and
  7. Its own guard against a round count of zero works from the ports and also counts entries
  allocated just before the clear (31 of 32 at seed 12), so it does not show that the race was met.
  A seed with no hit in 32 rounds is possible (about 0.3% by that rate).
- At run 55's tree stage the hold repair in `full` stopped with the eight scan chains' first flops
  60 to 167 ps short (`tst_si` to `SI`, which `tst_se` deselects in functional operation but the
  sign-off still times), after 476 buffers. Global route's hold pass repaired them (+10.0 ps), and a
  second hold pass on the tree stage's database alone reached +10.0 ps with 283 buffers. The tree
  stage runs one pass only, so such a shortfall is left to global route.
- The synthesized count grew from 52,534 (run 34) to 55,379 (run 48), 57,498 (6e68fec) and 58,652
  (96a4fcc, the carry-checked compare costs about 1,150 cells) and 59,512 (5a03c66, run 55);
  `signoff/pending` (`placed_cells`) names these and still gives the placed count of runs 13 to 18
  until a layout of this RTL exists.
- Mutant 20 of the sign-off's draw, which ends a pass whenever the parking unit's scan slot equals
  the chain's tail, also while no pass runs, survived the bench of 96a4fcc. `case_prefetch_after_kept`
  (in `+test=pressure` at both rates, and `+test=prefetch_after_kept`) catches it: a prefetch of page
  z allocated after a retry of the pass was kept for want of an entry, while an older packet of z
  waits, must keep z waited on past the pass end, so Q5 to Q8 on z that come early in the next pass
  join the waiting chain; with the mutant the next pass start clears every flag and they leave
  ahead of the older packet. Two mutants survive. Mutant 25 inverts the retry-in-flight term of
  admission (a retry in S1); the parking unit reads the next retry only once the last was decided at
  S4, so the inverted term only holds a retry back while other items are admitted, which delays it
  without changing any order (a reading of the RTL, no proof). Control mutant 96 holds `req_sent`
  out of the clear on a reset of both domains; the clear is redundant while both resets overlap by
  the specified 64 ns, because the tag record and the drain flag are cleared on every edge of that
  overlap (a reading, no proof).
- After a pass that kept packets while the pending table stayed the same and no packet joined the
  chain, the RTL starts one more pass before it waits for a change: the parking unit starts the next
  pass in the cycle in which the merge unit sees the pass end, and the merge unit blocks passes one
  cycle later. The interface specification says the next pass waits. Order is not affected, but each
  packet retried in that extra pass can take an admission cycle from new descriptors while an entry
  is free or its page is in the table. It was found by tracing the bench (`+test=issued_page`) and
  is not mended, since the layout of this RTL is being built.
- A freed entry waits for the next pass to reach the head of the waiting chain, about 7 cycles for
  each waiting packet (up to 351 cycles behind 48 packets in a sweep of `case_pass_restart`'s
  release point), where the restart of 86ba540 took 23 to 29. With a long chain this lowers the
  number of requests outstanding while packets wait.
- The protocol models check the passes at their size (7 runs pass, 25 plan variants fail as
  recorded, `make model` and `make model-plan` on d7f8c48); their passes end at the tail, as the RTL
  now does, and they were not run again after 6e68fec. Two windows of the RTL are not modelled (the
  entries allocated in the kept retry's decision cycle and the one after, and the unlink write's
  timing). The message model clears the cache and ends the flush in one step, so it has no sweep
  and cannot show a flush written during one; that case rests on `case_flush_in_sweep`. The
  reference model (`model/atp_model.py`) flushes at once on the write and still retries only the
  head of the waiting chain.
- A waiting packet whose page's translation is gone by the time it is retried (a fill dropped, the
  cache line replaced, or a failed answer) needs an entry again like a cold miss, and so waits
  behind older waiting packets of other pages that need one too. The models show it with that
  case let in.
- A new miss that comes while a waiting packet of another page shares its entry's bucket (or, for
  a 2 MB entry, while any packet waits) joins the waiting chain until a pass has compared every
  waiting packet with that entry, about 7 cycles for each waiting packet; its retry in that pass
  then parks behind the entry, or leaves after the entry's chain once it has replayed.
- A retry keeps the page-size hint under which it first looked up. A waiting packet can therefore
  leave ahead of an older packet of the same message and 2 MB page that waits under the other hint,
  after the message's hint changed; the two look up different pages.
- A completed entry takes the packets of its page only in the two core cycles before its chain is
  handed to parking. A packet that looks up later, for example one held longer in the intake FIFO
  behind replays, hits and can leave ahead of older packets of its page that are still being
  replayed; the interface leaves the order between a missed packet and later hits free. The bench
  cases of an issued page leave 1 cycle (reduced rate) and 2 cycles (full rate) of margin to their
  replay bound in the table-full rounds.
- `case_retry_other_pasid` (waiting packets on a pending page under PASIDs one bit away from the
  entries' must not take cycles from a hit stream) runs rotations 0, 11 and 12 each way, 48 of the
  272 entry and bit pairs in each direction; faults of bit 8 of entry 13 and bit 3 of entry 9 in the
  head compare fail it. Other pairs, and bits 16 to 18, which carry the bench's map mode, are not
  covered. `case_pass_restart` releases one answer 110 and 380 cycles after 48 packets joined the
  waiting chain and requires the head's page first, within one pass (410 cycles at full rate, 407 at
  reduced); with the allocation block of a kept pass removed another page is requested first.
- `make prove-fill-flush-fails` refuted its broken variant in up to 4 min 41 s under load; its limit
  is 900 s.
- The post-route round routes every net again (94 ps lost against its estimate on run 43, 13.6 ps
  gained on run 48). The threshold-voltage stage after it can only speed up cells that are not SLVT
  yet, flops and clock cells excluded, so a larger loss on paths that are SLVT already stays a miss.
- The tree stage places the macro clock pins as early as 75 ps before its latest flop; every-sink
  skew read 62.3 ps on run 48's final layout and 62.4 ps on run 51's routed database, against 80 ps
  (`signoff/pending`: `core_tree_every_sink` until a signed-off layout of the current RTL meets it).
- The switch output's narrower phase is 499.9 ps at SS and 498.7 ps at FF with run 34's routed
  delays (499.8 ps and 498.7 ps with run 43's), so `switch_pulse_delayed` stays open after its
  fourth attempt.
- The rate-switch simulation allows a handover pulse the steady phase less the absolute difference
  of the switch path's fall and rise, since the NOR3 and inverter can rise later than they fall.
- Run 26 found that release 1.2's synthesis script gives different netlists even from one run to the
  next under the same conditions, not only under another environment, so a rebuild of releases 1.2
  and 1.3 from da4eafc can give another layout.

Releases 1.2 and 1.3:

- Release 1.3's ECO has been built on one layout of release 1.2 only, that of runs 17 to 19 and 24.
- A second draw of mutants (`--seed 2`) caught 23 of 30 and 17 of 20 on release 1.2's bench, which
  is locked and stays as it is. From 1b815a7 on, after the run that release 1.3 rests on, the patched
  bench has directed tests for six of those survivors (pending-table prefetches under the same and
  another PASID, a 2 MB prefetch against a 4 KB demand inside it, fills under a stream of hits,
  `DMA_CREDITS` values, the `core_in_reset` edges, and `ck_tst` running in functional operation) and
  a run of `rst_hif_n` alone with `prefetch_off` at 1 under traffic with prefetches in flight. On the
  ECO's sources the seed-2 draw then catches 28 of 30 and 18 of 20, and the default draw 30 of 30 and
  20 of 20 (run 25). The four seed-2 survivors that remain change no output under legal stimulus by a reading of the RTL
  (no proof was run, and sign-off's mutant analysis did not prove them equivalent):
  the reset value of `u_merge.drain_delay_valid` only clears a `chain_live` bit that is still 0 after
  reset; `walk_done` rises only on a walk that starts empty, which merge never hands to parking (the
  coverage exclusion says the same); and the `s1_valid` and `wr_valid` terms of `retry_flight` and
  `wait_coming` differ only in the cycle after a reset edge, while the registers they feed are still
  held in reset. Default mutant 24 (the S1 term of the retry-in-flight check) is now caught only
  because the `rst_hif_n` run checks that prefetches were in flight at its reset and, with the mutant,
  none were; that is a difference in timing that the specification leaves free. The value of
  `STAT_PF` between the write and the rise of `ats_req_ready` stays unchecked, since the
  specification leaves it free.

- The core tree meets its limit on run 18 with 16.7 ps to spare at full rate and 14.6 ps in `shift`.
  The tree stage of 83094d3 leaves these weak points: global route ended at -0.2 ps of setup after
  its repair (the ECO round closed it), the way macros arrive at about the register mean instead of
  the planned 30 ps ahead of it, and in `shift` the `ck_cfg` registers arrive 32 ps ahead of the core
  tree's latest sink (50.8 ps of skew over every `ck_tst` flop, within 80 ps). Sign-off's clock-path
  slew at TT is 59.7 ps against its 60 ps limit, at `ats_req_data[21]_reg` on a `ck_hif` leaf: the
  `ck_hif` tree's buffers stand where they stood in run 16, but its routes carry 2 to 4 fF more on
  the port net, the test mux output and that leaf, so a change to the routes around the `ck_hif`
  tree can break it (`runs/21_run18_release.rst`).
- The ECO round meets setup and hold on the old routes and then routes every net again, and the margins
  that cover the reroute (30 ps of setup, and a second shift-mode hold pass with the changed nets
  unwired) are set from run 13's and run 14's reroutes. Runs 16 and 18 met both, with 10.8 and
  17.6 ps of setup and 5.3 ps of hold to spare. Runs 9 to 14 missed setup by 3.9 to 33.3 ps after this
  reroute, so a new placement or tree can need another round (`runs/19_run16_signoff_pass.rst`).
- The switch output's steady low phase is 472.2 ps at SS and 485.8 ps at FF with run 18's delays (as
  with those of runs 13 and 16), because the OR3x4 falls 26 to 28 ps later than it rises (`runs/12_switch_duty_cycle.rst`). With
  unequal rise and fall delays one of the two phases is always under 500 ps. Swapping cells one for
  one found nothing near 500 ps within the insertion limit, and a NOR3 and inverter pair in place of
  the OR3 reaches 499.2 ps at SS and 498.8 ps at FF on the placement estimate of run 13's tree for
  about 3 ps of insertion (`runs/15_switch_duty_structure.rst`), which is not yet in the design.
- The placed count is 53,613 cells against the 47,000 of the requirements. Delay-oriented mapping
  places 46,004 to 47,096 cells but misses setup at the tree stage by 21.7 to 92.8 ps
  (`runs/16_abc_mapping.rst`), so the mapping script stays.
- A packet that crosses a page leaves as two commands, one frame each, so 100-byte packets on 4 KB
  pages run at 97.7%, the ceiling of the east port (24 crossing packets in 1,024 need 1,048 output
  cycles). Reaching 100% would need a change to the DMA command interface, and the locked throughput
  figures measure packets that do not cross a page.
- One drawn mutant survives `signoff run --only mutants` on run 18 (29 of 30 and 20 of 20, both bars
  met; the same mutant was 27 of the draw on bc92b17 and is 24 of the draws of runs 13, 16 and 18). It turns the S1 term of
  the retry-in-flight check in `atp_intake` into a match on a replay. The term itself never decides
  anything, because parking cannot offer the next retry in the cycle after one is taken, but the
  mutant holds a retry back while a replay sits in S1, so new descriptors are admitted ahead of it.
  This shows at the DMA port: in the workload run one second part of a crossing packet left 17 cycles
  later, behind 17 commands that had followed it, and every run still passes. The interface
  specification leaves that order free, and the reference model keeps no timing, so no check that
  follows from them can catch it, and it stays a survivor.
- Control mutant 103 (`flush_clear` stuck at 0 in the fill load of `atp_merge`) loads the fill
  register in the cycle in which the flush empties it. `make prove-fill-flush` proves it equivalent:
  merge and lookup with the mutant agree with the RTL at every output towards the rest of the block in
  every cycle, and at the cache ways' pins in every cycle in which a way uses them, from a start of
  zeros (Yosys `equiv_make`, then SBY k-induction on z3 in 13 s against its limit of 120 s, 20 s with
  the build). A flush that leaves the fill register valid fails it in 65 s
  (`make prove-fill-flush-fails`). The sign-off sets 103 aside by its own rule and draws another control
  mutant, since its proof on the whole design ends undecided.
- The bench's rate race, a write of `rate` with packets inside the block that the interface does not
  allow, pauses transport and the DMA engine's credit returns while a handover is in progress, so a descriptor or credit crossing the switch at those ports is covered only by the
  rate-switch netlist simulation. The bench sees the core clock only through its outputs, so a switch
  whose two sides ignore each other's enable went uncaught in 7 seeds; pulse widths stay with the
  netlist simulation.
- The switch's clock gates have their enables held by case analysis in every mode, so sign-off's timing
  never checks them. The rate-switch simulation with delays measures their margins (at least 44.5 ps
  of hold at FF on run 18), but Icarus Verilog evaluates none of the SDF's timing checks. The simulation
  judges handover pulses against the steady pulse that the cells' rise and fall delays leave.
- The hand-off views are built and checked from run 18's final database, release 1.2, and from the
  ECO layout of run 22 (`make views BUILD=build/eco`, passing in runs 22 and 23). The shift
  mode and TT have no Liberty view, and the check compares setup and clock-to-output arcs, not hold.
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
| `tb/`, `model/`, `tests/` | top-level testbench, Python reference model and its tests, four-state reset simulation, Murphi models, equivalence proofs of a mutant and of the head page compare (`tests/formal/`) |
| `constraints/` | SDC per mode (`full.sdc`, `reduced.sdc`, `shift.sdc`) |
| `flow/`, `scripts/`, `Makefile`, `mk/` | Yosys and OpenROAD stage scripts (spare cells in `flow/spares.tcl`), floorplan check; `flow/checks/` clock-tree, clock-path slew, utilization, SLVT and spare reach checks |
| `tests/netsim/` | gate-level scan shift and rate-switch simulations of the final netlist, and the rate-switch simulation of the four-state RTL |
| `signoff/` | sign-off configuration `atp.toml`; `atp.limits.toml` holds the specification's limits; `pending` lists what is open |
| `eco/` | release 1.3's prefetch-disable ECO: patches, scripts, make rules (`eco.mk`) and sign-off configuration (`atp_eco.toml`), as at da4eafc, where they run; outside this commit's build and CI (`eco/README.md`) |
| `runs/` | table of runs, run records, layout picture |

## Tools

The project needs the machine's `signoff` command (the project's sign-off: only `SIGNOFF PASS` is
signed off), Yosys with `read_slang`, SBY with z3, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with
pytest, a Python with the `klayout` module at `$PYTHON_EXE` (GDS stream-out and the views' GDS
check; make reads it from the environment and has no default), the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`, and Rumur for `make model`.

## Commands

| Command | What it does |
|---|---|
| `make ci` (via `.ci/run`) | the test command, four checks at a time: bench, coverage and mutants through sign-off, reference model tests, four-state reset simulation, the rate-switch testbench on the four-state RTL and its failing case, the proof of mutant 103 and its failing case, the proof of the head page compare and its failing case, the flow through global placement with the spare cells, the early sign-off run, the floorplan check, the spare reach report on the stitched placement and the failing cases of both checks |
| `make check-synth-determinism` | two syntheses at once in folders of different names with environments of different sizes, compared byte for byte (about 1 min); `SYNTH_SCRIPT=` tests another script |
| `make prove-fill-flush` | the equivalence proof of control mutant 103 in `atp_merge` with `atp_lookup` (`tests/formal/`), about 20 s; `make prove-fill-flush-fails` shows it refuting a broken flush |
| `make prove-head-page` | the proof that the merge unit's carry-checked head page compare equals the compare after an adder (`tests/formal/head_page.py`, Yosys `equiv`), about 30 s; `make prove-head-page-fails` shows a carry that skips a bit told apart |
| `make place` | synthesis, floorplan, grid, scan flops, spare cells, global placement, stitching and detailed placement in `build/atp/` |
| `make model` | the Murphi protocol models (outside CI) |
| `make signoff` | every stage to GDS, the ECO round included, the whole sign-off run, then the own checks: clock trees, clock-path slew, utilization, SLVT share, spare reach on the placed and final databases, scan shift, rate switch at zero delay and with the routed delays at SS and FF (beside the sign-off run), four-state reset, hand-off views and their check (run 19 took about 4 h 10 min from an empty build on 15 cores, sharing them with other runs) |
| `make eco` | the ECO round on the routed database: a port buffer on `tst_se` and hold repair in `shift` (a second pass reads the changed nets unwired), then the `ck_hif` drivers sized at TT on the routed tree and repair in `full` with 30 ps of setup margin and scan flops free to be sized, on extracted parasitics, then the design routed again (about 1 h 25 min) |
| `make eco-vt` | threshold-voltage swaps after the ECO round, two passes over the three modes on extracted parasitics: a faster flavour for cells of the paths under 10 ps of setup slack, a slower one for cells of the paths under 2 ps of hold slack, then applied to the database without a wire change (about 25 min) |
| `make rate-switch-sdf` | the rate-switch simulation with the final layout's delays at SS and FF (SDF from `NETSIM_DB`, netlist `NETSIM_NETLIST`), about half an hour a corner; `make signoff` runs both corners |
| `make views` | the hand-off views of the final database in `build/atp/views`: GDS, LEF, Liberty of `full` and `reduced` at SS and FF, netlist, SPEF, SDC; `make check-views` checks them (both are part of `make signoff` from 685654f) |
| `make runs/routed.png` | the layout picture of the final database |
