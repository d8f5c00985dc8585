# ---------------------------------------------------------------
# eco_counters.tcl: clear-on-read gates on the routed top
# ---------------------------------------------------------------
read_db $::env(ECO_ODB)

set block [ord::get_db_block]
set db    [ord::get_db]
set added {}

# ===============================================================
# Registers and nets of release 1.1
# ===============================================================
# Register instances carry the synthesis suffix of their kind ($_SDFF_PP0_
# and the like), and the database escapes their brackets. Every scan
# register of the kit has only QN, so each register output is taken
# inverted.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9]+_[A-Z0-9]*_?$} [string map {\\ ""} [$inst getName]] - base]} {
    dict set registers $base $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco_counters: no register $name"
  }
  dict get $::registers $name
}

proc inverted_output {name} {
  set net [[[register $name] findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "eco_counters: $name drives nothing"
  }
  return $net
}

# The net that an input port's buffer drives
proc port_net {port} {
  set net [[$::block findBTerm $port] getNet]
  set buffers [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
  if {[llength $buffers] != 1 || ![regexp {^(BUF|HB)} [[[lindex $buffers 0] getMaster] getName]]} {
    error "eco_counters: $port does not end on one buffer"
  }
  [[lindex $buffers 0] findITerm Y] getNet
}

# ===============================================================
# New gates
# ===============================================================
# $(gate CELL NAME {PIN NET ...} OUTPUT_NET): a new cell of the kit's RVT
# flavour, whose output drives OUTPUT_NET, or a new net named after it.
# A net may not share a cell's name in the written netlist.
proc gate {cell name inputs {output ""}} {
  set master [$::db findMaster ${cell}_ASAP7_75t_R]
  if {$master eq "NULL"} {
    error "eco_counters: no cell $cell"
  }
  set inst [odb::dbInst_create $::block $master eco_counters_$name]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  if {$output eq ""} {
    set output [odb::dbNet_create $::block eco_counters_${name}_out]
  }
  [$inst findITerm Y] connect $output
  lappend ::added $inst
  return $output
}

# $(in_front DPIN CELL NAME {PIN NET ...} OLD_PIN): a gate between the
# register's D pin and the net that drove it, which goes to OLD_PIN
proc in_front {register cell name inputs old_pin} {
  set d   [[register $register] findITerm D]
  set old [$d getNet]
  $d disconnect
  set new [gate $cell $name [concat $inputs [list $old_pin $old]]]
  $d connect $new
}

# ===============================================================
# Clear of a counter read
# ===============================================================
# The core domain serves a transfer when the synchronised request, its own
# idle flag and the banks' ready flag are all high. A counter clears when
# it serves a read of that counter's index (4 to 7), outside reset. The
# reset term keeps a clear from acting in the first cycle of rst_n, when
# the service registers have not yet been reset.
set service [gate NOR3x1 service [list \
  A [inverted_output u_cfg.u_cfg_to_core_sync.stage2_q] \
  B [inverted_output u_cfg.transfer_idle_q] \
  C [inverted_output u_cfg.banks_ready_q]]]

# The core reset's tree net that lies nearest the counters, of the sense of
# core_rst_n (an odd number of inversions from the register's QN)
set counters {}
foreach counter {err_corr err_uncorr rel_drop trunc} {
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend counters [register u_cfg.${counter}_q\[$bit\]]
  }
}
set centre_x [expr {[tcl::mathop::+ {*}[lmap inst $counters { [$inst getBBox] xCenter }]] / 64}]
set centre_y [expr {[tcl::mathop::+ {*}[lmap inst $counters { [$inst getBBox] yCenter }]] / 64}]

set reset_net {}
set reset_distance {}
set front [list [list [inverted_output u_reset.core_stage_q\[1\]] 0]]
while {[llength $front]} {
  set next {}
  foreach item $front {
    lassign $item net inversions
    if {$inversions % 2 == 1} {
      set driver [[lindex [lmap iterm [$net getITerms] {
        expr {[$iterm isOutputSignal] ? $iterm : [continue]}
      }] 0] getInst]
      set box [$driver getBBox]
      set distance [expr {abs([$box xCenter] - $centre_x) + abs([$box yCenter] - $centre_y)}]
      if {$reset_distance eq "" || $distance < $reset_distance} {
        set reset_net $net
        set reset_distance $distance
      }
    }
    foreach iterm [$net getITerms] {
      set cell [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} $cell]} {
        lappend next [list [[[$iterm getInst] findITerm Y] getNet] \
                        [expr {$inversions + [string match INV* $cell]}]]
      }
    }
  }
  set front $next
}
puts [format "eco_counters: core reset from %s, %.1f um from the counters" [$reset_net getName] \
  [expr {$reset_distance / double([$block getDbUnitsPerMicron])}]]

