# Partition views for the top: abstract LEF and the timing view of one corner

source [file join [file dirname [info script]] common.tcl]
set out $::env(STAGE_DIR)

read_db $::env(FINAL_DIR)/final.odb
read_spef $::env(FINAL_DIR)/$level.spef

# The views are written from the SDC without set_driving_cell, because the
# clock port's driver would otherwise count into every arc. The command is
# made a no-op, so that files the SDC sources lose it too.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib

# Mean clock arrival at the registers from the clock pin, which the top's
# ECO aims each partition's pin by
set total 0.0
set pins [all_registers -clock [get_clocks clk] -clock_pins]
foreach pin $pins {
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
}
set latency_file [open $out/${level}_$corner.latency w]
puts $latency_file [format %.1f [expr {$total / [llength $pins]}]]
close $latency_file

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
