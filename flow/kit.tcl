# ASAP7 kit settings

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $kit_dir/lib/NLDM
set lef_dir $kit_dir/lef

# Threads
set threads 8
if {[info exists ::env(THREADS)] && $::env(THREADS) ne ""} {
    set threads $::env(THREADS)
}

# Threshold voltages
# The first flavor gives the flops, ties and clock buffers.
set vt_list {LVT RVT SLVT}
set vt_tags {LVT L RVT R SLVT SL}
set primary_tag [dict get $vt_tags [lindex $vt_list 0]]

# Slow corner views
set corner SS
set std_libs {}
foreach vt $vt_list {
    lappend std_libs \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
set dff_lib $lib_dir/asap7sc7p5t_SEQ_[lindex $vt_list 0]_SS_nldm_220123.lib
set sram_lib $lib_dir/fakeram7_64x256.lib

# Physical views
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set std_lefs {}
foreach vt $vt_list {
    lappend std_lefs $lef_dir/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}
set sram_lef $lef_dir/fakeram7_64x256.lef
set site asap7sc7p5t
set rc_script $kit_dir/setRC.tcl
set tracks_script $kit_dir/openRoad/make_tracks.tcl

# Cells kept out of mapping and repair
# DFFHQx4 has no scan twin, and the SDFH and ICG cells are placed by the flow or the RTL only.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFLQN*}

# Special cells
set tie_high "TIEHIx1_ASAP7_75t_$primary_tag H"
set tie_low "TIELOx1_ASAP7_75t_$primary_tag L"
set port_buffer "BUFx2_ASAP7_75t_$primary_tag A Y"
set tap_cell TAPCELL_ASAP7_75t_$primary_tag
set tap_distance 25

# Scan flops
# ASAP7 scan flops have only QN, so every chain inverts.
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_exempt {DFFASRHQNx1}

# A chain never ends on a synchronizer's first stage, whose output may be metastable.
set scan_end_avoid {*sync_stage1*}
