foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_IN)

# Cells, macros and blockages only: the grid and its pins would hide the
# cells at this scale
foreach net {VDD VSS} {
  set net [[ord::get_db_block] findNet $net]
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach bterm [$net getBTerms] {
    odb::dbBTerm_destroy $bterm
  }
}
set width 2000
if { [info exists ::env(IMAGE_WIDTH)] } {
  set width $::env(IMAGE_WIDTH)
}
save_image -width $width $::env(IMAGE_OUT)
