# PROBE, not part of the flow. The SRAM read paths of a final database timed
# with the functional SDC and sign-off's slow parasitics. Reads DB and SPEF,
# writes into the folder OUT. On P13 its worst setup, 0.2271 ns, was the
# worst core_clk slack of sign-off's own slow setup report.
# Run from the checkout's top folder, on P13 with
#   DB=/var/cache/bdm/wt_p13/bdm_channel/final/6_final.odb
#   SPEF=/var/cache/bdm/wt_p13/signoff/bdm_channel/parasitics/slow_1p08V_125C.spef
#   OUT=/var/cache/bdm/ana/sram
#   openroad -no_init -threads 8 -exit runs/probes/p13_signoff_read_paths.tcl
source flow/load.tcl
read_db $::env(DB)
set ::clock_tree_built 1
read_constraints constraints/func/bdm_channel.sdc
read_spef -corner slow $::env(SPEF)
puts [format "signoff view: worst setup at slow %.4f ns" [worst_slack -max -corner slow]]
report_checks -path_delay max -scenes slow -digits 4

source runs/probes/sram_read_path_rows.tcl
read_path_rows signoff $::env(OUT)/read_paths_signoff.txt $::env(OUT)/read_paths_signoff_detail.txt
