# Reserve part of met1 and met2 for pin access at routing only. The placer
# reads these adjustments too, and inflates cells by them if they are set
# earlier. At 0.45 and 0.35 the logic band overflowed by about 46,000 tracks,
# so these are kept lower.
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
source [file join [file dirname [info script]] place_padding.tcl]
