source flow/setup.tcl
read_db $::env(PICTURE_DB)

# the whole die at 0.08 um a pixel, wires, supplies and fill hidden, for scripts/spare_picture.py to mark the groups on
file mkdir $build/runtime
file attributes $build/runtime -permissions 0700
set ::env(XDG_RUNTIME_DIR) $build/runtime
set ::env(QT_QPA_PLATFORM) offscreen
set spares [get_cells spare_*]
if {[llength $spares] == 0} {
  utl::error FLW 90 "no spare cells in $::env(PICTURE_DB)"
}
set die [ord::get_die_area]
save_image -area $die -resolution 0.08 -display_option {Nets/* false} -display_option {Layers/* false} \
  -display_option {Instances/Physical/* false} $::env(PICTURE)
utl::info FLW 91 "$::env(PICTURE): [llength $spares] spare cells on the die"
