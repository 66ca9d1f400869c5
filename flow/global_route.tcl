# Reserve part of met1 and met2 for pin access at routing only. The placer
# reads these adjustments too, and inflates cells by them if they are set
# earlier. met3 and met4 reach no cell pins, so they keep their full
# capacity. With 0.3 and 0.25 below and 0.1 on met3 and met4 the spread
# placement still overflowed by about 600 tracks over the register banks.
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.15
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0
source [file join [file dirname [info script]] place_padding.tcl]
