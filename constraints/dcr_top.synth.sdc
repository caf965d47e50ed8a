# dcr_top, functional mode for synthesis (ps, fF)

# Synthesis times the ports with ideal clocks. After the tree, a port path
# loses the derates' share of the top's insertion delay (10% of about
# 650 ps) and the hold buffers that its zero minimum budget needs. In the
# first routed top this cost the barrier command input 80 ps, so every clk
# port budget is taken that much harder here.
set port_margin 80
source [file join [file dirname [info script]] dcr_top.func.sdc]
