# The top's timing view against flat timing at one corner, and the flat paths
# through the partition inputs that reach logic before a flop

set role $::env(ROLE)
set corner $::env(CORNER)
set out $::env(OUT)
set build $::env(BUILD_ROOT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set partitions {u_shard0 wheel_shard u_shard1 wheel_shard u_shard2 wheel_shard u_shard3 wheel_shard u_sequencer expiry_sequencer}

# Ports whose figures are compared: a setup and hold requirement at each
# input, a clock to output at each output, the west edge against the east
set figure_ports {req_valid[0] input rsp_valid[0] output exp_ready[0] input exp_valid[0] output}

if {$role eq "model"} {
  # The view alone, in a wrapper with the compared ports
  read_liberty $build/ferret_tmr/abstract/ferret_tmr_$corner.lib
  set wrapper $out.wrapper.v
  set handle [open $wrapper w]
  puts $handle "module view_check (clk, req_valid, rsp_valid, exp_ready, exp_valid);"
  puts $handle "  input clk;"
  puts $handle "  input \[7:0\] req_valid;"
  puts $handle "  output \[7:0\] rsp_valid;"
  puts $handle "  input \[7:0\] exp_ready;"
  puts $handle "  output \[7:0\] exp_valid;"
  puts $handle "  ferret_tmr u_top (.clk(clk), .req_valid(req_valid), .rsp_valid(rsp_valid), .exp_ready(exp_ready), .exp_valid(exp_valid));"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design view_check

  # The view's arcs count from the registers' own clock, which its clock tree
  # arcs reach only when the clock is propagated
  source constraints/clock_figures.tcl
  create_clock -name clk -period $clk_period [get_ports clk]
  set_propagated_clock [all_clocks]

  # The view's delay arcs are nominal and its checks already hold the
  # block's own derates, so the chip derates the arcs as it does any cell's.
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
} else {
  # Flat: every level's final netlist and parasitics, as flat timing reads them
  set corner_tag [dict get {slow SS typical TT fast FF} $corner]
  foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner_tag}_nldm_2*.lib*]] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner_tag}_nldm_220123.lib
  }
  foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_256x34 fakeram7_128x64} {
    read_liberty $lib_dir/$macro.lib
  }
  foreach level {wheel_shard expiry_sequencer ferret_tmr} {
    read_verilog $build/$level/final/$level.v
  }
  link_design ferret_tmr

  proc read_parasitics {} {
    read_spef $::build/ferret_tmr/final/ferret_tmr.spef
    dict for {instance master} $::partitions {
      read_spef -path $instance $::build/$master/final/$master.spef
    }
  }
  read_parasitics

  # The view is written without drivers, so its comparison has none either
  if {$role eq "bare"} {
    rename set_driving_cell set_driving_cell_kept
    proc set_driving_cell {args} {}
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]

  # The SRAMs' typical view takes 10% either way, as in flat timing
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]
  read_parasitics
}

set lines {}

# Worst setup and hold slack of the paths through each partition input
if {$role eq "flat"} {
  foreach pattern [split $::env(THROUGH) " "] {
    foreach pin [get_pins $pattern] {
      foreach check {max min} {
        set paths [find_timing_paths -through $pin -path_delay $check -group_path_count 1]
        if {![llength $paths]} {
          error "view check: no path through [get_full_name $pin]"
        }
        set worst [lindex [lsort -real -index 0 [lmap path $paths {
          list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]
        }]] 0]
        lappend lines [join [concat through [get_full_name $pin] $check $worst] \t]
      }
    }
  }
}

# Figures as the chip would see them at the block's pins: no port delay, no
# uncertainty, the clock edge at the clk pin at time 0. An input's setup
# requirement is the period less the setup slack and its hold requirement the
# negative hold slack. An output's latest and earliest clock to output are the
# period less the setup slack and the hold slack.
if {$role ne "flat"} {
  set_clock_uncertainty -setup 0 [get_clocks clk]
  set_clock_uncertainty -hold 0 [get_clocks clk]
  if {$role eq "model"} {
    set_load 5 [get_ports {rsp_valid[0] exp_valid[0]}]
  }
  foreach {name direction} $figure_ports {
    set port [get_ports $name]
    if {$direction eq "input"} {
      set_input_delay 0 -clock clk $port
      set option -from
    } else {
      set_output_delay 0 -clock clk $port
      set option -to
    }
    foreach check {max min} {
      set paths [find_timing_paths $option $port -path_delay $check -group_path_count 1]
      if {![llength $paths]} {
        error "view check: no $check path at $name"
      }
      set slack [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
      if {$direction eq "input"} {
        set figure [expr {$check eq "max" ? $clk_period - $slack : -$slack}]
        set kind [expr {$check eq "max" ? "setup" : "hold"}]
      } else {
        set figure [expr {$check eq "max" ? $clk_period - $slack : $slack}]
        set kind [expr {$check eq "max" ? "clock_to_output_max" : "clock_to_output_min"}]
      }
      lappend lines [join [list figure $name $kind $figure] \t]
    }
  }
}

set handle [open $out w]
puts $handle [join $lines \n]
close $handle

# Difference of each figure from the flat one, in a table
if {$role eq "model"} {
  set flat {}
  set handle [open $::env(FLAT)]
  foreach line [split [read $handle] \n] {
    lassign [split $line \t] tag name kind value
    if {$tag eq "figure"} {
      dict set flat $name,$kind $value
    }
  }
  close $handle
  set table [list "Timing view against flat timing, corner $corner (ps)" \
    [format "%-14s %-20s %9s %9s %9s" port figure flat view difference]]
  foreach line $lines {
    lassign [split $line \t] tag name kind value
    if {![dict exists $flat $name,$kind]} {
      error "view check: flat timing has no $kind at $name"
    }
    set reference [dict get $flat $name,$kind]
    set difference [expr {$value - $reference}]
    lappend table [format "%-14s %-20s %9.1f %9.1f %+9.1f" $name $kind $reference $value $difference]
    if {abs($difference) > $::env(LIMIT)} {
      lappend misses "$kind at $name"
    }
  }
  set handle [open $::env(TABLE) w]
  puts $handle [join $table \n]
  close $handle
  puts [join $table \n]
  if {[info exists misses]} {
    error "view check: [llength $misses] figures differ from flat timing by more than $::env(LIMIT) ps, first [lindex $misses 0]"
  }
}