# Index decode: 4 to 7 have bit 3 low and bit 2 high
set index_n {}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend index_n [inverted_output u_cfg.snapshot_index_q\[$bit\]]
}
set index_2 [gate INVx1 index_2 [list A [lindex $index_n 2]]]
set index_1 [gate INVx1 index_1 [list A [lindex $index_n 1]]]
set index_0 [gate INVx1 index_0 [list A [lindex $index_n 0]]]
set read_service [gate AND4x1 read_service [list A $service B [lindex $index_n 3] C $index_2 D $reset_net]]

set clear [dict create]
set keep  [dict create]
foreach {counter low_1 low_0} [list \
    err_corr   [lindex $index_n 1] [lindex $index_n 0] \
    err_uncorr [lindex $index_n 1] $index_0 \
    rel_drop   $index_1            [lindex $index_n 0] \
    trunc      $index_1            $index_0] {
  dict set clear $counter [gate AND3x1 clear_$counter [list A $read_service B $low_1 C $low_0]]
  dict set keep  $counter [gate INVx2 keep_$counter [list A [dict get $clear $counter]]]
}

# ===============================================================
# Counter D pins
# ===============================================================
# A served read loads the events of its own cycle. Those of the banks'
# corrected and uncorrectable reads are the count of four registered flags,
# one a bank (three bits), and the registered drop and truncation flags
# give one bit. Above those bits the counter loads 0.

# $(flag_count NAME FLAGS): the three bits of the count of four flags, from
# their QN. The kit's full adder is not used: with the held wiring around
# it, the router found no access to its SN pin.
proc flag_count {name flags} {
  lassign [lmap flag $flags { inverted_output $flag }] flag_0 flag_1 flag_2 flag_3
  set pair      [gate XOR2x2 ${name}_pair [list A $flag_0 B $flag_1]]
  set sum_n     [gate XOR2x2 ${name}_sum_n [list A $pair B $flag_2]]
  set carry_n   [gate MAJx2 ${name}_carry_n [list A $flag_0 B $flag_1 C $flag_2]]
  set carry_low [gate NOR2x1 ${name}_carry_low [list A $sum_n B $flag_3]]
  set carry     [gate INVx1 ${name}_carry [list A $carry_n]]
  list [gate XOR2x2 ${name}_count_0 [list A $sum_n B $flag_3]] \
       [gate XOR2x2 ${name}_count_1 [list A $carry B $carry_low]] \
       [gate AND2x2 ${name}_count_2 [list A $carry B $carry_low]]
}

set events [dict create \
  err_corr   [flag_count corrected [lmap bank {0 1 2 3} { string cat u_rsp_merge.corrected_q\[$bank\] }]] \
  err_uncorr [flag_count uncorrectable [lmap bank {0 1 2 3} { string cat u_rsp_merge.uncorrectable_q\[$bank\] }]] \
  rel_drop   [list [gate INVx1 release_dropped [list A [inverted_output u_cfg.release_dropped_q]]]] \
  trunc      [list [gate INVx1 packet_truncated [list A [inverted_output u_cfg.packet_truncated_q]]]]]

dict for {counter bits} $events {
  set bit 0
  foreach event $bits {
    in_front u_cfg.${counter}_q\[$bit\] AO22x1 ${counter}_$bit \
      [list A2 [dict get $keep $counter] B1 [dict get $clear $counter] B2 $event] A1
    incr bit
  }
  for {} {$bit < 16} {incr bit} {
    in_front u_cfg.${counter}_q\[$bit\] AND2x2 ${counter}_$bit [list B [dict get $keep $counter]] A
  }
}

