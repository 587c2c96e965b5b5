source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_pre_eco.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# TIMING ECO ON THE ROUTES
# Slack is settled here against extracted wires, and only the nets that
# change are routed again. One routed run missed setup by 0.17 ns at the
# sequencer's divider, where hold repair on global routes had put delay
# cells on shared path starts. Hold keeps a smaller margin here than in the
# flow's repairs, because the wires are now known.
source $::env(TOP_ECO_HOOK)
set eco_hold_margin 0.05
fdc_eco_repair $eco_hold_margin

# PORT BUFFERS
# Timing repair takes the first stage of the fabric reset synchronizer off
# the port buffer again and again. Every load of an input port is moved back
# behind its buffer here, after the last repair.
set block [ord::get_db_block]
set rerouted {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set buffer ""
  set direct {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set direct {}
      break
    }
    if {$buffer eq "" && [string match sg13g2_buf_* [$master getName]]} {
      set buffer [$iterm getInst]
    } else {
      lappend direct $iterm
    }
  }
  if {$buffer eq "" || $direct eq ""} {
    continue
  }
  set buffered [[$buffer findITerm X] getNet]
  foreach iterm $direct {
    $iterm disconnect
    $iterm connect $buffered
  }
  lappend rerouted $net $buffered
  puts "eco: [llength $direct] loads of port [$bterm getName] moved behind [$buffer getName]"
}

# PARTITION PINS WITHOUT A DIODE
# The pixel pins on the channel between the partition columns have no row
# beside them. Many reach their gate only through the partition's Metal5,
# so the router's own check passes them, while sign-off counts the top's
# lower metal against that gate wherever the route leaves the driver on a
# higher layer. The driver is therefore not counted here, and a net that
# comes near the limit without it is routed again above Metal4.
set antenna_ratio_limit 200.0
set antenna_share 0.75
set upper_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK" || [string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || $net in $rerouted} {
      continue
    }
    set model [[$iterm getMTerm] getDefaultAntennaModel]
    if {$model eq "NULL"} {
      continue
    }
    set gate_area 0.0
    set low_gate 0
    foreach entry [$model getGateArea] {
      lassign $entry area layer
      set gate_area [expr {max($gate_area, $area)}]
      if {[$layer getName] in {Metal2 Metal3 Metal4}} {
        set low_gate 1
      }
    }
    set diode 0
    foreach load [$net getITerms] {
      if {[[[$load getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        set diode 1
      }
    }
    if {$low_gate || $diode || $gate_area <= 0} {
      continue
    }
    sta::redirect_string_begin
    report_wire_length -net [$net getName] -detailed_route -verbose
    set lengths [sta::redirect_string_end]
    set area 0.0
    foreach {match layer length} [regexp -all -inline {Layer (Metal[234]): *([0-9.]+)um} $lengths] {
      set width [[[[ord::get_db] getTech] findLayer $layer] getWidth]
      set area [expr {$area + $length * $width / double([[ord::get_db] getDbuPerMicron])}]
    }
    if {$area / $gate_area > $antenna_share * $antenna_ratio_limit} {
      lappend rerouted $net
      lappend upper_nets $net
      puts [format "eco: %s at %s/%s, ratio %.0f below Metal5, routed again above Metal4" \
        [$net getName] [$inst getName] [[$iterm getMTerm] getName] [expr {$area / $gate_area}]]
    }
  }
}
if {$rerouted ne ""} {
  global_route -start_incremental
  foreach net $rerouted {
    if {$net in $upper_nets} {
      fdc_eco_route_above $net Metal5
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route
}

global_connect
check_placement
check_antennas

report_tns -digits 3
report_wns -digits 3
report_worst_slack -min -digits 3

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
