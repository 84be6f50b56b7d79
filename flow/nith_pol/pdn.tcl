# ============================================================================
# pdn.tcl
# Top grid on TopMetal1 and TopMetal2 with edge taps
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set partition [[ord::get_db] findMaster pol_part]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Strap positions
# ----------------------------------------------------------------------------
# TopMetal2 runs east-west at a 50 um pitch with VSS 25 um above VDD, so a
# pair of 10 um straps lies inside the channel and feeds its rows. The pair
# is centred on the channel. Offsets count to the strap centre. Neighbours
# stand 15 um apart, clear of the 5 um that TM2.bR asks between lines wider
# than 5 um.
set strap_width 10.0
set strap_pitch 50.0
set core_left   [um [$core xMin]]
set core_bottom [um [$core yMin]]
set die [$block getDieArea]
source [file join [file dirname [info script]] geometry.tcl]
lassign [partition_rows] south north
set channel_centre [expr {([um $south] + [um [$partition getHeight]] + [um $north]) / 2}]
set top_offset [expr {fmod($channel_centre - $strap_pitch / 4 - $core_bottom, $strap_pitch)}]

# TopMetal1 runs north-south in the spine. It alone carries the tap current
# to the middle of the block, so its width is set by drop rather than by
# current density. About 18 straps of 10 um a rail hold the spine's share
# near 7 mV if each rail draws 0.25 A, an estimate until the power run
# exists. The first strap is centred 15 um inside the spine.
set spine_left [expr {[um [$die xMin]] + $::env(EDGE_MARGIN_UM) + [um [$partition getWidth]]}]
set spine_offset [expr {fmod($spine_left + 15.0 - $core_left, $strap_pitch)}]

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------
# The partitions' obstructions cut TopMetal1 over them, which leaves the
# spine straps and short pieces in the channels. Each rail crossing gets a
# via stack two cuts wide, to keep Metal2 to Metal5 open for signals.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset $spine_offset -starts_with POWER
add_pdn_stripe  -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
  -offset $top_offset -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# The partitions' supply pins are their TopMetal1 straps. The top's
# TopMetal2 crosses them and only needs the vias.
define_pdn_grid -name partition -macro -cells pol_part -voltage_domains CORE \
  -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Counter memories
# ----------------------------------------------------------------------------
# VDD!, VDDARRAY! and VSS! run upright on Metal4 across the macro, which lies
# R0 or MX across the spine's end, parallel to the spine's TopMetal1 straps.
# Metal5 stripes cross them, as in the partition's SRAM grid, and the
# TopMetal1 straps cross the stripes. Metal5 runs east-west, so the stripes
# take only their own tracks from routes over the macro. VDD! reaches only
# 47 um in from the pin edge, which three VDD stripes cross.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist -voltage_domains CORE \
  -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe  -grid sram -layer Metal5 -width 2.00 -pitch 15.12 -offset 5.00
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
