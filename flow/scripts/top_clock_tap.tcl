# ---------------------------------------------------------------
# top_clock_tap.tcl: top trunk's last buffer midway to the tap
# ---------------------------------------------------------------
# The flow sources its hooks inside a procedure, and the scan enable's hook
# below shares the block's name.
global block
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "top_clock_tap: [$net getName] has no driver"
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ===============================================================
# Last step of the top trunk
# ===============================================================
# The tree builder moves the tap's buffer to the root of the top's tree,
# which left it 176 um from the trunk's last buffer, with 87 ps of slew at
# its input at SS. That buffer moves to the middle of the way from the
# buffer before it to the tap, so the two wires share the length.
set tap_net [$block findNet clock_tap]
if {$tap_net eq "NULL"} {
  error "top_clock_tap: no net clock_tap"
}
set tap    [driver_of $tap_net]
set last   [driver_of [[$tap findITerm A] getNet]]
set before [driver_of [[$last findITerm A] getNet]]

lassign [center_of $before] x0 y0
lassign [center_of $tap] x1 y1
set half [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 2}]
if {abs($x1 - $x0) >= $half} {
  set x [expr {$x0 + ($x1 > $x0 ? $half : -$half)}]
  set y $y0
} else {
  set x $x1
  set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($half - abs($x1 - $x0))}]
}
set width [[$last getMaster] getWidth]
$last setLocation [expr {$x - $width / 2}] $y
puts "top_clock_tap: [$last getName] to ([expr {$x / 1000.0}], [expr {$y / 1000.0}]), [expr {$half / 1000.0}] um from each end"

source [file join [file dirname [info script]] top_scan_enable.tcl]
