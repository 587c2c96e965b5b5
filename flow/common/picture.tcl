foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_IN)

# Supply nets are drawn too, so straps over the SRAMs can be checked by eye.
set width 2000
if { [info exists ::env(IMAGE_WIDTH)] } {
  set width $::env(IMAGE_WIDTH)
}
save_image -width $width $::env(IMAGE_OUT)
