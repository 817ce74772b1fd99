# release 1.1: the shift mode of release 1.0 and the bridge reset link
source [file join [file dirname [info script]] .. bongora_rsd_shift.sdc]
source [file join [file dirname [info script]] bongora_rsd_bridge_reset.sdc]
