# ============================================================================
# pins.tcl
# Top pins on the channel mouths and spine ends
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set partition [[ord::get_db] findMaster pol_part]
set margin $::env(EDGE_MARGIN_UM)

set part_width  [expr {double([$partition getWidth]) / $dbu}]
set part_height [expr {double([$partition getHeight]) / $dbu}]

# The channel between the partition rows (geometry.tcl)
source [file join [file dirname [info script]] geometry.tcl]
lassign [partition_rows] south north
set channel_low  [expr {double($south) / $dbu + $part_height}]
set channel_high [expr {double($north) / $dbu}]
set spine_left   [expr {double([$die xMin]) / $dbu + $margin + $part_width}]
set spine_right  [expr {double([$die xMax]) / $dbu - $margin - $part_width}]

proc ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# ----------------------------------------------------------------------------
# West and east edges, at the channel mouths
# ----------------------------------------------------------------------------
set west [ports {desc_* cfg_in_* cfg_out_*}]
set east [ports {verd_*}]
set_io_pin_constraint -region left:$channel_low-$channel_high  -pin_names $west
set_io_pin_constraint -region right:$channel_low-$channel_high -pin_names $east

# ----------------------------------------------------------------------------
# North and south edges, beside the counter memories
# ----------------------------------------------------------------------------
# The counter memories lie across the spine's ends, so the north and south
# pins take the columns beside them. Behind a memory, a pin's net ran 200 um
# between the memory and the die edge before it reached the spine, and
# global placement drew its buffer over the macro.
set sram [[ord::get_db] findMaster RM_IHPSG13_2P_512x32_c2_bm_bist]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set halo $::env(MACRO_HALO)
set left_column  [format "%.2f-%.2f" $spine_left \
  [expr {($spine_left + $spine_right - $sram_width) / 2 - $halo}]]
set right_column [format "%.2f-%.2f" [expr {($spine_left + $spine_right + $sram_width) / 2 + $halo}] \
  $spine_right]

# A partition's scan chains leave on the column next to its own pins, so that
# none crosses the channel. From the far edge the wire alone took 0.53 ns of
# the 0.7 ns that the scan budget leaves. The chains are found by the
# partition that each port reaches.
proc chains_of {partition} {
  set names {}
  foreach name [ports {scan_in* scan_out*}] {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getName] eq $partition} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

set placed {}
foreach {partition side} [list u_part0 top:$left_column u_part1 top:$right_column \
                               u_part2 bottom:$left_column u_part3 bottom:$right_column] {
  set chains [chains_of $partition]
  if {[llength $chains] == 0} {
    utl::error FLW 622 "No scan ports reach $partition"
  }
  set_io_pin_constraint -region $side -pin_names $chains
  lappend placed {*}$chains
}

set north [ports {clk rst_n}]
set south {}
foreach name [ports {tck tms tdi tdo trst_n scan_en test_mode scan_in* scan_out*}] {
  if {$name ni $placed} {
    lappend south $name
  }
}
set_io_pin_constraint -region top:$right_column   -pin_names $north
set_io_pin_constraint -region bottom:$left_column -pin_names $south

utl::info FLW 621 [format "%d west, %d east, %d north, %d south and %d partition chain pins; channel y %.2f to %.2f, spine x %.2f to %.2f" \
  [llength $west] [llength $east] [llength $north] [llength $south] [llength $placed] \
  $channel_low $channel_high $spine_left $spine_right]