# ===============================================================
# Index of a write
# ===============================================================
# A write crosses with no index (all ones), so that it clears nothing. The
# index registers load at the start of every transfer: in IDLE, with the
# core idle, on an access, a push or a refresh. At such a start with
# cfg_write high, each index bit is forced high.
set access_n [gate NAND2x1 access_n [list \
  A [inverted_output u_cfg.cfg_ack_q] B [port_net cfg_req]]]
set wanted [gate NAND3x1 transfer_wanted [list \
  A $access_n B [inverted_output u_cfg.push_q] C [inverted_output u_cfg.u_core_to_cfg_sync.stage2_q\[0\]]]]
set core_idle [gate INVx1 core_idle [list A [inverted_output u_cfg.u_core_to_cfg_sync.stage2_q\[1\]]]]
set write_start [gate AND5x1 write_start [list \
  A [inverted_output u_cfg.state_q\[0\]] B [inverted_output u_cfg.state_q\[1\]] C $core_idle D $wanted \
  E [port_net cfg_write]]]
for {set bit 0} {$bit < 4} {incr bit} {
  in_front u_cfg.snapshot_index_q\[$bit\] OR2x2 write_index_$bit [list B $write_start] A
}

puts "eco_counters: [llength $added] cells added"

# ===============================================================
# Placement
# ===============================================================
# Each new cell takes free sites, left by the fillers, near the centre of
# the cells that it joins; a gate that joins only new gates waits until
# they have a place. No cell of release 1.1 moves. Free sites under M1
# wiring of release 1.1 are left out, since a new cell's M1 pins would
# short to that held wiring: legalized onto such sites, the gates left 19
# to 22 shorts and spacing misses after routing. A free site stays between
# two new cells, so that the router reaches their pins.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set m1         [[$db getTech] findLayer M1]

# Free runs of sites, {y x0 x1 orient}, from the fillers outside regions
set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set pieces {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(FILL_CELLS)} {
    continue
  }
  set box [$inst getBBox]
  set fenced 0
  foreach fence $fences {
    lassign $fence fx0 fy0 fx1 fy1
    if {[$box xMin] < $fx1 && [$box xMax] > $fx0 && [$box yMin] < $fy1 && [$box yMax] > $fy0} {
      set fenced 1
    }
  }
  if {!$fenced} {
    lappend pieces [list [$box yMin] [$box xMin] [$box xMax] [$inst getOrient] [$box yMax]]
  }
}
set runs {}
foreach piece [lsort -integer -index 0 [lsort -integer -index 1 $pieces]] {
  lassign $piece y x0 x1 orient top
  lassign [lindex $runs end] last_y last_x0 last_x1
  if {[llength $runs] && $y == $last_y && $x0 == $last_x1} {
    lset runs end 2 $x1
  } else {
    lappend runs [list $y $x0 $x1 $orient $top]
  }
}
unset pieces

# M1 wiring of signal nets, by row, and M2 wiring where it covers most of
# a row's tracks. Under dense M2 the router found no access to a new
# gate's output pin.
set m2_deepest 3
set m2         [[$db getTech] findLayer M2]
set m2_wires   [dict create]
set blocked    [dict create]
set shape  [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_base   [lindex [[lindex [$block getRows] 0] getOrigin] 1]
foreach row [$block getRows] {
  set row_base [expr {min($row_base, [lindex [$row getOrigin] 1])}]
}
proc rows_under {y0 y1} {
  set first [expr {$::row_base + ($y0 - $::row_base) / $::row_height * $::row_height}]
  set rows {}
  for {set y $first} {$y < $y1} {incr y $::row_height} {
    lappend rows $y
  }
  return $rows
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [$shape getTechLayer]
    set box   [$shape getBox]
    if {$layer eq $m1} {
      foreach run_y [rows_under [$box yMin] [$box yMax]] {
        dict lappend blocked $run_y [list [$box xMin] [$box xMax]]
      }
    } elseif {$layer eq $m2} {
      foreach run_y [rows_under [$box yMin] [$box yMax]] {
        dict lappend m2_wires $run_y [list [$box xMin] 1] [list [$box xMax] -1]
      }
    }
  }
}
dict for {run_y edges} $m2_wires {
  set depth 0
  foreach edge [lsort -integer -index 0 [lsort -integer -index 1 $edges]] {
    lassign $edge x step
    if {$depth < $m2_deepest && $depth + $step >= $m2_deepest} {
      set dense_from $x
    } elseif {$depth >= $m2_deepest && $depth + $step < $m2_deepest} {
      dict lappend blocked $run_y [list $dense_from $x]
    }
    incr depth $step
  }
}
unset m2_wires

