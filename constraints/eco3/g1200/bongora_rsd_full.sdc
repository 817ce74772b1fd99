# ECO 3: the full mode of speed grade 1200 and the core reset link
source [file join [file dirname [info script]] .. .. g1200 bongora_rsd_full.sdc]
source [file join [file dirname [info script]] .. bongora_rsd_core_reset.sdc]
