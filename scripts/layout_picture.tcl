set def $::env(PICTURE_DEF)
set image $::env(PICTURE_PNG)
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $::env(SRAM_LEF)
read_def $def

# power straps hidden, so the cells show
save_image -resolution 2.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} $image
