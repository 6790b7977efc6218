source scripts/clock_tree.tcl

foreach name {POWER_DIR POWER_DB POWER_ROLES} {
  if {![info exists ::env($name)]} {
    utl::error FLW 901 "$name is not set"
  }
}
set power_dir $::env(POWER_DIR)
set started [clock seconds]

# SIGN-OFF'S POWER SESSION
# The Liberty files are the ones that sign-off's own session lists, so that
# the macros' power models are the ones it used.
set session_file $power_dir/power/power.tcl
set channel [open $session_file]
set session [read $channel]
close $channel
if {![regexp -line {^set ::so::libs \[list (.*)\]$} $session -> libraries]} {
  utl::error FLW 902 "$session_file lists no Liberty files"
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(POWER_DB)

set spef $power_dir/parasitics/typ_1p20V_25C.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $power_dir/power/ports.sdc
namespace eval ::so {}
source $power_dir/activity/activity.tcl
utl::info FLW 903 "session read in [expr {[clock seconds] - $started}] s"

# SIGN-OFF'S PER-INSTANCE POWER
set table [open $power_dir/power/instances.tsv]
gets $table header
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  dict set signoff_total [lindex $fields 0] [lindex $fields 5]
}
close $table

set scene [sta::cmd_scene]
set worst 0.0
set worst_name ""
set over 0
set missing 0
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set total [lindex [sta::instance_power $inst $scene] 3]
  dict set session_total $name $total
  if {![dict exists $signoff_total $name]} {
    incr missing
    continue
  }
  set difference [expr {abs($total - [dict get $signoff_total $name])}]
  if {$difference > $worst} {
    set worst $difference
    set worst_name $name
  }
  if {$difference > 1e-12} {
    incr over
  }
}
set extra [expr {[dict size $signoff_total] - [dict size $session_total] + $missing}]
utl::info FLW 904 [format "%d instances, largest difference from sign-off %.3g W%s" \
  [dict size $session_total] $worst [expr {$worst_name eq "" ? "" : " at $worst_name"}]]
if {$over > 0 || $missing > 0 || $extra > 0} {
  utl::error FLW 905 "$over instances differ from sign-off by more than 1e-12 W,\
    $missing are not in its table and $extra of its table are not in the design"
}

# ROLES BY NAME
proc clock_role {inst} {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    return sram
  }
  if {[string match sg13g2_sdfrbp_* $master]} {
    return flop
  }
  if {$master eq "sg13g2_slgcp_1"} {
    return [expr {[regexp {_\d+$} $name] ? "gate_clone" : "unit_gate"}]
  }
  foreach {pattern role} {
    {^clock_spine_buffer$} spine
    {^clock_spine_(west|east)_buffer$} spine_half
    {^clock_spine_pair_\d+_buffer$} pair_driver
    {^clock_tap_\d+_(north|south)_buffer$} tap_driver
    {^clock_tap_\d+_(north|south)_buffer_pad_\d+_buffer$} delay_pad
    {^ring_clock_root_buffer$} ring_root
    {^ring_clock_tap_buffer$} ring_tap
    {^clkbuf_leaf_} tree_leaf
    {^clkbuf_} tree_buffer
    {^clkload\d+$} dummy_load
    {^clock_group_\d+_buffer$} group_driver
    {^clock_leaf_\d+_buffer$} leaf_driver
  } {
    if {[regexp $pattern $name]} {
      return $role
    }
  }
  utl::error FLW 906 "$name ($master) is on a clock tree and has no role"
}

# CLOCK TREES
# Depth counts the cells between the port and an instance. Level counts the
# tree builder's buffers between the tap driver and an instance, so the
# buffer that a tap driver drives is at level 0.
set block [ord::get_db_block]
set roles {}
set flops {}
foreach port {core_clk ring_clk} {
  lassign [clock_tree $port] sinks pins nets
  set port_net [[$block findBTerm $port] getNet]
  dict set net_depth $port_net 0
  dict set net_level $port_net -
  dict set net_driver $port_net $port
  foreach net $nets {
    set depth [dict get $net_depth $net]
    set level [dict get $net_level $net]
    set driver [dict get $net_driver $net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
        continue
      }
      set name [string map {\\ {}} [$inst getName]]
      if {[dict exists $roles $name]} {
        utl::error FLW 907 "$name is reached twice on the clock trees"
      }
      set role [clock_role $inst]
      set load -
      if {$role ni {flop sram}} {
        switch $role {
          tap_driver - ring_tap { set below 0 }
          tree_buffer - tree_leaf { set below [expr {$level + 1}] }
          default { set below $level }
        }
        set load 0.0
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            dict set net_depth [$output getNet] [expr {$depth + 1}]
            dict set net_level [$output getNet] $below
            dict set net_driver [$output getNet] $name
            set sta_net [[sta::find_pin "[$inst getName]/[[$output getMTerm] getName]"] net]
            set load [expr {$load + [$sta_net pin_capacitance $scene max] + [$sta_net wire_capacitance $scene max]}]
          }
        }
        set load [format %.3f [expr {$load * 1e15}]]
      }
      dict set roles $name [list [[$inst getMaster] getName] $role $port $driver $depth $level $load]
      if {$role eq "flop"} {
        lappend flops [$inst getName]
      }
    }
  }
}

foreach {name row} $roles {
  dict incr role_count [lindex $row 1]
}
dict for {role count} $role_count {
  utl::info FLW 908 [format "%-13s %6d" $role $count]
}
if {[dict get $role_count unit_gate] != 15} {
  utl::error FLW 909 "expected 15 unit clock gates on the trees, found [dict get $role_count unit_gate]"
}

# FLOP CLOCK PINS
# Every flop pin but CLK is set to no transitions at sign-off's duty cycle,
# because the clock pin's internal power depends on the state of the others.
# What the flop draws then is the part that its clock pin costs.
set defaults 0
foreach flop $flops {
  foreach pin [get_pins -of_objects [sta::find_instance $flop]] {
    if {[$pin is_pwr_gnd] || [get_property $pin lib_pin_name] eq "CLK"} {
      continue
    }
    set key [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::so::activity($key)]} {
      set duty [lindex $::so::activity($key) 1]
    } else {
      set duty [lindex [get_property $pin activity] 1]
      incr defaults
    }
    sta::set_power_pin_activity $pin 0 $duty
  }
}
utl::info FLW 910 "$defaults flop pins had no activity of sign-off's and kept the timer's duty cycle"

set clock_pin {}
set changed 0
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  if {[dict exists $roles $name] && [lindex [dict get $roles $name] 1] eq "flop"} {
    dict set clock_pin $name $internal
  } elseif {abs($total - [dict get $session_total $name]) > 1e-15} {
    incr changed
  }
}
if {$changed > 0} {
  utl::error FLW 911 "the flops' activity changed the power of $changed other instances"
}

# ROLE TABLE
set out [open $::env(POWER_ROLES) w]
puts $out "instance\tcell\trole\tport\tdriver\tdepth\tlevel\tload_ff\tclock_pin_w"
foreach {name row} $roles {
  set clock_pin_power -
  if {[dict exists $clock_pin $name]} {
    set clock_pin_power [dict get $clock_pin $name]
  }
  puts $out [join [list $name {*}$row $clock_pin_power] \t]
}
close $out
utl::info FLW 912 "[dict size $roles] instances on the clock trees written to $::env(POWER_ROLES)\
  in [expr {[clock seconds] - $started}] s"
