# ===========================================================================
# eco_logic.tcl : control SKP and data parity edits to the lane netlist
# ===========================================================================

# Every register keeps its name and its polarity, and every flop drives QN
# alone, so a register's QN net carries its complement. The edits read
# registers by name only. New cells are LVT, as the flops and the clock
# tree are, and stand where eco_place_new puts them.

set eco_new_insts {}
set eco_touched_nets [dict create]
set eco_removed_insts {}

# ---------------------------------------------------------------------------
# Netlist queries
# ---------------------------------------------------------------------------
# Register instances by their RTL name, without the bracket escapes of the
# database's names.
proc eco_index_registers {} {
  global eco_registers
  set eco_registers [dict create]
  foreach inst [[block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} { continue }
    set plain [string map {\\ {}} [$inst getName]]
    if {[regexp {^(.*)\$_[A-Z0-9_]+$} $plain -> register]} {
      dict set eco_registers $register $inst
    }
  }
}

proc eco_register {name} {
  global eco_registers
  if {![dict exists $eco_registers $name]} {
    error "no register $name"
  }
  return [dict get $eco_registers $name]
}

# Complement of a register's state
proc eco_qn {name} {
  set net [[[eco_register $name] findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "$name drives no net"
  }
  return $net
}

proc eco_output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "[$inst getName] has no output"
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# ---------------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------------
# Nets whose pins change lose their wires later, so each edit notes them.
# dont_touch is lifted for the edit alone on a net that the flow keeps,
# such as a scan enable leaf.
proc eco_touch {net} {
  global eco_touched_nets
  dict set eco_touched_nets [$net getName] $net
}

proc eco_connect {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    eco_touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  $net setDoNotTouch $kept
  eco_touch $net
}

# A new cell of the given base name (AND2x2) with its inputs joined; its
# output drives a new net of the cell's name and _out, which is returned.
proc eco_cell {base name inputs} {
  global eco_new_insts
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
  if {$master eq "NULL"} {
    error "no cell $base"
  }
  set inst [odb::dbInst_create [block] $master $name]
  foreach {pin net} $inputs {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$base has no pin $pin"
    }
    eco_connect $iterm $net
  }
  set out [odb::dbNet_create [block] ${name}_out]
  eco_connect [eco_output_iterm $inst] $out
  lappend eco_new_insts $inst
  return $out
}

# Puts a cell between a register's D pin and the net that drove it. The
# old net is named OLD among the inputs.
proc eco_patch_d {register base name inputs} {
  set d_pin [[eco_register $register] findITerm D]
  set old [$d_pin getNet]
  set joined {}
  foreach {pin net} $inputs {
    lappend joined $pin [expr {$net eq "OLD" ? $old : $net}]
  }
  set out [eco_cell $base $name $joined]
  eco_connect $d_pin $out
  return $out
}

# Removes a tie cell left driving nothing.
proc eco_remove_if_unloaded {inst} {
  global eco_removed_insts
  set net [[eco_output_iterm $inst] getNet]
  if {$net ne "NULL"} {
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { return }
    eco_touch $net
    odb::dbNet_destroy $net
  }
  lappend eco_removed_insts [$inst getName]
  odb::dbInst_destroy $inst
}

# ---------------------------------------------------------------------------
# Reset
# ---------------------------------------------------------------------------
# Nets that carry rst_n unchanged: the port's net and every net behind it
# through buffers. The one whose driver lies nearest the point is taken.
proc eco_reset_net {x y} {
  set port [[block] findBTerm rst_n]
  set start [$port getNet]
  set nets [list $start]
  set frontier [list $start]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} { continue }
        set out [[eco_output_iterm $inst] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
          lappend next $out
        }
      }
    }
    set frontier $next
  }
  set best ""
  set best_distance 1e30
  foreach net $nets {
    set driver [eco_driver $net]
    if {$driver eq "" || [$net isDoNotTouch]} { continue }
    lassign [inst_centre $driver] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no buffered rst_n net"
  }
  return $best
}

