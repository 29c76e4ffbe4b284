# The layout flow leaves scan_en and scan_mode free, so that the shift paths and the reset bypass get repaired
# with the functional ones. Each sign-off mode then holds them by case analysis.
set ::scan_free 1
source [file join [file dirname [info script]] ifmux_func.sdc]
