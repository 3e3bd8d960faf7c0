# Bad scan case: SCAN_DB with three scan rules broken, written to SCAN_BAD_DB. Flops are taken from the good
# description SCAN_CHAINS. Chain 0 loses its lockup latch, u_egress.u_hold_sync.stage1 moves to the end of
# chain 12, and chain 1 is cut after position 600.
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

proc element_at {kind chain position} {
  set stream [open $::env(SCAN_CHAINS)]
  set current -1
  while {[gets $stream line] >= 0} {
    if {[regexp {^chain (\d+) } $line -> index]} { set current $index }
    if {$current == $chain && [regexp "^  $kind +(\\d+) (\\S+)" $line -> at name] && $at == $position} {
      close $stream
      return [[ord::get_db_block] findInst $name]
    }
  }
  close $stream
  error "no $kind at chain $chain position $position"
}

proc position_of {chain name} {
  set stream [open $::env(SCAN_CHAINS)]
  set current -1
  while {[gets $stream line] >= 0} {
    if {[regexp {^chain (\d+) } $line -> index]} { set current $index }
    if {$current == $chain && [regexp {^  flop +(\d+) (\S+)} $line -> at found] && $found eq $name} {
      close $stream
      return $at
    }
  }
  close $stream
  error "$name is not on chain $chain"
}

proc rewire {iterm net} {
  $iterm disconnect
  if {$net ne "NULL"} { $iterm connect $net }
}

# Chain 0: the flop after the lockup latch takes the latch's input
set latch [element_at latch 0 347]
set after [element_at flop 0 348]
set latch_input [[$latch findITerm D] getNet]
rewire [$latch findITerm D] NULL
rewire [$after findITerm SI] $latch_input
puts "chain 0: [$latch getName] bypassed"

# Chain 12: the synchronizer stage leaves its place and ends the chain
set stage [$block findInst {u_egress.u_hold_sync.stage1$_DFF_P_}]
set at [position_of 12 [$stage getName]]
set next [element_at flop 12 [expr {$at + 1}]]
set port [$block findBTerm {scan_out[12]}]
set stage_input [[$stage findITerm SI] getNet]
set stage_output [[$next findITerm SI] getNet]
set chain_end [$port getNet]
rewire [$next findITerm SI] $stage_input
rewire [$stage findITerm SI] $chain_end
$port disconnect
$port connect $stage_output
puts "chain 12: [$stage getName] moved from position $at to the end"

# Chain 1: scan_out takes the scan input of position 601, so the flops after it leave every chain
set cut [element_at flop 1 601]
set port [$block findBTerm {scan_out[1]}]
set cut_net [[$cut findITerm SI] getNet]
rewire [$cut findITerm SI] NULL
$port disconnect
$port connect $cut_net
puts "chain 1: cut after position 600"

write_db $::env(SCAN_BAD_DB)
