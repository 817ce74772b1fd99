# scan shift: every chain on scan_clk
source [file join [file dirname [info script]] bongora_rsd_period.sdc]
set mode shift
set core_period 10000
set setup_uncertainty 300

# tester budget, 30% of the scan_clk period each way
set tester_input_delay 3000
set tester_output_delay 3000

source [file join [file dirname [info script]] bongora_rsd_common.sdc]
source [file join [file dirname [info script]] bongora_rsd_bridge_reset.sdc]
