# ECO 3: the full mode of release 1.2 and the core reset link
source [file join [file dirname [info script]] .. .. eco1 bongora_rsd_full.sdc]
source [file join [file dirname [info script]] .. bongora_rsd_core_reset.sdc]
