source flow/load.tcl

read_db $build_dir/route/5_4_trunk_reach.odb
file mkdir $build_dir/final

# FILL
# Plain fill cells only, because the kit's decap cells break Metal1 spacing
# (M1.b) next to routed wires.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

# FINAL VIEWS
# The database and the DEF are written before any extraction, which drops the
# router's patches.
write_db $build_dir/final/6_final.odb
write_def $build_dir/final/6_final.def
write_verilog -remove_cells $fill_cells $build_dir/final/6_final.v
report_design_area
