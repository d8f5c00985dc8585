# ---------------------------------------------------------------
# scan_stitch.tcl: scan chains ordered by global placement
# ---------------------------------------------------------------
# The flow sources its hooks inside a procedure, so the names that the
# procedures below share are global.
global block dbu scan_enable non_scan clock_cache branch_of

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Scan enable
# SCAN_ENABLE_NET names a net, or an instance pin whose net it is.
if {[regexp {^(.+)/([^/]+)$} $::env(SCAN_ENABLE_NET) -> inst_name pin_name]} {
  set scan_enable [[[$block findInst $inst_name] findITerm $pin_name] getNet]
} else {
  set scan_enable [$block findNet $::env(SCAN_ENABLE_NET)]
}
if {$scan_enable eq "NULL"} {
  error "scan_stitch: no scan enable net $::env(SCAN_ENABLE_NET)"
}

set non_scan [expr {[info exists ::env(NON_SCAN_FLOPS)] ? $::env(NON_SCAN_FLOPS) : ""}]

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# ===============================================================
# Clock of each scan flop
# ===============================================================
# The trace walks back from a clock pin through buffers, inverters and
# clock gates to a port or to a non-scan cell (a stagger root gate), which
# is the flop's group clock. It returns {root inversions branch}. The branch
# names the clock mux passed on the way, because flops behind it get their
# own tree and the timer sees their scan hops to the others as a crossing.
# The mux passes B1, its test clock, while test_mode is high.
proc clock_source {net} {
  global clock_cache scan_enable non_scan block
  set key [$net getId]
  if {[info exists clock_cache($key)]} {
    return $clock_cache($key)
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports] != 1} {
      error "scan_stitch: clock net [$net getName] has no driver"
    }
    set result [list "port [[lindex $ports 0] getName]" 0 ""]
  } else {
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[matches_any [$inst getName] $non_scan]} {
      set result [list [$inst getName] 0 ""]
    } elseif {[string match ICG* $master]} {
      if {[[$inst findITerm SE] getNet] ne $scan_enable} {
        error "scan_stitch: clock gate [$inst getName] does not open on the scan enable"
      }
      set result [clock_source [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set result [clock_source [[$inst findITerm A] getNet]]
    } elseif {[string match INV* $master]} {
      lassign [clock_source [[$inst findITerm A] getNet]] root inversions branch
      set result [list $root [expr {$inversions + 1}] $branch]
    } elseif {[string match AO22* $master]} {
      lassign [clock_source [[$inst findITerm B1] getNet]] root inversions branch
      set result [list $root $inversions [$inst getName]]
    } else {
      error "scan_stitch: $master [$inst getName] on a clock path"
    }
  }
  set clock_cache($key) $result
  return $result
}

# ===============================================================
# Scan flops
# ===============================================================
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![matches_any [$inst getName] $non_scan]} {
    lappend flops $inst
  }
}
if {[llength $flops] == 0} {
  error "scan_stitch: no scan flops"
}
set unplaced [lmap flop $flops {expr {[$flop isPlaced] ? [continue] : [$flop getName]}}]
if {[llength $unplaced] > 0} {
  error "scan_stitch: [llength $unplaced] scan flops are not placed, first [lindex $unplaced 0]"
}

set roots {}
foreach flop $flops {
  if {[[$flop findITerm SE] getNet] ne $scan_enable} {
    error "scan_stitch: [$flop getName] has its scan enable off the scan enable net"
  }
  lassign [clock_source [[$flop findITerm CLK] getNet]] root inversions branch
  if {$inversions % 2} {
    error "scan_stitch: [$flop getName] takes the falling edge of $root, and no chain holds a lockup latch"
  }
  set branch_of($flop) $branch
  if {$root ni $roots} {
    lappend roots $root
  }
}
if {[llength $roots] != 1} {
  error "scan_stitch: the scan flops belong to several group clocks: $roots"
}
puts "scan_stitch: [llength $flops] scan flops on [lindex $roots 0], every one on the rising edge"

# ===============================================================
# Units
# ===============================================================
# A synchronizer's two stages stay together, first stage then second, so
# that no chain ends on a first stage and a first stage feeds only its own
# second stage, as the crossing check demands in every mode.
foreach flop $flops {
  set by_register([regsub {\$[^$]*$} [$flop getName] ""]) $flop
}

