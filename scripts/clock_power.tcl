source scripts/clock_tree.tcl

foreach name {CLOCK_DB CLOCK_ACTIVITY} {
  if {![info exists ::env($name)]} {
    utl::error CLK 21 "$name is not set"
  }
}

# TYPICAL CORNER
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $platform_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc constraints/func/bdm_channel.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layers {Metal4 Metal5}
estimate_parasitics -placement

# ACTIVITY
# A released run's activity, matched by pin name. Flops, gates and their
# clones keep their names from one tree trial to the next, so the gated
# clocks keep the workload's rates. New tree buffers are on the free clocks,
# which the timer gives the clock's own rate.
namespace eval ::so {}
source $::env(CLOCK_ACTIVITY)
set annotated 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists ::so::activity($name)]} {
    sta::set_power_pin_activity $pin {*}$::so::activity($name)
    incr annotated
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[info exists ::so::activity($name)]} {
    sta::set_power_input_port_activity $port {*}$::so::activity($name)
  }
}
puts "annotated pins $annotated"

# CLOCK NETWORK BY ROLE
proc role {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[$inst isBlock]} { return macro }
  if {[string match sg13g2_sdfrbp* $master]} { return flops }
  if {[string match sg13g2_slgcp* $master]} { return gates }
  if {[string match clock_group_* $name]} { return group_drivers }
  if {[string match clkload* $name]} { return dummy_loads }
  if {[string match *_pad_* $name]} { return delay_pads }
  if {[string match clkbuf_leaf_* $name] || [string match clock_leaf_* $name]} { return tree_leaf }
  if {[string match clkbuf_* $name] || [string match tree_* $name]} { return tree_upper }
  if {[regexp {^(clock_spine|clock_tap|ring_clock)} $name]} { return spine_pairs_taps }
  return other
}

set roles {spine_pairs_taps delay_pads tree_upper tree_leaf dummy_loads gates group_drivers flops macro other}
foreach role $roles {
  set power($role) 0.0
  set count($role) 0
}
set seen {}
foreach port {core_clk ring_clk} {
  lassign [clock_tree $port] sinks pins nets
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      set role [role $inst]
      set sta_inst [sta::find_instance [$inst getName]]
      lassign [sta::instance_power $sta_inst [sta::cmd_scene]] internal switching leakage total
      set power($role) [expr {$power($role) + $total}]
      incr count($role)
      dict incr masters "$role [[$inst getMaster] getName]"
    }
  }
}

set network 0.0
foreach role $roles {
  puts [format "POWER  %-17s %6d cells  %8.3f mW" $role $count($role) [expr {$power($role) * 1e3}]]
  if {$role ne "macro"} {
    set network [expr {$network + $power($role)}]
  }
}
puts [format "POWER  %-17s %6s        %8.3f mW" "clock network" "" [expr {$network * 1e3}]]
dict for {key number} $masters {
  puts [format "MASTER %-40s %6d" $key $number]
}

# CLOCK-PIN SLEW AT TYPICAL
# Sign-off's bar is 150 ps at every register clock pin. SRAM clock pins are
# reported on their own.
sta::worst_slack_cmd max
set scene [sta::cmd_scene]
foreach kind {register macro} {
  set worst($kind) 0.0
  set worst_pin($kind) ""
}
foreach port {core_clk ring_clk} {
  lassign [clock_tree $port] sinks
  foreach name $sinks {
    set pin [sta::find_pin $name]
    set kind [expr {[[[[ord::get_db_block] findInst [file dirname $name]] getMaster] isBlock] ? "macro" : "register"}]
    foreach edge {rise fall} {
      set slew [sta::Vertex_slew_scenes_string [lindex [$pin vertices] 0] $edge $scene max 0 4]
      if {$slew > $worst($kind)} {
        set worst($kind) $slew
        set worst_pin($kind) $name
      }
    }
  }
}
foreach kind {register macro} {
  puts [format "SLEW   typical %-8s clock pins  worst %.4f ns at %s" $kind $worst($kind) $worst_pin($kind)]
}
