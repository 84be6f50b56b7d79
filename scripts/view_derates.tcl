# ============================================================================
# view_derates.tcl
# The derates' share of each input constraint, folded into a timing model
# ============================================================================
# write_timing_model leaves set_timing_derate out: run H2 found E12's views
# equal to the partition's timing with every derate at 1, to 0.1 ps on each
# of its 108 timed inputs. An SDC that reads the model and derates every
# cell's delay derates the model's clock-to-output arcs too, but not its
# constraint arcs, and the top read those up to 0.291 ns short at setup
# (rst_n) and 0.198 ns at hold.
#
# fold_view_derates LIB TABLE LABEL, called in the session that has just
# written LIB with write_timing_model, measures each input's setup and hold
# requirement for a rising and a falling input, once with the SDC's derates
# and once with every derate at 1, with the input's delay at 0 and no clock
# uncertainty (the reader applies its own). The difference is added to the
# model's constraint value of that check and transition, and each port's
# figures go to TABLE, whose first line names LABEL.
#
# The fold holds only where the model is the derate-free timing, so a
# scalar value more than 2 ps from the derate-free requirement stops the
# run, as do a measured port without its check in the model, an arc
# without a measurement and an unread timing report. A port whose input
# delay has a reference pin cannot be measured so and is kept as written. It leaves the session
# with every derate at 1, no clock uncertainty and each input's delay at 0.

