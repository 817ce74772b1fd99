# ECO 3: the shift mode of speed grade 1200 and the core reset link
source [file join [file dirname [info script]] .. .. g1200 bongora_rsd_shift.sdc]
source [file join [file dirname [info script]] .. bongora_rsd_core_reset.sdc]
