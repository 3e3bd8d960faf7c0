# Worst setup and hold by clock, total negative slack and the worst paths, into one report file
proc write_timing_report {file_name title} {
  set report [open $file_name w]
  puts $report $title
  tee -quiet -variable text {report_checks -path_delay max -group_path_count 1 -format end}
  puts $report $text
  tee -quiet -variable text {report_checks -path_delay min -group_path_count 1 -format end}
  puts $report $text
  tee -quiet -variable text {report_tns -digits 1}
  puts $report $text
  tee -quiet -variable text {report_wns -digits 1}
  puts $report $text
  tee -quiet -variable text {report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1}
  puts $report $text
  close $report
}
