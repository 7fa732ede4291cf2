# Global route, repair on routed estimates, detailed route, fillers

source [file join [file dirname [info script]] common.tcl]
set out $::env(STAGE_DIR)
source $::env(FLOORPLAN_DIR)/geometry.tcl

read_db $::env(CTS_DIR)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_estimates
set_routing_layers -signal $fp_signal_layers -clock $fp_clock_layers

# A tenth of each layer is kept back for detailed routing. The shard needs
# it so: its SRAM control pins lie at the far ends of the pin channels, and
# nets from the logic east of the macro block reach them on M6 over the
# macros. Keeping back a fifth of M2 to M5 overflowed one to 18 edges along
# that block's east side, however little of M6 was kept.
# A level's settings can keep less in reserve (timing_route_adjustment)
set route_adjustment [expr {[info exists timing_route_adjustment] ? $timing_route_adjustment : 0.10}]
set_global_routing_layer_adjustment $fp_signal_layers $route_adjustment
file delete -force $out/congestion.rpt
global_route -congestion_iterations 50 -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
write_guides $out/groute.guide

# Detailed routing starts only from a global route with no overflow. The
# router writes no report when it has none to list, so an old report is
# deleted above rather than counted again.
set overflow_allowed [dict get {wheel_shard 0 expiry_sequencer 0 ferret_tmr 0} $level]
set overflow 0
if {[file exists $out/congestion.rpt]} {
  set report [open $out/congestion.rpt]
  while {[gets $report line] >= 0} {
    if {[string match "violation*" [string tolower [string trim $line]]]} {
      incr overflow
    }
  }
  close $report
}
puts "route: $overflow global route overflows, $overflow_allowed allowed"
set overflow_file [open $out/overflow.txt w]
puts $overflow_file $overflow
close $overflow_file
if {$overflow > $overflow_allowed} {
  write_db $out/groute_overflow.odb
  write_def $out/groute_overflow.def
  error "route: $overflow global route overflows, see $out/congestion.rpt"
}

# Timing repair on the routed estimates, rerouting what it changes. No
# electrical repair here: at the top it buffered 8,862 nets into or over the
# partitions against crosstalk, which no limit asks for, and the incremental
# global route then overflowed on 1,724 edges. The limits were repaired after
# the tree.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
keep_port_cells_rvt
repair_timing -setup -setup_margin 5

# Hold, with 2 ps in hand. The ECO mends what the detailed route takes back
# (1.4 ps in the sequencer, 2.5 ps in the shard, 3.2 ps at the top).
repair_hold 2
keep_registers_rvt
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_incremental.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Stop here when only the global route is asked for (the top's congestion map)
if {[info exists ::env(ROUTE_GLOBAL_ONLY)]} {
  write_db $out/groute.odb
  write_def $out/groute.def
  exit
}

# Antennas. The ASAP7 technology LEF states no antenna rules and the kit has
# no diode cell, so there is nothing to repair. The check stays in, in case
# the LEF gains rules.
check_antennas -report_file $out/antenna_global.rpt

# Fillers and decaps go in before detailed routing, so that the router keeps
# its wires clear of them. Each flavour has its own, so that implants stay whole.
set fillers {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect

# Detailed route
detailed_route -output_drc $out/route_drc.rpt -verbose 1

# Last checks
check_placement
check_antennas -report_file $out/antenna.rpt

write_db $out/routed.odb
write_def $out/routed.def
