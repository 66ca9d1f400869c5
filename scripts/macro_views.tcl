#!/usr/bin/env tclsh

set out_dir [lindex $argv 0]
if {$out_dir eq ""} {
  puts stderr "usage: macro_views.tcl OUT_DIR"
  exit 1
}
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
file mkdir $out_dir

proc copy_with {source target body} {
  set in [open $source r]
  set text [read $in]
  close $in
  set result [apply [list text $body] $text]
  set out [open $target.tmp w]
  puts -nonewline $out $result
  close $out
  file rename -force $target.tmp $target
}

foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {

  # LIBERTY
  # The address and mask buses carry max_transition 0.04, which no cell of
  # the library can drive. Dropping it leaves the view's default of 0.5 ns,
  # which its other inputs already have, so every SRAM input is held to
  # 0.5 ns by the view itself.
  copy_with $kit/lib/${macro}_TT_1p8V_25C.lib $out_dir/${macro}_TT_1p8V_25C.lib {
    set count [regsub -all {\n[ \t]*max_transition[ \t]*:[ \t]*0\.04[ \t]*;} $text "" text]
    if {$count != 3} {
      error "expected 3 slew limits, found $count"
    }
    return $text
  }

  # LEF
  # The kit's LEF has no antenna data, so the router cannot see the gate
  # area behind an input pin.
  copy_with $kit/lef/$macro.lef $out_dir/$macro.lef {
    set count [regsub -all {(\n([ \t]*)DIRECTION INPUT ;)} $text "\\1\n\\2ANTENNAGATEAREA 0.06 ;" text]
    if {$count == 0} {
      error "no input pins found"
    }
    return $text
  }
}
