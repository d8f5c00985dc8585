# ---------------------------------------------------------------
# top_clock_trunks.tcl: clock trunks from the stagger controller
# ---------------------------------------------------------------
# The flow sources its hooks inside a procedure, so the names that the
# procedures below share are global.
global block dbu trunk_cell trunk_nets lanes strap_pitch

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set trunk_cell [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]

# The platform estimates clock wires at 51 ohm/um, and the tree runs on M5,
# which has 19.
set_wire_rc -clock -layer M5

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "top_clock_trunks: no instance $name"
  }
  return $inst
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# One trunk buffer at a point in microns, driven from a net; returns its
# output net. The buffer takes the net's name with _buffer added, since a
# netlist cannot hold a cell and a net of one name.
proc trunk_buffer {name point input} {
  global block dbu trunk_cell
  lassign $point x y
  set inst [odb::dbInst_create $block $trunk_cell ${name}_buffer]
  set half_width [expr {[$trunk_cell getWidth] / 2}]
  $inst setLocation [expr {round($x * $dbu) - $half_width}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Points at the given lengths along a path of straight runs. The path is a
# list of corners in microns.
proc points_along {path lengths} {
  set points {}
  set walked 0.0
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set run [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    while {[llength $lengths] > 0 && [lindex $lengths 0] <= $walked + $run + 1e-6} {
      set share [expr {$run > 0 ? ([lindex $lengths 0] - $walked) / $run : 0.0}]
      lappend points [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
      set lengths [lrange $lengths 1 end]
    }
    set walked [expr {$walked + $run}]
  }
  return $points
}

# A path of the given length from a start point along a lane to an end
# point, and the length along it to its fold. Where the end is nearer than
# the length, the path runs east past it and folds back, so every trunk has
# the same length of wire. The run back lies one strap pitch nearer the
# end than the lane, where there is room, so that it stands to the power
# straps as the lane does and leaves the lane to the run out. Both runs on
# one lane took two tracks, and where a strap stood beside the lane the
# router moved them apart with jogs.
proc lane_path {start lane end length} {
  global strap_pitch
  lassign $start xs ys
  lassign $end xe ye
  set direct [expr {abs($lane - $ys) + abs($xe - $xs) + abs($ye - $lane)}]
  if {$length < $direct - 1e-6} {
    error "top_clock_trunks: a trunk of $length um cannot reach ($xe, $ye), which lies $direct um away"
  }
  set fold [expr {max($xs, $xe) + ($length - $direct) / 2.0}]
  set to_fold [expr {abs($lane - $ys) + $fold - $xs}]
  set back $lane
  if {abs($ye - $lane) > $strap_pitch} {
    set back [expr {$lane + ($ye > $lane ? $strap_pitch : -$strap_pitch)}]
  }
  return [list [list $start [list $xs $lane] [list $fold $lane] [list $fold $back] [list $xe $back] $end] $to_fold]
}

# Lengths along a trunk's path at which its buffers stand, the end left
# out. The router joins two buffers by the shortest route, so a step that
# spans the fold would lose up to a whole step of wire. A buffer therefore
# stands at the fold, and the steps on either side of it are equal among
# themselves, split between the two sides so that the longest is least.
# A return of less than half a step is left to the last step, as it costs
# no more than that step's spread of a few microns.
proc step_lengths {length to_fold steps} {
  set back [expr {$length - $to_fold}]
  set lengths {}
  if {$steps < 2 || $back < $length / double($steps) / 2.0} {
    for {set step 1} {$step < $steps} {incr step} {
      lappend lengths [expr {$step * double($length) / $steps}]
    }
    return $lengths
  }

  set out_steps 1
  for {set out 2} {$out < $steps} {incr out} {
    if {max($to_fold / $out, $back / ($steps - $out))
        < max($to_fold / $out_steps, $back / ($steps - $out_steps))} {
      set out_steps $out
    }
  }
  for {set step 1} {$step <= $out_steps} {incr step} {
    lappend lengths [expr {$step * $to_fold / $out_steps}]
  }
  for {set step 1} {$step < $steps - $out_steps} {incr step} {
    lappend lengths [expr {$to_fold + $step * $back / ($steps - $out_steps)}]
  }
  return $lengths
}

# ===============================================================
# Root
# ===============================================================
# One buffer beside the clk pin drives the five root gates and the
# controller's branch.
set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]
set port_box   [$clock_port getBBox]
set root_point [list [expr {[$port_box xMin] / double($dbu)}] [expr {[$port_box yMax] / double($dbu) + 2.0}]]

set root_loads [$clock_net getITerms]
set root_net   [trunk_buffer clock_root $root_point $clock_net]
foreach iterm $root_loads {
  $iterm disconnect
  $iterm connect $root_net
}
set trunk_nets [list $root_net]

# ===============================================================
# Trunks
# ===============================================================
# Each root gate drives a buffer beside it, then a trunk of steps along its
# own lane of the south strip to a last buffer at its end. A bank trunk
# ends under its bank's clock pin, at the middle of the bank's south edge.
# The four bank trunks have the same length of wire and the same buffers,
# so they match at every corner. Each runs east past its bank and folds
# back at a buffer.
set lanes $::env(CLOCK_TRUNK_LANES)

# Pitch of the power straps on M6, which carries the trunks' runs
set strap_ys {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "POWER"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6" && [$box getDX] > [$box getDY]} {
        lappend strap_ys [$box yMin]
      }
    }
  }
}
set strap_ys [lsort -integer -unique $strap_ys]
if {[llength $strap_ys] < 2} {
  error "top_clock_trunks: no power straps on M6"
}
set strap_pitch [tcl::mathfunc::min {*}[lmap low [lrange $strap_ys 0 end-1] high [lrange $strap_ys 1 end] {
  expr {$high - $low}
}]]
set strap_pitch [expr {$strap_pitch / double($dbu)}]

