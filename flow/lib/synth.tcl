# Synthesis with yosys: yosys -c flow/lib/synth.tcl
yosys -import
source flow/lib/platform.tcl
source flow/$::env(FLOW_BLOCK)/setup.tcl
set build $::env(FLOW_BUILD)
file mkdir $build/reports

# Views
set slow_libs [asap7_libs SS $vt_list]
set seq_lib [lindex [asap7_libs SS [lindex $vt_list 0]] end]
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL
set slang_args [list -D SYNTHESIS --top $design_name --keep-hierarchy --ignore-assertions]
dict for {name value} $design_params {
  lappend slang_args -G $name=$value
}
foreach master $macro_masters {
  lappend slang_args --blackboxed-module $master
}
read_slang {*}$slang_args {*}$::env(FLOW_RTL)
setattr -unset init
hierarchy -check -top $design_name

# Units stay apart through mapping so that cells keep their unit's prefix
foreach instance $synth_keep_units {
  setattr -mod -set keep_hierarchy 1 $design_name/$instance %M
}
flatten

# Generic synthesis with a parallel-prefix adder in place of the platform's full adders
synth -top $design_name -noabc -extra-map +/choices/kogge-stone.v
opt -purge
splitnets
yosys rename -wire t:$*DFF*

# Flops: RVT only, scan-swappable types only
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# Logic for delay over every flavour
set abc_libs {}
foreach lib $slow_libs {
  lappend abc_libs -liberty $lib
}
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraints "set_load 3.9"
close $constraints
set template [open flow/lib/abc_delay.script]
set script [open $build/abc.script w]
puts -nonewline $script [string map [list {{D}} $synth_delay_target_ps] [read $template]]
close $template
close $script
abc -script $build/abc.script -D $synth_delay_target_ps -constr $build/abc.constr {*}$abc_libs {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L

# Public names inside each unit survive flattening with the unit's prefix
foreach instance $synth_keep_units {
  set module [string trim [tee -q -s result.string select -list-mod $design_name/$instance %M]]
  select -module $module
  yosys rename -enumerate -pattern c%_ t:*
  select -clear
}
setattr -mod -unset keep_hierarchy *
flatten
opt_clean -purge

# Cells by unit, from the flat netlist's name prefixes
set stat_libs {}
foreach lib [concat $slow_libs $macro_libs] {
  lappend stat_libs -liberty $lib
}
proc unit_figures {selection} {
  upvar stat_libs stat_libs
  set text [tee -q -s result.string stat {*}$stat_libs {*}$selection]
  set figures [dict create cells 0 area 0.0 flops 0 slvt 0 buffers 0 macros 0]
  foreach line [split $text \n] {
    if {![regexp {^\s+(\d+)\s+(\S+)\s+(\S+)$} $line -> count area cell]} continue
    if {$area eq "-" || $cell eq "cells" || [string match "*\$*" $cell]} continue
    if {$cell in {fakeram_256x128 fakeregfile_64x64}} {
      dict incr figures macros $count
      continue
    }
    dict incr figures cells $count
    dict set figures area [expr {[dict get $figures area] + $area}]
    if {[regexp {^(DFF|SDF|DLL|DHL)} $cell]} { dict incr figures flops $count }
    if {[string match "*_SL" $cell]} { dict incr figures slvt $count }
    if {[regexp {^(BUF|HB)} $cell]} { dict incr figures buffers $count }
  }
  return $figures
}
set report [open $build/reports/synth_units.txt w]
puts $report [format "%-22s %8s %10s %7s %8s %6s %7s" unit cells area_um2 flops buffers slvt macros]
set totals [dict create cells 0 area 0.0 flops 0 slvt 0 buffers 0 macros 0]
set units {}
foreach instance $synth_keep_units {
  lappend units $instance [list $design_name/c:$instance.*]
}
lappend units top [list $design_name/c:* $design_name/c:u_*.* %d]
foreach {instance selection} $units {
  set figures [unit_figures $selection]
  dict for {key value} $figures { dict set totals $key [expr {[dict get $totals $key] + $value}] }
  puts $report [format "%-22s %8d %10.1f %7d %8d %6d %7d" $instance {*}[dict values $figures]]
}
puts $report [format "%-22s %8d %10.1f %7d %8d %6d %7d" total {*}[dict values $totals]]
puts $report [format "slvt_pct %.1f (limit %d)" [expr {100.0 * [dict get $totals slvt] / [dict get $totals cells]}] $slvt_max_pct]
close $report

tee -q -o $build/reports/synth_check.txt check -assert -mapped
tee -q -o $build/reports/synth_stat.txt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
