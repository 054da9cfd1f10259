# Layout picture with the memory test's cells highlighted: the controller in one colour, the compare
# units at the SRAM pin edges in another
# IMAGE_DB=<odb> IMAGE_PNG=<png> xvfb-run -a openroad -no_splash -exit scripts/bist_image.tcl
read_db $::env(IMAGE_DB)

set script {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  select -type Inst -name u_mem_bist.* -highlight 0
  select -type Inst -name *u_bist_cmp.* -highlight 1
  gui::clear_selections
  gui::fit
}
append script "; save_image -resolution 2 $::env(IMAGE_PNG)"
gui::show $script false
