# Bad input: the stand-alone constraints of mode func at SS with host0_valid's input budget 5 ps longer
source [file join [file dirname [info script]] .. .. .. flow constraints handoff fas_top_func_ss.sdc]
set_input_delay -clock fclk_ports -max 535 [get_ports host0_valid]
