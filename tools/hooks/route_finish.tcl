# the router's own mending of markers, then another pass of detailed routing, while the count falls
proc marker_count {report} {
  set count 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $file
  return $count
}

set report $route_report
set markers [marker_count $report]
for {set round 1} {$round <= $route_finish_rounds && $markers > 0} {incr round} {
  file copy -force $report $report.kept
  begin_trial
  finish_route
  route_detailed $report
  set before $markers
  set markers [marker_count $report]
  puts "route: finishing round $round, markers $before to $markers"

  # a round that leaves more markers is taken back, with its report
  if {$markers >= $before} {
    end_trial -undo
    file rename -force $report.kept $report
    set markers $before
    break
  }
  end_trial -keep
}
file delete $report.kept
