# ===========================================================================
# slvt_share.tcl : SLVT cells as a share of all cells
# ===========================================================================
lassign $argv top limit
set files [lrange $argv 2 end]

proc verdict {ok text} {
  global top
  puts "[expr {$ok ? "PASS" : "FAIL"}] SLVT share $top: $text"
  exit [expr {!$ok}]
}

# ---------------------------------------------------------------------------
# Instances by module
# ---------------------------------------------------------------------------
# Each file is a Verilog netlist or a DEF, and a partition given in a file
# of its own counts once for every instance.
set uses [dict create]
set keywords {module endmodule input output inout wire reg assign supply0 supply1}
foreach file $files {
  if {![file exists $file]} {
    verdict 0 "no netlist ($file)"
  }
  set input [open $file]
  if {[file extension $file] eq ".def"} {
    set module ""
    set in_components 0
    while {[gets $input line] >= 0} {
      if {[regexp {^DESIGN\s+(\S+)} $line -> module]} { dict set uses $module {} }
      if {[regexp {^COMPONENTS\s} $line]} { set in_components 1 }
      if {[regexp {^END COMPONENTS} $line]} { set in_components 0 }
      if {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
        dict update uses $module counts { dict incr counts $master }
      }
    }
  } else {
    set module ""
    while {[gets $input line] >= 0} {
      if {[regexp {^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)} $line -> module]} {
        dict set uses $module {}
      } elseif {$module ne "" && [regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][^\s(]*)\s*\(} $line -> master]} {
        if {$master ni $keywords} {
          dict update uses $module counts { dict incr counts $master }
        }
      }
    }
  }
  close $input
}
if {![dict exists $uses $top]} {
  verdict 0 "no module $top in [join $files {, }]"
}

# ---------------------------------------------------------------------------
# Flat count
# ---------------------------------------------------------------------------
# Kit cells count by flavour; tap, filler and decap cells have no logic
# and are left out, as are macros and modules without a netlist.
set totals [dict create R 0 L 0 SL 0]
set others {}
proc count {module times} {
  global uses totals others
  dict for {master number} [dict get $uses $module] {
    set number [expr {$number * $times}]
    if {[dict exists $uses $master]} {
      count $master $number
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
      if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        dict incr totals $flavour $number
      }
    } else {
      lappend others $master
    }
  }
}
count $top 1

set cells [tcl::mathop::+ {*}[dict values $totals]]
if {$cells == 0} {
  verdict 0 "no kit cells in $top"
}
set slvt [dict get $totals SL]
set share [expr {100.0 * $slvt / $cells}]
set left_out [lsort -unique $others]
verdict [expr {$share <= $limit}] \
  [format "%.1f%% of %d cells are SLVT (%d), at most %g%%; not counted: %s" \
    $share $cells $slvt $limit [expr {[llength $left_out] ? [join $left_out {, }] : "none"}]]
