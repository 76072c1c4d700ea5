# ============================================================================
# picture.tcl          Layout picture of a placed level
# ============================================================================

set level $::env(FLOW_LEVEL)
source flow/lib/platform.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs $::env(FLOW_BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# Cells, macros and pins, without the dense supply grid. The picture is
# drawn by a hidden window, which only gui::show opens in a batch session.
# The window leaves out cells under about a pixel, so it draws five pixels
# to the micron and the flow scales the picture down afterwards.
set die [[ord::get_db_block] getDieArea]
set picture_width [expr {int(5.0 * [$die dx] / [[ord::get_db_tech] getDbUnitsPerMicron])}]
gui::show {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  save_image -width $picture_width $::env(FLOW_PICTURE)
} false
