# Views come from the flow platform where it has them, as sign-off reads them, and from the PDK otherwise.
set pdk_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
proc kit_file {folder name} {
    global platform_dir pdk_ref
    if {[file exists $platform_dir/$folder/$name]} { return $platform_dir/$folder/$name }
    foreach library {sg13g2_stdcell sg13g2_sram} {
        if {[file exists $pdk_ref/$library/$folder/$name]} { return $pdk_ref/$library/$folder/$name }
    }
    error "$name is in neither the platform nor the PDK"
}
set tech_lef [kit_file lef sg13g2_tech.lef]
set cell_lef [kit_file lef sg13g2_stdcell.lef]
set macro_masters [lmap size {512x64 512x16 64x64 256x32 256x16} { format RM_IHPSG13_1P_%s_c2_bm_bist $size }]
set macro_lefs [lmap master $macro_masters { kit_file lef $master.lef }]
set cell_gds [kit_file gds sg13g2_stdcell.gds]
set macro_gds [lmap master $macro_masters { kit_file gds $master.gds }]
set layer_map $platform_dir/sg13g2.map
set corner_libs [dict create \
    slow [list [kit_file lib sg13g2_stdcell_slow_1p08V_125C.lib] {*}[lmap master $macro_masters { kit_file lib ${master}_slow_1p08V_125C.lib }]] \
    fast [list [kit_file lib sg13g2_stdcell_fast_1p32V_m40C.lib] {*}[lmap master $macro_masters { kit_file lib ${master}_fast_1p32V_m55C.lib }]] \
    typical [list [kit_file lib sg13g2_stdcell_typ_1p20V_25C.lib] {*}[lmap master $macro_masters { kit_file lib ${master}_typ_1p20V_25C.lib }]]]

# Cells kept out of synthesis, placement and repair: scan flops and lockup latches only come from the scan
# scripts, clock gates only from the RTL, and the kit bars dfrbp_2. Delay cells are left to hold repair.
set dont_use {sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
              sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set synth_dont_use [concat $dont_use sg13g2_dlygate*]
