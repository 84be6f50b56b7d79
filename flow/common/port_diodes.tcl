# ============================================================================
# port_diodes.tcl
# Antenna diodes beside port gates and SRAM inputs
# ============================================================================

# With ECO_PORT_DIODES set, every gate on the net of an input port that it
# names (glob patterns), other than those named in ECO_PORT_DIODE_SKIP, gets
# a diode of its own beside it. The partition's abstract carries no antenna
# values, so the top routes its long channel nets to the partition's pins
# without seeing the gates behind them, and the top's own diodes beside the
# pins are joined by whatever layer its router takes. A diode beside the
# gate is joined to it by a short wire on the lowest layers, below every
# layer that the top adds. The pins stand 0.42 um apart on the spine edge,
# so diodes put beside them are spread far by the legalization.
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

# With ECO_MACRO_DIODE_UM set, every SRAM input whose net spans more than
# that (half the perimeter of its pins' box) gets a diode beside its pin.
# The SRAM's own wire behind the pin takes up to 41% of the ratio limit
# (ANTENNAMAXAREACAR of its LEF), which the router's antenna check does not
# add, and the repair leaves some nets over even at a margin of 45%. At the
# pin's gate area of 0.2 um2 a wire of 0.2 um width uses the rest of the
# limit in about 120 um. Clock pins are left out.
proc eco_macro_input_diodes {block span_um} {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set dbu [$block getDefUnits]
  set span_limit [expr {round($span_um * $dbu)}]
  set added 0
  set pins 0
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      incr pins
      set boxes {}
      foreach other [$net getITerms] {
        lappend boxes [$other getBBox]
      }
      foreach bterm [$net getBTerms] {
        lappend boxes [$bterm getBBox]
      }
      set x0 [lmap box $boxes {$box xMin}]
      set y0 [lmap box $boxes {$box yMin}]
      set x1 [lmap box $boxes {$box xMax}]
      set y1 [lmap box $boxes {$box yMax}]
      set span [expr {[tcl::mathfunc::max {*}$x1] - [tcl::mathfunc::min {*}$x0] +
                      [tcl::mathfunc::max {*}$y1] - [tcl::mathfunc::min {*}$y0]}]
      if {$span <= $span_limit} {
        continue
      }
      set pin [$iterm getBBox]
      set name eco_macro_diode_[$inst getName]_[[$iterm getMTerm] getName]
      set diode [odb::dbInst_create $block $master [string map {[ _ ] _ / _} $name]]
      if {$diode eq "NULL"} {
        utl::error FLW 960 "Macro input diode $name could not be created"
      }
      $diode setLocation [$pin xMin] [$pin yMin]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr added
    }
  }
  utl::info FLW 961 "Put $added diodes beside SRAM inputs whose nets span over $span_um um, of $pins inputs"
  return $added
}

# How far each SRAM input diode stands from its pin, between outlines
proc eco_macro_diode_reach {block} {
  set dbu [$block getDefUnits]
  set worst 0
  set worst_name ""
  set count 0
  foreach inst [$block getInsts] {
    if {![string match eco_macro_diode_* [$inst getName]]} {
      continue
    }
    set nearest ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      set reach [eco_outline_gap [$inst getBBox] [$iterm getBBox]]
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
  utl::info FLW 962 [format "%d SRAM input diodes placed, farthest %.2f um from its pin (%s)" \
    $count [expr {double($worst) / $dbu}] $worst_name]
}

# How far a port diode stands from the nearest gate on its net, between
# the cells' outlines, in database units, with that gate's instance
proc eco_port_diode_gate {inst} {
  set box [$inst getBBox]
  set nearest ""
  set gate_inst ""
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    set other [$iterm getInst]
    if {![$iterm isInputSignal] || [[$other getMaster] getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    set reach [eco_outline_gap $box [$other getBBox]]
    if {$nearest eq "" || $reach < $nearest} {
      set nearest $reach
      set gate_inst $other
    }
  }
  return [list $nearest $gate_inst]
}

proc eco_outline_gap {box other} {
  set dx [expr {max(0, max([$other xMin] - [$box xMax], [$box xMin] - [$other xMax]))}]
  set dy [expr {max(0, max([$other yMin] - [$box yMax], [$box yMin] - [$other yMax]))}]
  return [expr {$dx + $dy}]
}

# A diode that the legalization left more than ECO_PORT_DIODE_REACH_UM from
# its gate takes the place of the nearest decap cell within
# ECO_PORT_DIODE_SWAP_UM of the gate, if that is nearer. The rows beside the
# ports are full, and a diode far from its gate can be joined to it through
# Metal5 alone, above the layers that a stricter antenna check judges.
proc eco_port_diode_close {block} {
  set dbu   [$block getDefUnits]
  set limit [expr {round($::env(ECO_PORT_DIODE_REACH_UM) * $dbu)}]
  set swap  [expr {round($::env(ECO_PORT_DIODE_SWAP_UM) * $dbu)}]
  set diode_width [[[ord::get_db] findMaster sg13g2_antennanp] getWidth]

  set decaps {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_decap_* [$master getName]] && [$master getWidth] >= $diode_width} {
      lappend decaps $inst
    }
  }

  set moved 0
  foreach inst [$block getInsts] {
    if {![string match eco_port_diode_* [$inst getName]]} {
      continue
    }
    lassign [eco_port_diode_gate $inst] reach gate
    if {$reach eq "" || $reach <= $limit} {
      continue
    }
    set gate_box [$gate getBBox]
    set best ""
    set best_gap [expr {min($reach, $swap + 1)}]
    foreach decap $decaps {
      set gap [eco_outline_gap [$decap getBBox] $gate_box]
      if {$gap < $best_gap} {
        set best $decap
        set best_gap $gap
      }
    }
    if {$best eq ""} {
      continue
    }
    lassign [$best getLocation] x y
    set orient [$best getOrient]
    set decaps [lsearch -all -inline -not -exact $decaps $best]
    odb::dbInst_destroy $best
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  utl::info FLW 958 "$moved port diodes took the place of a decap cell nearer their gate"
  return $moved
}

# How far each port diode stands from its gate, after the legalization and
# the swaps
proc eco_port_diode_reach {block} {
  set dbu [$block getDefUnits]
  set limit [expr {round($::env(ECO_PORT_DIODE_REACH_UM) * $dbu)}]
  set worst 0
  set worst_name ""
  set count 0
  set over 0
  foreach inst [$block getInsts] {
    if {![string match eco_port_diode_* [$inst getName]]} {
      continue
    }
    set reach [lindex [eco_port_diode_gate $inst] 0]
    if {$reach eq ""} {
      continue
    }
    if {$reach > $limit} {
      incr over
    }
    if {$reach > $worst} {
      set worst $reach
      set worst_name [$inst getName]
    }
    incr count
  }
  if {$count} {
    utl::info FLW 957 [format "%d port diodes placed, farthest %.2f um from a gate of its net (%s); %d over %s um" \
      $count [expr {double($worst) / $dbu}] $worst_name $over $::env(ECO_PORT_DIODE_REACH_UM)]
  }
  if {$over} {
    utl::warn FLW 959 "$over port diodes stand over $::env(ECO_PORT_DIODE_REACH_UM) um from their gate"
  }
}
