# Parasitics of one corner, extracted as the sign-off command extracts them:
# from the final DEF, in a session of its own. Extracted in a layout session
# from the database instead, the top read about 18 ps more setup slack than
# sign-off, and the partition's slow timing view up to 29 ps more slack at
# its ports than the partition's own timing on this SPEF. The partition's
# views and the hand-off views therefore read the SPEF of this session.
#
# Environment: CORNER (slow, typ or fast), LEF_FILES, DEF_IN, SPEF_OUT.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_IN)
source [file join [file dirname [info script]] extract_corner.tcl]
fdc_extract_corner $::env(CORNER) $::env(SPEF_OUT) 0
