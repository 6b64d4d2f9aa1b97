# fas_top_credit layout settings: the 2.1 top's, with the trunk's turns on M6

source [file join [file dirname [info script]] .. fas_top_spare settings.tcl]

# Clock trunk
# M7 runs north and south only, so the router puts the split's legs round the scheduler on
# whatever layer has room. Round the 2.4 scheduler, one row taller, that net took 43 um of M2 and
# reached the registers' pad with 427 ps of slew at SS, over the limit of 320. With M6 as well,
# its worst pad sees 236 ps at global routing.
set split_layers M6-M7
