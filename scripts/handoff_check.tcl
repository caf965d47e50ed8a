# Timing of the top's hand-off views: dcr_top as one cell in a wrapper, at
# one mode and corner. Writes each port's worst setup and hold slack to CHECK_SLACKS.

source [file dirname [info script]]/../flow/common/platform.tcl

set corner $::env(CHECK_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $::env(CHECK_LEF)
read_liberty [lindex [glob $::platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${process}_nldm_*.lib*] 0]
read_liberty $::env(CHECK_LIB)

# Wrapper
# One dcr_top at the origin, each signal pin joined to a port of its name
set master [[ord::get_db] findMaster dcr_top]
if {$master eq "NULL"} {
  error "$::env(CHECK_LEF) has no macro dcr_top"
}
set pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {SIGNAL CLOCK}} {
    lappend pins [list [$mterm getName] [$mterm getIoType] [$mterm getSigType]]
  }
}
set def_file $::env(CHECK_WORK)/wrapper_$corner.def
set def [open $def_file w]
puts $def "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN dcr_top_wrapper ;"
puts $def "UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( [$master getWidth] [$master getHeight] ) ;"
puts $def "COMPONENTS 1 ;\n    - u_top dcr_top + PLACED ( 0 0 ) N ;\nEND COMPONENTS"
puts $def "PINS [llength $pins] ;"
foreach pin $pins {
  lassign $pin name direction use
  puts $def "    - $name + NET $name + DIRECTION $direction + USE $use ;"
}
puts $def "END PINS\nNETS [llength $pins] ;"
foreach pin $pins {
  puts $def "    - [lindex $pin 0] ( PIN [lindex $pin 0] ) ( u_top [lindex $pin 0] ) ;"
}
puts $def "END NETS\nEND DESIGN"
close $def
read_def $def_file

# Mode and port budgets of the views
set ::wrapper_mode $::env(CHECK_MODE)
set ::budget_file $::env(CHECK_BUDGETS)
read_sdc $::env(CHECK_SDC)

# Slacks
set output [open $::env(CHECK_SLACKS) w]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  puts $output [join [list [get_full_name $port] [get_property $port direction] \
    [get_property $port slack_max] [get_property $port slack_min]] \t]
}
close $output
puts "[llength $pins] pins of dcr_top, slacks in $::env(CHECK_SLACKS)"
