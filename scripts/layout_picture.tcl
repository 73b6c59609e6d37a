# ============================================================================
# layout_picture.tcl : small picture of the placed layout
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(PICTURE_DEF)

save_image -resolution 4 runs/layout.png
