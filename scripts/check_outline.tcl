# ---------------------------------------------------------------
# check_outline.tcl: final utilization, outline and channels
# ---------------------------------------------------------------
# The specification's targets. The bank's utilization is a figure given to
# the whole percent, so it is met when the measured value rounds to it. The
# top's outline is held to 1% of 1.6:1, as the placement check holds it.
set utilization_target    54.0
set utilization_tolerance 0.5
set aspect_target         1.6
set aspect_tolerance      0.016
set max_channel           12.0
set partition_master      pbc_bank

set level $::env(OUTLINE_LEVEL)
set odb   $::env(OUTLINE_ODB)
set failures {}

proc check {condition text} {
  upvar 1 failures failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    lappend failures $text
  }
}

proc area {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$box dx]) / $dbu * [$box dy] / $dbu}]
}

if {$level ni {bank top}} {
  error "check_outline: no targets for level $level"
}
if {![file readable $odb]} {
  error "check_outline: $odb is missing"
}
puts "info  $level: $odb"
read_db $odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ===============================================================
# Bank utilization
# ===============================================================
# Cells, taps and macros over the core, as the sign-off placement figure
# counts them. Fill and decap only take up the room that is left.
if {$level eq "bank"} {
  set cells  0.0
  set taps   0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size   [area [$inst getBBox]]
    if {[$master isBlock]} {
      set macros [expr {$macros + $size}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set taps [expr {$taps + $size}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
      set cells [expr {$cells + $size}]
    }
  }
  set core_area   [area $core]
  set utilization [expr {100.0 * ($cells + $taps + $macros) / $core_area}]
  check {$macros > 0.0 && $cells > 0.0} [format "bank: macros %.1f um2 and cells %.1f um2 found" $macros $cells]
  check {abs($utilization - $utilization_target) <= $utilization_tolerance} \
    [format "bank: utilization %.2f%%, %.1f%% within %.1f points (core %.1f um2, macros %.1f, cells %.1f, taps %.1f)" \
      $utilization $utilization_target $utilization_tolerance $core_area $macros $cells $taps]
  puts [format "info  bank: without taps %.2f%%" [expr {100.0 * ($cells + $macros) / $core_area}]]
}

# ===============================================================
# Top outline and channels
# ===============================================================
# A channel is the gap between a partition and its nearest neighbour to
# the east, or to the north, among those that face it.
if {$level eq "top"} {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  check {abs($aspect - $aspect_target) <= $aspect_tolerance} [format "top: die %.3f x %.3f um, %.4f:1, %.1f:1 within %.3f" \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $aspect $aspect_target $aspect_tolerance]

  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
      lappend partitions $inst
    }
  }
  check {[llength $partitions] == 4} "top: four partitions of $partition_master ([llength $partitions] found)"

  set channels {}
  foreach inst $partitions {
    set box   [$inst getBBox]
    set east  ""
    set north ""
    foreach other $partitions {
      set facing [$other getBBox]
      if {[$facing yMin] < [$box yMax] && [$facing yMax] > [$box yMin] && [$facing xMin] >= [$box xMax]} {
        set gap [expr {double([$facing xMin] - [$box xMax]) / $dbu}]
        if {$east eq "" || $gap < $east} {
          set east $gap
        }
      }
      if {[$facing xMin] < [$box xMax] && [$facing xMax] > [$box xMin] && [$facing yMin] >= [$box yMax]} {
        set gap [expr {double([$facing yMin] - [$box yMax]) / $dbu}]
        if {$north eq "" || $gap < $north} {
          set north $gap
        }
      }
    }
    foreach gap [list $east $north] {
      if {$gap ne ""} {
        lappend channels $gap
      }
    }
    puts [format "info  top: %s at %.3f, %.3f um, channel east %s, north %s" [$inst getName] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {$east eq "" ? "none" : [format %.3f $east]}] [expr {$north eq "" ? "none" : [format %.3f $north]}]]
  }
  check {[llength $channels] > 0 && [llength $channels] >= [llength $partitions] - 1} \
    "top: channels between partitions found ([llength $channels])"
  if {[llength $channels] > 0} {
    set widest [tcl::mathfunc::max {*}$channels]
    check {$widest <= $max_channel} [format "top: widest channel %.3f um, at most %.0f um" $widest $max_channel]
  }
}

# ===============================================================
# Verdict
# ===============================================================
if {[llength $failures] > 0} {
  puts "check_outline: $level: [llength $failures] missed"
  exit 1
}
puts "check_outline: $level: all met"
