# Response registers at their pins, where the top's settings ask for it
# (timing_west_registers_at_pins).
#
# The response return's registers are placed where their fan-in pulls them,
# the middle of the band, up to 165 um from their pins. At 0.714 ns the wire
# and its repeaters then take more than the 375 ps budget leaves. Each
# register goes to the west edge level with its pin, with the inverters and
# buffers between them, so the long wire lies between the shards and the
# register, inside the cycle, and legalisation spreads the registers in rows
# along the edge. req_ready stays where it is: its register sits between
# req_valid and req_ready of the same port, and moved to the edge it missed
# on the req_valid side.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set edge_x [expr {[lindex [[$block getCoreArea] ll] 0] + round(1.0 * $micron)}]

# The register behind a port, and the buffers and inverters between them,
# which timing-driven placement may have put on its net: {register cells}
proc driving_path {net} {
  set cells {}
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(S?DFF|SDF)} $master]} {
      return [list $driver $cells]
    }
    if {![regexp {^(BUF|INV)} $master]} {
      puts "west registers: [$driver getName] ($master) drives [$net getName]"
      return ""
    }
    lappend cells $driver
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || ![regexp {^(rsp_valid|rsp_data)} [$bterm getName]]} {
    continue
  }
  set path [driving_path [$bterm getNet]]
  if {$path eq ""} {
    error "west registers: no register drives [$bterm getName]"
  }
  lassign $path register cells
  set box [$bterm getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach inst [concat $cells [list $register]] {
    $inst setLocation $edge_x $y
    $inst setPlacementStatus PLACED
  }
  incr moved
}
puts "west registers: $moved output registers and the cells between them and their pins moved to the west edge"
