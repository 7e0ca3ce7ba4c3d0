# Scan: every domain runs on ck_tst
source constraints/clocks.tcl

# Test mode opens every ck_tst gate, closes the switch's other gates and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports tst_mode]

# tst_se is left free, so that shift paths (tst_se high) and capture paths (tst_se low) are both timed on
# ck_tst, including capture paths between the functional domains.

source constraints/ports.tcl

# every port against the tester's clock
source /opt/signoff/sdc.tcl
set tst [at_mean_arrival ck_tst]
set inputs [get_ports {dsc_valid dsc_data* dma_credit ats_req_ready ats_cpl_valid ats_cpl_data* cfg_req cfg_write cfg_addr* cfg_wdata* tst_mode tst_se tst_si* rst_*}]
set outputs [all_outputs]
set_input_delay {*}$tst -max 5000 $inputs
set_input_delay {*}$tst -min 0 $inputs
set_output_delay {*}$tst -max 5000 $outputs
set_output_delay {*}$tst -min 0 $outputs

# In test mode the select register runs on ck_tst, while the synchronizers of the switch stay on ck_core
# and ck_eco, which the tester may also run. These crossings are bounded as in the functional modes.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ck_tst] -to [get_clocks {ck_core ck_eco}]
set_false_path -hold -from [get_clocks ck_tst] -to [get_clocks {ck_core ck_eco}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ck_core] -to [get_clocks {ck_eco ck_tst}]
set_false_path -hold -from [get_clocks ck_core] -to [get_clocks {ck_eco ck_tst}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ck_eco] -to [get_clocks ck_core]
set_false_path -hold -from [get_clocks ck_eco] -to [get_clocks ck_core]

# The reset ports also reach the switch's own flops on ck_core and ck_eco, whose release passes their
# synchronizers. From the tester the ports arrive at half its period, so their bound is that input
# delay plus one core period, in place of the core period alone that the clock pair above gives.
set_max_delay 6000 -ignore_clock_latency -from [get_ports {rst_core_n rst_hif_n rst_cfg_n}] -to [get_clocks {ck_core ck_eco}]
set_false_path -hold -from [get_ports {rst_core_n rst_hif_n rst_cfg_n}] -to [get_clocks {ck_core ck_eco}]

# In test mode the reset synchronizers are bypassed, so each reset port reaches the outputs of its domain
# through gates (rst_core_n to dma_valid, for example). Both ends take half the tester's period, which
# leaves such a path no time at all. The tester holds the resets still while it shifts, and the bound is
# its period plus two core periods.
set_max_delay 12000 -from [get_ports {rst_core_n rst_hif_n rst_cfg_n}] -to [all_outputs]
