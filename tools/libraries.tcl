# Slow-corner cell libraries and macros for synthesis and its reference

set platform $env(FLOW_HOME)/platforms/asap7

# LVT and RVT only. SLVT is kept for the slowest paths after placement.
set cell_libs {}
foreach flavor {RVT LVT} {
    lappend cell_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
    foreach group {INVBUF_%s_SS_nldm_220122 SIMPLE_%s_SS_nldm_211120 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120} {
        lappend cell_libs $platform/lib/NLDM/asap7sc7p5t_[format $group $flavor].lib.gz
    }
}

set level_macros {
    slice {fakeram7_64x256 fakeram7_256x32 fakeram_256x64}
    top {}
}

# A layout netlist may hold SLVT cells from timing repair, so the checker
# of a final netlist reads that flavour too.
set layout_libs $cell_libs
lappend layout_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
foreach group {INVBUF_SLVT_SS_nldm_220122 SIMPLE_SLVT_SS_nldm_211120 AO_SLVT_SS_nldm_211120 OA_SLVT_SS_nldm_211120} {
    lappend layout_libs $platform/lib/NLDM/asap7sc7p5t_$group.lib.gz
}
