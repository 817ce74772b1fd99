# low rate: clk_core from clk_soc
source [file join [file dirname [info script]] bongora_rsd_period.sdc]
set mode low
set core_period 1333.4
set core_source clk_soc
set setup_uncertainty 40
set read_input_delay 600
set release_output_delay 535

# The hbm gate stays closed while clk_core runs from clk_soc, so the OR
# passes only the soc branch.
set idle_branch *u_combine/A

source [file join [file dirname [info script]] bongora_rsd_common.sdc]
source [file join [file dirname [info script]] bongora_rsd_bridge_reset.sdc]
