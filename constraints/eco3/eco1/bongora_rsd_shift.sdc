# ECO 3: the shift mode of release 1.2 and the core reset link
source [file join [file dirname [info script]] .. .. eco1 bongora_rsd_shift.sdc]
source [file join [file dirname [info script]] .. bongora_rsd_core_reset.sdc]
