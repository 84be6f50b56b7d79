# ============================================================================
# geometry.tcl
# Partition rows of the top: where the south and north copies stand
# ============================================================================

# The partition's pins lie on Metal3 at multiples of 0.42 um from its own
# origin, the pitch of its tracks (flow/pol_part/tracks.tcl), in one column
# 0.42 um apart. A copy's pins land on the top's Metal3 tracks only if its
# pin origin does: the lower edge of an R0 or MY copy, the upper edge of an
# MX or R180 one. So the north copies stand on the first track at or below
# the margin's line, and the south copies reach up to the first track at or
# above it. The copies move into the channel by less than one pitch, and
# the outline stays as the margin gives it.
#
# Returns the lower edges of the south and north copies in database units.
# The top's Metal3 tracks must exist (floorplan, after MAKE_TRACKS).
proc partition_rows {} {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set die   [$block getDieArea]
  set part_height [[[ord::get_db] findMaster pol_part] getHeight]
  set margin [expr {round($::env(EDGE_MARGIN_UM) * $dbu)}]

  set layer [[[ord::get_db] getTech] findLayer Metal3]
  set grid  [$block findTrackGrid $layer]
  if {$grid eq "NULL" || [$grid getNumGridPatternsY] != 1} {
    utl::error FLW 641 "Metal3 needs one pattern of tracks before the partitions are placed"
  }
  lassign [$grid getGridPatternY 0] origin count step

  set north [expr {[$die yMax] - $margin - $part_height}]
  set north [expr {$north - ($north - $origin) % $step}]
  set south_top [expr {[$die yMin] + $margin + $part_height}]
  set south_top [expr {$south_top + ($step - ($south_top - $origin) % $step) % $step}]
  return [list [expr {$south_top - $part_height}] $north]
}

# Every Metal3 pin of each partition copy must lie on a top Metal3 track.
# The partition's signal pins are single Metal3 boxes, so a pin's placed box
# is its shape. Returns the number of pins off track.
proc partition_pins_off_track {} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer Metal3]
  lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
  set off 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "pol_part"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set layers {}
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          lappend layers [[$geometry getTechLayer] getName]
        }
      }
      if {[lsort -unique $layers] ne "Metal3"} {
        continue
      }
      set box [$iterm getBBox]
      if {(([$box yMin] + [$box yMax]) / 2 - $origin) % $step != 0} {
        incr off
      }
    }
  }
  return $off
}
