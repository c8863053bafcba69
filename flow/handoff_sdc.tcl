# Standalone SDC of one mode at one corner, from the flow's SDC on the routed
# design

source [file join [file dirname [info script]] libraries.tcl]
set run $::env(FLOW_RUN)
set out $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

# The reference register and its arrival are taken in OpenROAD from the DEF,
# as the sign-off command and the hand-off SDC check take them. Registers
# within 0.01 ps of the mean differ by up to 1.6 ps in their late arrival, and
# the layout tool, whose mean and arrivals lie a few hundredths of a ps off
# OpenROAD's, picks another one.
foreach lef $cell_lefs {
    read_lef $lef
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
read_def $run/final.def
foreach file [dict get $corner_libs $corner] {
    read_liberty $file
}

# The SDC picks the register nearest the mean clock arrival as it is read, so
# the extracted wires go in first and it picks by their delays.
source [file join [file dirname [info script]] rc.tcl]
read_spef $run/final.spef

# OpenSTA passes no rising edge through a clock gate whose scan enable is held
# at 1. The gates' SE pins are held at 0 so that shift mode counts the gated
# registers into the mean, as the sign-off command does.
set gates [get_cells -filter "ref_name =~ ICG*"]
set_case_analysis 0 [get_pins -of_objects $gates -filter "name == SE"]

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Reference register
# A port delay of the flow's SDC counts from the clock arrival at this
# register. The sign-off timer takes its late arrival for -max delays and its
# early one for -min delays, on inputs and outputs alike, with no credit for
# the clock path that it shares with the port's register. At the clk port the
# delay is then the budget plus that arrival on an input, or less it on an
# output.
set reference [dict get [at_mean_arrival clk] -reference_pin]
with_output_to_variable text [list report_arrival -digits 3 $reference]
if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    puts "handoff_sdc: no rising clock arrival at [get_full_name $reference]"
    exit 1
}
set arrival [dict create max $late min $early]

proc sdc_number {value} {
    set text [string trimright [string trimright [format %.3f $value] 0] .]
    expr {$text eq "-0" ? "0" : $text}
}

proc sdc_word {word} {
    if {[regexp {^\[.*\]$} $word]} {
        return $word
    }
    if {[string is double -strict $word]} {
        return [sdc_number $word]
    }
    list $word
}

# SDC commands
# The flow's SDC runs in an interpreter of its own, in which an object query
# returns its own text and a constraint is written out with its variables
# resolved. Any command that is not listed stops the writer.
set sdc_lines {}

proc sdc_command {command args} {
    lappend ::sdc_lines [join [lmap word [list $command {*}$args] { sdc_word $word }]]
}

proc sdc_query {command args} {
    return "\[[list $command {*}$args]\]"
}

proc sdc_source {file} {
    if {$file ne "/opt/signoff/sdc.tcl"} {
        error "handoff_sdc: the SDC sources $file"
    }
}

proc sdc_reference {clock} {
    lappend ::sdc_lines \
        "# Every port delay below counts from the clk port. It holds the clock" \
        "# arrival at the register nearest the mean arrival at $::corner," \
        "#   [get_full_name $::reference]," \
        "# which is [sdc_number [dict get $::arrival max]] ps late for -max delays and [sdc_number [dict get $::arrival min]] ps early for -min" \
        "# delays. Inputs add it to their budget and outputs take it off."
    list -clock $clock -reference_pin @reference
}

proc sdc_refuse {args} {
    error "handoff_sdc: the SDC asks for the mean clock arrival as a number"
}

proc sdc_delay {command args} {
    if {[set at [lsearch -exact $args -reference_pin]] < 0} {
        sdc_command $command {*}$args
        return
    }
    if {[lindex $args $at+1] ne "@reference"} {
        error "handoff_sdc: $command counts from [lindex $args $at+1]"
    }
    set words [lreplace $args $at $at+1]
    set sides {}
    foreach side {max min} {
        if {"-$side" in $words} {
            lappend sides $side
        }
    }
    if {![llength $sides]} {
        set sides {max min}
    }
    set words [lsearch -all -inline -not -regexp $words {^-(max|min)$}]
    set index [lsearch -regexp $words {^-?[0-9.]+$}]
    set sign [dict get {set_input_delay 1 set_output_delay -1} $command]
    foreach side $sides {
        set delay [expr {[lindex $words $index] + $sign * [dict get $::arrival $side]}]
        sdc_command $command {*}[lreplace $words $index $index -$side $delay]
    }
}

set reader [interp create]
foreach command {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_clock_groups set_timing_derate
    set_case_analysis set_disable_timing set_driving_cell set_input_transition
    set_load set_max_transition set_max_capacitance set_max_fanout
    set_max_delay set_min_delay set_false_path set_multicycle_path
} {
    $reader alias $command sdc_command $command
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks all_registers} {
    $reader alias $command sdc_query $command
}
foreach command {set_input_delay set_output_delay} {
    $reader alias $command sdc_delay $command
}
$reader alias source sdc_source
$reader alias at_mean_arrival sdc_reference
$reader alias mean_clock_arrival sdc_refuse
$reader eval {set ::clock_tree_built 1}

# Flow's SDC, command by command
# Comments and blank lines between commands are kept, and the title is new.
set channel [open $::env(FLOW_SDC)]
set text [read $channel]
close $channel
set pending ""
foreach line [lrange [split $text \n] 1 end] {
    if {$pending eq "" && [string trim $line] eq ""} {
        if {[llength $sdc_lines] && [lindex $sdc_lines end] ne ""} {
            lappend sdc_lines ""
        }
        continue
    }
    if {$pending eq "" && [string index [string trimleft $line] 0] eq "#"} {
        lappend sdc_lines $line
        continue
    }
    append pending $line \n
    if {[info complete $pending]} {
        $reader eval $pending
        set pending ""
    }
}
interp delete $reader

set sdc_text [string trimright [join $sdc_lines \n] \n]
foreach word {source at_mean_arrival mean_clock_arrival reference_pin /opt/signoff} {
    if {[string first $word $sdc_text] >= 0} {
        puts "handoff_sdc: the standalone SDC still holds $word"
        exit 1
    }
}
set channel [open $out/sicd_${mode}_$corner.sdc w]
puts $channel "# sicd $mode mode at $corner (ps, fF), written by make handoff (flow/handoff_sdc.tcl) from the routed DEF\n"
puts $channel $sdc_text
close $channel
puts "handoff_sdc: sicd_${mode}_$corner.sdc, reference [get_full_name $reference] at $early:$late ps"
