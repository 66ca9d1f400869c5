foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# Port budgets follow the built tree, so the flag is set before the mode's
# constraints are read.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# REFERENCE ARRIVALS
# at_mean_arrival, which the constraints define, names the register that the
# port budgets of a clock count from. The register and its early and late
# clock arrival are written for the stand-alone constraints.
set out [open $::env(VIEWS_ARRIVALS) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set reference [lindex [at_mean_arrival $name] 3]
  if {$reference eq ""} {
    utl::error FLW 84 "$name has no reference register"
  }
  with_output_to_variable text {report_arrival -digits 6 $reference}
  if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    utl::error FLW 85 "no rising arrival of $name at [get_full_name $reference]"
  }
  puts $out "$name [get_full_name $reference] $early $late"
}
close $out
