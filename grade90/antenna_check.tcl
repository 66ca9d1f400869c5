# ANTENNA READING OF A DEF
# OpenROAD's antenna checker on the layout as it is streamed and signed off,
# read from the DEF with the LEFs of the build. It writes the report and
# prints the checker's counts; make judges them.
foreach lef $::env(ANTENNA_LEFS) {
  read_lef $lef
}
read_def $::env(ANTENNA_DEF)
check_antennas -report_file $::env(ANTENNA_REPORT)
