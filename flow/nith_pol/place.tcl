# ============================================================================
# place.tcl
# Edge register regions at the channel mouths
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set partition [[ord::get_db] findMaster pol_part]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]

# Rows in the channel, clear of the partitions' halos
source [file join [file dirname [info script]] geometry.tcl]
lassign [partition_rows] south north
set channel_low  [expr {$south + [$partition getHeight] + $halo}]
set channel_high [expr {$north - $halo}]
set channel_rows [expr {double($channel_high - $channel_low) / $dbu}]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# The west-edge registers start at the west core edge and the verdict
# register ends at the east one. Each region is as long as its cells need at
# EDGE_REGION_UTILIZATION. release.tcl removes them after global placement.
foreach {module side} {u_west_port west u_east_port east} {
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {[string match $module/* [$inst getName]]} {
      lappend members $inst
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  if {[llength $members] == 0} {
    utl::error FLW 641 "No cells under $module"
  }

  set length [expr {round($area / $::env(EDGE_REGION_UTILIZATION) / $channel_rows * $dbu)}]
  if {$side eq "west"} {
    set left  [$core xMin]
    set right [expr {$left + $length}]
  } else {
    set right [$core xMax]
    set left  [expr {$right - $length}]
  }

  set region [odb::dbRegion_create $block $module]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left $channel_low $right $channel_high
  set group [odb::dbGroup_create $region $module]
  foreach inst $members {
    $group addInst $inst
  }
  utl::info FLW 642 [format "%-12s %4d cells, %7.0f um2, region x %.2f to %.2f, y %.2f to %.2f" \
    $module [llength $members] $area [expr {double($left) / $dbu}] [expr {double($right) / $dbu}] \
    [expr {double($channel_low) / $dbu}] [expr {double($channel_high) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Spine region
# ----------------------------------------------------------------------------
# The channels are corridors of about ten rows between partitions. Unbounded,
# global placement drew the merge's verdict queues into the east channel and
# the decoder, intake and tick timer into the west one. The tree's leaf
# buffers then filled 81% of the east channel's rows, and the legalizer found
# no site for a leaf buffer there (run T3). A partial blockage of the
# channels made global placement diverge (GPL-0307). Every other standard
# cell is therefore held to the spine, which the floorplan plans for it,
# and the channels keep the port registers and the buffers that later steps
# add. release.tcl removes the region with the port regions.
#
# The region also leaves out the strips of rows behind the counter memories,
# which are kept for spare groups. With logic in the strip behind the south
# memory, its nets and clock leaves overflowed global route along the
# memory's edge (run T6).
set spine_left  [expr {[[$block getDieArea] xMin] + round($::env(EDGE_MARGIN_UM) * $dbu) + [$partition getWidth]}]
set spine_right [expr {[[$block getDieArea] xMax] - round($::env(EDGE_MARGIN_UM) * $dbu) - [$partition getWidth]}]
set members {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_west_port/* $name] || [string match u_east_port/* $name]
      || [[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  lappend members $inst
}
set region [odb::dbRegion_create $block spine]
$region setRegionType INCLUSIVE
set strip [expr {round($::env(COUNTER_MEM_STRIP_UM) * $dbu)}]
odb::dbBox_create $region [expr {$spine_left + $halo}] [expr {[$core yMin] + $strip}] \
  [expr {$spine_right - $halo}] [expr {[$core yMax] - $strip}]
set group [odb::dbGroup_create $region spine]
foreach inst $members {
  $group addInst $inst
}

# The counter memories join the group as well. Global placement counts only
# a group's own fixed cells as obstacles inside its region: without them it
# put 1,063 cells over the memories, most of the merge's order queue over
# the south one, and the legalizer then packed them against that memory's
# pin edge at up to 1,010 pins in a 50 um square, where detailed route kept
# its violations (runs T10 and T13).
foreach inst [$block getInsts] {
  if {[$inst isFixed] && [[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "pol_part"} {
    $group addInst $inst
  }
}
utl::info FLW 644 [format "spine        %4d cells, region x %.2f to %.2f" [llength $members] \
  [expr {double($spine_left + $halo) / $dbu}] [expr {double($spine_right - $halo) / $dbu}]]
