foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_IN)

# Supply nets are drawn too, so straps over the SRAMs can be checked by eye.
save_image -width 2000 $::env(IMAGE_OUT)
