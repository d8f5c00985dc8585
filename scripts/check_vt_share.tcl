# ---------------------------------------------------------------
# check_vt_share.tcl: SLVT share of each level's final cells
# ---------------------------------------------------------------
# The specification's limit, in percent of the instances
set max_share 28.0

# An instance is a placed standard cell that carries logic: gates, flops,
# clock gates, buffers of the tree and of repair, and tie cells. Taps, fill
# and decap are physical cells whose count follows the core's area rather
# than the logic, so they are left out of the share. Macros and partitions
# have no flavour.
set physical {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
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

proc listed {items word} {
  if {[llength $items] == 0} {
    return ""
  }
  return " ([llength $items] $word: [join [lrange $items 0 4] {, }])"
}

proc percent {part whole} {
  return [expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}]
}

# ===============================================================
# Cells by flavour
# ===============================================================
set level $::env(VT_LEVEL)
set odb   $::env(VT_ODB)
if {![file readable $odb]} {
  error "check_vt_share: $odb is missing"
}
puts "info  $level: $odb"
read_db $odb
set block [ord::get_db_block]

set flavours [dict create SL 0 L 0 R 0]
set unknown  {}
set unplaced {}
set left_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]]} {
    continue
  }
  if {[$master getType] in $physical} {
    incr left_out
    continue
  }
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  } else {
    lappend unknown [$master getName]
  }
}

# ===============================================================
# Share
# ===============================================================
set cells [tcl::mathop::+ {*}[dict values $flavours]]
set slvt  [dict get $flavours SL]
check {$cells > 0} "$level: standard cells found ($cells)"
check {[llength $unknown] == 0} "$level: every cell of a known flavour[listed [lsort -unique $unknown] unknown]"
check {[llength $unplaced] == 0} "$level: every cell placed[listed $unplaced unplaced]"
check {[percent $slvt $cells] <= $max_share} [format "%s: SLVT %d of %d cells, %.1f%%, at most %.0f%% (LVT %d, RVT %d)" \
  $level $slvt $cells [percent $slvt $cells] $max_share [dict get $flavours L] [dict get $flavours R]]
puts [format "info  %s: %d taps, fill and decap cells left out; SLVT with them %.1f%%" \
  $level $left_out [percent $slvt [expr {$cells + $left_out}]]]

# ===============================================================
# Verdict
# ===============================================================
if {[llength $failures] > 0} {
  puts "check_vt_share: $level: [llength $failures] missed"
  exit 1
}
puts "check_vt_share: $level: all met"
