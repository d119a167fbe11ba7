read_db $::env(FLOW_BUILD)/2_scan.odb
source [file join [file dirname [info script]] libraries.tcl]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails under the rows and TopMetal1 straps up the core, which are also the supply pins. At a 60 um pitch
# every upright frame buffer lies under at least three TopMetal1 straps of each net. Metal5 straps run only over
# the macros: laid along the rails, they would block the rails' via stacks.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 60.0 -offset 15.0 -spacing 4.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# MACRO GRIDS
# The supply stripes of a macro run on Metal4 across its height. On an upright macro they run west to east, so
# each crossing TopMetal1 strap reaches them through a Metal4 to TopMetal1 via stack. On an unturned macro they
# run north to south and Metal5 straps cross them.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set macro_masters [lsort -unique $macro_masters]

define_pdn_grid -name upright_macros -macro -cells $macro_masters -orient {R90 R270 MXR90 MYR90} -halo 10 -grid_over_boundary
add_pdn_connect -grid upright_macros -layers {Metal4 TopMetal1}

define_pdn_grid -name unturned_macros -macro -cells $macro_masters -orient {R0 R180 MX MY} -halo 10 -grid_over_boundary
add_pdn_stripe -grid unturned_macros -layer Metal5 -width 2.2 -pitch 37.8 -offset 9.45 -spacing 3.0
add_pdn_connect -grid unturned_macros -layers {Metal4 Metal5}
add_pdn_connect -grid unturned_macros -layers {Metal5 TopMetal1}

pdngen

write_db $::env(FLOW_BUILD)/2_pdn.odb
