# A released final layout timed against the constraints of the current configuration, one corner a session

source [file join [file dirname [info script]] common.tcl]
set out $::env(OUT)

read_db $::env(DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The SDC's set_load counts only once the parasitics are read again
read_spef $::env(SPEF)

source $flow_dir/failing_ends.tcl

if {$check eq "max"} {
  # Clock insertion at the slow corner: registers, SRAM clock pins and, at the
  # top, the partitions' clock pins, each as the late arrival of its edge
  proc late_arrival {pin} {
    return [get_property $pin arrival_max_rise]
  }

  set insertion [open $out.clock.tsv w]
  puts $insertion "clock\tsinks\tcount\tmin_ps\tmean_ps\tmax_ps\tspread_ps"
  foreach clock [all_clocks] {
    set groups [dict create register {} sram {} partition {}]
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
      set master [get_property [get_property $pin instance] ref_name]
      if {[string match fakeram* $master] || $master in $partitions} continue
      dict lappend groups register [late_arrival $pin]
    }
    set clock_port [get_property $clock sources]
    foreach cell [get_cells -quiet -filter "ref_name =~ fakeram*"] {
      foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
        dict lappend groups sram [late_arrival $pin]
      }
    }
    foreach part $partitions {
      foreach cell [get_cells -quiet -filter "ref_name == $part"] {
        set pin [get_pins -quiet [get_full_name $cell]/[get_name $clock_port]]
        if {[llength $pin]} {
          dict lappend groups partition [late_arrival $pin]
        }
      }
    }
    dict for {kind values} $groups {
      set values [lsearch -all -inline -not -exact $values INF]
      if {![llength $values]} continue
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $insertion [join [list [get_name $clock] $kind [llength $values] [format %.1f $low] [format %.1f $mean] \
        [format %.1f $high] [format %.1f [expr {$high - $low}]]] \t]
    }
  }
  close $insertion

  report_clock_skew -setup -digits 1 > $out.skew.txt
}
