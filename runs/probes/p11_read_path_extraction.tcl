# PROBE, not part of the flow. Run P11's failing read path timed on its
# final database with the ECO round's extraction scaled by 1.11, then with
# sign-off's slow parasitics.
# Run from the checkout's top folder: openroad -no_init -threads 2 -exit runs/probes/p11_read_path_extraction.tcl
# The database paths are those of the build in which it ran.
source flow/load.tcl
set p11 /var/cache/bdm/wt_p11
read_db $p11/bdm_channel/final/6_final.odb
set ::clock_tree_built 1
read_constraints constraints/func/bdm_channel.sdc
source $platform_dir/setRC.tcl
source flow/layer_rc.tcl
set end {g_sample_bank[4].u_bank/rdata[14]$_DFFE_PN0P_/D}
proc path_nets {end} {
  set p [lindex [find_timing_paths -to $end -path_delay max -scenes slow] 0]
  set nets {}
  foreach ref [$p path] {
    set pin [sta::get_full_name [$ref pin]]
    lappend nets $pin
  }
  return $nets
}
proc show {tag} {
  global end
  set p [lindex [find_timing_paths -to $end -path_delay max -scenes slow] 0]
  puts "$tag: path slack [format %.4f [$p slack]]  worst [format %.4f [worst_slack -max -corner slow]]  tns [format %.3f [total_negative_slack -max -corner slow]]"
  report_checks -to $end -path_delay max -scenes slow -fields {cap slew} -digits 4
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
adjust_rc -res_factor 1.11 -cc_factor 1.11 -gndc_factor 1.11
estimate_parasitics -placement
# the extraction's values are in the database; write and read back per corner
write_spef /var/cache/bdm/ana/gap/final_slow_scaled.spef
read_spef -corner slow /var/cache/bdm/ana/gap/final_slow_scaled.spef
show scaled
read_spef -corner slow $p11/signoff/bdm_channel/parasitics/slow_1p08V_125C.spef
show signoff
