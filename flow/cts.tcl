# Clock tree, then setup and hold repair at the slow and fast corners

source [file join [file dirname [info script]] common.tcl]
set out $::env(STAGE_DIR)
source $::env(FLOORPLAN_DIR)/geometry.tcl

read_db $::env(PLACE_DIR)/placed.odb
read_sdc $::env(SDC)
set_wire_estimates
set_routing_layers -signal $fp_signal_layers -clock $fp_clock_layers
set block [ord::get_db_block]

# Each SRAM's clock gate moves towards the SRAM's clock pin and is sized up
# to drive the wire along the pin channel. The placer left it where the clock
# net pulled it, up to 90 um away, and an ICGx1 at the end of that wire gave
# 175 ps of slew at the SRAM.
set moved 0
set strong_gate [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  set gate ""
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq ""} {
    continue
  }
  set pin_box [$pin getBBox]
  set macro_box [$inst getBBox]
  set halo [expr {round([lindex $fp_macro_halo 0] * 1000) + 500}]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - $halo - [[$gate getMaster] getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $halo}]
  }
  $gate swapMaster $strong_gate
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  incr moved
}
puts "cts: $moved SRAM clock gates moved to their SRAMs and sized up"
detailed_placement

# Tree: RVT buffers, as the flops are, with skew bounded so that port
# registers stay close to the mean arrival. Each SRAM has a clock gate of its
# own, and the gated branch is balanced against the flops, so the SRAM clock
# pins are sinks of the register tree and no macro tree is built.
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -root_buf BUFx12f_ASAP7_75t_R \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  -max_slew 40 \
  -max_skew 20
report_clock_latency -digits 1

# Constraints again with the tree built, so that port budgets count from the
# mean arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1

keep_port_cells_rvt

# Setup and slew repair at both corners. Hold waits for the global route:
# on placement estimates the shard's SRAM pins read 16 ps and its register
# paths 12 ps lower than sign-off, and a repair here bought buffers that the
# routed layout never needed (run record Hold buffers and the sequencer's area).
# A level's settings can ask for a smaller margin (timing_cts_setup_margin)
set cts_setup_margin [expr {[info exists timing_cts_setup_margin] ? $timing_cts_setup_margin : 10}]
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
keep_registers_rvt
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew -digits 1

write_db $out/cts.odb
write_def $out/cts.def
