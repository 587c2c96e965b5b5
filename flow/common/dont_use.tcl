# The flow step that repairs timing after placement loads the design without
# the dont-use list, and took drive-16 inverters for data nets; the list is
# set again here.
set_dont_use $::env(DONT_USE_CELLS)
