# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The cell rails are doubled on M2, and each rail gets a via stack of its own net every 5 um
# from the M9 straps, which are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 0.8 -spacing 1.7 -pitch 5.0 -offset 2.0

# M8 runs along the rails, and a strap over a rail would cut the stacks of that rail. Each
# M8 strap therefore lies between two rails, 0.12 um wide to keep its spacing to the via
# pads on both, and 37 rail pairs (19.98 um) from the next strap of its net. The first VDD
# rail is 0.27 um above the core's edge.
add_pdn_stripe -grid core -layer M8 -width 0.12 -spacing 9.87 -pitch 19.98 -offset [expr {0.27 + 9 * 0.54 + 0.135}]

# The via arrays are held to two columns, so that each stack blocks few signal tracks, and
# to a cut pitch of 0.114 um, which keeps the V6 and V8 cuts apart as the rule deck wants.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114} -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macro grids
# The SRAM supply pins are M4 bars across the macro, reached from the M9 straps above.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $sram_masters} { lappend sram_masters [$master getName] }
}
define_pdn_grid -name srams -macro -cells $sram_masters -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid srams -layers {M4 M9} -cut_pitch {0.114 0.114} -max_columns 2
