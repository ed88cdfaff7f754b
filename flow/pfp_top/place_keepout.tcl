# The keep-out gets its placement blockage only now. With the blockage in
# place, global placement counts the whole keep-out as fixed area inside each
# hub region and diverges. Until then the missing rows keep cells out.
source $::env(TOP_FLOW)/geometry.tcl
lassign $::keepout x0 y0 x1 y1
odb::dbBlockage_create $::block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
