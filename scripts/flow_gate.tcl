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
if {$::env(ROUTED)} {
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

# TIMING
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
if {$::env(TREE_BUILT)} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_IN)
if {$::env(TREE_BUILT)} {
  set_propagated_clock [all_clocks]
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {$::env(ROUTED)} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

finding setup_slack [format %.3f [worst_slack -max -corner slow]] "ns at the slow corner"
finding hold_slack [format %.3f [worst_slack -min -corner fast]] "ns at the fast corner"
report_checks -path_delay max -corner slow -format end -group_path_count 5
report_checks -path_delay min -corner fast -format end -group_path_count 5
