include = "signoff/atp.limits.toml"
name = "atp_eco"
design = "build/eco/src/design.json"

[[mode]]
name = "full"
sdc = ["constraints/full.sdc"]

[[mode]]
name = "reduced"
sdc = ["constraints/reduced.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[allow]]
what = "constant_output"
names = ["dma_cmd[52]", "dma_cmd[53]", "dma_cmd[54]", "dma_cmd[55]", "dma_cmd[56]", "dma_cmd[57]", "dma_cmd[58]", "dma_cmd[59]"]
reason = "reserved bits 59:52 of the DMA command are driven low (interface specification, DMA command)"

[[allow]]
what = "constant_output"
names = ["ats_req_data[63]"]
reason = "bit 63 is the top bit of the tag's entry number, which stays below 16 at MERGE_DEPTH 16"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "every writable register field lies in bits 7:0 (interface specification, registers)"

# clock domain crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_ats_if.cpl_rptr_gray[*]_reg", "u_ats_if.cpl_wptr_gray[*]_reg", "u_ats_if.draining_reg", "u_ats_if.drop_count_gray[*]_reg", "u_ats_if.req_rptr_gray[*]_reg", "u_ats_if.req_wptr_gray[*]_reg", "u_regs.core_ack_q_reg", "u_regs.core_req_q_reg", "u_regs.credits_q[*]_reg", "u_regs.enable_q_reg", "u_regs.prefetch_off_q_reg", "u_regs.flush_busy_q_reg", "u_regs.idle_q_reg"]
reason = "Gray-coded FIFO pointers and drop count, the drain flag, the register handshake and the static control and status bits, each through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["active_rate_reg"]
to = ["u_regs.u_rate_sync.sync_meta_reg"]
modes = ["full", "reduced"]
reason = "STATUS.active_rate into the register port's domain"

[[crossing]]
scheme = "other"
from = ["active_rate_reg"]
to = ["u_regs.u_rate_sync.sync_meta_reg"]
modes = ["shift"]
reason = "in shift mode the synchroniser's second stage is a scan flop, whose scan input the shift selects"

[[crossing]]
scheme = "qualified"
from = ["u_regs.req_word_q[*]_reg", "u_regs.req_flush_q_reg", "u_regs.req_write_q_reg"]
reason = "the register request is held until the core has taken it through the core_req synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata_q[*]_reg"]
reason = "read data is held until the register port has taken it through the core_ack synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ats_if.req_mem[*][*]_reg"]
reason = "request FIFO words, read only behind the synchronised Gray write pointer"

[[crossing]]
scheme = "other"
from = ["rate_q_reg", "active_rate_reg", "u_clock_switch.eco_enable_reg"]
to = ["u_clock_switch.core_meta_reg", "u_clock_switch.eco_meta_reg"]
reason = "glitch-free clock switch: each side's two flops take the select gated by the other side's enable, which the handshake changes one at a time; the bench's clock run and the rate-switch netlist simulation cover it"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n", "rst_hif_n", "u_ats_if.core_live_reg", "u_ats_if.hif_live_reg"]
modes = ["full", "reduced"]
reason = "reset synchronisers; the live flags assert the reset of the ATS side whose partner is in reset"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["full", "reduced"]
reason = "rst_core_n clears the select and the ck_core side of the switch directly, so that a reset works with ck_core stopped; on release their D inputs equal the reset values, and the core domain takes the reset through its synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_hif_n", "rst_cfg_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronisers, so the raw resets reach the logic of their domains; the tester holds them still while it shifts and captures"

[files]
synth = "build/eco/synth.v"
odb = "build/eco/final.odb"
gds = "build/eco/final.gds"

[[inserted]]
hold = { tst_se = 0 }
ports = ["tst_si*", "tst_so*"]
stage = "layout"
reason = "scan flops, chains and the tst_mode gates on tst_so are added to the placed database; tst_so is tied low in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next"

[[coverage.exclude]]
module = "atp_park"
text = ["if (walk_done[i]) begin", "if (drain_empty && drain_walk == WALK_W'(i)) begin"]
reason = "merge hands parking only chains that hold a packet, whose head and tail are two different reserved slots, so no walk starts empty and walk_done never rises"

# Fill is not compared, so the fill cells that new cells displace (eco/fill.tcl lists them in the
# ECO's build) need no exception.
[frozen]
start = "build/atp/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs/prefetch_off_q_reg", "u_regs/u_prefetch_off_sync/sync_meta_reg", "prefetch_off_reg"]
reason = "the ECO's three new flops are new sinks of the ck_cfg and core trees; no other cell of release 1.2 is moved or removed"

# ECO size, estimated before the first ECO run: 19 logic cells and flops, up to 8 hold buffers and up to
# 13 fill cells in the gaps that they leave; 46 nets with new pins, and up to 14 more on the hold buffers
[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "nets_rerouted"
max = 60
