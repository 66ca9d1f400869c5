# usage: HOLD_PROBE_OUT=DIR $(PNR_SCRIPT_RUN) tests/cases/hold_probe.tcl
set platform $::env(FLOW_HOME)/platforms/sky130hd
set here [file dirname [info script]]
set out $::env(HOLD_PROBE_OUT)

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_verilog $here/hold_probe.v
link_design hold_probe
read_sdc $here/hold_probe.sdc
source $platform/setRC.tcl

initialize_floorplan -die_area {0 0 60 60} -core_area {5 5 55 55} -site unithd
make_tracks
place_pins -hor_layers met3 -ver_layers met2
global_placement -density 0.3
detailed_placement
estimate_parasitics -placement

# A large hold uncertainty pads every path far beyond the limit.
repair_timing -hold -hold_margin 0.1
detailed_placement
write_db $out/hold_probe.odb
write_sdc $out/hold_probe.sdc
