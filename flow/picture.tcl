# Layout picture for the README, from the final DEF

source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(OUT_DIR)/6_2_final.def

# Macros and signal wires; the supply straps on M8 and M9 would cover them
save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(OUT_DIR)/final/$design_top.png
