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
# the port buffer again and again, and can take a port's buffer out
# altogether. Every load of an input port is moved back behind its buffer
# here, after the last repair, and a port left without one gets a new
# buffer at its pin.
set block [ord::get_db_block]
set rerouted {}
set added_buffers 0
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
  if {$direct eq ""} {
    continue
  }
  if {$buffer eq ""} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    set buffer [sta::sta_to_db_inst [insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 \
      -location $location -buffer_name port_buffer -net_name port_buffered]]
    lappend rerouted $net [[$buffer findITerm X] getNet]
    incr added_buffers
    puts "eco: port [$bterm getName] had no buffer, [$buffer getName] added at its pin"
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

if {$added_buffers} {
  detailed_placement
}
if {$rerouted ne ""} {
  global_route -start_incremental
  foreach net $rerouted {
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
