# Hand-off SDC of one mode (HANDOFF_MODE), resolved from the flow's SDC on the final database at every corner
source flow/lib/common.tcl
source flow/lib/corners.tcl
set mode $::env(HANDOFF_MODE)
set flow_sdc [dict get $mode_sdc $mode]
read_corner_views $back_corners
read_db $build/final.odb

# ASAP7 has one extraction set. Without -corner, read_spef annotates the first corner alone, and the others are
# timed without wires.
foreach corner [dict keys $back_corners] {
  read_spef -corner $corner $build/final.spef
}

# Sign-off semantics: budgets on the built trees
set ::clock_tree_built 1

# Commands that a chip team's STA reads as they stand, and the object queries that may stay as written
set sdc_commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_clock_groups set_propagated_clock set_case_analysis set_driving_cell set_load set_input_transition
  set_timing_derate set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
  set_multicycle_path set_disable_timing set_max_transition set_max_capacitance set_max_fanout set_units}
set sdc_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins all_inputs all_outputs
  all_clocks all_registers}

# Whole buses of the design, to write a full bus as name[*]
set bus_widths {}
foreach port [get_ports *] {
  if {[regexp {^(.*)\[\d+\]$} [get_full_name $port] -> bus]} { dict incr bus_widths $bus }
}