proc root_gate {group} {
  return [find_inst "u_stagger.g_group\[$group\].u_gate.u_icg"]
}

# A fold can lie in a fence, such as the descriptor output stage's at the
# east end of the south strip. Legalizing would move its buffer out and
# shorten both steps at the fold, so the buffer joins the fence's group.
proc join_fence {inst point} {
  global block dbu
  lassign $point x y
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        foreach group [$region getGroups] {
          $group addInst $inst
        }
      }
    }
  }
}

# One trunk from a start point and net along a lane to an end point;
# returns its last net.
proc build_trunk {name start input lane end length trunk_steps} {
  global block trunk_nets
  lassign [lane_path $start $lane $end $length] path to_fold
  set lengths [step_lengths $length $to_fold $trunk_steps]

  set net [trunk_buffer ${name}_0 $start $input]
  set step 1
  foreach point [concat [points_along $path $lengths] [list $end]] along [concat $lengths [list $length]] {
    lappend trunk_nets $net
    set net [trunk_buffer ${name}_$step $point $net]
    if {abs($along - $to_fold) < 1e-6} {
      join_fence [$block findInst ${name}_${step}_buffer] $point
    }
    incr step
  }
  return $net
}

# A trunk from a root gate's output
proc gate_trunk {group end length trunk_steps} {
  global dbu lanes
  set gate [root_gate $group]
  lassign [center_of $gate] x y
  set start [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  return [build_trunk clock_trunk$group $start [[$gate findITerm GCLK] getNet] [lindex $lanes $group] $end \
    $length $trunk_steps]
}

set trunk_length $::env(CLOCK_TRUNK_LENGTH)
for {set group 0} {$group < 4} {incr group} {
  set gate_net [[[root_gate $group] findITerm GCLK] getNet]
  set bank_pin [[find_inst u_bank$group] findITerm clk]
  if {[$bank_pin getNet] ne $gate_net || [llength [$gate_net getITerms]] != 2} {
    error "top_clock_trunks: group $group's root gate does not drive u_bank$group/clk alone"
  }
  $bank_pin disconnect

  # The last buffer stands 2.16 um below the pin, in the rows below the
  # bank's keep-out.
  set pin_box [$bank_pin getBBox]
  set end [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] \
    [expr {[$pin_box yMin] / double($dbu) - 2.16}]]
  set net [gate_trunk $group $end $trunk_length $::env(CLOCK_TRUNK_STEPS)]

  # Buffers at the trunk's end bring the bank's registers level with the
  # top's.
  for {set step 0} {$step < $::env(CLOCK_TRUNK_TAIL)} {incr step} {
    lappend trunk_nets $net
    set net [trunk_buffer clock_trunk${group}_tail$step $end $net]
  }
  lappend trunk_nets $net
  $bank_pin connect $net
}

