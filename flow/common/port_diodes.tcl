# ============================================================================
# port_diodes.tcl
# Antenna diodes beside the gates on a level's input ports, sourced by
# flow/common/eco_timing.tcl where ECO_PORT_DIODES is set
# ============================================================================

# With ECO_PORT_DIODES set, every gate on the net of an input port that it
# names (glob patterns), other than those named in ECO_PORT_DIODE_SKIP, gets
# a diode of its own beside it. The partition's abstract carries no antenna
# values, so the top routes its long channel nets to the partition's pins
# without seeing the gates behind them. The top's own diodes beside the pins
# are joined by whatever layer its router takes: on T22's final layout the
# stricter antenna deck found four hold delay cells on partition inputs at
# ratios of 235.3 to 682.6, three of whose top diodes were joined only
# through Metal4 or Metal5, above the judged layer. A diode beside the gate
# is joined to it by a short wire on the lowest layers, below every layer
# that the top adds. Beside the pins it would not be: the pins stand 0.42
# um apart on the spine edge, and a trial on E14's third round legalized
# diodes put there up to 89 um away from them.
proc eco_port_diodes {block patterns skip} {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} {
    utl::error FLW 953 "No master sg13g2_antennanp"
  }
  set added 0
  set ports 0
  set unloaded 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set name [$bterm getName]
    set wanted 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted 1
      }
    }
    foreach pattern $skip {
      if {[string match $pattern $name]} {
        set wanted 0
      }
    }
    if {!$wanted} {
      continue
    }
    set gates {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
        lappend gates $iterm
      }
    }
    if {[llength $gates] == 0} {
      incr unloaded
      continue
    }
    incr ports
    set index 0
    foreach gate $gates {
      set cell_name eco_port_diode_[string map {[ _ ] _} $name]_$index
      incr index
      set diode [odb::dbInst_create $block $master $cell_name]
      if {$diode eq "NULL"} {
        utl::error FLW 954 "Port diode $cell_name could not be created"
      }
      lassign [[$gate getInst] getLocation] x y
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr added
    }
  }
  utl::info FLW 955 "Put $added diodes beside the gates of $ports input ports; $unloaded named input ports reach no gate"
  return $added
}

# How far the legalization took each port diode from the nearest gate on
# its net, between the cells' outlines
proc eco_port_diode_reach {block} {
  set dbu [$block getDefUnits]
  set worst 0.0
  set worst_name ""
  set count 0
  foreach inst [$block getInsts] {
    if {![string match eco_port_diode_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set nearest ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      set other [$iterm getInst]
      if {![$iterm isInputSignal] || [[$other getMaster] getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      set gate [$other getBBox]
      set dx [expr {max(0, max([$gate xMin] - [$box xMax], [$box xMin] - [$gate xMax]))}]
      set dy [expr {max(0, max([$gate yMin] - [$box yMax], [$box yMin] - [$gate yMax]))}]
      set reach [expr {double($dx + $dy) / $dbu}]
      if {$nearest eq "" || $reach < $nearest} {
        set nearest $reach
      }
    }
    if {$nearest ne "" && $nearest > $worst} {
      set worst $nearest
      set worst_name [$inst getName]
    }
    incr count
  }
  if {$count} {
    utl::info FLW 957 [format "%d port diodes placed, farthest %.2f um from a gate of its net (%s)" \
      $count $worst $worst_name]
  }
}
