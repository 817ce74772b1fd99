# full rate: clk_core from clk_hbm
set mode full
set core_period 888.9
set core_source clk_hbm
set setup_uncertainty 27
set read_input_delay 400
set release_output_delay 355

# The soc gate stays closed while clk_core runs from clk_hbm, so the OR
# passes only the hbm branch.
set idle_branch *u_combine/B

source [file join [file dirname [info script]] bongora_rsd_common.sdc]
