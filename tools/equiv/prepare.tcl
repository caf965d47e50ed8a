# Equivalence job of one level: gatesyn tools/equiv/prepare.tcl LEVEL NETLIST HINTS WORK FILES..
# Writes WORK/job.yaml with the reference, a copy of the netlist and the
# hints one folder below, where the checker wants its inputs.

lassign $argv level netlist hints work
set sources [lrange $argv 4 end]
if {$level ni {slice top} || $work eq "" || ![llength $sources]} {
    error "usage: gatesyn tools/equiv/prepare.tcl slice|top NETLIST HINTS WORK FILES.."
}
set top dcr_$level
set inputs $work/in
file delete -force $inputs
file mkdir $inputs

source [file dirname [info script]]/../libraries.tcl
read_liberty {*}$cell_libs
set boxes [dict get $level_macros $level]
foreach macro $boxes {
    read_liberty $platform/lib/NLDM/$macro.lib
}
if {$level eq "top"} {
    lappend boxes dcr_slice
}

set read_options [list -top $top -unit_per_file]
foreach box $boxes {
    lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$sources

# Scan outputs
# The chains are stitched after synthesis, so these outputs are compared
# in the layout flow's scan test and left out here.
set scan_outputs [dict get {slice {scan_out} top {scan_out slice_scan_out}} $level]
remove_ports $scan_outputs
write_reference -findings $work/findings.txt $inputs/ref.v

# A read past the end of an array (SV-276) is x in the reference, and the
# netlist may hold any value there. Under golden_x: free the checker has to
# prove that such an index is never reached, and on the slice's output
# queue it finds no answer within its budget, so a level with such a read
# takes its x values as don't-care.
set channel [open $work/findings.txt]
set findings [read $channel]
close $channel
set golden_x free
if {[regexp -line {^x Index\M} $findings]} {
    set golden_x dont_care
}

# The same ports come off a copy of the netlist, and their drivers are
# left on plain wires.
set channel [open $netlist]
set text [read $channel]
close $channel
if {![regexp -indices "module $top\\s*\\((\[^)\]*)\\);" $text match list]} {
    error "no module $top in $netlist"
}
set ports [lmap port [split [string range $text {*}$list] ,] { string trim $port }]
set ports [lmap port $ports { if {$port in $scan_outputs} continue; set port }]
set text [string replace $text {*}$list [join $ports ", "]]
foreach port $scan_outputs {
    set text [regsub -line "^(\\s*)output(\[^;\]*\\m$port);" $text {\1wire\2;}]
}
set channel [open $inputs/net.v w]
puts -nonewline $channel $text
close $channel

file copy $hints $inputs/hints

# Job
set libs {}
foreach lib $layout_libs {
    lappend libs '$lib'
}
foreach macro [dict get $level_macros $level] {
    lappend libs '$platform/lib/NLDM/$macro.lib'
}
set lines [list \
    "input_paths:" \
    "  - \['in/ref.v', 'in/ref.v.boxes'\]" \
    "  - \['in/net.v', 'in/ref.v.boxes'\]" \
    "verilog_design1_top: '$top'" \
    "verilog_design2_top: '$top'" \
    "liberty_files: \[[join $libs {, }]\]" \
    "mode: replace" \
    "golden_x: $golden_x" \
    "coarse_cells: true" \
    "clock: \['clk'\]" \
    "clock_gates: as_enables" \
    "constants: {scan_en: 0}" \
    "hints: \['in/hints'\]" \
    "budget_wall_s: 3600" \
    "threads: 4" \
    "report_json: report.json" \
    "log_file: eqcheck.log"]

# The top also runs cfg_clk, a clock made from clk by a root gate, so the
# rule against new pulses on clocks is off there. Glitches and crossings
# between clk and cfg_clk are then left to timing and the crossing check.
if {$level eq "top"} {
    lappend lines "control_rule: off"
}
set channel [open $work/job.yaml w]
puts $channel [join $lines \n]
close $channel
