set mode $::env(TIMING_MODE)
set out_dir $::env(TIMING_OUT)

# DESIGN
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_ODB)
source $::env(SET_RC_TCL)
if {![grt::have_routes]} {
  utl::error FLW 90 "$::env(TIMING_ODB) holds no global routes"
}
estimate_parasitics -global_routing

# CONSTRAINTS WITH THE TREE
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# PATH FIGURES
# A path is split into logic cells, buffers and inverters (mostly repair's
# repeaters), and wire. A step is a cell arc when it ends on a driving pin,
# and wire when it ends on a load pin or an output port. The launch counts
# from the start's clock pin, so that clock-to-output is in the logic share.
proc is_repeater {pin} {
  set master [get_property [get_property $pin instance] ref_name]
  return [regexp {__(clk)?(buf|inv)_[0-9]+$} $master]
}

proc launch_arrival {path first} {
  set start [get_property $path startpoint]
  if {[get_property $start is_port]} {
    return $first
  }
  set inst [get_full_name [get_property $start instance]]
  set clock_pin [get_pins -quiet $inst/CLK]
  set edge rise
  if {[regexp {/dout([01])} [get_full_name $start] -> port]} {
    set clock_pin [get_pins $inst/clk$port]
    set edge fall
  }
  if {![llength $clock_pin]} {
    return $first
  }
  # A bound with -ignore_clock_latency launches at the ideal edge.
  set latency [get_property $clock_pin arrival_max_$edge]
  return [expr {$latency > $first ? 0.0 : $latency}]
}

proc split_path {path} {
  set logic 0.0
  set repeaters 0.0
  set wire 0.0
  set previous ""
  foreach point [get_property $path points] {
    set arrival [get_property $point arrival]
    set pin [get_property $point pin]
    if {$previous eq ""} {
      set launch [launch_arrival $path $arrival]
      set logic [expr {$arrival - $launch}]
    } elseif {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      if {[is_repeater $pin]} {
        set repeaters [expr {$repeaters + $arrival - $previous}]
      } else {
        set logic [expr {$logic + $arrival - $previous}]
      }
    } else {
      set wire [expr {$wire + $arrival - $previous}]
    }
    set previous $arrival
  }
  return [list [expr {$previous - $launch}] $logic $repeaters $wire]
}

set table [open $out_dir/classes.txt w]
puts $table [format "%-26s %8s %7s %7s %7s %7s  %s" class slack data logic buffers wire "startpoint -> endpoint"]