# ---------------------------------------------------------------------------
# Receive checker
# ---------------------------------------------------------------------------
# The control SKP ends at a SKP word whose symbol 0 is 78. Where it does
# (ctl), the old logic saw a bad middle word and no end, so each register
# that the SKP end reaches takes a patch at its D pin that holds exactly
# for that case, and the parity registers and event 14 are new.
proc eco_receive_checker {lane} {
  set rx "g_lane\[$lane\].u_rx"
  set p eco_rx${lane}
  for {set i 0} {$i < 32} {incr i} {
    set q($i) [eco_qn "$rx.word_data\[$i\]"]
  }
  set q_valid [eco_qn $rx.word_valid]
  set q_start [eco_qn $rx.word_start]
  set q_sync0 [eco_qn "$rx.word_sync\[0\]"]
  set q_sync1 [eco_qn "$rx.word_sync\[1\]"]
  set q_open  [eco_qn $rx.block_open]
  set q_kind0 [eco_qn "$rx.block_kind\[0\]"]
  set q_kind1 [eco_qn "$rx.block_kind\[1\]"]
  set q_kind2 [eco_qn "$rx.block_kind\[2\]"]
  set q_flag  [eco_qn $rx.skp_flagged]
  set q_len1  [eco_qn "$rx.skp_length\[1\]"]
  set q_len2  [eco_qn "$rx.skp_length\[2\]"]
  set q_len3  [eco_qn "$rx.skp_length\[3\]"]
  set q_last  [eco_qn $rx.last_data]
  set q_rx_en [eco_qn "u_regs.g_lane\[$lane\].lane_rx_en"]

  lassign [eco_room $lane] room_x room_y
  set rst_n [eco_reset_net $room_x $room_y]

  # SKP middle word: word_more with block_kind SKP (4)
  set skp_a    [eco_cell NOR3x1 ${p}_skp_a [list A $q_valid B $q_open C $q_kind2]]
  set skp_more [eco_cell AND4x1 ${p}_skp_more [list A $skp_a B $q_start C $q_kind1 D $q_kind0]]

  # Symbol 0 compares, E1 and 78
  set low_e1    [eco_cell AND4x1 ${p}_e1_zero [list A $q(4) B $q(3) C $q(2) D $q(1)]]
  set high_76   [eco_cell NOR2x1 ${p}_e1_76 [list A $q(7) B $q(6)]]
  set high_50   [eco_cell NOR2x1 ${p}_e1_50 [list A $q(5) B $q(0)]]
  set symbol_e1 [eco_cell AND3x1 ${p}_e1 [list A $low_e1 B $high_76 C $high_50]]
  set low_78    [eco_cell AND4x1 ${p}_78_zero [list A $q(7) B $q(2) C $q(1) D $q(0)]]
  set high_65   [eco_cell NOR2x1 ${p}_78_65 [list A $q(6) B $q(5)]]
  set high_43   [eco_cell NOR2x1 ${p}_78_43 [list A $q(4) B $q(3)]]

  set ctl       [eco_cell AND4x1 ${p}_ctl [list A $low_78 B $high_65 C $high_43 D $skp_more]]
  set ctl_n     [eco_cell INVx1 ${p}_ctl_n [list A $ctl]]
  set skp_e1    [eco_cell AND2x2 ${p}_skp_e1 [list A $symbol_e1 B $skp_more]]
  set skp_final [eco_cell OR2x2 ${p}_skp_final [list A $skp_e1 B $ctl]]

  # Lane enable with reset, for events
  set rx_en     [eco_cell INVx1 ${p}_rx_en [list A $q_rx_en]]
  set enabled   [eco_cell AND2x2 ${p}_enabled [list A $rx_en B $rst_n]]

  # Event 3 (SKP) counts the control SKP too
  eco_patch_d "$rx.events_q\[3\]" AO21x1 ${p}_ev3 [list A1 $ctl A2 $enabled B OLD]

  # Event 8 (SKP length): a control SKP_END is no bad word, and its length
  # error stands only where skp_length is 6 or more
  set long      [eco_cell OAI21x1 ${p}_long [list A1 $q_len2 A2 $q_len1 B $q_len3]]
  eco_patch_d "$rx.events_q\[8\]" OA21x2 ${p}_ev8 [list A1 $ctl_n A2 $long B OLD]

  # The control SKP_END word closes the block and sets no skp_flagged
  eco_patch_d $rx.block_open AND2x2 ${p}_open [list A OLD B $ctl_n]
  set keep_flag [eco_cell NAND2x1 ${p}_flag_keep [list A $ctl B $q_flag]]
  eco_patch_d $rx.skp_flagged AND2x2 ${p}_flag [list A OLD B $keep_flag]

  # Record detail of a SKP end: received_state[15:0]
  for {set bit 0} {$bit < 16} {incr bit} {
    set source [expr {$bit < 8 ? 24 + $bit : 8 + $bit}]
    set state [eco_cell INVx1 ${p}_state_$bit [list A $q($source)]]
    eco_patch_d "$rx.record_info\[$bit\]" AO22x1 ${p}_info_$bit \
      [list A1 $ctl A2 $state B1 $ctl_n B2 OLD]
  }

  # Word parity, the XOR of the 32 QN nets, equal to that of the data
  set level {}
  for {set i 0} {$i < 32} {incr i} {
    lappend level $q($i)
  }
  set stage 0
  while {[llength $level] > 1} {
    set next {}
    for {set i 0} {$i < [llength $level]} {incr i 2} {
      lappend next [eco_cell XOR2x1 ${p}_xor_${stage}_[expr {$i / 2}] \
        [list A [lindex $level $i] B [lindex $level [expr {$i + 1}]]]]
    }
    set level $next
    incr stage
  }
  set word_parity [lindex $level 0]

  # First word of an SDS (5555_55E1, ordered-set header)
  set sds_z1  [eco_cell AND4x1 ${p}_sds_z1 [list A $q(9) B $q(11) C $q(13) D $q(15)]]
  set sds_z2  [eco_cell AND4x1 ${p}_sds_z2 [list A $q(17) B $q(19) C $q(21) D $q(23)]]
  set sds_z3  [eco_cell AND4x1 ${p}_sds_z3 [list A $q(25) B $q(27) C $q(29) D $q(31)]]
  set sds_o1  [eco_cell OR4x1 ${p}_sds_o1 [list A $q(8) B $q(10) C $q(12) D $q(14)]]
  set sds_o2  [eco_cell OR4x1 ${p}_sds_o2 [list A $q(16) B $q(18) C $q(20) D $q(22)]]
  set sds_o3  [eco_cell OR4x1 ${p}_sds_o3 [list A $q(24) B $q(26) C $q(28) D $q(30)]]
  set sds_o   [eco_cell NOR3x1 ${p}_sds_o [list A $sds_o1 B $sds_o2 C $sds_o3]]
  set sds_hi  [eco_cell AND4x1 ${p}_sds_hi [list A $sds_z1 B $sds_z2 C $sds_z3 D $sds_o]]
  set os_new  [eco_cell NOR3x1 ${p}_os_new [list A $q_valid B $q_start C $q_sync0]]
  set sds     [eco_cell AND4x1 ${p}_sds [list A $os_new B $q_sync1 C $sds_hi D $symbol_e1]]

  # Data words: the first word with a data header, and words 1 to 3 of a
  # data block
  set data_new  [eco_cell NOR3x1 ${p}_data_new [list A $q_valid B $q_start C $q_sync1]]
  set data_head [eco_cell AND2x2 ${p}_data_head [list A $data_new B $q_sync0]]
  set more_a    [eco_cell NOR2x1 ${p}_more_a [list A $q_valid B $q_open]]
  set data_more [eco_cell AND5x1 ${p}_data_more [list A $more_a B $q_start C $q_kind0 D $q_kind1 E $q_kind2]]
  set data_word [eco_cell OR2x2 ${p}_data_word [list A $data_head B $data_more]]

  # data_parity: cleared by an SDS or a SKP end, else XORed with each data
  # word. Its QN XORed with the word's parity is the complement of the
  # next value.
  set dp_name   "g_lane\\\[$lane\\\].u_rx.data_parity\$_SDFFE_PP0P_"
  set pd_name   "g_lane\\\[$lane\\\].u_rx.parity_due\$_SDFFE_PP0P_"
  set q_dp      [odb::dbNet_create [block] ${p}_data_parity_qn]
  set q_due     [odb::dbNet_create [block] ${p}_parity_due_qn]
  set flip      [eco_cell AND2x2 ${p}_dp_flip [list A $data_word B $word_parity]]
  set dp_next_n [eco_cell XOR2x1 ${p}_dp_next_n [list A $q_dp B $flip]]
  set clear     [eco_cell OR2x2 ${p}_dp_clear [list A $sds B $skp_final]]
  set reset     [eco_cell INVx1 ${p}_reset [list A $rst_n]]
  set dp_d      [eco_cell NOR3x1 ${p}_dp_d [list A $clear B $dp_next_n C $reset]]

  # parity_due: last_data at each block's first word
  set word_new  [eco_cell NOR2x1 ${p}_word_new [list A $q_valid B $q_start]]
  set word_old  [eco_cell OR2x2 ${p}_word_old [list A $q_valid B $q_start]]
  set due_n     [eco_cell AO22x1 ${p}_due_n [list A1 $word_new A2 $q_last B1 $word_old B2 $q_due]]
  set due_d     [eco_cell NOR2x1 ${p}_due_d [list A $due_n B $reset]]

  # Event 14: parity bit (word_data[15]) against data_parity at a SKP end
  set mismatch  [eco_cell XOR2x1 ${p}_mismatch [list A $q(15) B $q_dp]]
  set due       [eco_cell INVx1 ${p}_due [list A $q_due]]
  set ev14      [eco_cell AND4x1 ${p}_ev14 [list A $enabled B $skp_final C $mismatch D $due]]
  set ev14_flop [eco_register "$rx.events_q\[14\]"]
  set tie [eco_driver [[$ev14_flop findITerm D] getNet]]
  eco_connect [$ev14_flop findITerm D] $ev14
  if {$tie ne "" && [string match TIE* [[$tie getMaster] getName]]} {
    eco_remove_if_unloaded $tie
  }

  # The two registers, scan flops like every other
  set flops {}
  foreach {name d qn} [list $dp_name $dp_d $q_dp $pd_name $due_d $q_due] {
    set flop [odb::dbInst_create [block] [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] $name]
    eco_connect [$flop findITerm D] $d
    eco_connect [$flop findITerm QN] $qn
    lappend ::eco_new_insts $flop
    lappend flops $flop
  }
  return $flops
}

