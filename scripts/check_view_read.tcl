# The block's abstract LEF (CHECK_LEF) and Liberty view (CHECK_LIB) at CHECK_CORNER, read with the kit into a top
# (CHECK_TOP) that instantiates the block once. CHECK_UNTIMED names the pins that may have no timing arc.
source flow/lib/platform.tcl
source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/lib/corners.tcl
set corner $::env(CHECK_CORNER)
set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# Output-port timing groups in the kit's views are harmless and flood the log
suppress_message STA 1212

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $::env(CHECK_LEF)
foreach lib [corner_libs $corner $vt_list] {
  read_liberty $lib
}
read_liberty $::env(CHECK_LIB)
read_verilog $::env(CHECK_TOP)
link_design ${design_name}_top

# The instance, its master and its pins
set inst [[ord::get_db_block] findInst u_block]
if {$inst eq "NULL"} {
  fail "instance: u_block not found"
  exit 1
}
set master [$inst getMaster]
if {[$master getName] ne $design_name || ![$master isBlock]} {
  fail "instance: u_block is a [$master getName], not the block $design_name from the LEF"
}
set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  } else {
    lappend lef_pins [$mterm getName]
  }
}
set lib_ports {}
foreach port [get_lib_pins -of_objects [get_property [get_cells u_block] liberty_cell]] {
  lappend lib_ports [get_name $port]
}
set buses {}
foreach name $lib_ports {
  if {[regexp {^(.*)\[[0-9]+\]$} $name -> base]} { dict set buses $base 1 }
}
set lib_pins {}
foreach name $lib_ports {
  if {![dict exists $buses $name]} { lappend lib_pins $name }
}
foreach name $lef_pins {
  if {$name ni $lib_pins} { fail "pin: $name is in the LEF and not in the Liberty view" }
}
foreach name $lib_pins {
  if {$name ni $lef_pins && $name ni $supplies} { fail "pin: $name is in the Liberty view and not in the LEF" }
}

# Supplies are pg_pin groups, never signal pins
set lib_in [open $::env(CHECK_LIB)]
set text [read $lib_in]
close $lib_in
foreach name $supplies {
  if {$name in $lib_pins} { fail "supply: $name is a signal pin of the Liberty view" }
  if {![regexp "pg_pin\\(\"?$name\"?\\)" $text]} { fail "supply: the Liberty view has no pg_pin $name" }
}
set unconnected {}
foreach iterm [$inst getITerms] {
  if {[[$iterm getMTerm] getName] in $supplies} continue
  if {[$iterm getNet] eq "NULL"} { lappend unconnected [[$iterm getMTerm] getName] }
}
if {[llength $unconnected]} {
  fail "pin: [llength $unconnected] pins of u_block are left unconnected by the top: [lrange $unconnected 0 7]"
}

# Arcs: every pin has one, except those listed
set timed {}
set clocks {}
foreach edge [join [get_timing_edges -of_objects [get_cells u_block]]] {
  set from [get_property [$edge from_pin] lib_pin_name]
  dict set timed $from 1
  dict set timed [get_property [$edge to_pin] lib_pin_name] 1
  if {[$edge role] in {setup hold {Reg Clk to Q}}} { dict set clocks $from 1 }
}
set untimed $::env(CHECK_UNTIMED)
foreach name $untimed {
  if {$name ni $lib_pins} { fail "arc: $name is listed as untimed and is not a pin of the view" }
}
set missing {}
foreach name $lib_pins {
  if {![dict exists $timed $name] && $name ni $untimed} { lappend missing $name }
}
if {[llength $missing]} {
  fail "arc: [llength $missing] pins have no timing arc: [lrange $missing 0 7]"
}

# Clock insertion at this corner, for the chip's tree
set insertion {}
foreach clock [dict keys $clocks] {
  set start [string first "pin(\"$clock\")" $text]
  set end [string first "\n    pin(" $text [expr {$start + 1}]]
  set group [string range $text $start $end]
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $type]
    if {$start < 0 || ![regexp $pattern $group -> value]} {
      fail "insertion: clock pin $clock has no $type"
    } else {
      dict set insertion $clock $type $value
    }
  }
}

puts [format "view %s at %s: %d signal pins, %d supply pins, %d timed, %d listed as untimed, clocks %s" \
  [file tail $::env(CHECK_LIB)] $corner [llength $lib_pins] [llength $supplies] [dict size $timed] [llength $untimed] \
  [join [lsort [dict keys $clocks]] ,]]
dict for {clock values} $insertion {
  if {[dict size $values] != 2} continue
  puts [format "  %-10s insertion %7.1f to %7.1f ps (rising edge)" $clock \
    [dict get $values min_clock_tree_path] [dict get $values max_clock_tree_path]]
}
if {$failures} {
  puts "view read check: $failures failures"
  exit 1
}
puts "PASS view read: [file tail $::env(CHECK_LEF)] and [file tail $::env(CHECK_LIB)] link in a top with every pin and arc"
