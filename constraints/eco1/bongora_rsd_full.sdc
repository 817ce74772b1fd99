# release 1.1: the full mode of release 1.0 and the bridge reset link
source [file join [file dirname [info script]] .. bongora_rsd_full.sdc]
source [file join [file dirname [info script]] bongora_rsd_bridge_reset.sdc]
