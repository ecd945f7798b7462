lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# The spine between the two SRAM columns carries the nets between the
# butterfly channel and the middle band, so logic there is kept thin.
set block [ord::get_db_block]
set left [[$block findInst u_core.u_bfly.u_work0.u_mem] getBBox]
set right [[$block findInst u_core.u_bfly.u_work1.u_mem] getBBox]
set core [$block getCoreArea]
set spine [odb::dbBlockage_create $block [$left xMax] [$core yMin] [$right xMin] [$core yMax]]
$spine setMaxDensity 40
