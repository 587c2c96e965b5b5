source [file join [file dirname [info script]] sram_flops.tcl]
source [file join [file dirname [info script]] pin_flops.tcl]
source [file join [file dirname [info script]] record_port.tcl]
source [file join [file dirname [info script]] slice_gates.tcl]
