# Picture of a saved stage, drawn from its DEF

source [file dirname [info script]]/../common/platform.tcl

read_platform_lef
read_lef $::env(SLICE_LEF)
read_def $::env(PICTURE_DEF)

# Display options apply to this one picture; supplies are shown only on
# the grid picture, since they hide the cells elsewhere.
set supplies [expr {$::env(PICTURE_POWER) eq "1" ? "true" : "false"}]
save_image -resolution 0.25 \
  -display_option [list Nets/Power $supplies] \
  -display_option [list Nets/Ground $supplies] \
  -display_option {Misc/Instances/Names true} \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  $::env(PICTURE_FILE)
