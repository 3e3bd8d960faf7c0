# Bad scan case: SCAN_DB with the scan inputs of two flops in different chains swapped, written to SCAN_BAD_DB.
# The flops are taken from the good description SCAN_CHAINS: chain 3 position 200 and chain 9 position 500,
# so chain 3 loses 300 flops to chain 9.
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

proc flop_at {path chain position} {
  set stream [open $path]
  set current -1
  while {[gets $stream line] >= 0} {
    if {[regexp {^chain (\d+) } $line -> index]} { set current $index }
    if {$current == $chain && [regexp {^  flop +(\d+) (\S+)} $line -> at name] && $at == $position} {
      close $stream
      return $name
    }
  }
  close $stream
  error "no flop at chain $chain position $position in $path"
}

set first [[ord::get_db_block] findInst [flop_at $::env(SCAN_CHAINS) 3 200]]
set second [[ord::get_db_block] findInst [flop_at $::env(SCAN_CHAINS) 9 500]]
set first_si [$first findITerm SI]
set second_si [$second findITerm SI]
set first_net [$first_si getNet]
set second_net [$second_si getNet]
$first_si disconnect
$second_si disconnect
$first_si connect $second_net
$second_si connect $first_net
puts "swapped SI of [$first getName] and [$second getName]"
write_db $::env(SCAN_BAD_DB)
