# Synthesis of one hardened level: gatesyn tools/synth.tcl LEVEL OUT SDC FILES..

lassign $argv level out sdc
set sources [lrange $argv 3 end]
if {$level ni {slice top} || $out eq "" || $sdc eq "" || ![llength $sources]} {
    error "usage: gatesyn tools/synth.tcl slice|top OUT SDC FILES.."
}
set top dcr_$level
file mkdir $out

set threads 4
if {[info exists env(SYNTH_THREADS)]} { set threads $env(SYNTH_THREADS) }
set_thread_count $threads

# Libraries
source [file dirname [info script]]/libraries.tcl
read_liberty {*}$cell_libs
foreach macro [dict get $level_macros $level] {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# The top takes the slice from its slow timing view once the slice is
# laid out, and as a box with its RTL ports before that.
set boxes [dict get $level_macros $level]
if {$level eq "top"} {
    lappend boxes dcr_slice
    if {[info exists env(SLICE_LIB)] && $env(SLICE_LIB) ne ""} {
        read_liberty $env(SLICE_LIB)
    }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro [dict get $level_macros $level] {
    read_lef $platform/lef/$macro.lef
}

# Cells kept out
# DFFHQx4 and DFFLQx4 have no scan twin, scan flops and lockup latches are
# added by the layout flow, and the thin xp cells are those that the
# platform keeps out of routing. Asynchronous-reset flops serve only the
# reset synchronizers of the top, which the check after synthesis holds.
set barred {
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*
    SDF*_ASAP7_75t_* ICG*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*
}
if {$level eq "slice"} {
    lappend barred DFFASRHQN*_ASAP7_75t_*
}
set_dont_use $barred
set clock_gate ICGx1_ASAP7_75t_R
unset_dont_use $clock_gate

# Registers
# Registers keep their names and polarity, constant and equal ones
# included, so that the layout can be compared with the RTL register by
# register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops
if {$level eq "slice"} {
    set_reset_inputs rst_n
} else {
    set_reset_inputs {rst_n cfg_rst_n}
}

# Register-level clock gates
# SE of each new gate is tied low here and joined to scan_en with the
# scan chains. A gate serves 32 bits or more: at 8 the slice had about
# 2,800 gates, whose branches the tree could not balance (54 ps between
# two of them on a failing path) and whose enables met the early clock.
set_clock_gating -cells $clock_gate -min_bits 32

# Design
set read_options [list -top $top -unit_per_file]
foreach box $boxes {
    lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$sources
link_design $top

# Clock gates that the RTL instantiates (u_icg in their wrapper) stay as
# written, also one that is open in every state the synthesis can see.
set own_gates {}
foreach cell [get_cells -hierarchical -quiet *u_icg] {
    if {[string match ICG* [get_property $cell ref_name]]} {
        lappend own_gates $cell
    }
}
if {[llength $own_gates]} {
    set_dont_touch $own_gates
}

# Reset synchronizers, the only place for asynchronous-reset flops. The
# netlist is flat, so their instances are taken from the sources.
set synchronizers {}
foreach source $sources {
    set channel [open $source]
    set text [read $channel]
    close $channel
    foreach {match instance} [regexp -all -inline {\mdcr_reset_sync\s+(?:#\s*\([^;]*?\)\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*\(} $text] {
        lappend synchronizers $instance
    }
}

read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the mean clock arrival at the registers, not
# from the clock port. A zero network latency makes synthesis time them so,
# where it would otherwise take the estimated tree depth off every output
# and give it to every input.
set_clock_latency 0 [all_clocks]

synthesize -stages $out/stages
write_hints $out/hints

# Results
write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 5 > $out/paths.txt
report_checks -path_count 5 -format end > $out/endpoints.txt
report_estimate -path_count 4 > $out/estimate.txt
report_check_types > $out/electrical.txt
report_memories > $out/memories.txt

# Asynchronous-reset flops outside a reset synchronizer
set async_flops [get_cells -hierarchical -quiet -filter "ref_name =~ DFFASRHQN*"]
set strays {}
foreach cell $async_flops {
    set name [get_full_name $cell]
    set inside 0
    foreach level [lrange [split $name .] 0 end-1] {
        if {[regsub {\[[0-9]+\]$} $level {}] in $synchronizers} {
            set inside 1
        }
    }
    if {!$inside} {
        lappend strays $name
    }
}
set file [open $out/async_flops.txt w]
puts $file "asynchronous-reset flops: [llength $async_flops], reset synchronizers: [llength $synchronizers]"
foreach name $strays {
    puts $file "outside a reset synchronizer: $name"
}
close $file
if {[llength $strays]} {
    error "[llength $strays] asynchronous-reset flops outside a reset synchronizer, see $out/async_flops.txt"
}
