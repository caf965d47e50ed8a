# ASAP7 views and corners, shared by the slice and the top

if {[info exists ::env(PLATFORM_DIR)]} {
  set ::platform_dir $::env(PLATFORM_DIR)
} else {
  set ::platform_dir $::env(FLOW_HOME)/platforms/asap7
}

# Cell views
set ::platform_vts {L R SL}
set ::platform_macros {fakeram7_64x256 fakeram7_256x32 fakeram_256x64}

set ::platform_site asap7sc7p5t
set ::platform_tap TAPCELL_ASAP7_75t_R
set ::platform_fillers {}
foreach vt $::platform_vts {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend ::platform_fillers ${cell}_ASAP7_75t_$vt
  }
}
set ::platform_clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set ::platform_port_buffer BUFx2_ASAP7_75t_R

proc read_platform_lef {} {
  set dir $::platform_dir/lef
  read_lef $dir/asap7_tech_1x_201209.lef
  foreach vt $::platform_vts {
    read_lef $dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::platform_macros {
    read_lef $dir/$macro.lef
  }
}

# The abstract views read one corner a session, the repair stages both.
proc read_platform_liberty {corners} {
  set dir $::platform_dir/lib/NLDM
  set process {slow SS fast FF typical TT}
  define_corners {*}$corners
  foreach corner $corners {
    set p [dict get $process $corner]
    foreach vt {LVT RVT SLVT} {
      foreach group {SEQ INVBUF SIMPLE AO OA} date {220123 220122 211120 211120 211120} {
        set file [lindex [glob $dir/asap7sc7p5t_${group}_${vt}_${p}_nldm_${date}.lib*] 0]
        read_liberty -corner $corner $file
      }
    }
    # The SRAMs have a typical view only, read at every corner.
    foreach macro $::platform_macros {
      read_liberty -corner $corner $dir/$macro.lib
    }
  }
}

# Weak cells, flops without a scan twin and new clock gates are kept out of
# every repair, and so are SLVT state elements.
proc set_platform_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG* DFF*_SL SDF*_SL DHL*_SL DLL*_SL}
}

proc set_platform_rc {} {
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}
