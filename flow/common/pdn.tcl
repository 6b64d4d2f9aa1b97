# Power grid of a partition: M1 and M2 rails, M5 and M6 straps, supply pins on M6

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The scheduler's register files are narrow, so at the usual pitch their
# supply bars cross one or two M5 straps, and the current meets few vias to
# M6. They read 7.5 mV of drop at 5.4 um and 4.6 mV at 2.7 um.
# CORE_STRAP_PITCH sets a closer pitch.
set strap_pitch [expr {[info exists ::env(CORE_STRAP_PITCH)] ? $::env(CORE_STRAP_PITCH) : 5.4}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The macros' supply bars are on M4, under the core's M5 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
    -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
