# ============================================================================
# grt.tcl
# Antenna cells at the partition edges, route layers
# ============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Signals route only in the spine and the channels, since the partitions
# block Metal1 to Metal5. With 0.20 on Metal3, one gcell in front of the
# south counter memory kept an overflow of one track, which stops the flow's
# incremental steps (run T8, 29% of all tracks used).
set_global_routing_layer_adjustment Metal2 0.40
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.10

# ----------------------------------------------------------------------------
# Antenna cells
# ----------------------------------------------------------------------------
# The partitions' abstract has no antenna values, so neither the router nor
# the antenna check sees gates inside a partition that a top wire reaches,
# or top gates that only a partition drives. A diode goes beside every
# partition input pin and beside every top gate driven from a partition.
set block  [ord::get_db_block]
set diode  [[ord::get_db] findMaster sg13g2_antennanp]
set placed 0

# The timing ECO routes a database that has its cells already
if {[$block findInst antenna_in_0] ne "NULL" || [$block findInst antenna_out_0] ne "NULL"} {
  utl::info FLW 802 "The antenna cells at the partition edges are placed already"
  return
}

proc add_diode {block master net x y name} {
  set cell [odb::dbInst_create $block $master $name]
  [$cell findITerm A] connect $net
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}

foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "pol_part"} {
    continue
  }
  foreach pin [$partition getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK RESET}} {
      continue
    }
    if {[$pin isInputSignal]} {
      set box [$pin getBBox]
      add_diode $block $diode $net [$box xMin] [$box yMin] antenna_in_$placed
      incr placed
    } elseif {[$pin isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[$load getInst] getMaster] eq [$partition getMaster]} {
          continue
        }
        lassign [[$load getInst] getLocation] x y
        add_diode $block $diode $net $x $y antenna_out_$placed
        incr placed
      }
    }
  }
}
utl::info FLW 801 "Placed $placed antenna cells at the partition edges"
global_connect
detailed_placement
check_placement

# Reach of each cell from the pin it serves, between outlines
proc outline_gap {box other} {
  set dx [expr {max(0, max([$other xMin] - [$box xMax], [$box xMin] - [$other xMax]))}]
  set dy [expr {max(0, max([$other yMin] - [$box yMax], [$box yMin] - [$other yMax]))}]
  return [expr {$dx + $dy}]
}
foreach kind {in out} {
  set worst 0
  set worst_name ""
  set count 0
  set far 0
  foreach cell [$block getInsts] {
    if {![string match antenna_${kind}_* [$cell getName]]} {
      continue
    }
    set nearest ""
    foreach iterm [[[$cell findITerm A] getNet] getITerms] {
      if {![$iterm isInputSignal] || [$iterm getInst] eq $cell || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      set gap [outline_gap [$cell getBBox] [$iterm getBBox]]
      if {$nearest eq "" || $gap < $nearest} {
        set nearest $gap
      }
    }
    incr count
    if {$nearest eq ""} {
      continue
    }
    if {$nearest > 10 * [$block getDefUnits]} {
      incr far
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_name [$cell getName]
    }
  }
  utl::info FLW 803 [format "%d antenna_%s cells, farthest %.2f um from its pin (%s), %d over 10 um" \
    $count $kind [expr {double($worst) / [$block getDefUnits]}] $worst_name $far]
}
