# ---------------------------------------------------------------
# top_regions.tcl: descriptor output and stagger controller regions
# ---------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Descriptor output stage
# The descriptor port has 330 ps each way. The output register, its skid
# and their valid bits stand in the east column beside the south strip,
# next to the descriptor pins, so the long wire from the queue lies on a
# register-to-register path alone. Repair buffers join no region.
set region_lx 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pbc_bank"} {
    set region_lx [expr {max($region_lx, [[$inst getBBox] xMax] + round($::env(MACRO_ROWS_HALO_X) * $dbu))}]
  }
}
if {$region_lx == 0} {
  error "top_regions: no bank placed"
}
set region_ly [$core yMin]
set region_ux [$core xMax]
set region_uy [expr {[$core yMin] + round($::env(TOP_SOUTH_STRIP) * $dbu)}]

set region [odb::dbRegion_create $block descriptor_output]
odb::dbBox_create $region $region_lx $region_ly $region_ux $region_uy
set group [odb::dbGroup_create $region descriptor_output]

set members 0
foreach inst [$block getInsts] {
  foreach pattern {u_desc.output_q* u_desc.skid_q* u_desc.desc_valid* u_desc.skid_valid_q*} {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
      break
    }
  }
}

# 57 bits each in the output register and the skid, and two valid bits
if {$members != 116} {
  error "top_regions: expected 116 registers of the descriptor output stage, found $members"
}
puts [format "top_regions: %d registers in %.1f x %.1f um" $members \
  [expr {($region_ux - $region_lx) / double($dbu)}] [expr {($region_uy - $region_ly) / double($dbu)}]]

# Stagger controller
# The controller's registers and root clock gates stand at the southwest
# corner beside the clk pin, where the five clock trunks start. The region
# is a square of 20 rows above the core's corner.
set region_lx [$core xMin]
set region_ly [$core yMin]
set region_ux [expr {$region_lx + round(20 * 0.27 * $dbu)}]
set region_uy [expr {$region_ly + round(20 * 0.27 * $dbu)}]

set region [odb::dbRegion_create $block stagger_controller]
odb::dbBox_create $region $region_lx $region_ly $region_ux $region_uy
set group [odb::dbGroup_create $region stagger_controller]

set members 0
foreach inst [$block getInsts] {
  if {[string match u_stagger.* [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}

# 12 registers, 5 root clock gates and the ties of their test enables
if {$members != 22} {
  error "top_regions: expected 22 cells of the stagger controller, found $members"
}
puts [format "top_regions: %d stagger controller cells in %.1f x %.1f um" $members \
  [expr {($region_ux - $region_lx) / double($dbu)}] [expr {($region_uy - $region_ly) / double($dbu)}]]