# Runs less the wired stretches, on the site grid
set room {}
foreach run $runs {
  lassign $run y x0 x1 orient top
  set free [list [list $x0 $x1]]
  foreach run_y [rows_under $y $top] {
    if {![dict exists $blocked $run_y]} {
      continue
    }
    foreach stretch [dict get $blocked $run_y] {
      lassign $stretch bx0 bx1
      set next {}
      foreach part $free {
        lassign $part px0 px1
        if {$bx1 <= $px0 || $bx0 >= $px1} {
          lappend next $part
          continue
        }
        set cut0 [expr {$px0 + ($bx0 - $px0) / $site_width * $site_width}]
        set cut1 [expr {$px0 + ($bx1 - $px0 + $site_width - 1) / $site_width * $site_width}]
        if {$cut0 > $px0} {
          lappend next [list $px0 $cut0]
        }
        if {$cut1 < $px1} {
          lappend next [list $cut1 $px1]
        }
      }
      set free $next
    }
  }
  foreach part $free {
    lappend room [list $y {*}$part $orient]
  }
}

# Puts a new cell on the free run nearest to a point, one site clear of
# the run's ends, and takes its sites from the run.
proc place_near {inst target_x target_y} {
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best      {}
  set best_cost {}
  set index 0
  foreach run $::room {
    lassign $run y x0 x1 orient
    set low  [expr {$x0 + $::site_width}]
    set high [expr {$x1 - $::site_width - $width}]
    if {$high >= $low} {
      set x [expr {$low + $::site_width * round(double(min(max($target_x - $width / 2, $low), $high) - $low) / $::site_width)}]
      if {$x > $high} {
        incr x -$::site_width
      }
      set cost [expr {abs($x + $width / 2 - $target_x) + abs($y + $height / 2 - $target_y)}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best      [list $index $x $y $orient]
        set best_cost $cost
      }
    }
    incr index
  }
  if {![llength $best]} {
    error "eco_counters: no free run of sites holds [$inst getName]"
  }
  lassign $best index x y orient
  lassign [lindex $::room $index] - x0 x1 -
  set ::room [lreplace $::room $index $index [list $y $x0 $x $orient] [list $y [expr {$x + $width}] $x1 $orient]]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $best_cost
}

remove_fillers

set waiting $added
set farthest 0
while {[llength $waiting]} {
  set later {}
  foreach inst $waiting {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell ne $inst && $cell ni $waiting} {
          set box [$cell getBBox]
          lappend xs [$box xCenter]
          lappend ys [$box yCenter]
        }
      }
    }
    if {![llength $xs]} {
      lappend later $inst
      continue
    }
    set cost [place_near $inst [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set farthest [expr {max($farthest, $cost)}]
  }
  if {[llength $later] == [llength $waiting]} {
    error "eco_counters: [llength $later] new cells join nothing placed"
  }
  set waiting $later
}
puts [format "eco_counters: new cells at most %.1f um from their targets" \
  [expr {$farthest / double([$block getDbUnitsPerMicron])}]]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ===============================================================
# Nets to route
# ===============================================================
# Every signal net of a new cell is routed again, and no other.
set changed {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $changed} {
      lappend changed $net
    }
  }
}
set names [open $::env(ECO_NETS) w]
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $names [$net getName]
}
close $names
puts "eco_counters: [llength $changed] nets to route"

write_db $::env(ECO_OUTPUT_ODB)
write_def $::env(ECO_OUTPUT_DEF)
