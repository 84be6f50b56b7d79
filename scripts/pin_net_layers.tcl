# ============================================================================
# pin_net_layers.tcl
# Route of the top net at a partition copy's pin, segment by segment
# ============================================================================
# Prints, for each INST/PIN of PIN_LIST, the net's pins (with their cells'
# origins) and each wire segment with its layer and ends in um, then the
# wire length by layer. It shows on which layer a pin's antenna diode is
# joined to the net, which decides whether the strict antenna deck counts
# the diode at a lower layer's step.
#
#   PIN_ODB=6_final.odb PIN_LIST='u_part0/bist_cmd[18]' \
#     openroad -no_splash -exit scripts/pin_net_layers.tcl

foreach var {PIN_ODB PIN_LIST} {
  if {![info exists ::env($var)]} {
    puts stderr "pin_net_layers: $var is not set"
    exit 1
  }
}
read_db $::env(PIN_ODB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
proc um {v} { return [format %.2f [expr {double($v) / $::dbu}]] }

foreach item $::env(PIN_LIST) {
  set slash [string first / $item]
  set inst  [$block findInst [string range $item 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    puts stderr "pin_net_layers: no instance for $item"
    exit 1
  }
  set iterm [$inst findITerm [string range $item [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    puts stderr "pin_net_layers: no connected pin $item"
    exit 1
  }
  set net [$iterm getNet]
  puts "== $item net [$net getName]"
  foreach it [$net getITerms] {
    set i [$it getInst]
    set b [$i getBBox]
    puts "  pin [$i getName]/[[$it getMTerm] getName] [[$i getMaster] getName] at [um [$b xMin]] [um [$b yMin]]"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts stderr "pin_net_layers: $item has no routed wire"
    exit 1
  }
  set dec [odb::dbWireDecoder]
  $dec begin $wire
  set layer ""
  set prev  ""
  array unset length
  while 1 {
    set op [$dec next]
    if {$op == $odb::dbWireDecoder_END_DECODE} { break }
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [[$dec getLayer] getName]
      set prev  ""
    } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      # A via ends the segment; the next point starts on the via's other layer
      set prev ""
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set p [$dec getPoint]
      if {$prev ne ""} {
        set d [expr {abs([lindex $p 0] - [lindex $prev 0]) + abs([lindex $p 1] - [lindex $prev 1])}]
        if {$d > 0} {
          puts "  $layer [um [lindex $prev 0]],[um [lindex $prev 1]] -> [um [lindex $p 0]],[um [lindex $p 1]] ([um $d] um)"
          if {![info exists length($layer)]} { set length($layer) 0 }
          incr length($layer) $d
        }
      }
      set prev $p
    }
  }
  foreach l [lsort [array names length]] {
    puts "  length $l [um $length($l)] um"
  }
}
