# Hold repair in rounds

# Release 2.2's hold repair at global route kept adding buffers for eleven passes after its worst endpoint had
# stopped improving, and took the hold buffers from 478 to 770 (review item R12). Hold is therefore repaired one
# pass at a time, and a round gains when it raises the worst hold slack or leaves fewer endpoints under the
# margin. Two rounds in a row without a gain end the repair, since a single pass may work on endpoints that the
# next one finishes. An endpoint that still misses hold then gets one call with no margin. Global, since hooks
# run inside a procedure.
proc ::repair_hold_state {margin} {
  set ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1]
  list [worst_slack -min] [llength $ends]
}

proc ::repair_hold_rounds {repair margin args} {
  lassign [repair_hold_state $margin] worst under
  set round 0
  set idle 0
  set start [llength [get_cells -quiet hold*]]
  while {$worst < $margin && $round < 60} {
    incr round
    set before [llength [get_cells -quiet hold*]]
    $repair -hold -hold_margin $margin -max_passes 1 {*}$args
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
  if {$worst < 0.0} {
    $repair -hold -hold_margin 0 {*}$args
    lassign [repair_hold_state $margin] worst under
    puts [format "repair_rounds: one call with no margin for the misses left, worst now %.2f ps" $worst]
  }
  puts [format "repair_rounds: worst hold %.2f ps after %d rounds, %d endpoints under %s ps, %d hold buffers added" \
    $worst $round $under $margin [expr {[llength [get_cells -quiet hold*]] - $start}]]
}

# Setup repair, then hold in rounds, with the flow's margins
proc ::repair_timing_rounds {repair args} {
  $repair -setup {*}$args
  repair_hold_rounds $repair $::env(HOLD_SLACK_MARGIN) {*}$args
}
