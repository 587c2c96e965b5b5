source [file join [file dirname [info script]] sram_flops.tcl]
source [file join [file dirname [info script]] sequencer_place.tcl]
