# Worst slack at every port of one level and corner under one SDC, and the
# clock arrivals that the SDC's port delays count from

source [file join [file dirname [info script]] common.tcl]

read_db $::env(FINAL_DIR)/final.odb
read_spef $::env(FINAL_DIR)/$level.spef

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The SDC's set_load counts only once the parasitics are read again
read_spef $::env(FINAL_DIR)/$level.spef

set lines {}

# Reference register of each clock, as the SDC's at_mean_arrival picks it,
# with its earliest and latest arrival and the mean over all registers. The
# hand-off SDC has no such procedure, and its report has no such lines.
if {[llength [info commands at_mean_arrival]]} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
      error "port timing: $name has no built tree at $level"
    }
    set pin [lindex $words $at+1]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    lappend lines [join [list arrival $name [get_full_name $pin] $early $late [mean_clock_arrival $name]] \t]
  }
}

# Worst setup and hold slack of the paths from each input and to each output
proc worst_slack_at {option port check} {
  set paths [find_timing_paths $option $port -path_delay $check -group_path_count 1]
  if {![llength $paths]} {
    return none
  }
  tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]
}

foreach port [all_inputs -no_clocks] {
  foreach check {max min} {
    lappend lines [join [list slack [get_full_name $port] input $check [worst_slack_at -from $port $check]] \t]
  }
}
foreach port [all_outputs] {
  foreach check {max min} {
    lappend lines [join [list slack [get_full_name $port] output $check [worst_slack_at -to $port $check]] \t]
  }
}

set handle [open $::env(OUT) w]
puts $handle [join $lines \n]
close $handle
