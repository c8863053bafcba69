# Power grid

source [file join [file dirname [info script]] libraries.tcl]
set run $::env(FLOW_RUN)
read_db $run/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M5 straps every 5.4 um carry the rails up to the M8 mesh through stacked
# vias. M6 and M7 appear only as landings inside those stacks. The rows
# between the SRAM pairs end at the SRAM halos, so a rail there is fed from
# one side only, and at a 10.8 um pitch up to 10 um of it ran to the first
# strap.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.408 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 16.2 -offset 4.0
# The M9 pairs are the block's supply pins. As many pairs as the core width
# holds are centred on it, so that the outermost pair of each net lands over
# the east and west edge columns whatever the die. With a fixed offset the
# 1.1 outline lost its east VDD strap, and the re-encoded RAM in the east
# column dropped 3.1%.
set core_box [[ord::get_db_block] getCoreArea]
set core_width [expr {double([$core_box xMax] - [$core_box xMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set m9_pairs [expr {int(($core_width - 2 * 1.6 - 1.6) / 32.4) + 1}]
set m9_offset [expr {0.08 * floor(($core_width - ($m9_pairs - 1) * 32.4 - 2 * 1.6 - 1.6) / 2 / 0.08)}]
puts [format "power_grid: %d M9 pairs from %.2f um" $m9_pairs $m9_offset]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 32.4 -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The V6 cuts that pdngen packs at its default pitch break the deck's cut
# spacing, and so do the V8 cuts; both get a wider cut pitch. A stack from
# M5 to M8 under a full M8 strap leaves M6 and M7 landings 1.54 um tall,
# over the 0.64 um that M6 allows (M6.W.2), with V7 cuts that M7 does not
# enclose (V7.M7.EN.1). Eight rows of cuts keep the landings at 0.60 um.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grid
# The SRAMs bring their supplies as horizontal M4 stripes. Dense M5 straps
# cross every stripe and rise to the M8 mesh like the core straps.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $sram_masters} {
        lappend sram_masters [$master getName]
    }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.408 -pitch 3.24 -offset 0.81
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8

pdngen

write_db $run/power_grid.odb
write_def $run/power_grid.def
