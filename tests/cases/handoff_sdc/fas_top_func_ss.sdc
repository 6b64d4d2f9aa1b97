# Bad input: the release's stand-alone constraints of mode func at SS (CASE_SDC_DIR) with host0_valid's input budget 5 ps longer
source [file join $::env(CASE_SDC_DIR) fas_top_func_ss.sdc]
set_input_delay -clock fclk_ports -max 535 [get_ports host0_valid]
