# Each finding is one line: GATE ITEM VERDICT DETAIL, where the verdict is
# ok, bad or a number that flow_gate.py judges.
proc finding {item verdict detail} {
  puts "GATE $item $verdict $detail"
}

# DESIGN
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_IN)
set block [ord::get_db_block]
set routed $::env(ROUTED)

# TIMING
# Each corner is timed in a session of its own, because a session with both
# corners loaded gives the fast corner clock latencies of the slow one. The
# layout session before them judges the layout and extracts at nominal RC.
if {$::env(GATE_STAGE) ne "layout"} {
  set corner $::env(CORNER)
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }

  # The port budgets count from the mean clock arrival at the registers, so
  # the wires are annotated before the SDC asks for it, and once more after,
  # because an arrival taken in the SDC freezes the reduced load of each net.
  proc annotate {} {
    if {$::routed} {
      read_spef $::env(SPEF_IN)
    } else {
      estimate_parasitics -placement
    }
  }
  if {!$routed} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  }
  if {$::env(TREE_BUILT)} {
    set ::clock_tree_built 1
    annotate
  }
  read_sdc $::env(SDC_IN)
  if {$::env(TREE_BUILT)} {
    set_propagated_clock [all_clocks]
  }
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1
  annotate

  set side [dict get {slow max fast min} $corner]
  set check [dict get {max setup min hold} $side]
  finding ${check}_slack [format %.3f [worst_slack -$side]] "ns at the $corner corner"
  report_checks -path_delay $side -format end -group_path_count 5
  report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded -fields {slew cap} -digits 3
  exit
}

# MACROS
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set outside {}
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend outside [$macro getName]
  }
}
if {[llength $outside]} {
  finding macros_in_die bad "[llength $outside] outside the die: [lrange $outside 0 4]"
} else {
  finding macros_in_die ok "[llength $macros] macros inside the die"
}

set overlaps {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
        [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      lappend overlaps "[[lindex $macros $i] getName]/[[lindex $macros $j] getName]"
    }
  }
}
if {[llength $overlaps]} {
  finding macro_overlap bad "[llength $overlaps] overlapping pairs: [lrange $overlaps 0 4]"
} else {
  finding macro_overlap ok "no two macros overlap"
}

# PLACEMENT
if {[catch {check_placement -verbose} message]} {
  finding placement bad "check_placement failed ([lindex [split $message \n] 0]), see the log"
} else {
  finding placement ok "legal"
}

# POWER GRID
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[catch {check_power_grid -net $name} message]} {
    finding power_grid:$name bad "check_power_grid failed ([lindex [split $message \n] 0])"
  } else {
    finding power_grid:$name ok "connected"
  }
}

# ROUTING
if {$routed} {
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted]} {
    finding unrouted_nets bad "[llength $unrouted] nets without wires: [lrange $unrouted 0 4]"
  } else {
    finding unrouted_nets ok "every net has wires"
  }
}

# EXTRACTION
# Cut resistances are set to the kit's values, as sign-off sets them,
# whatever technology LEF the gate was given.
if {$routed} {
  set tech [ord::get_db_tech]
  foreach {name ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $name] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(SPEF_OUT)
  finding extraction ok "nominal RC written to $::env(SPEF_OUT)"
}
