# full rate: clk_core from clk_hbm at 1.2 GHz
source [file join [file dirname [info script]] bongora_rsd_period.sdc]
set mode full
set core_period $hbm_period
set core_source clk_hbm
set setup_uncertainty 27

# The PHY and the base die keep their absolute budgets.
set read_input_delay 400
set release_output_delay 355

# The soc gate stays closed while clk_core runs from clk_hbm, so the OR
# passes only the hbm branch.
set idle_branch *u_combine/B

source [file join [file dirname [info script]] bongora_rsd_common.sdc]
source [file join [file dirname [info script]] bongora_rsd_bridge_reset.sdc]
