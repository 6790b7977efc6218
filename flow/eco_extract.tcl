source flow/load.tcl

# EXTRACTION FOR THE ECO ROUND
# In a session of its own: extract_parasitics rewrites each net's wire in
# the database and drops the router's patches, so a round that extracted and
# then routed in one session started from about 480,000 markers.
read_db $build_dir/route/5_2_route.odb
file mkdir $build_dir/eco
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/eco/5_2_route.spef
