# Timing summaries: worst and total negative slack by clock

proc report_table {lines} {
  set said ""
  foreach line $lines {
    append said $line \n
  }
  return $said
}

# {group {wns tns failing}} for setup (max) or hold (min)
proc slack_by_group {kind} {
  tee -variable said -quiet [list report_checks -path_delay $kind -format end -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set groups {}
  set group ""
  foreach line [split $said \n] {
    if {[regexp {^\S+ group (.+?)\s*$} $line -> group]} continue
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] < 4 || [lindex $fields end] ni {(MET) (VIOLATED)}} continue
    set slack [lindex $fields end-1]
    if {![dict exists $groups $group]} {
      dict set groups $group [list $slack 0.0 0 0]
    }
    lassign [dict get $groups $group] worst total failing endpoints
    set worst [expr {min($worst, $slack)}]
    incr endpoints
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
    dict set groups $group [list $worst $total $failing $endpoints]
  }
  return $groups
}

proc timing_summary {title} {
  set lines [list "$title" [format "%-22s %-6s %10s %12s %8s %9s" group check wns_ps tns_ps failing endpoints]]
  foreach kind {max min} {
    set check [dict get {max setup min hold} $kind]
    dict for {group figures} [slack_by_group $kind] {
      lassign $figures worst total failing endpoints
      lappend lines [format "%-22s %-6s %10.1f %12.1f %8d %9d" $group $check $worst $total $failing $endpoints]
    }
  }
  return [report_table $lines]
}

# The worst setup paths, one for each start and end register, bits of a bus taken together,
# with their depth in cells
proc worst_paths {count} {
  set lines [list [format "%8s %8s %5s  %s" slack_ps delay_ps depth "startpoint -> endpoint"]]
  set seen {}
  foreach path [find_timing_paths -path_delay max -group_path_count [expr {$count * 100}] -endpoint_path_count 1 -sort_by_slack] {
    regsub -all {\[\d+\]} [get_full_name [get_property $path startpoint]] {[*]} start
    regsub -all {\[\d+\]} [get_full_name [get_property $path endpoint]] {[*]} end
    if {[dict exists $seen "$start $end"]} continue
    dict set seen "$start $end" 1
    set points [get_property $path points]
    set depth 0
    set launch [get_full_name [get_property $path startpoint]]
    foreach point $points {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port] && [get_full_name $pin] ne $launch} {
        incr depth
      }
    }
    set arrival [get_property [lindex $points end] arrival]
    lappend lines [format "%8.1f %8.1f %5d  %s -> %s" [get_property $path slack] $arrival $depth $start $end]
    if {[dict size $seen] >= $count} break
  }
  return [report_table $lines]
}
