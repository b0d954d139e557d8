# Setup repair, then hold repair in rounds

# Release 2.2's hold repair at global route kept adding buffers for eleven passes after its worst endpoint had
# stopped improving, and took the hold buffers from 478 to 770 (review item R12). Hold is therefore repaired one
# pass at a time, and a round gains when it raises the worst hold slack or leaves fewer endpoints under the
# margin. Two rounds in a row without a gain end the repair, since a single pass may work on endpoints that the
# next one finishes. Global, since hooks run inside a procedure.
proc ::repair_hold_state {margin} {
  set ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1]
  list [worst_slack -min] [llength $ends]
}

proc ::repair_timing_rounds {repair args} {
  $repair -setup {*}$args
  set margin $::env(HOLD_SLACK_MARGIN)
  lassign [repair_hold_state $margin] worst under
  set round 0
  set idle 0
  while {$worst < $margin && $round < 60} {
    incr round
    set before [llength [get_cells -quiet hold*]]
    $repair -hold -max_passes 1 {*}$args
    lassign [repair_hold_state $margin] now now_under
    puts [format "repair_rounds: hold round %d, worst %.2f ps (was %.2f), %d endpoints under %s ps (were %d), %d hold buffers added" \
      $round $now $worst $now_under $margin $under [expr {[llength [get_cells -quiet hold*]] - $before}]]
    set gained [expr {$now - $worst >= 0.1 || $now_under < $under}]
    set worst $now
    set under $now_under
    set idle [expr {$gained ? 0 : $idle + 1}]
    if {$idle == 2} {
      puts "repair_rounds: two rounds moved neither the worst endpoint nor the count under the margin, so hold repair ends"
      break
    }
  }
  puts [format "repair_rounds: worst hold %.2f ps after %d rounds, %d endpoints under the margin, %d hold buffers in the design" \
    $worst $round $under [llength [get_cells -quiet hold*]]]
}
