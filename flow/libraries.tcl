# Kit views

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set cell_lefs [list \
    $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32}

# Synthesis and repair place LVT and SLVT. RVT cells come only from the
# leakage recovery at global routing (leakage.tcl).
set vt_flavours {L SL R}

# Liberty files of one Vt flavour and corner. The kit ships SIMPLE RVT at FF
# twice, as a file and as a link to it under the older date, so links are
# left out and each cell is read once.
proc kit_libs {vt corner} {
    global lib_dir
    set files {}
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        foreach file [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]] {
            if {[file type $file] ne "link"} {
                lappend files $file
            }
        }
    }
    return $files
}

set corner_libs [dict create]
foreach {corner tag} {SS SS FF FF} {
    set files {}
    foreach vt $vt_flavours {
        lappend files {*}[kit_libs $vt $tag]
    }
    # The SRAMs have a typical view only, read at both corners.
    foreach master $macro_masters {
        lappend files $lib_dir/$master.lib
    }
    dict set corner_libs $corner $files
}

# Spare cells carry this prefix, and every stage and check finds them by it.
proc is_spare {inst} {
    string match spare_* [$inst getName]
}

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* *_ASAP7_75t_R}
