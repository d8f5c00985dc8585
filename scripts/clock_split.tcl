# ---------------------------------------------------------------
# clock_split.tcl: the clock's arrival at each bank's pin, one corner
# ---------------------------------------------------------------
# A record, not a check: the top's final netlist and parasitics with the
# bank's timing model of the corner, in mode func. Each line gives the
# mean of the early and late arrival of the rising clock at a bank's clk
# pin, from the top's clk pin. A pin without exactly one such arrival, or
# a report line that does not parse, stops the script.
set corner $::env(SPLIT_CORNER)

foreach file [list $::env(SPLIT_NETLIST) $::env(SPLIT_SPEF) $::env(SPLIT_SDC) {*}$::env(SPLIT_LIBS)] {
  if {![file readable $file]} {
    error "clock_split: $file is missing"
  }
}
foreach lib $::env(SPLIT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SPLIT_NETLIST)
link_design pbc_top

# Parasitics before the constraints, so that the port budgets' reference
# registers are chosen on the extracted tree, and again after them
read_spef $::env(SPLIT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SPLIT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPLIT_SPEF)

set banks [lsort [lmap cell [get_cells -filter {ref_name == pbc_bank}] { get_full_name $cell }]]
if {[llength $banks] != 4} {
  error "clock_split: [llength $banks] instances of pbc_bank, not 4"
}
set means {}
foreach bank $banks {
  with_output_to_variable text { report_arrival -digits 3 [get_pins $bank/clk] }
  set found {}
  foreach line [split $text "\n"] {
    if {[string trim $line] eq "" || [regexp {^\[(WARNING|INFO) } $line]} {
      continue
    }
    if {![regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge rise_early rise_late - -]} {
      error "clock_split: unparsed line of the arrival at $bank/clk: $line"
    }
    if {$clock eq "clk" && $edge eq "^"} {
      lappend found [list $rise_early $rise_late]
    }
  }
  if {[llength $found] != 1 || ![string is double -strict [lindex $found 0 0]]} {
    error "clock_split: no single rising arrival of clk at $bank/clk"
  }
  lassign [lindex $found 0] early late
  set mean [expr {($early + $late) / 2.0}]
  lappend means $mean
  puts [format "split %s: clk pin to %s/clk %.1f ps (early %.1f, late %.1f)" $corner $bank $mean $early $late]
}
puts [format "split %s: spread between the banks' pins %.1f ps" $corner \
        [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
