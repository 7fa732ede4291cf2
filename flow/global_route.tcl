# Global route of the placed top, for its overflow and congestion map

source [file join [file dirname [info script]] common.tcl]
set out $::env(STAGE_DIR)
source $::env(FLOORPLAN_DIR)/geometry.tcl

read_db $::env(PLACE_DIR)/placed.odb
read_sdc $::env(SDC)
set_wire_estimates
set_routing_layers -signal $fp_signal_layers -clock $fp_clock_layers

# A fifth of every layer is kept back for detailed routing. With a quarter,
# the only overflow lay in the band under the M7 strap pairs, whose via stacks
# to the rails already take their tracks out of the router's capacity.
set_global_routing_layer_adjustment M2-M7 0.20

# Congestion is reported, not fatal, so that the map shows where it lies
global_route -congestion_iterations 50 -congestion_report_file $out/congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 3 -digits 1

write_guides $out/groute.guide
write_db $out/groute.odb
write_def $out/groute.def
