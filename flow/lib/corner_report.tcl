# Setup and hold by clock at each corner loaded, in ps
proc write_corner_report {file_name title} {
  set report [open $file_name w]
  puts $report $title
  puts $report [format "%-8s %-10s %10s %12s %8s %10s %12s %8s" corner clock wns_ps tns_ps failing whs_ps ths_ps failing]
  global back_corners
  foreach corner [dict keys $back_corners] {
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set row [list $corner $name]
      foreach side {max min} {
        # Each query frees the paths of the one before, so every figure is read at once
        set worst [find_timing_paths -scenes $corner -path_group $name -path_delay $side -group_path_count 1]
        set worst [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "-"}]
        set total 0.0
        set failing 0
        foreach path [find_timing_paths -scenes $corner -path_group $name -path_delay $side \
            -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
          set total [expr {$total + [get_property $path slack]}]
          incr failing
        }
        lappend row $worst [format %.1f $total] $failing
      }
      puts $report [format "%-8s %-10s %10s %12s %8s %10s %12s %8s" {*}$row]
    }
  }
  close $report
}
