# Floorplan and pins of sicd

source [file join [file dirname [info script]] libraries.tcl]
set run $::env(FLOW_RUN)

foreach lef $cell_lefs {
    read_lef $lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
define_corners SS FF
dict for {corner files} $corner_libs {
    foreach file $files {
        read_liberty -corner $corner $file
    }
}
read_verilog $::env(FLOW_NETLIST)
link_design sicd
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Scan-inserted cell area
# Each DFFHQN is counted at the size of the SDFH that replaces it after this stage.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# Outline
# Frozen at the release 1.1 RTL freeze. flow/outline.py sized the core so
# that the scan-inserted cell area (8,453.2 um2) and the SRAMs (12,289.2 um2)
# fill 56% of it, in a die 1.5 times as wide as it is tall, with a margin of
# six rows and thirty sites around the core.
set row_height 0.270
set site_width 0.054
set rows 581
set sites 4388
set margin_x [expr {30 * $site_width}]
set margin_y [expr {6 * $row_height}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set die_height [expr {$core_height + 2 * $margin_y}]
set die_width [expr {$core_width + 2 * $margin_x}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%.1f um2), die %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height [expr {$core_width * $core_height}] \
    $die_width $die_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# SRAMs by master
set banks {}
set soft_ram {}
set renc_ram {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    switch -glob -- $master {
        fakeram_256x128 {
            regexp {u_bank(\d+)} [$inst getName] -> index
            lappend banks [list $index $inst]
        }
        fakeram_256x64 { lappend soft_ram $inst }
        fakeram7_256x32 { lappend renc_ram $inst }
    }
}
if {[llength $banks] != 8 || [llength $soft_ram] != 1 || [llength $renc_ram] != 1} {
    error "floorplan: expected eight window banks and the two small SRAMs, found [llength $banks], [llength $soft_ram] and [llength $renc_ram]"
}
set banks [lsort -integer -index 0 $banks]
set soft_ram [lindex $soft_ram 0]
set renc_ram [lindex $renc_ram 0]

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}
set bank_width [microns [[[lindex $banks 0 1] getMaster] getWidth]]
set bank_height [microns [[[lindex $banks 0 1] getMaster] getHeight]]
set soft_width [microns [[$soft_ram getMaster] getWidth]]
set soft_height [microns [[$soft_ram getMaster] getHeight]]
set renc_width [microns [[$renc_ram getMaster] getWidth]]
set renc_height [microns [[$renc_ram getMaster] getHeight]]

# Bank row
# The banks stand in pairs along the north edge, even banks R0 (pins west) and
# odd banks MY (pins east), so that every inner channel serves two banks. The
# channel east of bank 7 also serves the soft RAM's pins. The west channel
# serves bank 0 alone and is 60% as wide.
set core_left $margin_x
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
set channel [expr {($core_width - 8 * $bank_width - $soft_width) / 4.6}]
set channel [expr {max(6.0, min(20.0, $channel))}]
set west_channel [expr {0.6 * $channel}]
set bank_y [expr {$core_top - $bank_height}]
set x [expr {$core_left + $west_channel}]
set channels [list [list [expr {$x - $west_channel}] $x]]
foreach entry $banks {
    lassign $entry index inst

    # Each pair starts on a site. The odd bank abuts its even neighbour
    # exactly, because a gap of a fraction of a site between them leaves
    # their M4 shapes 20 nm apart, under the spacing rule.
    if {$index % 2 == 0} {
        set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
    }
    set orientation [expr {$index % 2 ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] -location [list $x $bank_y] -orientation $orientation
    set x [expr {$x + $bank_width}]
    if {$index % 2} {
        lappend channels [list $x [expr {$x + $channel}]]
        set x [expr {$x + $channel}]
    }
}

# Small SRAMs on the east edge, pins west
set soft_x [expr {$core_right - $soft_width}]
set soft_y [expr {$core_top - $soft_height}]
place_macro -macro_name [$soft_ram getName] -location [list $soft_x $soft_y] -orientation R0
set ram_gap [expr {4 * 2.16}]
set renc_x [expr {$core_right - $renc_width}]
set renc_y [expr {$margin_y + floor(($soft_y - $ram_gap - $renc_height - $margin_y) / $row_height) * $row_height}]
place_macro -macro_name [$renc_ram getName] -location [list $renc_x $renc_y] -orientation R0
foreach inst [list $soft_ram $renc_ram] {
    $inst setPlacementStatus FIRM
}
foreach entry $banks {
    [lindex $entry 1] setPlacementStatus FIRM
}

# Keep-outs
# A halo of 1.08 um round every SRAM keeps cells off its pins and supply
# stripes. The mouth of each channel, from 4 um inside to 8 um below the bank
# row, gets a soft blockage so that global placement leaves it to the wires.
set halo 1.08
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
    }
}
foreach span $channels {
    lassign $span left right
    create_blockage -soft -region [list $left [expr {$bank_y - 8}] $right [expr {$bank_y + 4}]]
}
set soft_mouth_left [expr {$soft_x - $channel}]
create_blockage -soft -region [list $soft_mouth_left [expr {$renc_y - 8}] $soft_x [expr {$renc_y + 4}]]

# Rows and taps
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# Routing layers
set_routing_layers -signal M2-M7 -clock M4-M7

# Pins
# The pins were frozen with the outline at the release 1.1 RTL freeze, when
# the pin placer set them from the rules of the specification (section
# Keep-outs and pins). They are now placed from the released abstract's
# table, so that a new netlist cannot move them.
source [file join [file dirname [info script]] pins.tcl]

write_db $run/floorplan.odb
write_def $run/floorplan.def
