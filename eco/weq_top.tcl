# ECO revision of the top, on the ECO slice's abstract and timing views

# Only the spine's own cells can change here: the slices are hardened
# blocks, and their port paths were repaired in the slice's ECO.
set eco_hold_margin 5

source eco/eco.tcl
