# Bad input: host0_valid on M5 instead of the west edge's M4
/^  PIN host0_valid$/,/^  END host0_valid$/s/LAYER M4 ;/LAYER M5 ;/
