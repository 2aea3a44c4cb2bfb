set design_def $::env(PNR_DIR)/final.def
source flow/setup.tcl

# cells and macros over the whole die, without wires, so that the spares drawn over it line up
set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] -width 1600 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} $::env(PICTURE)
