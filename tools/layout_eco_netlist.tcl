# Functional change of a routed database: registers, blocks and ports take
# the signals of the new netlist, cells that still serve stay, and new cells
# are put near their place. Returns the number of nets with other pins.
proc fdc_eco_netlist {netlist} {
  return [update_netlist -top fdc_top $netlist]
}
