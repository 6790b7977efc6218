source flow/load.tcl

# EXTRACTION FOR THE ECO ROUND
# Started by flow/route_eco.tcl in a session of its own: extract_parasitics
# rewrites each net's wire in the database and drops the router's patches,
# so a round that extracted and then routed in one session started from
# about 480,000 markers. The nominal extraction is written, then scaled to
# the corners that sign-off extracts, maximum RC at slow and minimum at fast,
# each about 11% from nominal. adjust_rc scales the extracted values each
# time from the nominal ones, as a trial on run P8's routed database showed.
read_db $build_dir/route/5_2_route.odb
file mkdir $build_dir/eco
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/eco/5_2_route.spef
adjust_rc -res_factor 1.11 -cc_factor 1.11 -gndc_factor 1.11
write_spef $build_dir/eco/5_2_route_slow.spef
adjust_rc -res_factor 0.89 -cc_factor 0.89 -gndc_factor 0.89
write_spef $build_dir/eco/5_2_route_fast.spef