# The requirement of one input and transition: the period less the worst
# setup slack, or the negative of the worst hold slack; "na" where nothing
# is timed
proc view_requirement {port transition delay period} {
  sta::redirect_string_begin
  report_checks -${transition}_from [get_ports $port] -path_delay $delay -format end -digits 5
  set text [sta::redirect_string_end]
  if {[regexp -line {([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*\((?:MET|VIOLATED)\)} $text -> req act slack]} {
    return [expr {$delay eq "max" ? $period - $slack : -$slack}]
  }
  if {[string match "*No paths found*" $text] || [string trim $text] eq ""} {
    return na
  }
  utl::error FLW 508 "Unread timing report for $port: $text"
}

proc view_requirements {inputs period} {
  set result [dict create]
  foreach port $inputs {
    foreach transition {rise fall} {
      dict set result $port setup $transition [view_requirement $port $transition max $period]
      dict set result $port hold  $transition [view_requirement $port $transition min $period]
    }
  }
  return $result
}

proc fold_view_derates {lib table_path label} {
  # The requirement is the period less the slack, which holds for one clock
  if {[llength [all_clocks]] != 1} {
    utl::error FLW 516 "The fold measures requirements against one clock; the design has [llength [all_clocks]]"
  }
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach clock_source [get_property $clock sources] {
      lappend clock_ports [get_full_name $clock_source]
    }
  }
  set inputs {}
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name ni $clock_ports} {
      lappend inputs $name
    }
  }
  if {![llength $inputs]} {
    utl::error FLW 515 "No input port besides the clocks"
  }
  # An input delay given with a reference pin cannot be replaced (the top's
  # JTAG inputs): such a port keeps its model arcs as written, and the table
  # says so
  set kept {}
  set timed {}
  foreach port $inputs {
    if {[catch {set_input_delay 0 -clock [lindex [all_clocks] 0] [get_ports $port]} message]} {
      if {![string match "*reference pin*" $message]} {
        error $message
      }
      lappend kept $port
    } else {
      lappend timed $port
    }
  }
  set inputs $timed
  set period [get_property [lindex [all_clocks] 0] period]

  set derated [view_requirements $inputs $period]
  foreach kind {-cell_delay -net_delay} {
    set_timing_derate -early 1.0 $kind
    set_timing_derate -late  1.0 $kind
  }
  set plain [view_requirements $inputs $period]

  # The gap of each port, check and transition
  set gaps [dict create]
  set plains [dict create]
  set table [open $table_path w]
  puts $table "# written by scripts/view_derates.tcl at $label"
  puts $table "# port check transition derated plain gap (ns)"
  foreach port $kept {
    puts $table "$port kept: its input delay has a reference pin"
  }
  foreach port $inputs {
    foreach check {setup hold} {
      foreach transition {rise fall} {
        set d [dict get $derated $port $check $transition]
        set p [dict get $plain $port $check $transition]
        if {$d eq "na" || $p eq "na"} {
          if {$d ne $p} {
            utl::error FLW 509 "$port $check $transition is timed only with[expr {$d eq "na" ? "out" : ""}] derates"
          }
          puts $table "$port $check $transition na na na"
          continue
        }
        set gap [expr {$d - $p}]
        dict set gaps $port $check $transition $gap
        dict set plains $port $check $transition $p
        puts $table [format "%s %s %s %.5f %.5f %.5f" $port $check $transition $d $p $gap]
      }
    }
  }
  close $table

  # The model's text, arc by arc: each values line of a setup or hold arc's
  # rise_constraint or fall_constraint takes its gap
  set file [open $lib]
  set lines [split [read $file] "\n"]
  close $file
  set pin ""
  set check ""
  set transition ""
  set folded [dict create]
  set patched {}
  foreach line $lines {
    if {[regexp {^    pin\("([^"]+)"\)} $line -> pin]} {
      set check ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set check ""
    } elseif {[regexp {^\s*timing_type : (setup|hold)_(rising|falling);} $line -> check]} {
    } elseif {[regexp {^\s*timing_type : } $line]} {
      set check ""
    } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> transition]} {
    } elseif {$check ne "" && $pin ni $kept && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
      if {![dict exists $gaps $pin $check $transition]} {
        utl::error FLW 510 "The model's $check arc of $pin ($transition) has no measured requirement"
      }
      set gap [dict get $gaps $pin $check $transition]
      set values [split $numbers ,]
      set plain_value [dict get $plains $pin $check $transition]
      if {[llength $values] == 1 && abs([string trim [lindex $values 0]] - $plain_value) > 0.002} {
        utl::error FLW 513 [format "The model's %s arc of %s (%s) is %s ns, the derate-free requirement %.5f ns" \
          $check $pin $transition [string trim [lindex $values 0]] $plain_value]
      }
      set moved {}
      foreach number $values {
        lappend moved [format %.5f [expr {[string trim $number] + $gap}]]
      }
      set line "$head[join $moved ,]$tail"
      dict set folded $pin $check $transition 1
    }
    lappend patched $line
  }

  # Every measured check must be in the model; a transition that the model
  # gives no arc of its own is left out only where it has one of the other
  set arcs 0
  set setup_gaps {}
  set hold_gaps {}
  dict for {port checks} $gaps {
    dict for {check transitions} $checks {
      if {![dict exists $folded $port $check]} {
        utl::error FLW 511 "$port has a timed $check requirement and no $check arc in the model"
      }
      dict for {transition gap} $transitions {
        if {[dict exists $folded $port $check $transition]} {
          incr arcs
          lappend ${check}_gaps $gap
        }
      }
    }
  }
  if {![llength $setup_gaps] || ![llength $hold_gaps]} {
    utl::error FLW 514 "No input with a timed setup and hold requirement in the model"
  }
  set file [open $lib w]
  puts -nonewline $file [join $patched "\n"]
  close $file
  utl::info FLW 512 [format "Derates folded into %d constraint arcs of %d inputs: setup %+.3f to %+.3f ns, hold %+.3f to %+.3f ns; %d inputs kept as written" \
    $arcs [dict size $gaps] [tcl::mathfunc::min {*}$setup_gaps] [tcl::mathfunc::max {*}$setup_gaps] \
    [tcl::mathfunc::min {*}$hold_gaps] [tcl::mathfunc::max {*}$hold_gaps] [llength $kept]]
}
