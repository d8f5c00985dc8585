# ---------------------------------------------------------------
# scan_swap.tcl: replace each flop by its scan twin
# ---------------------------------------------------------------
set block [ord::get_db_block]
set db    [ord::get_db]

# Scan enable
# SCAN_ENABLE_NET names a net, or an instance pin whose net it is.
if {[regexp {^(.+)/([^/]+)$} $::env(SCAN_ENABLE_NET) -> inst_name pin_name]} {
  set scan_enable [[[$block findInst $inst_name] findITerm $pin_name] getNet]
} else {
  set scan_enable [$block findNet $::env(SCAN_ENABLE_NET)]
}
if {$scan_enable eq "NULL"} {
  error "scan_swap: no scan enable net $::env(SCAN_ENABLE_NET)"
}

# Tie for the scan inputs
# The scan inputs stay tied low until the chains are stitched after global
# placement. The tie net is under dont_touch, so repair leaves one tie cell
# and no buffer tree on it.
set tie_cell [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tie_pin  [lindex $::env(TIELO_CELL_AND_PORT) 1]
set tie      [odb::dbInst_create $block [$db findMaster $tie_cell] scan_tie_low]
set tie_net  [odb::dbNet_create $block scan_tie_low]
[$tie findITerm $tie_pin] connect $tie_net

# Swap
# DFFHQNx<n> and SDFHx<n> both store the complement of D on QN, so the
# functional polarity is kept and only the scan path inverts.
set non_scan [expr {[info exists ::env(NON_SCAN_FLOPS)] ? $::env(NON_SCAN_FLOPS) : ""}]

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set swapped 0
foreach inst [$block getInsts] {
  if {[matches_any [$inst getName] $non_scan]} {
    continue
  }
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> size flavour]} {
    continue
  }
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    error "scan_swap: no scan twin for [[$inst getMaster] getName]"
  }
  set name  [$inst getName]
  set nets  [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $tie_net
  incr swapped
}

set_dont_touch [get_nets scan_tie_low]
puts "scan_swap: $swapped flops replaced by scan flops"

# Every other flop or latch is an error
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name] && ![matches_any [$inst getName] $non_scan]} {
    error "scan_swap: [$inst getName] ($master_name) is left without scan"
  }
}
