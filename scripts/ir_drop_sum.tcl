# ===========================================================================
# ir_drop_sum.tcl : partition and top IR drop added per rail
# ===========================================================================

package require json

set limit   [lindex $argv 0]
set reports [lrange $argv 1 end]

proc verdict {ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] summed IR drop: $text"
  exit [expr {!$ok}]
}

# ---------------------------------------------------------------------------
# Drop of each rail in each report
# ---------------------------------------------------------------------------
# The sign-off report gives one item a supply net, drop/NET, whose text
# opens with the drop in percent of the supply.
set drops [dict create]
foreach report $reports {
  if {![file exists $report]} {
    verdict 0 "no report ($report)"
  }
  set input [open $report]
  set data [json::json2dict [read $input]]
  close $input
  if {![dict exists $data checks ir items]} {
    verdict 0 "no IR analysis in $report"
  }
  set rails 0
  foreach item [dict get $data checks ir items] {
    if {![regexp {^drop/(.+)$} [dict get $item name] -> rail]} { continue }
    incr rails
    if {![regexp {^([0-9.eE+-]+) %} [dict get $item text] -> percent]} {
      verdict 0 "no drop for $rail in $report: [dict get $item text]"
    }
    dict set drops $rail $report $percent
  }
  if {$rails == 0} {
    verdict 0 "no rail in $report"
  }
}

# ---------------------------------------------------------------------------
# Sum per rail
# ---------------------------------------------------------------------------
set worst 0.0
set parts {}
dict for {rail by_report} $drops {
  if {[dict size $by_report] != [llength $reports]} {
    verdict 0 "$rail is in [join [dict keys $by_report] {, }] alone"
  }
  set sum [tcl::mathop::+ {*}[dict values $by_report]]
  set worst [expr {max($worst, $sum)}]
  lappend parts [format "%s %s = %.2f%%" $rail [join [lmap value [dict values $by_report] { format %.2f%% $value }] " + "] $sum]
}
verdict [expr {$worst <= $limit}] [format "worst %.2f%%, at most %g%% (%s)" $worst $limit [join $parts {; }]]
