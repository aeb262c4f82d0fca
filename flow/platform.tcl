# ASAP7 views

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]

set corner_names {SS FF TT}

# Flops and clock buffers come from LVT, the first flavour. RVT is read only
# for the port driver of the constraints, the tap cell and the flops that
# the ECO step moves to RVT where they have slack.
proc cell_libs {corner} {
    global lib_dir
    set files {}
    foreach vt {LVT SLVT} {
        lappend files \
            $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
    return $files
}

# Memory macros have a typical view only, which stands for every corner. A
# hardened level has its own abstract and one timing view per corner.
proc macro_lef {name} {
    if {[file exists $::platform_dir/lef/$name.lef]} {
        return $::platform_dir/lef/$name.lef
    }
    return $::env(BUILD_ROOT)/$name/abstract/$name.lef
}
proc macro_lib {name corner} {
    if {[file exists $::lib_dir/$name.lib]} {
        return $::lib_dir/$name.lib
    }
    return $::env(BUILD_ROOT)/$name/abstract/${name}_$corner.lib
}

set rc_script $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules
set tracks_script $platform_dir/openRoad/make_tracks.tcl

set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Cells kept out of every netlist
set dont_use_cells {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    *_ASAP7_75t_R
    DFFHQx4_*
    DFFLQx4_*
    DFFASRHQNx1_*
    DFFLQN*
    DHLx*
    DLLx*
    DFF*_ASAP7_75t_SL
    SDF*_ASAP7_75t_SL
    ICG*_ASAP7_75t_SL
}

# Scan flops come in by the swap after the floorplan, not from synthesis.
set dont_use_synthesis [concat $dont_use_cells {SDF*}]
