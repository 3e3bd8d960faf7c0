# Slew misses on a routed database, read from the timer with its parasitics loaded

# Pins over their slew limit, and the cell that drives each
proc slew_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers {}
  set pins 0
  foreach line [split $text "\n"] {
    if {![string match *VIOLATED* $line]} continue
    incr pins
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} [lindex $line 0]]]
    if {$pin eq ""} continue
    if {[get_property $pin direction] ne "output"} {
      set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    }
    if {$pin ne ""} { dict set drivers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1 }
  }
  return [list $pins [dict keys $drivers]]
}

# The next larger buffer of the same flavour, or nothing: the kit's buffers in order of drive
proc larger_buffer {name} {
  set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(R|L|SL)$} $name -> base flavour]} { return "" }
  set index [lsearch -exact $sizes $base]
  if {$index < 0 || $index == [llength $sizes] - 1} { return "" }
  set other [lindex $sizes [expr {$index + 1}]]_ASAP7_75t_$flavour
  if {[[ord::get_db] findMaster $other] eq "NULL"} { return "" }
  return $other
}
