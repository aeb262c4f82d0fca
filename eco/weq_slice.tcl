# ECO revision of the symbol slice

# Hold is aimed 5 ps past the ECO's constraints, because flat timing reads
# hold inside a slice up to 5 ps worse than the slice alone. The port paths
# are padded here, inside the slice, as the base revision does.
set eco_hold_margin 5

source eco/eco.tcl