# ===============================================================
# Top trunk and tap
# ===============================================================
# Group 4's trunk ends at the tap in the south strip. Every sink of the
# top's group clock moves to the tap, from which the tree builder makes the
# top's own tree. Its length and steps bring the top's registers level with
# the banks'.
set gate      [root_gate 4]
set gate_net  [[$gate findITerm GCLK] getNet]
set top_loads [lmap iterm [$gate_net getITerms] {expr {[$iterm getInst] eq $gate ? [continue] : $iterm}}]
set tap_net   [gate_trunk 4 [list $::env(CLOCK_TAP_X) [lindex $lanes 4]] $::env(CLOCK_TOP_TRUNK_LENGTH) \
  $::env(CLOCK_TOP_TRUNK_STEPS)]
$tap_net rename clock_tap
foreach iterm $top_loads {
  $iterm disconnect
  $iterm connect $tap_net
}
lappend trunk_nets $gate_net

# ===============================================================
# Controller branch
# ===============================================================
# The controller's registers are registers of clk like any other, so they
# must arrive with the leaves and not at the root. They hang on a branch of
# their own: a trunk of the banks' cell, length and steps on a lane of its
# own, folded back to the registers, then a chain of as many buffers beside
# them as stand between a root gate's output and a bank's registers (the
# gate's own buffer and the bank's tree). The branch thus follows the banks'
# trunks and trees at every corner. The root gates still take the root, and
# their enables have a whole reference period from these registers.
set controller_sinks {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[string match u_stagger.* [$inst getName]] && ![string match ICG* [[$inst getMaster] getName]]} {
    lappend controller_sinks $iterm
  }
}
if {[llength $controller_sinks] == 0} {
  error "top_clock_trunks: no register of the stagger controller on the clock root"
}
set xs {}
set ys {}
foreach iterm $controller_sinks {
  lassign [center_of [$iterm getInst]] x y
  lappend xs [expr {$x / double($dbu)}]
  lappend ys [expr {$y / double($dbu)}]
}
set controller_end [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]

set net [build_trunk clock_controller $root_point $root_net $::env(CLOCK_CONTROLLER_LANE) $controller_end \
  $trunk_length $::env(CLOCK_TRUNK_STEPS)]
for {set step 0} {$step < $::env(CLOCK_CONTROLLER_TAIL)} {incr step} {
  lappend trunk_nets $net
  set net [trunk_buffer clock_controller_tail$step $controller_end $net]
}
lappend trunk_nets $net
foreach iterm $controller_sinks {
  $iterm disconnect
  $iterm connect $net
}

# ===============================================================
# Clock gates
# ===============================================================
# Placement pulls each clock gate toward the logic of its enable, up to
# 200 um from its registers. Each of the top's clock gates moves to the
# median place of its registers, so that its branch starts among them.
proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match u_stagger.* [$inst getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      lassign [center_of [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] > 0} {
    $inst setLocation [expr {round([median $xs]) - [[$inst getMaster] getWidth] / 2}] [expr {round([median $ys])}]
    incr moved
  }
}
detailed_placement

# ===============================================================
# Trunks kept
# ===============================================================
# The tree builder and repair keep the root and the trunks as built. The
# tree builder then makes the rest of the tree, behind the tap and the
# clock gates, as one balanced tree.
# The trunks run mostly on M6 and M7, at twice the spacing. The router
# keeps no wider rule on M4 to M7 (it writes such wires at the least width
# as tapers, without their spacing), and the trunks' neighbours at the
# least spacing had doubled their capacitance and taken their slew to
# 84 ps at SS.
create_ndr -name clock_trunk -spacing {M4:M7 *2}

set_dont_touch [get_nets [$clock_net getName]]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
  set_dont_touch [get_nets [$net getName]]
  set_dont_touch [get_cells [[[$net getFirstOutput] getInst] getName]]
}
puts "top_clock_trunks: [llength $trunk_nets] trunk nets, $moved clock gates moved to their registers"
