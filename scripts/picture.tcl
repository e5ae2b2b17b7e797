source build/kit/kit.tcl
read_lef $kit_tech_lef
set block_lefs [expr {[info exists ::env(PICTURE_LEFS)] ? $::env(PICTURE_LEFS) : ""}]
foreach lef [concat $kit_cell_lefs $kit_macro_lefs $block_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and macros, without the supply straps over them; at a fixed scale where one is
# given, because cells narrower than a pixel are not drawn
set scale [expr {[info exists ::env(PICTURE_RESOLUTION)] ? [list -resolution $::env(PICTURE_RESOLUTION)] : {-width 1200}}]
save_image {*}$scale -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