# Object list to the query that finds exactly it
proc object_query {objects} {
  global bus_widths
  set kinds {Port get_ports Pin get_pins Instance get_cells Net get_nets Clock get_clocks LibertyCell get_lib_cells}
  set names {}
  set kind ""
  foreach object $objects {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $object -> this_kind] || ![dict exists $kinds $this_kind]} {
      error "cannot name '$object' in an SDC"
    }
    if {$kind ne "" && $this_kind ne $kind} { error "mixed objects $kind and $this_kind in one list" }
    set kind $this_kind
    switch $kind {
      Clock { lappend names [get_name $object] }
      LibertyCell { lappend names [get_name [$object liberty_library]]/[get_name $object] }
      default { lappend names [get_full_name $object] }
    }
  }
  if {$kind eq "Port"} {
    set counts {}
    foreach name $names {
      if {[regexp {^(.*)\[\d+\]$} $name -> bus]} { dict incr counts $bus }
    }
    set kept {}
    set buses {}
    foreach name $names {
      if {[regexp {^(.*)\[\d+\]$} $name -> bus] && [dict get $counts $bus] == [dict get $bus_widths $bus]} {
        if {![dict exists $buses $bus]} { lappend kept "$bus\[*\]" }
        dict set buses $bus 1
      } else {
        lappend kept $name
      }
    }
    set names $kept
  }

  # One quoted list, wrapped; braces keep escaped brackets and dollars as the netlist has them
  set lines {}
  set line ""
  foreach name $names {
    set word [list $name]
    if {$line ne "" && [string length "$line $word"] > 100} {
      lappend lines $line
      set line $word
    } else {
      set line [string trimleft "$line $word"]
    }
  }
  lappend lines $line
  set query [dict get $kinds $kind]
  if {[llength $lines] == 1} {
    set text "\[$query {$line}\]"
  } else {
    set text "\[$query \{\n  [join $lines "\n  "]\n\}\]"
  }

  # The query must find the same objects in this session
  set found [lsort [uplevel #0 [list subst $text]]]
  if {$found ne [lsort $objects]} { error "$text does not find the objects it stands for" }
  return $text
}

# A resolved value: objects as a query, anything else as one word
proc value_text {value} {
  if {[regexp {^_[0-9a-f]+_p_\w+$} [lindex $value 0]]} { return [object_query $value] }
  return [list $value]
}

# Command text with every variable and every substitution other than an SDC query replaced by its value
proc resolve_command {text} {
  global sdc_queries
  set out ""
  set length [string length $text]
  set depth 0
  for {set i 0} {$i < $length} {incr i} {
    set char [string index $text $i]
    if {$char eq "\\"} {
      append out [string range $text $i [expr {$i + 1}]]
      incr i
      continue
    }
    if {$char eq "\{" && ![string equal -length 3 [string range $text $i end] "{*}"]} { incr depth }
    if {$char eq "\}" && $depth > 0} { incr depth -1 }
    if {$depth > 0} {
      append out $char
      continue
    }
    set expand 0
    set ahead [string range $text $i [expr {$i + 3}]]
    if {$ahead eq "{*}\$" || $ahead eq "{*}\["} {
      set expand 1
      incr i 3
      set char [string index $text $i]
    }
    if {$char eq "\$"} {
      if {![regexp -start [expr {$i + 1}] {\A(?:\{([^\}]*)\}|((?:::)?\w+(?:::\w+)*))} $text whole braced bare]} {
        append out $char
        continue
      }
      set name [expr {$braced ne "" ? $braced : $bare}]
      set value [uplevel #0 [list set $name]]
      incr i [string length $whole]
    } elseif {$char eq "\["} {
      set end $i
      set nesting 0
      while {$end < $length} {
        set c [string index $text $end]
        if {$c eq "\\"} { incr end 2; continue }
        if {$c eq "\["} { incr nesting }
        if {$c eq "\]"} { incr nesting -1; if {$nesting == 0} break }
        incr end
      }
      set inner [string range $text [expr {$i + 1}] [expr {$end - 1}]]
      set first [lindex [regexp -inline {^\s*(\S+)} $inner] 1]
      if {!$expand && $first in $sdc_queries && [string first "\$" [regsub -all {\{[^\{\}]*\}} $inner ""]] < 0
          && [string first "\[" [regsub -all {\{[^\{\}]*\}} $inner ""]] < 0} {
        append out "\[$inner\]"
        set i $end
        continue
      }
      set value [uplevel #0 $inner]
      set i $end
    } else {
      if {$expand} { append out "{*}" }
      append out $char
      continue
    }
    if {$expand} {
      set words {}
      foreach word $value { lappend words [value_text $word] }
      append out [join $words " "]
    } else {
      append out [value_text $value]
    }
  }
  return $out
}

# Reference pin of one clock, its offsets and its figures as comment lines. Sign-off times each corner in a session
# of its own, where at_mean_arrival takes the register nearest that corner's mean, and a budget counts from that
# register's late arrival in a -max check and from its early arrival in a -min check.
# OpenSTA keeps one reference pin for all of them, and no register matches all six arrivals. An SDC gives -max and
# -min budgets apart, though, so we take the register whose differences from the three late arrivals, and from the
# three early ones, spread least, and move the budgets that count from each by the middle of its spread.
proc reference_pin {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set corners [dict keys $means]
  set arrivals {}
  dict for {pin unused} $pins {
    set vertex [lindex [$pin vertices] 0]
    set early [::clock_arrival::edges $vertex rise min]
    set late [::clock_arrival::edges $vertex rise max]
    set times {}
    foreach corner $corners {
      set key [list $name $corner rise]
      if {![dict exists $early $key] || ![dict exists $late $key]} break
      dict set times min $corner [dict get $early $key]
      dict set times max $corner [dict get $late $key]
    }
    if {[dict size $times] && [dict size [dict get $times min]] == [llength $corners]} {
      dict set arrivals [get_full_name $pin] [list $pin $times]
    }
  }
  if {![dict size $arrivals]} { error "$name reaches no register upright" }
  set names [lsort [dict keys $arrivals]]

  # Each corner's own choice, ties to the first name as at_mean_arrival breaks them
  set single {}
  foreach corner $corners {
    set mean [dict get $means $corner]
    set best ""
    foreach pin_name $names {
      set times [lindex [dict get $arrivals $pin_name] 1]
      set offset [expr {abs(([dict get $times min $corner] + [dict get $times max $corner]) / 2 - $mean)}]
      if {$best eq "" || $offset < $best_offset} {
        set best $pin_name
        set best_offset $offset
      }
    }
    foreach side {min max} {
      dict set single $side $corner [dict get [lindex [dict get $arrivals $best] 1] $side $corner]
    }
  }

  # The register whose wider spread, late or early, is least
  set best ""
  foreach pin_name $names {
    set times [lindex [dict get $arrivals $pin_name] 1]
    set spread 0
    set offsets {}
    foreach side {min max} {
      set differences {}
      foreach corner $corners {
        lappend differences [expr {[dict get $times $side $corner] - [dict get $single $side $corner]}]
      }
      set low [tcl::mathfunc::min {*}$differences]
      set high [tcl::mathfunc::max {*}$differences]
      set spread [expr {max($spread, $high - $low)}]
      dict set offsets $side [expr {($high + $low) / 2}]
    }
    if {$best eq "" || $spread < $best_spread} {
      set best $pin_name
      set best_spread $spread
      set best_offsets $offsets
    }
  }

  lassign [dict get $arrivals $best] pin times
  set figures {}
  foreach corner $corners {
    set middle [expr {([dict get $times min $corner] + [dict get $times max $corner]) / 2}]
    set mean [dict get $means $corner]
    lappend figures [format "%s %.1f (mean %.1f, %+.1f)" [string toupper $corner] [sta::time_sta_ui $middle] \
      [sta::time_sta_ui $mean] [sta::time_sta_ui [expr {$middle - $mean}]]]
  }
  set late [sta::time_sta_ui [dict get $best_offsets max]]
  set early [sta::time_sta_ui [dict get $best_offsets min]]
  set comments [list \
    "# $name budgets count from $best. Against the mean register arrival, ps:" \
    "#   [join $figures {, }]" \
    [format "#   Against the register nearest each corner's own mean it arrives %+.2f ps late and %+.2f ps early," \
      $late $early] \
    [format "#   within %.2f ps, so the budgets below are moved by those offsets" \
      [sta::time_sta_ui [expr {$best_spread / 2}]]]]
  return [list $pin $comments [dict create max $late min $early]]
}

# The flow's SDC, command by command: comments kept, source and set evaluated only, if taken as evaluated
proc translate {text} {
  global sdc_commands
  upvar #0 handoff_lines lines
  upvar #0 handoff_referenced referenced
  set command ""
  foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} continue
    set trimmed [string trim $command]
    set command ""
    if {$trimmed eq ""} {
      if {[llength $lines] && [lindex $lines end] ne ""} { lappend lines "" }
      continue
    }
    if {[string index $trimmed 0] eq "#"} {
      lappend lines $trimmed
      continue
    }
    set verb [lindex [regexp -inline {^(\S+)} $trimmed] 1]
    switch -- $verb {
      source {
        uplevel #0 $trimmed
      }
      set {
        uplevel #0 $trimmed
        regexp {^set\s+(\S+)} $trimmed -> name
        set value [uplevel #0 [list set $name]]
        set at [lsearch -exact $value -reference_pin]
        if {$at >= 0} {
          set clock [lindex $value [expr {[lsearch -exact $value -clock] + 1}]]
          if {![dict exists $referenced $clock]} {
            lassign [reference_pin $clock] pin comments offset
            dict set referenced $clock $pin
            dict set ::handoff_offsets $clock $offset
            lappend lines {*}$comments
          }
          uplevel #0 [list set $name [lreplace $value [expr {$at + 1}] [expr {$at + 1}] [dict get $referenced $clock]]]
        }
      }
      if {
        set words [lrange $trimmed 1 end]
        set taken ""
        while {[llength $words]} {
          set words [lassign $words condition]
          if {[lindex $words 0] eq "then"} { set words [lrange $words 1 end] }
          set words [lassign $words body]
          if {[uplevel #0 [list expr $condition]]} {
            set taken $body
            break
          }
          if {[lindex $words 0] eq "else"} {
            set taken [lindex $words 1]
            break
          }
          set words [lrange $words 1 end]
        }

        # The comment above a switch describes the switch; the taken body's own comment replaces it
        set taken [string trim $taken]
        if {[string index $taken 0] eq "#"} {
          while {[string index [lindex $lines end] 0] eq "#"} { set lines [lrange $lines 0 end-1] }
        }
        translate $taken
      }
      default {
        if {$verb ni $sdc_commands} { error "$verb is not an SDC command: $trimmed" }

        set resolved [resolve_command $trimmed]
        if {$verb in {set_input_delay set_output_delay} && [regexp -- {-reference_pin} $resolved]
            && [regexp -- {-clock (\S+)} $resolved -> clock] && [dict exists $::handoff_offsets $clock]} {
          set offsets [dict get $::handoff_offsets $clock]
          set adjusted ""
          while {[regexp -indices -- {-(max|min) (-?[0-9.]+)} $resolved whole side value]} {
            set number [string range $resolved {*}$value]
            set side [string range $resolved {*}$side]
            # A -max budget counts from the late arrival and a -min budget from the early one
            set offset [dict get $offsets $side]
            if {$verb eq "set_input_delay"} { set offset [expr {-$offset}] }
            append adjusted [string range $resolved 0 [expr {[lindex $value 0] - 1}]] \
              [format %.2f [expr {$number + $offset}]]
            set resolved [string range $resolved [expr {[lindex $value 1] + 1}] end]
          }
          set resolved $adjusted$resolved
        }
        uplevel #0 $resolved
        lappend lines $resolved
      }
    }
  }
}

set handoff_lines {}
set handoff_referenced {}
set handoff_offsets {}
set sdc_in [open $flow_sdc]
set flow_text [read $sdc_in]
close $sdc_in
translate $flow_text

# Clocks that the budgets' measurement propagated go into the SDC, after the clock definitions
set propagated {}
set ideal {}
foreach clock [all_clocks] {
  if {[$clock is_propagated]} { lappend propagated [get_name $clock] } else { lappend ideal [get_name $clock] }
}
if {[llength $propagated]} {
  set clock_end 0
  for {set i 0} {$i < [llength $handoff_lines]} {incr i} {
    set line [lindex $handoff_lines $i]
    if {[regexp {^(create_clock|create_generated_clock|set_clock_uncertainty|set_clock_latency|set_clock_groups)\s} $line]} {
      set clock_end $i
    } elseif {[regexp {^[a-z]} $line]} {
      break
    }
  }
  set query [expr {[llength $ideal] ? "\[get_clocks [list [lsort $propagated]]\]" : {[all_clocks]}}]
  set handoff_lines [linsert $handoff_lines [expr {$clock_end + 1}] "" "# Clock trees as built and extracted" \
    "set_propagated_clock $query"]
}

# Header: script, flow SDC and database. The SPEF carries its date, so only the database is named by its sum.
set database_sum [lindex [exec md5sum $build/final.odb] 0]
set corner_names [string toupper [join [dict keys $back_corners] /]]
set header [list \
  "# Generated by flow/lib/handoff_sdc.tcl from $flow_sdc on the final database" \
  "# (final.odb, MD5 $database_sum) and its extracted parasitics at $corner_names," \
  "# with the clock trees as built, as signed off"]
if {[string index [lindex $handoff_lines 0] 0] eq "#"} {
  set handoff_lines [linsert $handoff_lines 1 {*}$header]
} else {
  set handoff_lines [linsert $handoff_lines 0 {*}$header]
}

file mkdir $build/views
set file_name $build/views/$design_name.$mode.sdc
set sdc_out [open $file_name.tmp w]
puts $sdc_out [string trimright [join $handoff_lines \n]]
close $sdc_out
file rename -force $file_name.tmp $file_name
puts "hand-off SDC $file_name from $flow_sdc: [llength $handoff_lines] lines, reference pins [dict keys $handoff_referenced]"
