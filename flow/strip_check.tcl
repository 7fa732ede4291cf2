# East strip check: every expiry port's buffer stands in the strip, and no
# net joins a cell there to anything west of the sequencer

set block [ord::get_db_block]
set strip_left [expr {round([lindex $fp_strip 0] * [$block getDbUnitsPerMicron])}]
set sequencer [$block findInst u_sequencer]
set faults {}

foreach bterm [$block getBTerms] {
  if {![string match exp_* [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $sequencer} {
      lappend faults "[$bterm getName] meets the sequencer with no buffer"
    } elseif {[[$inst getBBox] xMin] < $strip_left} {
      lappend faults "[$bterm getName] meets [$inst getName] west of the strip"
    }
  }
}

foreach inst [$block getInsts] {
  if {$inst eq $sequencer || [[$inst getBBox] xMin] < $strip_left} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set far [$other getInst]
      if {$far ne $sequencer && [[$far getBBox] xMin] < $strip_left} {
        lappend faults "[$inst getName] in the strip drives or reads [$far getName] west of it"
      }
    }
  }
}

if {[llength $faults] > 0} {
  error "strip_check: [llength $faults] faults, first: [lindex $faults 0]"
}
puts "strip_check: every expiry port buffer and its nets lie in the east strip"
