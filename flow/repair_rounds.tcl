# Setup repair, then hold repair in rounds

# Release 2.2's hold repair at global route kept adding buffers for eleven passes after its worst endpoint had
# stopped improving, and took the hold buffers from 478 to 770 (review item R12). Hold is therefore repaired
# one pass at a time, and the repair stops at the first pass that leaves the worst hold slack where it was.
# The routed ECO repairs what is left against extracted wires. Global, since hooks run inside a procedure.
proc ::repair_timing_rounds {repair args} {
  $repair -setup {*}$args
  set margin $::env(HOLD_SLACK_MARGIN)
  set worst [worst_slack -min]
  set round 0
  while {$worst < $margin && $round < 40} {
    incr round
    set before [llength [get_cells -quiet hold*]]
    $repair -hold -max_passes 1 {*}$args
    set now [worst_slack -min]
    puts [format "repair_rounds: hold round %d, worst %.2f ps, was %.2f ps, %d hold buffers added" $round \
      $now $worst [expr {[llength [get_cells -quiet hold*]] - $before}]]
    if {$now - $worst < 0.1} {
      puts "repair_rounds: the worst endpoint stopped moving, so hold repair ends"
      break
    }
    set worst $now
  }
  puts [format "repair_rounds: worst hold %.2f ps after %d rounds, %d hold buffers in the design" $worst \
    $round [llength [get_cells -quiet hold*]]]
}
