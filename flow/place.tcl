# Placement with timing, scan stitched after the first global placement

source [file join [file dirname [info script]] common.tcl]
set out $::env(STAGE_DIR)
source $::env(FLOORPLAN_DIR)/geometry.tcl

read_db $::env(FLOORPLAN_DIR)/floorplan.odb
read_sdc $::env(SDC)
set_wire_estimates
set_routing_layers -signal $fp_signal_layers -clock $fp_clock_layers

keep_registers_rvt

# First global placement, flops where their logic pulls them. A level's
# settings can lower the routing demand that the placer aims at
# (timing_routability_target).
set routability [expr {[info exists timing_routability_target] ?
  [list -routability_target_rc_metric $timing_routability_target] : {}}]
global_placement -timing_driven -routability_driven -density $fp_place_density -pad_left 1 -pad_right 1 \
  {*}$routability
if {[info exists timing_west_registers_at_pins] && $timing_west_registers_at_pins} {
  source $flow_dir/west_registers.tcl
}

# Chains by location, then the scan_en and scan_out nets get their buffers
source $flow_dir/scan_stitch.tcl
global_connect

# A buffer at every port, so that no port meets logic directly. At the top
# the expiry and scan ports' buffers are then placed by script and fixed.
buffer_ports -inputs -outputs
set block [ord::get_db_block]
if {$level eq "ferret_tmr"} {
  source $flow_dir/port_buffers.tcl
}

# Electrical repair and legal rows
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
keep_port_cells_rvt

# Setup repair with ideal clocks
estimate_parasitics -placement
repair_timing -setup
keep_registers_rvt
detailed_placement
check_placement

if {$level eq "ferret_tmr"} {
  source $flow_dir/strip_check.tcl
}

# Reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_properties

write_db $out/placed.odb
write_def $out/placed.def
write_verilog $out/placed.v