# ---------------------------------------------------------------------------
# Deskew buffer
# ---------------------------------------------------------------------------
# Synthesis left no name on the SKP_END compare, so the net that carries
# skp_end (rx_valid, not rx_start, in_skp, rx_data[7:0] equal to E1) is
# found by its function: the cells behind those registers are simulated on
# patterns in which the symbol takes every value, and each net is compared
# with skp_end and its complement. The control SKP_END (78) is then ORed
# into that net, one gate on its path, with the 78 compare beside the E1
# compare that it joins.
proc eco_cell_functions {master} {
  global eco_functions
  if {![info exists eco_functions($master)]} {
    set outputs {}
    foreach pin [get_lib_pins $master/*] {
      if {[get_property $pin direction] ne "output"} { continue }
      set function [get_property $pin function]
      if {$function eq ""} {
        error "$master/[get_property $pin name] has no function"
      }
      regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$v(&)} expression
      lappend outputs [get_property $pin name] [string map {+ | * & ! ~} $expression]
    }
    set eco_functions($master) $outputs
  }
  return $eco_functions($master)
}

proc eco_combinational {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![regexp {^(SDF|DFF|ICG|TIE|FILL|TAP)} [$master getName]]}]
}

# Values of every net within reach of the start nets, as integers of one
# bit a pattern. Nets that feed the cells from outside take random values.
proc eco_simulate {starts depth width} {
  set mask [expr {(1 << $width) - 1}]
  set cells [dict create]
  set frontier [dict keys $starts]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![eco_combinational $inst]} { continue }
        if {[dict exists $cells [$inst getName]]} { continue }
        dict set cells [$inst getName] $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }

  array set value {}
  dict for {net bits} $starts {
    set value([$net getName]) $bits
  }
  set pending [dict values $cells]
  while {[llength $pending] > 0} {
    set left {}
    foreach inst $pending {
      array unset v
      set ready 1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} { continue }
        set name [$net getName]
        if {![info exists value($name)]} {
          set driver [eco_driver $net]
          if {$driver ne "" && [dict exists $cells [$driver getName]]} {
            set ready 0
            break
          }
          set value($name) [eco_random_bits $width 0.5]
        }
        set v([[$iterm getMTerm] getName]) $value($name)
      }
      if {!$ready} {
        lappend left $inst
        continue
      }
      foreach {pin expression} [eco_cell_functions [[$inst getMaster] getName]] {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
          set value([$net getName]) [expr "($expression) & \$mask"]
        }
      }
    }
    if {[llength $left] == [llength $pending]} {
      error "[llength $left] cells in a loop"
    }
    set pending $left
  }
  return [array get value]
}

proc eco_random_bits {width chance} {
  set bits ""
  for {set i 0} {$i < $width} {incr i} {
    append bits [expr {rand() < $chance ? 1 : 0}]
  }
  return [expr "0b$bits"]
}

# Nets equal to the target or its complement, as {net polarity}, less those
# driven by a cell that reads another such net (a buffer of the first).
proc eco_matching_nets {values target width} {
  set mask [expr {(1 << $width) - 1}]
  set found [dict create]
  dict for {name bits} $values {
    if {$bits == $target} {
      dict set found $name 1
    } elseif {$bits == (~$target & $mask)} {
      dict set found $name 0
    }
  }
  set first {}
  dict for {name polarity} $found {
    set net [[block] findNet $name]
    set driver [eco_driver $net]
    set behind 0
    if {$driver ne ""} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $found [[$iterm getNet] getName]]} {
          set behind 1
        }
      }
    }
    if {!$behind} {
      lappend first [list $net $polarity]
    }
  }
  return $first
}

proc eco_deskew_buffer {lane} {
  set p eco_dsk${lane}
  set width 1024
  set mask [expr {(1 << $width) - 1}]
  expr {srand(1 + $lane)}

  # Patterns: the symbol runs through all 256 values four times, the
  # controls are random and mostly in the state that lets a SKP end.
  set e1 0
  for {set i 0} {$i < $width} {incr i} {
    if {$i % 256 == 0xE1} { set e1 [expr {$e1 | (1 << $i)}] }
  }
  set valid [eco_random_bits $width 0.8]
  set start [eco_random_bits $width 0.2]
  set skip  [eco_random_bits $width 0.8]
  set skp_end [expr {$valid & ~$start & $skip & $e1 & $mask}]

  set starts [dict create]
  for {set k 0} {$k < 8} {incr k} {
    set q($k) [eco_qn "rx_data\[[expr {32 * $lane + $k}]\]"]
    set bits 0
    for {set i 0} {$i < $width} {incr i} {
      if {!((($i % 256) >> $k) & 1)} { set bits [expr {$bits | (1 << $i)}] }
    }
    dict set starts $q($k) $bits
  }
  set q_valid [eco_qn "rx_valid\[$lane\]"]
  set q_start [eco_qn "rx_start\[$lane\]"]
  set q_skip  [eco_qn "g_lane\[$lane\].u_deskew.in_skp"]
  dict set starts $q_valid [expr {~$valid & $mask}]
  dict set starts $q_start [expr {~$start & $mask}]
  dict set starts $q_skip  [expr {~$skip & $mask}]

  set matches [eco_matching_nets [eco_simulate $starts 6 $width] $skp_end $width]
  if {[llength $matches] == 0} {
    error "lane $lane: no net carries the deskew buffer's skp_end"
  }

  # Control SKP_END: rx_valid, not rx_start, in_skp, symbol 78
  set low   [eco_cell AND4x1 ${p}_78_zero [list A $q(7) B $q(2) C $q(1) D $q(0)]]
  set hi_65 [eco_cell NOR2x1 ${p}_78_65 [list A $q(6) B $q(5)]]
  set hi_43 [eco_cell NOR2x1 ${p}_78_43 [list A $q(4) B $q(3)]]
  set held  [eco_cell NOR2x1 ${p}_held [list A $q_valid B $q_skip]]
  set ctl   [eco_cell AND5x1 ${p}_ctl [list A $low B $hi_65 C $hi_43 D $held E $q_start]]
  set ctl_n ""

  foreach match $matches {
    lassign $match net polarity
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {$polarity} {
      set joined [eco_cell OR2x2 ${p}_end[llength $::eco_new_insts] [list A $net B $ctl]]
    } else {
      if {$ctl_n eq ""} {
        set ctl_n [eco_cell INVx1 ${p}_ctl_n [list A $ctl]]
      }
      set joined [eco_cell AND2x2 ${p}_end[llength $::eco_new_insts] [list A $net B $ctl_n]]
    }
    foreach iterm $loads {
      eco_connect $iterm $joined
    }
    puts [format "eco: lane %d skp_end is %s%s (%d loads)" $lane \
      [expr {$polarity ? "" : "the complement of "}] [$net getName] [llength $loads]]
  }
}

# ---------------------------------------------------------------------------
# Room and places
# ---------------------------------------------------------------------------
# The square soft blockages that the scan stage left at the receive
# checkers, west to east, one a lane. The SRAMs' hold rooms are soft
# blockages too, but tall strips.
proc eco_room {lane} {
  set rooms {}
  foreach blockage [[block] getBlockages] {
    if {![$blockage isSoft]} { continue }
    set box [$blockage getBBox]
    if {[$box dx] != [$box dy]} { continue }
    lappend rooms [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                        [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  if {[llength $rooms] != 4} {
    error "[llength $rooms] soft blockages where the receive checkers keep 4"
  }
  return [lindex [lsort -real -index 0 $rooms] $lane]
}

# Patches at a D pin stand by their register, the record bits' inverters by
# theirs, and the rest of a receive checker's logic in its room. A deskew
# cell stands among the cells that it drives.
proc eco_place_new {} {
  set target [dict create]
  foreach inst $::eco_new_insts {
    set name [$inst getName]
    set plain [string map {\\ {}} $name]
    if {[regexp {^eco_rx(\d)_(ev3|ev8|open|flag|info_\d+)$} $name -> lane]} {
      set flop [[lindex [[[eco_output_iterm $inst] getNet] getITerms] 0] getInst]
      foreach iterm [[[eco_output_iterm $inst] getNet] getITerms] {
        if {[$iterm isInputSignal]} { set flop [$iterm getInst] }
      }
      dict set target $name [inst_centre $flop]
    } elseif {[regexp {^eco_rx(\d)_state_(\d+)$} $name -> lane bit]} {
      dict set target $name [inst_centre [eco_register "g_lane\[$lane\].u_rx.record_info\[$bit\]"]]
    } elseif {[regexp {^eco_rx(\d)_} $name -> lane] || [regexp {^g_lane\[(\d)\]\.u_rx\.} $plain -> lane]} {
      dict set target $name [eco_room $lane]
    }
  }

  # Deskew cells from their loads back to the compare's inputs
  set pending {}
  foreach inst $::eco_new_insts {
    if {![dict exists $target [$inst getName]]} { lappend pending $inst }
  }
  while {[llength $pending] > 0} {
    set left {}
    foreach inst $pending {
      set x_sum 0.0
      set y_sum 0.0
      set count 0
      foreach iterm [[[eco_output_iterm $inst] getNet] getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set load [$iterm getInst]
        if {[lsearch -exact $::eco_new_insts $load] < 0} {
          lassign [inst_centre $load] x y
        } elseif {[dict exists $target [$load getName]]} {
          lassign [dict get $target [$load getName]] x y
        } else {
          continue
        }
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
        incr count
      }
      if {$count == 0} {
        lappend left $inst
      } else {
        dict set target [$inst getName] [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
      }
    }
    if {[llength $left] == [llength $pending]} {
      error "no place found for [llength $left] new cells"
    }
    set pending $left
  }

  foreach inst $::eco_new_insts {
    lassign [dict get $target [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x * [dbu]) - [$master getWidth] / 2}] \
                      [expr {round($y * [dbu]) - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
}

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# The chain record as a list of lines, each {chain scan_in scan_out clock
# position instance}. Lines are split rather than read as lists, which
# would drop the escapes of the instance names.
proc eco_read_chains {file} {
  set input [open $file]
  set lines {}
  while {[gets $input line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} { continue }
    lappend lines [split $line " "]
  }
  close $input
  return $lines
}

# The lane's new flops join its chain behind the receive checker's flop
# nearest its room that hangs on the free clock, take that flop's clock
# and scan enable nets, and enter the record in the same place.
proc eco_stitch {lane flops records} {
  lassign [eco_room $lane] room_x room_y
  set prefix "g_lane\\\[$lane\\\].u_rx."
  set best -1
  set best_distance 1e30
  for {set index 0} {$index < [llength $records] - 1} {incr index} {
    lassign [lindex $records $index] chain scan_in scan_out clock position name
    set next_chain [lindex [lindex $records [expr {$index + 1}]] 0]
    if {$next_chain ne $chain || [string first $prefix $name] != 0} { continue }
    set inst [[block] findInst $name]
    if {$inst eq "NULL" || ![ungated_clock [[$inst findITerm CLK] getNet]]} { continue }
    lassign [inst_centre $inst] x y
    set distance [expr {abs($x - $room_x) + abs($y - $room_y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  if {$best < 0} {
    error "lane $lane: no receive checker flop on the free clock in the chain record"
  }
  set anchor [[block] findInst [lindex [lindex $records $best] 5]]
  set follower [[block] findInst [lindex [lindex $records [expr {$best + 1}]] 5]]
  set link [[$follower findITerm SI] getNet]
  foreach flop $flops {
    eco_connect [$flop findITerm CLK] [[$anchor findITerm CLK] getNet]
    eco_connect [$flop findITerm SE] [[$anchor findITerm SE] getNet]
    eco_connect [$flop findITerm SI] $link
    set link [[$flop findITerm QN] getNet]
  }
  eco_connect [$follower findITerm SI] $link

  lassign [lindex $records $best] chain scan_in scan_out clock
  set added {}
  foreach flop $flops {
    lappend added [list $chain $scan_in $scan_out $clock 0 [$flop getName]]
  }
  puts [format "eco: lane %d flops join %s behind %s, %.1f um from the room" \
    $lane $chain [$anchor getName] $best_distance]
  return [linsert $records [expr {$best + 1}] {*}$added]
}

proc eco_write_chains {file records} {
  set output [open $file w]
  puts $output "# chain scan_in scan_out clock position instance"
  set chain ""
  foreach record $records {
    lassign $record name scan_in scan_out clock old_position instance
    if {$name ne $chain} {
      set chain $name
      set position 0
    }
    puts $output "$name $scan_in $scan_out $clock $position $instance"
    incr position
  }
  close $output
}
