# fas_top_spare layout settings: the narrow top's, with spare cells

source [file join [file dirname [info script]] .. fas_top_narrow settings.tcl]

# Clock trunk
# Reading the global routes again after each round of pads left u_slice2 and u_slice3 24 ps
# after the other slices in the first 2.1 tops, so the routes calibrate the placement's
# estimate once.
set balance_calibrated_once 1

# Spare cells
# Groups at most 30 um apart, within 23 um of every standard cell at placement
set spare_pitch 30
set spare_reach 23
set spare_version_cells {u_ahb.u_version.*}
