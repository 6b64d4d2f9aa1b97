# fas_top_status layout settings: the 2.1 top's, with those of the metal-only ECO

source [file join [file dirname [info script]] .. fas_top_spare settings.tcl]

# Spare groups nearest the slave's data-phase registers that the change takes
set status_groups 2

# Hold on the new paths at FF
# The published early tolerance of a neighbour's clock at the AHB inputs is
# 43 ps, and it comes from the input registers' hold, so the path from
# ahb_hwdata[0] into the flag keeps that much with 5 ps for the wiring that
# the estimate leaves out. Other new ends keep the ECO's margin.
set status_input_hold 48
set status_hold 17
set status_delays_per_end 6
set status_version 0x02
