# SPEED GRADE 2
# The shift mode of the standard grade, with the figures of this folder's
# grade file
set grade_dir [file dirname [info script]]
source [file join [file dirname [info script]] .. fdc_top_shift.sdc]
