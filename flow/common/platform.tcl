# ASAP7 views shared by yosys and openroad
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set library_dir $platform_dir/lib/NLDM

# threshold flavors: the first gives flip-flops, ties and clock buffers
set vt_flavors {L R SL}
set vt_names {L LVT R RVT SL SLVT}

# liberty by corner, ss 0.63 V 100 C, tt 0.70 V 0 C, ff 0.77 V 25 C
proc liberty_files {corner} {
    set files {}
    foreach vt $::vt_flavors {
        set flavor [dict get $::vt_names $vt]
        foreach group {AO INVBUF OA SIMPLE} {
            lappend files {*}[glob $::library_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib.gz]
        }
        lappend files {*}[glob $::library_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_*.lib]
    }
    return $files
}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavors {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# the platform bars the fractional drives and the scan and gate cells from mapping;
# DFFHQx4 has no scan twin, so flops map to DFFHQN and swap to SDFH later
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_master TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell {BUFx2_ASAP7_75t_L A Y}
set tap_distance 25
