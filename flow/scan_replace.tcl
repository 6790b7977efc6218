source flow/load.tcl

read_db $build_dir/floorplan/2_1_floorplan.odb
set block [ord::get_db_block]

# SCAN FLOP SWAP
# Every flop becomes a mux-D scan flop with the same name and nets, and its
# scan enable joins scan_en. The scan inputs stay open until the chains are
# stitched after global placement. This runs before the power grid, because
# the stock scan_replace crashes on a block that has one.
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbp_1]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_dfrbp* $master]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK RESET_B Q Q_N} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set nets $pin [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}

# UNSCANNED STATE
# Only clock gates may hold state outside the chains.
set unscanned 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  set name [$master getName]
  if {$name ne "sg13g2_sdfrbp_1" && $name ne "sg13g2_slgcp_1"} {
    utl::warn FLW 201 "[$inst getName] ($name) is not in a scan chain"
    incr unscanned
  }
}
if {$unscanned > 0} {
  utl::error FLW 202 "$unscanned sequential cells cannot be scanned"
}
utl::info FLW 203 "$swapped flops replaced by sg13g2_sdfrbp_1"

global_connect
write_db $build_dir/floorplan/2_2_scan.odb
