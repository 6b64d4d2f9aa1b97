# fas_top_spare layout settings: the narrow top's, with spare cells

source [file join [file dirname [info script]] .. fas_top_narrow settings.tcl]

# Spare cells
# Groups at most 30 um apart, within 23 um of every standard cell at placement
set spare_pitch 30
set spare_reach 23
set spare_version_cells {u_ahb.u_version.*}
