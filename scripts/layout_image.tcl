# Layout picture for the run records
# IMAGE_DB=<odb> IMAGE_PNG=<png> xvfb-run -a openroad -no_splash -exit scripts/layout_image.tcl
read_db $::env(IMAGE_DB)

# the picture is drawn by the GUI, which the batch session opens hidden
gui::show "gui::fit; save_image -resolution 3 $::env(IMAGE_PNG)" false