set units {}
set paired {}
foreach flop $flops {
  if {$flop in $paired} {
    continue
  }
  set register [regsub {\$[^$]*$} [$flop getName] ""]
  if {[regexp {stage2_q} $register]} {
    continue
  }
  if {[regexp {stage1_q} $register]} {
    set partner [regsub {stage1_q} $register stage2_q]
    if {![info exists by_register($partner)]} {
      error "scan_stitch: no second stage beside [$flop getName]"
    }
    lappend units [list $flop $by_register($partner)]
    lappend paired $by_register($partner)
  } else {
    lappend units [list $flop]
  }
}
foreach flop $flops {
  set register [regsub {\$[^$]*$} [$flop getName] ""]
  if {[regexp {stage2_q} $register] && $flop ni $paired} {
    error "scan_stitch: no first stage ahead of [$flop getName]"
  }
}

proc unit_x {unit} {
  set box [[lindex $unit 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc unit_y {unit} {
  set box [[lindex $unit 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc units_weight {units} {
  set weight 0
  foreach unit $units {
    incr weight [llength $unit]
  }
  return $weight
}

# ===============================================================
# Strips
# ===============================================================
# The scan ports are on the north edge, so the flops are cut into vertical
# strips of equal count, one a chain, west to east.
set chain_count [expr {[info exists ::env(SCAN_CHAIN_COUNT)] ? $::env(SCAN_CHAIN_COUNT) : 8}]
set chain_base  [expr {[info exists ::env(SCAN_CHAIN_BASE)] ? $::env(SCAN_CHAIN_BASE) : 0}]
set total       [llength $flops]

set by_x [lmap item [lsort -integer -index 0 [lmap unit $units {list [unit_x $unit] $unit}]] {lindex $item 1}]
set strips {}
set strip  {}
set taken  0
foreach unit $by_x {
  set target [expr {double($total) * ([llength $strips] + 1) / $chain_count}]
  if {$taken >= $target - 0.5 && [llength $strips] < $chain_count - 1} {
    lappend strips $strip
    set strip {}
  }
  lappend strip $unit
  incr taken [llength $unit]
}
lappend strips $strip

# ===============================================================
# Order within a strip
# ===============================================================
# Each chain runs south down the west half of its strip and back north up
# the east half, so both its ends lie by the north edge. Each half is a
# serpentine of rows about as high as the mean spacing of its flops.
proc serpentine {units downward} {
  global dbu
  if {[llength $units] == 0} {
    return {}
  }
  set xs [lmap unit $units {unit_x $unit}]
  set ys [lmap unit $units {unit_y $unit}]
  set width  [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], $dbu)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], $dbu)}]
  set pitch  [expr {max(sqrt(double($width) * $height / [llength $units]), 0.27 * $dbu)}]
  set top    [tcl::mathfunc::max {*}$ys]
  set bottom [tcl::mathfunc::min {*}$ys]
  set keyed {}
  foreach unit $units x $xs y $ys {
    set row [expr {int(($downward ? $top - $y : $y - $bottom) / $pitch)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $unit]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Flops behind the clock mux are kept in one run within their chain, so
# that at most two hops join their branch of the tree to the rest.
proc gather_branches {units} {
  global branch_of
  set branches {}
  foreach unit $units {
    set branch $branch_of([lindex $unit 0])
    if {$branch ni $branches} {
      lappend branches $branch
    }
    lappend members($branch) $unit
  }
  set ordered {}
  foreach branch $branches {
    lappend ordered {*}$members($branch)
  }
  return $ordered
}

set chains {}
foreach strip $strips {
  set west {}
  set east {}
  set half [expr {[units_weight $strip] / 2.0}]
  foreach unit $strip {
    if {[units_weight $west] < $half} {
      lappend west $unit
    } else {
      lappend east $unit
    }
  }
  set order [concat [serpentine $west 1] [serpentine $east 0]]
  set chain {}
  foreach unit [gather_branches $order] {
    lappend chain {*}$unit
  }
  lappend chains $chain
}

# Balance
set lengths [lmap chain $chains {llength $chain}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 0.05 * $shortest} {
  error "scan_stitch: chain lengths $lengths differ by more than 5%"
}

# ===============================================================
# Stitch
# ===============================================================
proc port_net {name} {
  global block
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc is_tie {inst} {
  return [string match TIE* [[$inst getMaster] getName]]
}

# The RTL ties each scan output low through a buffer. The buffer is kept,
# takes the chain's last flop and moves beside it, so that pin placement
# puts the port near the chain's end; the tie goes.
proc drive_scan_out {name net last_flop} {
  global block
  set port_net [port_net $name]
  set driver [driver_of $port_net]
  if {$driver eq "NULL"} {
    error "scan_stitch: $name has no driver"
  }
  set buffer [$driver getInst]
  if {![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
    error "scan_stitch: $name is driven by [[$buffer getMaster] getName], not by a buffer of a tie"
  }
  set input [$buffer findITerm A]
  set tie_net [$input getNet]
  set tie [driver_of $tie_net]
  if {$tie eq "NULL" || ![is_tie [$tie getInst]]} {
    error "scan_stitch: $name is not tied low"
  }
  $input disconnect
  $input connect $net
  $buffer setLocation {*}[$last_flop getLocation]
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $tie_net
  }
}

# The floorplan put the scan inputs' tie under dont_touch.
set tie_net [$block findNet scan_tie_low]
if {$tie_net ne "NULL"} {
  $tie_net setDoNotTouch 0
}

set hops_wire   0.0
set report      {}
set branch_hops {}
set bit $chain_base
foreach chain $chains {
  set previous [port_net "scan_in\[$bit\]"]
  set last_x {}
  set wire 0.0
  set crossings 0
  set last_flop [lindex $chain 0]
  foreach flop $chain {
    set input [$flop findITerm SI]
    $input disconnect
    $input connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${bit}_[$flop getId]"]
      $output connect $previous
    }
    set x [unit_x [list $flop]]
    set y [unit_y [list $flop]]
    if {$last_x ne ""} {
      set wire [expr {$wire + (abs($x - $last_x) + abs($y - $last_y)) / double($dbu)}]
    }
    set last_x $x
    set last_y $y
    if {$branch_of($flop) ne $branch_of($last_flop)} {
      incr crossings
      lappend branch_hops [format "%-4d %s -> %s" $bit [$last_flop getName] [$flop getName]]
    }
    set last_flop $flop
  }
  drive_scan_out "scan_out\[$bit\]" $previous [lindex $chain end]
  set hops_wire [expr {$hops_wire + $wire}]
  lappend report [format "%-4d %6d %10.0f %10d   %s ... %s" $bit [llength $chain] $wire $crossings \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr bit
}

# Every scan input now comes from the chain, so the tie goes.
if {$tie_net ne "NULL"} {
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isInputSignal]} {
      error "scan_stitch: [[$iterm getInst] getName] keeps its scan input on the tie"
    }
  }
  set tie_inst [$block findInst scan_tie_low]
  if {$tie_inst ne "NULL"} {
    odb::dbInst_destroy $tie_inst
  }
  odb::dbNet_destroy $tie_net
}

# ===============================================================
# Report
# ===============================================================
set lines [list \
  "Scan chains of [$block getName], stitched after the first global placement" \
  "" \
  [format "%-4s %6s %10s %10s   %s" bit flops "wire (um)" "branches" "first ... last flop"] \
  {*}$report \
  "" \
  [format "%d flops in %d chains of %d to %d (%.2f%% apart), %.0f um of hops" $total $chain_count \
    $shortest $longest [expr {100.0 * ($longest - $shortest) / $shortest}] $hops_wire] \
  "Each flop passes its complement on QN, so a chain inverts when its length is odd."]
if {[llength $branch_hops] > 0} {
  lappend lines "" \
    "These hops join the clock mux's branch to the rest of the group. The functional" \
    "constraints time them as a crossing, so their hold in shift is checked only at sign-off:" \
    {*}$branch_hops
}
set report_file [file join $::env(REPORTS_DIR) scan_stitch.rpt]
set channel [open $report_file w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
