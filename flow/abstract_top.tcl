# Top views for the chip: abstract LEF and the timing view of one corner

source [file join [file dirname [info script]] common.tcl]
set out $::env(STAGE_DIR)

read_db $::env(FINAL_DIR)/final.odb
read_spef $::env(FINAL_DIR)/$level.spef

# Timing view. As for the partitions, set_driving_cell is made a no-op, so
# that the clock port's driver does not count into every arc.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib

# Abstract. The chip meets the top on its M9 straps alone, so the supply pins
# keep only their M9 shapes, and the M9 straps and the vias onto them leave
# the blockage. M1 to M8 are then blocked over the whole die and M9 is free
# between the straps. The database is not written back.
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          odb::dbBox_destroy $box
        }
      }
    }
  }

  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getBlockVia]
          }
          set top_layer [$via getTopLayer]
        } else {
          set top_layer [$shape getTechLayer]
        }
        if {[$top_layer getName] eq "M9"} {
          odb::dbSBox_destroy $shape
        }
      }
    }
  }

  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
