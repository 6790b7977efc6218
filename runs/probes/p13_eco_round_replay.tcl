# PROBE, not part of the flow. Replays the ECO round on run P13's routed
# database up to its placement of new and resized cells, and writes the SRAM
# read paths as the round sees them after its edits, with the SDC's 1.09
# macro derate. The round's own text is read from flow/route_eco.tcl and
# evaluated without the exec of flow/eco_extract.tcl; BUILD_DIR holds copies
# of route/5_2_route.odb and eco/5_2_route_{slow,fast}.spef from P13's build.
# Run from the checkout's top folder, with the build's thread count:
#   BUILD_DIR=/var/cache/bdm/ana/sram openroad -no_init -threads 8 -exit runs/probes/p13_eco_round_replay.tcl
# It ran twice on P13, the second time with READ_PATH_DETAIL_LIMIT=0.6. Both
# runs gave the same rows, and their FLW lines match the build's round.
if {![info exists ::env(BUILD_DIR)]} {
  error "set BUILD_DIR to the scratch folder"
}
set scratch [file normalize $::env(BUILD_DIR)]
if {[string match /var/cache/bdm/wt_* $scratch] || [string match */build/* $scratch/]} {
  error "$scratch is a build folder"
}
foreach file {route/5_2_route.odb eco/5_2_route_slow.spef eco/5_2_route_fast.spef} {
  if {![file exists $scratch/$file]} {
    error "$scratch/$file is missing"
  }
}

# ROUND UP TO ITS PLACEMENT
set channel [open flow/route_eco.tcl]
set round [read $channel]
close $channel
set cut [string first "# PLACEMENT OF NEW AND RESIZED CELLS" $round]
if {$cut < 0} {
  error "no placement section in flow/route_eco.tcl"
}
set round [string range $round 0 [expr {$cut - 1}]]
set extract {\nexec openroad [^\n]*flow/eco_extract\.tcl \\\n[^\n]*\n}
if {[regexp -all $extract $round] != 1} {
  error "the extraction session is not started exactly once in flow/route_eco.tcl"
}
regsub $extract $round "\nputs {replay: extraction session skipped}\n" round
puts "replay: [thread_count] threads, build_dir $scratch"
eval $round
if {[file normalize $build_dir] ne $scratch} {
  error "the round ran on $build_dir"
}

# READ PATHS AFTER THE EDITS
puts [format "replay: worst setup at slow %.4f ns" [worst_slack -max -corner slow]]
source runs/probes/sram_read_path_rows.tcl
read_path_rows round $scratch/read_paths_round.txt $scratch/read_paths_round_detail.txt
