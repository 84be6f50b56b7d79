# ============================================================================
# eco_refill.tcl
# Hook of the top's second ECO round ahead of its global route: the route
# layers and partition-edge antenna cells, then decap into free rows, and
# the first round's antenna diodes renamed
# ============================================================================

# flow/common/eco_timing.tcl sources this file after its repair, before it
# routes the changed nets again. The top's own hook comes first; with the
# antenna cells in place it only sets the route layers.
source [file join [file dirname [info script]] grt.tcl]

# The repairs clear every decap cell near a cell that they add, so that the
# legalizer finds room (ECO_DECAP_CLEAR_UM), and insert_decap refuses while
# placed decap cells are there (DPL-0054, run T18). Decap therefore goes
# into free row lengths here, by position: each free length of at least
# REFILL_MIN_GAP um that lies farther than ECO_DECAP_CLEAR_UM from every
# cell that the round added takes its share of the cells that are missing
# to ECO_REFILL_PCT, in proportion to its length and centred in it, one site clear of its neighbours. The
# router then routes the changed nets around them; signals keep off Metal1
# but for pin access, so the free lengths hold no wires on it.
set ::refill_min_gap 10.0

proc refill_decap {} {
  if {[info procs eco_decap_share] eq "" || ![info exists ::eco_original]} {
    utl::error FLW 941 "eco_refill.tcl runs only inside flow/common/eco_timing.tcl"
  }
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  lassign [eco_decap_share $block] cell_area decap_area
  set missing [expr {$::env(ECO_REFILL_PCT) / 100.0 * $cell_area - $decap_area}]
  utl::info FLW 942 [format "Decap before the refill %.0f um2, %.2f%% of %.0f um2 of cells" \
    $decap_area [expr {100.0 * $decap_area / $cell_area}] $cell_area]
  if {$missing <= 0} {
    return
  }

  # Row segments by their y; rows are cut around the blocks, so one y can
  # hold several segments
  set rows [dict create]
  set height 0
  set site_width 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    set height [$site getHeight]
    set site_width [$site getWidth]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  if {$height == 0} {
    utl::error FLW 943 "No placement rows"
  }

  # Occupied lengths on each row's y: every placed instance and placement
  # blockage. Cells added by this round also mark the lengths near them.
  set reach [expr {round($::env(ECO_DECAP_CLEAR_UM) * $dbu)}]
  set taken [dict create]
  set added 0
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    set master [$inst getMaster]
    set grow 0
    if {![string match sg13g2_decap_* [$master getName]] && ![$master isBlock]
        && ![dict exists $::eco_original [$inst getName]]} {
      set grow $reach
      incr added
    }
    lappend boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set ys [lsort -integer [dict keys $rows]]
  set y0 [lindex $ys 0]
  foreach box $boxes {
    lassign $box x0 by0 x1 by1
    set first [expr {max(0, ($by0 - $y0) / $height)}]
    set last  [expr {($by1 - $y0 - 1) / $height}]
    for {set i $first} {$i <= $last} {incr i} {
      set y [expr {$y0 + $i * $height}]
      if {[dict exists $rows $y]} {
        dict lappend taken $y [list $x0 $x1]
      }
    }
  }

  # Free lengths of each segment
  set min_gap [expr {round($::refill_min_gap * $dbu)}]
  set gaps {}
  set capacity 0
  set master8 [[ord::get_db] findMaster sg13g2_decap_8]
  set width8  [$master8 getWidth]
  foreach y $ys {
    set spans [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
    foreach segment [dict get $rows $y] {
      lassign $segment sx0 sx1 orient
      set cursor $sx0
      foreach span [concat $spans [list [list $sx1 $sx1]]] {
        lassign $span a b
        if {$b <= $cursor} {
          continue
        }
        set end [expr {min($a, $sx1)}]
        if {$end - $cursor >= $min_gap} {
          # One site clear at each end, on the segment's site grid
          set start [expr {$sx0 + (($cursor - $sx0 + $site_width - 1) / $site_width + 1) * $site_width}]
          set stop  [expr {$end - $site_width}]
          set fits  [expr {($stop - $start) / $width8}]
          if {$fits > 0} {
            lappend gaps [list $y $start $stop $orient $fits]
            incr capacity $fits
          }
        }
        set cursor [expr {max($cursor, $b)}]
        if {$cursor >= $sx1} {
          break
        }
      }
    }
  }

  set area8  [expr {double($width8) * [$master8 getHeight] / $dbu / $dbu}]
  set wanted [expr {int(ceil($missing / $area8))}]
  utl::info FLW 944 [format "%d free lengths of %.0f um or more hold %d decap cells; %d wanted (%d added cells kept %.0f um clear)" \
    [llength $gaps] $::refill_min_gap $capacity $wanted $added $::env(ECO_DECAP_CLEAR_UM)]
  if {$capacity < $wanted} {
    utl::error FLW 945 "The free rows hold $capacity decap cells, $wanted wanted"
  }

  # Each free length takes its share, centred in it; the shares are summed
  # in row order, so that the cells spread over the whole core
  set share  [expr {double($wanted) / $capacity}]
  set placed 0
  set due    0.0
  foreach gap $gaps {
    lassign $gap y start stop orient fits
    set due   [expr {$due + $share * $fits}]
    set count [expr {min($fits, int(round($due)) - $placed, $wanted - $placed)}]
    if {$count <= 0} {
      continue
    }
    set slack [expr {($stop - $start - $count * $width8) / $site_width / 2}]
    set x [expr {$start + $slack * $site_width}]
    for {set k 0} {$k < $count} {incr k} {
      set cell [odb::dbInst_create $block $master8 eco_refill_decap_$placed]
      $cell setOrient $orient
      $cell setLocation [expr {$x + $k * $width8}] $y
      $cell setPlacementStatus PLACED
      incr placed
    }
  }
  global_connect

  lassign [eco_decap_share $block] cell_area decap_area
  utl::info FLW 946 [format "Refill placed %d decap cells: %.0f um2, %.2f%% of %.0f um2 of cells" \
    $placed $decap_area [expr {100.0 * $decap_area / $cell_area}] $cell_area]
  check_placement
}

# The script named the diodes of its later antenna rounds eco_diode_0 on,
# in every round, so the second round's first diode met the first round's
# eco_diode_0 and odb returned no instance (run T20, first try). The first
# round's diodes take a name of their own here, ahead of the reroute, which
# then routes their nets again. The script now numbers past the names it
# finds, so this renaming only keeps each round's diodes apart by name.
proc rename_round_diodes {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach inst [$block getInsts] {
    if {[regexp {^eco_diode_([0-9]+)$} [$inst getName] -> number]} {
      if {[$block findInst eco1_diode_$number] ne "NULL"} {
        utl::error FLW 947 "eco1_diode_$number exists already"
      }
      $inst rename eco1_diode_$number
      incr renamed
    }
  }
  utl::info FLW 948 "Renamed $renamed antenna diodes of the first round"
}

refill_decap
rename_round_diodes
