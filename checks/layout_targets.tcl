# SLVT share and the stall path on a placed or routed DEF

set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir libraries.tcl]
source [file join $flow_dir slvt_share.tcl]

set failures 0
proc fail {message} {
    global failures
    puts "layout_targets: FAIL $message"
    incr failures
}

set def_file $::env(CHECK_DEF)
set sdc_file $::env(CHECK_SDC)
set reports $::env(CHECK_REPORTS)
foreach path [list $def_file $sdc_file] {
    if {![file readable $path]} {
        puts "layout_targets: FAIL cannot read $path"
        exit 1
    }
}
file mkdir $reports

foreach lef $cell_lefs {
    read_lef $lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
read_def $def_file
set block [ord::get_db_block]

# SLVT share
set slvt_cap 0.32
lassign [slvt_count] logic slvt
if {$logic == 0} {
    fail "no logic cells in $def_file"
} else {
    # The share is taken over all cells and, stricter, over the functional
    # cells alone, since the spares are all LVT. Spares that an ECO used are
    # functional cells, by its list of used spares.
    set spares [spare_count]
    if {[info exists ::env(CHECK_SPARES_USED)] && $::env(CHECK_SPARES_USED) ne ""} {
        if {![file readable $::env(CHECK_SPARES_USED)]} {
            puts "layout_targets: FAIL cannot read $::env(CHECK_SPARES_USED)"
            exit 1
        }
        set list [open $::env(CHECK_SPARES_USED)]
        foreach line [split [string trim [read $list]] \n] {
            set inst [$block findInst [lindex $line 0]]
            if {[llength $line] != 2 || $inst eq "NULL" || ![is_spare $inst]} {
                fail "used spare '$line' is no spare cell of $def_file"
                continue
            }
            incr spares -1
        }
        close $list
    }
    set share [expr {double($slvt) / $logic}]
    set functional_share [expr {double($slvt) / ($logic - $spares)}]
    set text [format "SLVT share %.1f%% (%d of %d cells), %.1f%% of the %d functional cells, cap %.0f%%" \
        [expr {100 * $share}] $slvt $logic [expr {100 * $functional_share}] [expr {$logic - $spares}] [expr {100 * $slvt_cap}]]
    if {$functional_share > $slvt_cap} {
        fail $text
    } else {
        puts "layout_targets: pass, $text"
    }
}

# Multicycle exceptions
# The stall must close in one cycle, so no SDC of the project may hold a
# multicycle path, whatever it names.
set sdc_files [lsort -unique [lmap path [concat [glob -nocomplain [file join $flow_dir .. constraints *.sdc]] [list $sdc_file]] { file normalize $path }]]
set multicycles 0
foreach path $sdc_files {
    set channel [open $path]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        if {[regexp {^\s*[^#]*\mset_multicycle_path\M} $line]} {
            fail "multicycle exception at [file tail $path]:$number"
            incr multicycles
        }
    }
    close $channel
}
if {$multicycles == 0} {
    puts "layout_targets: pass, no multicycle exception in [llength $sdc_files] SDC files"
}

# Timing at SS
# A DEF with signal wires is routed and has its clock tree, so it is timed
# with extracted wires and propagated clocks, and a placed one with
# estimated wires and ideal clocks.
foreach file [dict get $corner_libs SS] {
    read_liberty $file
}
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set ::clock_tree_built $routed
read_sdc $sdc_file
source [file join $flow_dir rc.tcl]
if {$routed} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}
set period [get_property [get_clocks clk] period]

# Stall path
# The arbiter registers one stall bit per client (the *_stall outputs of
# bank_arb), and each must reach its loads in the next cycle.
set rtl [open [file join $flow_dir .. rtl bank_arb.v]]
set stall_names [regexp -all -inline {\moutput\s+reg\s+(\w+_stall)\M} [read $rtl]]
close $rtl
set stall_flops {}
foreach {match name} $stall_names {
    set cells [lsort -unique [get_full_name [get_cells -quiet [list u_arb.$name u_arb.$name\$*]]]]
    if {[llength $cells] != 1} {
        fail "stall bit $name is [llength $cells] cells in the layout"
        continue
    }
    lappend stall_flops $name $cells
}
if {[llength $stall_flops] == 0} {
    fail "no stall bits found in bank_arb"
}
set worst 1e30
foreach {name cell} $stall_flops {
    set ends [find_timing_paths -from $cell -path_delay max -group_path_count 1]
    if {[llength $ends] == 0} {
        fail "stall bit $name starts no timed path"
        continue
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    set endpoint [get_full_name [get_property $end endpoint]]
    set bounded [$end is_path_delay]
    puts [format "layout_targets: stall bit %s, worst setup slack %.1f ps at %s" $name $slack $endpoint]
    set worst [expr {min($worst, $slack)}]

    # The capture edge must lie one period after the launch edge. The path
    # end is read first, since a new report frees it.
    set report $reports/stall_$name.rpt
    report_checks -path_delay max -from $cell -format full -digits 1 > $report
    set channel [open $report]
    set path [read $channel]
    close $channel
    set edges [regexp -all -inline -line {^\s*[-0-9.]+\s+([-0-9.]+)\s+clock clk \(rise edge\)} $path]
    if {[llength $edges] != 4} {
        fail "cannot read the clock edges of the stall path from $name"
    } elseif {abs([lindex $edges 3] - [lindex $edges 1] - $period) > 0.1 || $bounded} {
        fail [format "stall bit %s is captured %.1f ps after launch, not one period of %.1f ps" $name [expr {[lindex $edges 3] - [lindex $edges 1]}] $period]
    }
}
if {$worst < 1e30} {
    set text [format "stall path worst setup slack %.1f ps at SS, %s wires" $worst [expr {$routed ? "extracted" : "estimated"}]]
    if {$worst < 0} {
        fail $text
    } else {
        puts "layout_targets: pass, $text"
    }
}

if {$failures} {
    puts "layout_targets: $failures failures"
    exit 1
}
puts "layout_targets: all passed"
exit 0
