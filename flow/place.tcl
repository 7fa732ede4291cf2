# Placement with timing, scan stitched after the first global placement

source [file join [file dirname [info script]] common.tcl]
set out $::env(STAGE_DIR)
source $::env(FLOORPLAN_DIR)/geometry.tcl

read_db $::env(FLOORPLAN_DIR)/floorplan.odb
read_sdc $::env(SDC)
set_wire_estimates
set_routing_layers -signal $fp_signal_layers -clock $fp_clock_layers

# First global placement, flops where their logic pulls them
global_placement -timing_driven -routability_driven -density $fp_place_density -pad_left 1 -pad_right 1

# Chains by location, then the scan_en and scan_out nets get their buffers
source $flow_dir/scan_stitch.tcl
global_connect

# Nets that join a top pin straight to a partition pin on the same edge get
# no buffers. The only rows for them lie west of the sequencer, so each hold
# buffer on exp_ready drew its net across the sequencer, where the top has no
# horizontal layer, and global routing overflowed on 800 edges. The
# partition's own port buffers and budgets cover these paths.
set block [ord::get_db_block]
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set direct 1
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set direct 0
    }
  }
  if {$direct} {
    $net setDoNotTouch 1
    incr kept
  }
}
puts "place: $kept nets from pins straight to partitions kept from repair"

# A buffer at every other port, so that no port meets logic directly
buffer_ports -inputs -outputs

# Electrical repair and legal rows
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring

# Setup repair with ideal clocks
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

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
