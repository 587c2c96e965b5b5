# TRIGGER AND ENCODER REGISTERS AT THE NORTH PINS
# The sequencer stays with its arithmetic beside the register bank, five
# millimetres from the encoder and trigger pins on the north edge. Its
# trigger registers and the encoder synchronizers are moved under those
# pins, so that the trigger outputs leave a register at the pin and the long
# wire falls inside the core clock cycle. The buffers and inverter pairs
# that global placement strung between port and register are taken out,
# each port gets one buffer of its own beside the register, and the repairs
# that follow buffer the moved nets afresh.
set block [ord::get_db_block]

proc fdc_is_register {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
}

proc fdc_is_repeater {inst} {
  return [string match {sg13g2_[bi][un][fv]_*} [[$inst getMaster] getName]]
}

proc fdc_pin_of {inst output} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ($output ? [$iterm isOutputSignal] : [$iterm isInputSignal])} {
      return $iterm
    }
  }
  error "pin flops: [$inst getName] has no connected [expr {$output ? {output} : {input}}]"
}

# Repeaters from an output port back to its register
proc fdc_chain_back {net} {
  set chain {}
  while {[llength $chain] < 40} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "pin flops: net [$net getName] has no driver"
    }
    if {[fdc_is_register $driver]} {
      return [list $driver $chain]
    }
    if {![fdc_is_repeater $driver]} {
      error "pin flops: [$driver getName] between port and register is no buffer or inverter"
    }
    lappend chain $driver
    set net [[fdc_pin_of $driver 0] getNet]
  }
  error "pin flops: no register within 40 cells"
}

# Repeaters from an input port forward to its first register
proc fdc_chain_forward {net} {
  set chain {}
  while {[llength $chain] < 40} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SCD SCE}} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      error "pin flops: net [$net getName] has [llength $loads] loads, expected one"
    }
    set load [[lindex $loads 0] getInst]
    if {[fdc_is_register $load]} {
      return [list [lindex $loads 0] $chain]
    }
    if {![fdc_is_repeater $load]} {
      error "pin flops: [$load getName] between port and register is no buffer or inverter"
    }
    lappend chain $load
    set net [[fdc_pin_of $load 1] getNet]
  }
  error "pin flops: no register within 40 cells"
}

# The port must carry the register's value, so the repeaters between them
# hold an even number of inverters.
proc fdc_check_parity {chain} {
  set inverters 0
  foreach inst $chain {
    if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      incr inverters
    }
  }
  if {$inverters % 2} {
    error "pin flops: an odd number of inverters on [[lindex $chain 0] getName]"
  }
}

proc fdc_load_count {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc fdc_output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "pin flops: [$inst getName] has no output"
}

# A chain whose repeaters each drive the next one alone
proc fdc_exclusive {chain} {
  foreach inst $chain {
    if {[fdc_load_count [[fdc_output_pin $inst] getNet]] != 1} {
      return 0
    }
  }
  return 1
}

proc fdc_remove_chain {chain} {
  fdc_check_parity $chain
  set nets {}
  foreach inst $chain {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  foreach net [lsort -unique $nets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# Where repeaters also feed other logic, only those left with no load are
# taken out, in the order given, and the rest stay for the other loads.
proc fdc_sweep_chain {chain} {
  fdc_check_parity $chain
  set removed 0
  foreach inst $chain {
    set output_net [[fdc_output_pin $inst] getNet]
    if {$output_net ne "NULL" && [fdc_load_count $output_net] > 0} {
      break
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    incr removed
  }
  return $removed
}

proc fdc_port_buffer {name} {
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  return [odb::dbInst_create [ord::get_db_block] $master port_buffer_[regsub -all {[^A-Za-z0-9_]} $name _]]
}

proc fdc_place_at {inst x y} {
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

set row_height 3.78
set moved {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set port_net [$bterm getNet]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [expr {[ord::dbu_to_microns [$box yMin]] - 2 * $row_height}]

  if {[string match trig_* $name]} {
    # The register drives the buffer, the buffer alone drives the port
    lassign [fdc_chain_back $port_net] register chain
    set output_net [[$register findITerm Q] getNet]
    if {$chain ne "" && [fdc_exclusive $chain]} {
      fdc_remove_chain $chain
    } elseif {$chain ne ""} {
      [fdc_output_pin [lindex $chain 0]] disconnect
      set chain [lrange $chain 0 [expr {[fdc_sweep_chain $chain] - 1}]]
    } else {
      [$register findITerm Q] disconnect
      set output_net [odb::dbNet_create $block port_[regsub -all {[^A-Za-z0-9_]} $name _]_register]
      [$register findITerm Q] connect $output_net
    }
    set buffer [fdc_port_buffer $name]
    [$buffer findITerm A] connect $output_net
    [$buffer findITerm X] connect $port_net
    fdc_place_at $buffer $x $y
    fdc_place_at $register $x [expr {$y - $row_height}]
    lappend moved "$name: [$register getName], [llength $chain] repeaters taken out"
  } elseif {[string match enc_* $name]} {
    # The port drives the buffer, the buffer the first synchronizer stage
    lassign [fdc_chain_forward $port_net] data_pin chain
    set first_stage [$data_pin getInst]
    set exclusive [expr {$chain eq "" || [fdc_exclusive $chain]}]
    $data_pin disconnect
    if {$chain ne "" && $exclusive} {
      fdc_remove_chain $chain
    } elseif {$chain ne ""} {
      set removed [fdc_sweep_chain [lreverse $chain]]
      set chain [lrange [lreverse $chain] 0 [expr {$removed - 1}]]
    }
    set buffer [fdc_port_buffer $name]
    set inner [odb::dbNet_create $block port_[regsub -all {[^A-Za-z0-9_]} $name _]_buffered]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $inner
    $data_pin connect $inner
    lassign [fdc_chain_forward [[$first_stage findITerm Q] getNet]] second_pin second_chain
    if {$second_chain ne ""} {
      error "pin flops: repeaters between the synchronizer stages of $name"
    }
    fdc_place_at $buffer $x $y
    fdc_place_at $first_stage $x [expr {$y - $row_height}]
    fdc_place_at [$second_pin getInst] $x [expr {$y - 2 * $row_height}]
    lappend moved "$name: [$first_stage getName] and [[$second_pin getInst] getName], [llength $chain] repeaters taken out"
  }
}
if {[llength $moved] != 6} {
  error "pin flops: expected six encoder and trigger ports, found [llength $moved]"
}
foreach line $moved {
  puts "pin flops: $line"
}
