# Hold misses by register group and clock gate

source [file join [file dirname [info script]] libraries.tcl]
set run $::env(FLOW_RUN)
set stage [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "scan_reorder"}]
read_db $run/$stage.odb
define_corners SS FF
dict for {corner files} $corner_libs {
    foreach file $files {
        read_liberty -corner $corner $file
    }
}
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_SDC)
source [file join [file dirname [info script]] shift_mode.tcl]
source [file join [file dirname [info script]] rc.tcl]
set_wire_rc -clock -layer M5
if {[info exists ::env(FLOW_HOOK)] && $::env(FLOW_HOOK) ne ""} {
    source $::env(FLOW_HOOK)
}
estimate_parasitics -placement
source [file join [file dirname [info script]] port_budgets.tcl]

# A register group is its name with every index starred, so that the 32
# engines or 128 bits of a word count as one.
proc group_name {name} {
    regsub {\$_.*$} $name {} name
    regsub -all {\\?\[[0-9]+\\?\]} $name {[*]} name
    regsub -all {_[0-9]+_} $name {_*_} name
    return $name
}

# The clock gate above a register, or "root" for the free tree
proc clock_gate {inst_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        return "?"
    }
    set term [$inst findITerm CLK]
    if {$term eq "NULL"} {
        set term [$inst findITerm clk]
    }
    if {$term eq "NULL"} {
        return "?"
    }
    set net [$term getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return "root"
        }
        set master [[$driver getInst] getMaster]
        if {[string match ICG* [$master getName]]} {
            return [group_name [[$driver getInst] getName]]
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} {
            return "root"
        }
        set net [$input getNet]
    }
    return "root"
}

set reports $run/reports
file mkdir $reports
set out [open $reports/hold_groups_$stage.rpt w]
set gate_cache [dict create]
set pairs [dict create]
set total 0
set si 0
set seen [dict create]
foreach path_end [find_timing_paths -path_delay min -scenes {FF shift_FF} -group_path_count 200000 -endpoint_path_count 1 -slack_max 0.0] {
    set start_pin [get_property $path_end startpoint]
    set end_pin [get_property $path_end endpoint]
    set start [get_full_name $start_pin]
    set end [get_full_name $end_pin]
    if {[dict exists $seen $end]} {
        continue
    }
    dict set seen $end 1
    set start_inst [expr {[$start_pin is_top_level_port] ? $start : [get_full_name [$start_pin instance]]}]
    set end_inst [expr {[$end_pin is_top_level_port] ? $end : [get_full_name [$end_pin instance]]}]
    set slack [expr {[$path_end slack] * 1e12}]
    set launch [get_property [lindex [get_property $path_end points] 0] arrival]
    set skew [expr {[$path_end target_clk_arrival] * 1e12 - $launch}]
    set credit [expr {[$path_end crpr] * 1e12}]
    foreach inst [list $start_inst $end_inst] {
        if {![dict exists $gate_cache $inst]} {
            dict set gate_cache $inst [clock_gate $inst]
        }
    }
    set pin_type [lindex [split $end /] end]
    if {$pin_type eq "SI"} {
        incr si
    }
    set key [list [group_name $start_inst] [group_name $end_inst] [dict get $gate_cache $start_inst] [dict get $gate_cache $end_inst] $pin_type]
    if {[dict exists $pairs $key]} {
        lassign [dict get $pairs $key] count worst skew_sum credit_sum
        dict set pairs $key [list [incr count] [expr {min($worst, $slack)}] [expr {$skew_sum + $skew}] [expr {$credit_sum + $credit}]]
    } else {
        dict set pairs $key [list 1 $slack $skew $credit]
    }
    incr total
}
puts $out "FF, functional and shift modes: $total endpoints below zero hold slack, $si of them SI pins"
puts $out [format "%6s %8s %8s %8s  %-4s %s" count worst skew crpr pin "start group -> end group (start gate -> end gate)"]
set rows {}
dict for {key value} $pairs {
    lassign $value count worst skew_sum credit_sum
    lappend rows [list $count $worst [expr {$skew_sum / $count}] [expr {$credit_sum / $count}] {*}$key]
}
foreach row [lsort -integer -decreasing -index 0 $rows] {
    lassign $row count worst skew credit start_group end_group start_gate end_gate pin_type
    puts $out [format "%6d %8.1f %8.1f %8.1f  %-4s %s -> %s (%s -> %s)" $count $worst $skew $credit $pin_type $start_group $end_group $start_gate $end_gate]
}
puts $out ""
close $out
puts "report_hold_groups: $reports/hold_groups_$stage.rpt"
