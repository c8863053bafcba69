# Scan flop swap

source [file join [file dirname [info script]] libraries.tcl]
set run $::env(FLOW_RUN)
read_db $run/power_grid.odb

set block [ord::get_db_block]
set db [ord::get_db]

# SDFHx1 has only QN, like DFFHQN, so a swap keeps the function with SE low.
# The instance is rebuilt under its old name because odb swaps masters only
# between cells with the same pins. SE and SI stay open until stitching.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "scan_swap: no scan twin for [$master getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    incr swapped
}

set left 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        incr left
    }
}
puts "scan_swap: $swapped flops swapped, $left plain flops left"
if {$left} {
    error "scan_swap: $left flops have no scan twin"
}
global_connect

write_db $run/scan_swap.odb
write_def $run/scan_swap.def
