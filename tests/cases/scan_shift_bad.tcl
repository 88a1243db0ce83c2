set_thread_count 4
set work $::env(SCAN_BAD_WORK)

# Members of chains 9 and 12 in description order
set members [dict create 9 {} 12 {}]
set channel [open $::env(SCAN_CHAINS)]
while {[gets $channel line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> chain]} continue
  if {[regexp {^\s+(\S+) SDFH} $line -> name] && [dict exists $members $chain]} { dict lappend members $chain $name }
}
close $channel

# OPEN SCAN ENABLE
# One flop of chain 9 loses its SE pin, so the links still trace but the
# flop captures its functional input or an unknown value.
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set flop [$block findInst [lindex [dict get $members 9] 100]]
set scan_enable [[$flop findITerm SE] getNet]
[$flop findITerm SE] disconnect
puts "open SE on [$flop getName]"
write_db $work/open_scan_enable.odb
[$flop findITerm SE] connect $scan_enable

# SKIPPED STAGE
# The 201st flop of chain 12 takes the 199th flop's output, so the 200th
# drops out of the chain.
set flop [$block findInst [lindex [dict get $members 12] 200]]
set skipped [$block findInst [lindex [dict get $members 12] 198]]
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect [[$skipped findITerm QN] getNet]
puts "[$flop getName] SI from [$skipped getName]"
write_db $work/skipped_stage.odb
