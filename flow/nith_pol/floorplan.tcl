# ============================================================================
# floorplan.tcl
# Partitions beside the spine, counter memories and rows
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

proc find_instance {name master_name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master_name} {
    utl::error FLW 631 "No $master_name instance named $name"
  }
  return $inst
}

proc place_fixed {inst orient x y} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  utl::info FLW 632 [format "%-30s %-4s %9.2f %9.2f %9.2f %9.2f" [$inst getName] $orient \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# The partition is drawn as the north-west copy, with its pins on the east
# edge next to its south-east corner. Each orientation turns that corner to
# the spine and the channel.
#
# Rows snap the core to the site grid, so the partitions are placed from the
# die edge. The margin and the partition width are multiples of the site
# width, the pitch of the upright layers' tracks. Up the die, each copy
# stands where its Metal3 pins land on the top's tracks (geometry.tcl).
source [file join [file dirname [info script]] geometry.tcl]
set partition [[ord::get_db] findMaster pol_part]
set part_width  [$partition getWidth]
set part_height [$partition getHeight]
set die    [$block getDieArea]
set margin [expr {round($::env(EDGE_MARGIN_UM) * $dbu)}]

set west  [expr {[$die xMin] + $margin}]
set east  [expr {[$die xMax] - $margin - $part_width}]
lassign [partition_rows] south north

place_fixed [find_instance u_part0 pol_part] R0   $west $north
place_fixed [find_instance u_part1 pol_part] MY   $east $north
place_fixed [find_instance u_part2 pol_part] MX   $west $south
place_fixed [find_instance u_part3 pol_part] R180 $east $south

# Run T10 had the platform's tracks and copies on the margin's line: 1,020
# of the 1,164 partition pins on Metal3 lay off the top's tracks, 0.42 um
# apart between tracks 0.48 um apart.
set off_track [partition_pins_off_track]
if {$off_track > 0} {
  utl::error FLW 642 "$off_track partition pins on Metal3 lie off the top's tracks"
}

set channel [expr {$north - ($south + $part_height)}]
if {$channel > round(40 * $dbu)} {
  utl::error FLW 633 "Channel of [expr {double($channel) / $dbu}] um is over 40 um"
}

# ----------------------------------------------------------------------------
# Counter memories
# ----------------------------------------------------------------------------
# Memory 0 serves the north partitions and memory 1 the south ones. Each lies
# across its end of the spine, centred, with its pin edge facing the spine's
# centre: memory 0 R0 (pins on its south edge) and memory 1 MX (pins on its
# north edge). Turned R270 (pins west) in run T5, each stood 685 um tall and
# left 654 um of the spine's width beside it, where 4,591 nets crossed the
# line y = 600 um and global route overflowed. Across the spine's ends the
# memories leave the full spine width to the logic between them. A strip of
# rows lies between each memory and the core edge, so that spare groups reach
# the macro's far side (R9).
set spine_left  [expr {$west + $part_width}]
set spine_right $east
set site [[lindex [$block getRows] 0] getSite]
set site_width  [$site getWidth]
set row_height  [$site getHeight]

set sram [[ord::get_db] findMaster RM_IHPSG13_2P_512x32_c2_bm_bist]
set sram_width  [$sram getWidth]
set sram_height [$sram getHeight]
set x [expr {($spine_left + $spine_right - $sram_width) / 2}]
set x [expr {$x - ($x - [$core xMin]) % $site_width}]

set strip [expr {round($::env(COUNTER_MEM_STRIP_UM) * $dbu)}]
if {$strip % $row_height != 0} {
  utl::error FLW 640 "COUNTER_MEM_STRIP_UM is not a whole number of rows"
}
set setback [expr {$strip + round($::env(MACRO_HALO) * $dbu)}]

place_fixed [find_instance u_counter_mem/u_mem0/u_macro RM_IHPSG13_2P_512x32_c2_bm_bist] \
  R0 $x [expr {[$core yMax] - $setback - $sram_height}]
place_fixed [find_instance u_counter_mem/u_mem1/u_macro RM_IHPSG13_2P_512x32_c2_bm_bist] \
  MX $x [expr {[$core yMin] + $setback}]

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
# Every partition pin must lie on the spine edge within 220 um of the
# channel. Every counter memory pin must lie on the memory's edge that faces
# the spine's centre, and no memory may stand within 100 um of a pin cluster
# that it faces, so the cluster's nets can fan out into the spine.
proc signal_pin_box {inst} {
  set box {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {$box eq {}} {
      set box [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$pin xMin])}] [expr {min($y0, [$pin yMin])}] \
                    [expr {max($x1, [$pin xMax])}] [expr {max($y1, [$pin yMax])}]]
    }
  }
  return $box
}

set channel_low  [expr {$south + $part_height}]
set channel_high $north
set reach [expr {round(220 * $dbu)}]
set clusters {}
foreach name {u_part0 u_part1 u_part2 u_part3} {
  set inst [$block findInst $name]
  lassign [signal_pin_box $inst] x0 y0 x1 y1
  set edge [expr {[[$inst getBBox] xMin] < $spine_left ? $spine_left : $spine_right}]
  if {$x0 > $edge || $x1 < $edge || $y0 < $channel_low - $reach || $y1 > $channel_high + $reach} {
    utl::error FLW 634 "$name pins are not at the spine edge next to the channel"
  }
  lappend clusters [list $edge $y0 $y1]
  utl::info FLW 635 [format "%-8s pins at x %.2f, y %.2f to %.2f um" $name \
    [expr {double($edge) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}]]
}

foreach name {u_counter_mem/u_mem0/u_macro u_counter_mem/u_mem1/u_macro} {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  lassign [signal_pin_box $inst] x0 y0 x1 y1
  set facing_south [expr {[$box yMin] > ([$core yMin] + [$core yMax]) / 2}]
  if {$facing_south ? ($y0 != [$box yMin] || $y1 > [$box yMin] + round(1 * $dbu))
                    : ($y1 != [$box yMax] || $y0 < [$box yMax] - round(1 * $dbu))} {
    utl::error FLW 636 "$name pins are not on the edge facing the spine's centre"
  }
  set edge_name [expr {$facing_south ? "south" : "north"}]
  set clearance ""
  foreach cluster $clusters {
    lassign $cluster edge low high
    set dx [expr {max([$box xMin] - $edge, $edge - [$box xMax], 0)}]
    set dy [expr {max([$box yMin] - $high, $low - [$box yMax], 0)}]
    set distance [expr {hypot($dx, $dy)}]
    if {$distance < round(100 * $dbu)} {
      utl::error FLW 637 [format "%s stands %.2f um from a pin cluster" $name [expr {$distance / $dbu}]]
    }
    set clearance [expr {$clearance eq "" ? $distance : min($clearance, $distance)}]
  }
  utl::info FLW 639 [format "%s pins on the %s edge, %.2f um from the nearest pin cluster" \
    $name $edge_name [expr {$clearance / $dbu}]]
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
