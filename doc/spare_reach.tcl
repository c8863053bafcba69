# Cost of a spare-cell fix against the distance to its cluster, for the
# specification's section Spare cells. Run from the project's root:
#   openroad -exit -no_init doc/spare_reach.tcl
# Each fix is cut into a net between an INVx1 driver and an INVx1 load. The
# detour adds wire of the given length to the driver's net and to the fix's
# output net, as a lumped load at the flow's signal wire capacitance. The
# cost is the fix path's arrival less the plain path's, at SS with 40 ps input
# slew and the 5% late derate.

source [file join [file dirname [info script]] .. flow libraries.tcl]
foreach lef $cell_lefs {
    read_lef $lef
}
foreach file [dict get $corner_libs SS] {
    read_liberty $file
}

set fixes {
    one {NAND2x1}
    two {NAND2x1 AOI21x1}
    three {NAND2x1 AOI21x1 INVx1}
}
set distances {0 10 15 20 25 30}
set wire_capacitance 0.173

# Netlist: a plain path and one fixed path per fix and distance
set ports {}
set body {}
set index 0
foreach {name cells} $fixes {
    foreach distance $distances {
        set path p$index
        lappend ports ${path}_in ${path}_out
        lappend body "INVx1_ASAP7_75t_L ${path}_driver (.A(${path}_in), .Y(${path}_n0));"
        set net ${path}_n0
        set level 0
        foreach cell $cells {
            incr level
            set pins [expr {$cell eq "INVx1" ? "A" : ($cell eq "NAND2x1" ? "A B" : "A1 A2 B")}]
            set connections [list ".[lindex $pins 0]($net)"]
            foreach pin [lrange $pins 1 end] {
                lappend connections ".${pin}(${path}_side)"
            }
            lappend body "${cell}_ASAP7_75t_L ${path}_g$level ([join $connections {, }], .Y(${path}_n$level));"
            set net ${path}_n$level
        }
        lappend body "INVx1_ASAP7_75t_L ${path}_load (.A($net), .Y(${path}_out));"
        lappend ports ${path}_side
        dict set paths $path [list $name $distance ${path}_n0 $net]
        incr index
    }
}
set plain plain
lappend ports plain_in plain_out
lappend body "INVx1_ASAP7_75t_L plain_driver (.A(plain_in), .Y(plain_n0));"
lappend body "INVx1_ASAP7_75t_L plain_load (.A(plain_n0), .Y(plain_out));"
set inputs [lsearch -all -inline -regexp $ports {_(in|side)$}]
set outputs [lsearch -all -inline -regexp $ports {_out$}]
set file [file tempfile netlist .v]
puts $file "module spare_reach ([join $ports {, }]);"
puts $file "input [join $inputs {, }];"
puts $file "output [join $outputs {, }];"
puts $file [join $body "\n"]
puts $file "endmodule"
close $file
read_verilog $netlist
link_design spare_reach
file delete $netlist

create_clock -name clk -period 1000
set_input_delay -clock clk 0 [all_inputs]
set_output_delay -clock clk 0 [all_outputs]
set_input_transition 40 [all_inputs]
set_load 0.6 [all_outputs]
set_timing_derate -late 1.05
dict for {path entry} $paths {
    lassign $entry name distance first last
    set_load [expr {$wire_capacitance * $distance}] [get_nets $first]
    set_load [expr {$wire_capacitance * $distance}] [get_nets $last]
}

proc arrival {port} {
    set end [lindex [find_timing_paths -to [get_ports $port] -path_delay max] 0]
    expr {1000.0 - [get_property $end slack]}
}
set base [arrival plain_out]
puts "spare_reach: cost of a fix at SS in ps, by distance to the cluster in um"
puts [format "%-8s %s" levels [join [lmap distance $distances { format %6s $distance }] ""]]
foreach {name cells} $fixes {
    set row {}
    dict for {path entry} $paths {
        if {[lindex $entry 0] eq $name} {
            lappend row [format %6.1f [expr {[arrival ${path}_out] - $base}]]
        }
    }
    puts [format "%-8s %s" $name [join $row ""]]
}
