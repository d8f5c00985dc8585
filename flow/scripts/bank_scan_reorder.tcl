# ---------------------------------------------------------------
# bank_scan_reorder.tcl: scan hops grouped by clock leaf
# ---------------------------------------------------------------
# The flow sources its hooks inside a procedure, so the names that the
# procedures below share are global.
global reorder_block

set reorder_block [ord::get_db_block]
set dbu [$reorder_block getDbUnitsPerMicron]

proc reorder_is_pass {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc reorder_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Scan inputs fed by a net, through buffers and inverters, each with the
# count of inversions on the way. Repair after placement left some hops
# behind pairs of inverters.
proc reorder_scan_loads {net {inversions 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend loads [list $inst $inversions]
    } elseif {[reorder_is_pass $inst] && $inversions < 4} {
      set next [expr {$inversions + [string match INV* $master]}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[reorder_scan_loads [$output getNet] $next]
        }
      }
    }
  }
  return $loads
}

proc reorder_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc reorder_wire {chain} {
  set wire 0
  set last {}
  foreach flop $chain {
    set here [reorder_center $flop]
    if {[llength $last]} {
      incr wire [expr {abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
    }
    set last $here
  }
  return $wire
}

# ===============================================================
# Chains as stitched
# ===============================================================
set chains {}
for {set bit 0} {[set port [$reorder_block findBTerm "scan_in\[$bit\]"]] ne "NULL"} {incr bit} {
  set chain {}
  set net [$port getNet]
  while {1} {
    set loads [reorder_scan_loads $net]
    if {[llength $loads] == 0} {
      break
    }
    if {[llength $loads] > 1} {
      error "scan_reorder: chain $bit forks after [llength $chain] flops"
    }
    lassign [lindex $loads 0] flop inversions
    if {$inversions % 2} {
      error "scan_reorder: the hop into [$flop getName] inverts"
    }
    lappend chain $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {[llength $chain] == 0} {
    error "scan_reorder: scan_in\[$bit\] reaches no scan flop"
  }
  lappend chains $chain
}

set scan_flops 0
foreach inst [$reorder_block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set traced [tcl::mathop::+ {*}[lmap chain $chains {llength $chain}]]
if {$traced != $scan_flops} {
  error "scan_reorder: the chains hold $traced of $scan_flops scan flops"
}

# ===============================================================
# New order
# ===============================================================
# Within each chain the flops are gathered by the clock leaf that drives
# them, so that most hops launch and capture on one leaf net and common
# path pessimism removal leaves them only that net's skew. The leaves
# follow their members' mean place in the stitched order. Inside a leaf
# each hop goes to the nearest flop not yet taken, from where the chain
# entered it. The first and last flops stay, and with them the wires to
# the scan pins.
proc reorder_nearest {start flops} {
  set order {}
  set here [reorder_center $start]
  while {[llength $flops] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach flop $flops {
      set there [reorder_center $flop]
      set distance [expr {abs([lindex $there 0] - [lindex $here 0]) + abs([lindex $there 1] - [lindex $here 1])}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend order $flop
    set flops [lreplace $flops $best $best]
    set here [reorder_center $flop]
  }
  return $order
}

proc reorder_leaf {flop} {
  set driver [reorder_driver [[$flop findITerm CLK] getNet]]
  return [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
}

set new_chains {}
set report {}
set same_before 0
set same_after 0
set wire_before 0
set wire_after 0
set bit 0
foreach chain $chains {
  set first [lindex $chain 0]
  set last  [lindex $chain end]
  set leaves {}
  set index 0
  foreach flop $chain {
    set leaf [reorder_leaf $flop]
    if {$index > 0 && $leaf eq [reorder_leaf [lindex $chain [expr {$index - 1}]]]} {
      incr same_before
    }
    if {$flop ne $first && $flop ne $last} {
      if {$leaf ni $leaves} {
        lappend leaves $leaf
        set sum($leaf) 0
        set members($leaf) {}
      }
      incr sum($leaf) $index
      lappend members($leaf) $flop
    }
    incr index
  }
  set keyed {}
  foreach leaf $leaves {
    set rank [expr {double($sum($leaf)) / [llength $members($leaf)]}]
    if {$leaf eq [reorder_leaf $first]} {
      set rank -1
    } elseif {$leaf eq [reorder_leaf $last]} {
      set rank [llength $chain]
    }
    lappend keyed [list $rank $leaf]
  }
  set order [list $first]
  foreach item [lsort -real -index 0 $keyed] {
    lappend order {*}[reorder_nearest [lindex $order end] $members([lindex $item 1])]
  }
  lappend order $last
  if {[llength $order] != [llength $chain]} {
    error "scan_reorder: chain $bit has [llength $chain] flops, the new order [llength $order]"
  }
  set same 0
  for {set k 1} {$k < [llength $order]} {incr k} {
    if {[reorder_leaf [lindex $order $k]] eq [reorder_leaf [lindex $order [expr {$k - 1}]]]} {
      incr same
    }
  }
  incr same_after $same
  set before [reorder_wire $chain]
  set after  [reorder_wire $order]
  incr wire_before $before
  incr wire_after $after
  lappend report [format "%-4d %6d %8d %10.0f %10.0f" $bit [llength $order] [expr {[llength $order] - 1 - $same}] \
    [expr {double($before) / $dbu}] [expr {double($after) / $dbu}]]
  lappend new_chains $order
  incr bit
}

# ===============================================================
# Stitch again
# ===============================================================
# Each scan input moves to the previous flop's output net. Buffers and
# inverters left with no load, which served a hop alone, go.
set dropped 0
foreach order $new_chains {
  for {set k 1} {$k < [llength $order]} {incr k} {
    set input  [[lindex $order $k] findITerm SI]
    set source [[[lindex $order [expr {$k - 1}]] findITerm QN] getNet]
    set old    [$input getNet]
    if {$old eq $source} {
      continue
    }
    $input disconnect
    $input connect $source
    while {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
      set driver [reorder_driver $old]
      if {$driver eq "NULL" || ![reorder_is_pass [$driver getInst]]} {
        break
      }
      set buffer [$driver getInst]
      set upstream [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $old
      incr dropped
      set old $upstream
    }
  }
}

# ===============================================================
# Report
# ===============================================================
set hops [expr {[tcl::mathop::+ {*}[lmap order $new_chains {llength $order}]] - [llength $new_chains]}]
set lines [list \
  "Scan chains of [$reorder_block getName], hops gathered by clock leaf after the tree" \
  "" \
  [format "%-4s %6s %8s %10s %10s" bit flops "cross" "wire was" "wire now"] \
  {*}$report \
  "" \
  [format "%d hops: %d on one leaf net before, %d now; %.0f um of hops before, %.0f um now; %d buffers dropped" \
    $hops $same_before $same_after [expr {double($wire_before) / $dbu}] [expr {double($wire_after) / $dbu}] $dropped]]
set channel [open [file join $::env(REPORTS_DIR) scan_reorder.rpt] w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
