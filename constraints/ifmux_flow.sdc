# The layout flow leaves scan_en and scan_mode free, so that the shift paths and the reset bypass get repaired
# with the functional ones. Each sign-off mode then holds them by case analysis.
set ::scan_free 1
source [file join [file dirname [info script]] ifmux_func.sdc]

# Repair aims 5% under the block's slew limit. Sign-off's extraction put six repaired pins up to 5 ps over 0.5 ns
# at ss on run route_12, where the flow's own extraction had them just under it.
set_max_transition 0.475 [current_design]