proc row {class path} {
  upvar table table
  lassign [split_path $path] data logic repeaters wire
  puts $table [format "%-26s %8.3f %7.3f %7.3f %7.3f %7.3f  %s -> %s" $class [get_property $path slack] \
    $data $logic $repeaters $wire [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Worst path of a class, or a line saying that the class has none in this mode.
proc class_worst {class args} {
  upvar table table
  set paths [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {![llength $paths]} {
    puts $table [format "%-26s %8s" $class none]
    return
  }
  row $class [lindex $paths 0]
  report_checks -path_delay max -fields {slew cap fanout} -digits 3 -format full_clock_expanded {*}$args \
    >> $::out_dir/paths.txt
}

# Every worst path per endpoint, each on its own row.
proc class_all {class count args} {
  upvar table table
  foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -unique_paths_to_endpoint {*}$args] {
    row $class $path
  }
}

proc regs {pattern} {
  return [get_cells -quiet -filter "is_sequential == true" $pattern]
}

set macros [get_cells {u_code.g_bank*.u_sram.u_macro u_pram.g_bank*.u_sram.u_macro u_regs.u_bank_*.u_macro}]

file delete -force $out_dir/paths.txt
report_tns > $out_dir/summary.txt
report_wns >> $out_dir/summary.txt
report_worst_slack -max >> $out_dir/summary.txt
report_worst_slack -min >> $out_dir/summary.txt

# PORT GROUPS
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set request_outputs [get_ports {irq[*] dma_req[*]}]
set channel_outputs [get_ports {ch_out[*] ch_oe[*]}]
class_worst "AHB-Lite inputs" -from $ahb_inputs
class_worst "bus inputs to registers" -from [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
class_worst "AHB-Lite outputs" -to $ahb_outputs
class_worst "registers to AHB-Lite out" -from [all_registers] -to $ahb_outputs
class_worst "irq, dma_req" -to $request_outputs
class_worst "ch_out, ch_oe" -to $channel_outputs
class_worst "ch_in (bound)" -from [get_ports {ch_in[*]}]
class_worst "resets (bound)" -from [get_ports {core_rst_n tb_rst_n}]

# CLOCK CROSSINGS
if {$mode eq "func"} {
  class_worst "CORE_CLK to HCLK" -from [get_clocks CORE_CLK] -to [get_clocks HCLK]
  class_worst "HCLK to CORE_CLK" -from [get_clocks HCLK] -to [get_clocks CORE_CLK]
  class_worst "TBCLK to CORE_CLK (bound)" -from [get_clocks TBCLK] -to [get_clocks CORE_CLK]
  class_worst "CORE_CLK to TBCLK (bound)" -from [get_clocks CORE_CLK] -to [get_clocks TBCLK]
}

# CORE UNITS
set core_clock [expr {$mode eq "func" ? "CORE_CLK" : "SCAN_CLK"}]
class_worst "scheduler select" -from [regs u_sched.*] -to [regs u_sched.*]
class_worst "request flags to select" -from [regs u_events.*] -to [regs u_sched.*]
class_worst "time base fanout" -from [regs u_tsync.u_gray_sync.q*] -to [regs u_events.time_copy*]
class_worst "match compare" -from [regs u_events.time_copy*] -to [get_clocks $core_clock]
class_worst "time_copy to out_level" -from [regs u_events.time_copy*] -to [regs u_events.u_chan*.u_channel.out_level*]
class_worst "out_level to ch_out" -from [regs u_events.u_chan*.u_channel.out_level*] -to [get_ports {ch_out[*]}]
class_worst "oe_level to ch_oe" -from [regs u_events.u_chan*.u_channel.oe_level*] -to [get_ports {ch_oe[*]}]
foreach {stage pattern} {FE u_sched.fe_* DE u_pipe.de_* OP u_pipe.op_* EX u_pipe.ex_* ME u_pipe.me_* WB u_pipe.wb_*} {
  class_worst "pipeline from $stage" -from [regs $pattern] -to [get_clocks $core_clock]
}
class_worst "pipeline PC table" -from [regs u_pipe.pc_table*] -to [get_clocks $core_clock]
class_worst "host bridge" -from [regs u_bridge.*] -to [get_clocks $core_clock]
class_worst "into host bridge" -to [regs u_bridge.*] -from [get_clocks $core_clock]
class_worst "event unit read" -to [regs {u_events.rd_data* u_events.chr_data*}]

# SRAM READS
# Read data leaves each macro after the falling edge, so every read has half
# a period.
foreach macro $macros {
  set name [get_full_name $macro]
  foreach port {dout0 dout1} {
    class_worst "read $name $port" -through [get_pins $name/${port}*]
  }
}
class_all "DE read to bank addr1" 20 -from [get_cells u_code.g_bank*.u_sram.u_macro] -to [get_pins {u_regs.u_bank_*.u_macro/addr1*}]
class_worst "into SRAM pins" -to $macros
foreach group {addr0 addr1 {din0 wmask0 web0} csb} {
  set sram_pins {}
  foreach macro $macros {
    foreach name $group {
      lappend sram_pins {*}[get_pins -quiet [get_full_name $macro]/${name}*]
    }
  }
  class_worst "SRAM pins [join $group {, }]" -to $sram_pins
}

# AHB-LITE INPUT TO OUTPUT
set through_paths 0
foreach port $ahb_inputs {
  set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -from $port -to $ahb_outputs]
  foreach path $paths {
    row "AHB-Lite in to out" $path
    incr through_paths
  }
}
if {!$through_paths} {
  puts $table [format "%-26s %8s" "AHB-Lite in to out" none]
}

# WORST ENDPOINTS
class_all "worst endpoints" 15

close $table

# CLOCK INSERTION
# Latest and mean register arrival per clock, and the arrival at each
# CORE_CLK tap, for the east branch estimate. The derates are taken off
# first, as in the project's clock report, so these follow the tree alone.
unset_timing_derate
set clocks_file [open $out_dir/clocks.txt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set latest 0.0
  set earliest 1e9
  set sum 0.0
  set count 0
  set latest_pin ""
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e9} {
      continue
    }
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    set earliest [expr {min($earliest, $arrival)}]
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count} {
    puts $clocks_file [format "%-9s %5d sinks  latest %.3f  mean %.3f  earliest %.3f  skew %.3f  %s" $name $count \
      $latest [expr {$sum / $count}] $earliest [expr {$latest - $earliest}] $latest_pin]
  }
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [get_cells -quiet core_clock_t*_driver*] {
  set pin [get_pins [get_full_name $inst]/X]
  lassign [[sta::sta_to_db_inst $inst] getLocation] x y
  puts $clocks_file [format "%-28s at %7.1f %7.1f um  output %.3f ns" [get_full_name $inst] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [get_property $pin arrival_max_rise]]
}
close $clocks_file

