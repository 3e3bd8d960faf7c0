# Worst slack, failing endpoints and total negative slack by path group, then the worst paths, into one report file

# {group {worst tns failing}} from an end-format report of one path per endpoint
proc group_slacks {text} {
  set figures {}
  set group ""
  foreach line [split $text \n] {
    if {[regexp {^\S+ group (\S+)} $line -> group]} {
      # A group name recurs in each scene that has it; its figures add up over the scenes
      if {![dict exists $figures $group]} { dict set figures $group [list 1e9 0.0 0] }
      continue
    }
    if {$group eq "" || ![regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} continue
    lassign [dict get $figures $group] worst tns failing
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr failing
    }
    dict set figures $group [list $worst $tns $failing]
  }
  return $figures
}

proc write_timing_report {file_name title} {
  set report [open $file_name w]
  puts $report $title
  puts $report [format "%-22s %10s %12s %8s %10s %10s" group setup_ps tns_ps failing hold_ps hold_fail]
  tee -quiet -variable setup_text {report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0 -format end -digits 1}
  tee -quiet -variable setup_worst {report_checks -path_delay max -group_path_count 1 -format end -digits 1}
  tee -quiet -variable hold_text {report_checks -path_delay min -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0 -format end -digits 1}
  tee -quiet -variable hold_worst {report_checks -path_delay min -group_path_count 1 -format end -digits 1}
  set setup [dict merge [group_slacks $setup_worst] [dict filter [group_slacks $setup_text] script {group value} {expr {[lindex $value 2] > 0}}]]
  set hold [dict merge [group_slacks $hold_worst] [dict filter [group_slacks $hold_text] script {group value} {expr {[lindex $value 2] > 0}}]]
  foreach group [lsort -unique [concat [dict keys $setup] [dict keys $hold]]] {
    lassign [expr {[dict exists $setup $group] ? [dict get $setup $group] : {{} 0 0}}] worst tns failing
    lassign [expr {[dict exists $hold $group] ? [dict get $hold $group] : {{} 0 0}}] hold_worst_slack hold_tns hold_failing
    puts $report [format "%-22s %10s %12.1f %8d %10s %10d" $group $worst $tns $failing $hold_worst_slack $hold_failing]
  }
  puts $report ""
  puts $report $setup_worst
  puts $report $hold_worst
  tee -quiet -variable text {report_tns -digits 1}
  puts $report $text
  tee -quiet -variable text {report_wns -digits 1}
  puts $report $text
  tee -quiet -variable text {report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1}
  puts $report $text
  close $report
}
