# Picture of a layout for the README (PNG or JPEG by its name), run as openroad -no_splash -exit scripts/layout_picture.tcl
# (QT_QPA_PLATFORM=offscreen) with PICTURE_DEF and PICTURE_PNG in the environment

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
    read_lef $lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(PICTURE_DEF)

# The supply straps would hide the cells.
save_image -resolution 0.25 \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    $::env(PICTURE_PNG)
