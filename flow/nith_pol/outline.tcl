# ============================================================================
# outline.tcl
# Block outline from partition size and spine area
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

# ----------------------------------------------------------------------------
# Partition and counter memory sizes
# ----------------------------------------------------------------------------
set partition [$db findMaster pol_part]
set sram      [$db findMaster RM_IHPSG13_2P_512x32_c2_bm_bist]
if {$partition eq "NULL" || $sram eq "NULL"} {
  utl::error FLW 601 "The partition or counter memory LEF is not loaded"
}
set part_width  [um [$partition getWidth]]
set part_height [um [$partition getHeight]]

# Placed R0 and MX across the spine's ends, so the long side runs east-west
set sram_width  [um [$sram getWidth]]
set sram_height [um [$sram getHeight]]

# ----------------------------------------------------------------------------
# Spine logic area
# ----------------------------------------------------------------------------
# Synthesis buffers are removed later in this stage, and every flop becomes
# its scan twin at setup.
set scan_twin [$db findMaster sg13g2_sdfrbp_1]
set plain     [$db findMaster sg13g2_dfrbp_1]
set scan_growth [expr {[um [$scan_twin getWidth]] * [um [$scan_twin getHeight]] \
                     - [um [$plain getWidth]] * [um [$plain getHeight]]}]

set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_buf_* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match sg13g2_dfrbp_* [$master getName]]} {
    incr flops
  }
}
set logic_area [expr {$cell_area + $flops * $scan_growth}]

# ----------------------------------------------------------------------------
# Spine width
# ----------------------------------------------------------------------------
# The spine's rows take the logic at SPINE_UTILIZATION. The counter memories
# lie across the spine's ends with a strip of rows behind them, so a halo
# surrounds each, and the partitions' halos run along both spine edges. The
# channels are left for the edge registers and repeaters.
set margin    $::env(EDGE_MARGIN_UM)
set channel   $::env(CHANNEL_UM)
set halo      $::env(MACRO_HALO)
set core_height [expr {2 * $part_height + $channel}]
set sram_blocked [expr {2 * ($sram_width + 2 * $halo) * ($sram_height + 2 * $halo)}]
set spine_area   [expr {$logic_area / $::env(SPINE_UTILIZATION) + $sram_blocked}]
set spine_width  [expr {$spine_area / $core_height + 2 * $halo}]

# Whole multiples of 4.8 um keep the spine on the site and track grids
set pitch 4.8
set spine_width [expr {ceil($spine_width / $pitch) * $pitch}]

set die_width  [expr {2 * $margin + 2 * $part_width + $spine_width}]
set die_height [expr {2 * $margin + $core_height}]
set ::env(DIE_AREA)  [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin $margin \
  [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

utl::info FLW 602 [format "Partition %.2f x %.2f um, counter memory %.2f x %.2f um as placed" \
  $part_width $part_height $sram_width $sram_height]
utl::info FLW 603 [format "Spine logic %.0f um2 (%.0f um2 of cells, %d flops to scan)" \
  $logic_area $cell_area $flops]
utl::info FLW 604 [format "Spine %.2f um wide at utilization %.2f, outline %s" \
  $spine_width $::env(SPINE_UTILIZATION) $::env(DIE_AREA)]
