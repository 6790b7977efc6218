Trunk stage: every trunk net held to the trunk report's reach of its own pins.

After the trunk route the stage checks each trunk net with the report's rule
(near_pin and pin_reach, moved into scripts/clock_tree.tcl for both). A net
with Metal2 or Metal3 beyond 5 um of its own pins loses its wire and is
routed again in a session of its own (flow/trunk_reach.tcl), with Metal2 and
Metal3 open only over its own pins and the other trunk wires held as fixed
wiring with keep-outs; its wire is copied back and checked again, up to three
rounds, and the stage stops if a net still fails.

Applies with `git apply eco/trunk_reach.patch` to main at 61f9af3. Tried on
trial t18's global route (a0d3c4b, whose trunk stage reproduced run P17's
one net beyond reach): the net was routed again in one round in each of the
three antenna passes, and the trunk report passed, 0 of 1,591. Run P18's
trunk stage had no net beyond reach, so its flow does not carry the patch,
and no full build has run with it.

diff --git a/flow/stages/route.mk b/flow/stages/route.mk
index b8ce290..f08c5cd 100644
--- a/flow/stages/route.mk
+++ b/flow/stages/route.mk
@@ -12,7 +12,7 @@ $(KEYS)/route: $(BUILD)/cts/4_cts.odb FORCE
 	$(call key,$< flow/load.tcl flow/checks.tcl flow/held_cells.tcl flow/layer_rc.tcl flow/route.tcl flow/clock_routing.tcl $(FUNC_SDC),NUM_CORES=$(NUM_CORES) $(shell openroad -version))
 
 $(KEYS)/trunks: $(KEYS)/route FORCE
-	$(call key,$< flow/load.tcl flow/checks.tcl flow/layer_rc.tcl flow/trunks.tcl flow/trunk_wires.tcl scripts/clock_tree.tcl flow/clock_routing.tcl $(FUNC_SDC),NUM_CORES=$(NUM_CORES))
+	$(call key,$< flow/load.tcl flow/checks.tcl flow/layer_rc.tcl flow/trunks.tcl flow/trunk_reach.tcl flow/trunk_wires.tcl scripts/clock_tree.tcl flow/clock_routing.tcl $(FUNC_SDC),NUM_CORES=$(NUM_CORES))
 
 $(KEYS)/detail: $(KEYS)/trunks FORCE
 	$(call key,$< flow/load.tcl flow/route_detail.tcl flow/trunk_wires.tcl scripts/clock_tree.tcl flow/clock_routing.tcl,NUM_CORES=$(NUM_CORES))
@@ -47,7 +47,7 @@ $(BUILD)/route/5_1_trunks.odb: $(KEYS)/trunks $(BUILD)/route/5_1_global.odb
 	    cp $(LOGS)/5_1_trunks_$$pass.log $(LOGS)/5_1_trunks.log; exit 0; fi; \
 	  grep -q "FLW-0867" $(LOGS)/5_1_trunks_$$pass.log || { tail -n 40 $(LOGS)/5_1_trunks_$$pass.log; exit 1; }; \
 	done; echo "the trunk stage still lists diodes after five passes"; exit 1
-	@grep -E "FLW-086[2346]|FLW-0869" $(LOGS)/5_1_trunks.log
+	@grep -E "FLW-086[2346]|FLW-0869|FLW-087[12]" $(LOGS)/5_1_trunks.log
 
 $(BUILD)/route/5_2_route.odb: $(KEYS)/detail $(BUILD)/route/5_1_trunks.odb
 	$(call run,BUILD_DIR=$(BUILD) $(OPENROAD) flow/route_detail.tcl,5_2_route)
diff --git a/flow/trunk_wires.tcl b/flow/trunk_wires.tcl
index ac2fa90..90a5bad 100644
--- a/flow/trunk_wires.tcl
+++ b/flow/trunk_wires.tcl
@@ -116,6 +116,59 @@ proc encode_wire {net ops type} {
   $encoder end
 }
 
+# Decoded wire entries with every object given by name, so that a wire
+# routed in another session can be encoded here (object_ops and
+# encode_wire).
+proc named_ops {ops} {
+  set named {}
+  foreach op $ops {
+    lassign $op kind index value
+    switch $kind {
+      path { lappend named [list path $index [$value getName] [lindex $op 3]] }
+      junction - short - vwire { lappend named [list $kind $index $value [[lindex $op 3] getName] [lindex $op 4]] }
+      via - tech_via - bterm { lappend named [list $kind $index [$value getName]] }
+      iterm { lappend named [list iterm $index [[$value getInst] getName] [[$value getMTerm] getName]] }
+      rule { lappend named [list rule $index [[$value getLayer] getName]] }
+      default { lappend named $op }
+    }
+  }
+  return $named
+}
+
+proc object_ops {net named} {
+  set block [ord::get_db_block]
+  set tech [ord::get_db_tech]
+  set ops {}
+  foreach op $named {
+    lassign $op kind index value
+    switch $kind {
+      path { set object [$tech findLayer $value] }
+      junction - short - vwire { set object [$tech findLayer [lindex $op 3]] }
+      via { set object [$block findVia $value] }
+      tech_via { set object [$tech findVia $value] }
+      bterm { set object [$block findBTerm $value] }
+      iterm {
+        set inst [$block findInst $value]
+        set object [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [lindex $op 3]]}]
+      }
+      rule { set object [[$net getNonDefaultRule] getLayerRule [$tech findLayer $value]] }
+      default {
+        lappend ops $op
+        continue
+      }
+    }
+    if {$object eq "NULL"} {
+      utl::error FLW 854 "wire of [$net getName]: $kind [lrange $op 2 end] is not in this database"
+    }
+    switch $kind {
+      junction - short - vwire { lappend ops [lreplace $op 3 3 $object] }
+      iterm { lappend ops [list iterm $index $object] }
+      default { lappend ops [lreplace $op 2 2 $object] }
+    }
+  }
+  return $ops
+}
+
 # Every shape of a net's wire, segments at their rule width and vias by
 # name, as sorted text lines.
 proc wire_shapes {net} {
@@ -186,6 +239,82 @@ proc wire_metal {net layers} {
   return $result
 }
 
+# PIN WINDOWS
+# The trunk routes block Metal2 and Metal3 over the whole die, the west
+# margin with the ring_clk pin included, except for a window over each pin of
+# the nets they route: the pin's x-range with 1 um either side, over the full
+# height of its row, or the pin grown by 1 um where no row holds it. Every pin
+# then climbs to Metal4 by a stack of vias in place. The blocked area is cut
+# into strips along the rows.
+proc pin_windows {nets} {
+  set block [ord::get_db_block]
+  set grow [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
+  set rows {}
+  foreach row [$block getRows] {
+    lappend rows [list [[$row getBBox] yMin] [[$row getBBox] yMax]]
+  }
+  set windows {}
+  foreach net $nets {
+    set pins [lmap iterm [$net getITerms] {$iterm getBBox}]
+    foreach bterm [$net getBTerms] {
+      lappend pins [$bterm getBBox]
+    }
+    foreach pin $pins {
+      set y0 [expr {[$pin yMin] - $grow}]
+      set y1 [expr {[$pin yMax] + $grow}]
+      set middle [expr {([$pin yMin] + [$pin yMax]) / 2}]
+      foreach row $rows {
+        if {$middle >= [lindex $row 0] && $middle <= [lindex $row 1]} {
+          lassign $row y0 y1
+          break
+        }
+      }
+      lappend windows [list [expr {[$pin xMin] - $grow}] $y0 [expr {[$pin xMax] + $grow}] $y1]
+    }
+  }
+  return $windows
+}
+
+proc block_outside {windows} {
+  set block [ord::get_db_block]
+  set tech [ord::get_db_tech]
+  set die [$block getDieArea]
+  set edges [list [$die yMin] [$die yMax]]
+  foreach window $windows {
+    lappend edges [lindex $window 1] [lindex $window 3]
+  }
+  set edges [lsort -integer -unique $edges]
+  set strips {}
+  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
+    set y0 [lindex $edges $i]
+    set y1 [lindex $edges [expr {$i + 1}]]
+    set spans {}
+    foreach window $windows {
+      lassign $window wx0 wy0 wx1 wy1
+      if {$wy0 < $y1 && $wy1 > $y0} {
+        lappend spans [list $wx0 $wx1]
+      }
+    }
+    set x [$die xMin]
+    foreach span [lsort -integer -index 0 $spans] {
+      if {[lindex $span 0] > $x} {
+        lappend strips [list $x $y0 [lindex $span 0] $y1]
+      }
+      set x [expr {max($x, [lindex $span 1])}]
+    }
+    if {$x < [$die xMax]} {
+      lappend strips [list $x $y0 [$die xMax] $y1]
+    }
+  }
+  set obstructions {}
+  foreach layer {Metal2 Metal3} {
+    foreach strip $strips {
+      lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$strip]
+    }
+  }
+  return $obstructions
+}
+
 # KEEP-OUTS
 # Obstructions over every trunk shape on Metal4 and Metal5, grown by the
 # double rule's spacing. They are removed again before the database is
diff --git a/flow/trunks.tcl b/flow/trunks.tcl
index 379fe97..38b759a 100644
--- a/flow/trunks.tcl
+++ b/flow/trunks.tcl
@@ -11,8 +11,6 @@ source flow/layer_rc.tcl
 set_routing_layers -signal Metal2-Metal5
 source flow/clock_routing.tcl
 set block [ord::get_db_block]
-set tech [ord::get_db_tech]
-set dbu [$block getDbUnitsPerMicron]
 
 # TRUNK NETS
 # The trunk report's own selection. Each net must carry the double rule and
@@ -76,89 +74,43 @@ if {[file exists $size_list]} {
 # The detailed router routes only nets with guides, so the guides of every
 # other net are held in this session and given back before the database is
 # written.
-set held_guides {}
-foreach net $trunk {
-  set is_trunk($net) 1
-}
-foreach net [$block getNets] {
-  if {[$net isSpecial] || [info exists is_trunk($net)]} {
-    continue
-  }
+proc hold_guides {net} {
   set guides {}
   foreach guide [$net getGuides] {
     lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
       [$guide isConnectedToTerm] [$guide isJumper]]
   }
-  if {[llength $guides] > 0} {
-    lappend held_guides $net $guides
-    $net clearGuides
-  }
+  $net clearGuides
+  return $guides
 }
 
-# PIN WINDOWS
-# Metal2 and Metal3 are blocked over the whole die, the west margin with the
-# ring_clk pin included, except for a window over each trunk pin: the pin's
-# x-range with 1 um either side, over the full height of its row, or the pin
-# grown by 1 um where no row holds it. Every pin then climbs to Metal4 by a
-# stack of vias in place. The blocked area is cut into strips along the rows.
-set grow [expr {round(1.0 * $dbu)}]
-set rows {}
-foreach row [$block getRows] {
-  lappend rows [list [[$row getBBox] yMin] [[$row getBBox] yMax]]
-}
-set windows {}
-foreach net $trunk {
-  set pins [lmap iterm [$net getITerms] {$iterm getBBox}]
-  foreach bterm [$net getBTerms] {
-    lappend pins [$bterm getBBox]
-  }
-  foreach pin $pins {
-    set y0 [expr {[$pin yMin] - $grow}]
-    set y1 [expr {[$pin yMax] + $grow}]
-    set middle [expr {([$pin yMin] + [$pin yMax]) / 2}]
-    foreach row $rows {
-      if {$middle >= [lindex $row 0] && $middle <= [lindex $row 1]} {
-        lassign $row y0 y1
-        break
-      }
+proc give_back_guides {held} {
+  foreach {net guides} $held {
+    foreach entry $guides {
+      lassign $entry layer via_layer box congested to_term jumper
+      set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
+      $guide setIsConnectedToTerm $to_term
+      $guide setIsJumper $jumper
     }
-    lappend windows [list [expr {[$pin xMin] - $grow}] $y0 [expr {[$pin xMax] + $grow}] $y1]
   }
 }
-set die [$block getDieArea]
-set edges [list [$die yMin] [$die yMax]]
-foreach window $windows {
-  lappend edges [lindex $window 1] [lindex $window 3]
-}
-set edges [lsort -integer -unique $edges]
-set strips {}
-for {set i 0} {$i < [llength $edges] - 1} {incr i} {
-  set y0 [lindex $edges $i]
-  set y1 [lindex $edges [expr {$i + 1}]]
-  set spans {}
-  foreach window $windows {
-    lassign $window wx0 wy0 wx1 wy1
-    if {$wy0 < $y1 && $wy1 > $y0} {
-      lappend spans [list $wx0 $wx1]
-    }
-  }
-  set x [$die xMin]
-  foreach span [lsort -integer -index 0 $spans] {
-    if {[lindex $span 0] > $x} {
-      lappend strips [list $x $y0 [lindex $span 0] $y1]
-    }
-    set x [expr {max($x, [lindex $span 1])}]
-  }
-  if {$x < [$die xMax]} {
-    lappend strips [list $x $y0 [$die xMax] $y1]
-  }
+
+set held_guides {}
+foreach net $trunk {
+  set is_trunk($net) 1
 }
-set obstructions {}
-foreach layer {Metal2 Metal3} {
-  foreach strip $strips {
-    lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$strip]
+foreach net [$block getNets] {
+  if {[$net isSpecial] || [info exists is_trunk($net)] || [llength [$net getGuides]] == 0} {
+    continue
   }
+  lappend held_guides $net [hold_guides $net]
 }
+
+# PIN WINDOWS
+# Metal2 and Metal3 are blocked over the whole die except for a window over
+# each trunk pin, so every pin climbs to Metal4 in place.
+set windows [pin_windows $trunk]
+set obstructions [block_outside $windows]
 utl::info FLW 863 "[llength $windows] pin windows, [llength $obstructions] obstructions on Metal2 and Metal3"
 
 # TRUNK ROUTE
@@ -175,6 +127,81 @@ if {$markers > 0} {
   utl::error FLW 865 "$markers trunk route markers"
 }
 
+# PIN REACH
+# A window serves any trunk net that passes, so a route can take Metal2 or
+# Metal3 through the window of another net's pin, beyond the trunk report's
+# reach of its own. Such nets lose their wires and are routed again alone,
+# with Metal2 and Metal3 open only over their own pins and every other trunk
+# wire in place. The router reads obstructions only in its first run of a
+# session, so this route runs in a session of its own on a copy of the
+# database, and its wires are copied back here.
+proc far_nets {nets} {
+  global trunk_layers pin_reach
+  set far {}
+  foreach net $nets {
+    if {[$net getWire] eq "NULL"} {
+      lappend far $net
+      continue
+    }
+    foreach shape [wire_shapes $net] {
+      lassign $shape layer x0 y0 x1 y1
+      if {$layer ne "via" && $layer ni $trunk_layers && ![near_pin $net $x0 $y0 $x1 $y1 $pin_reach]} {
+        lappend far $net
+        break
+      }
+    }
+  }
+  return $far
+}
+
+set far [far_nets $trunk]
+set rerouted 0
+set rounds 0
+while {[llength $far] > 0 && $rounds < 3} {
+  incr rounds
+  utl::info FLW 871 "reach round $rounds: [llength $far] trunk nets beyond $pin_reach um of their own pins routed again: [lmap net $far {$net getName}]"
+  foreach net $far {
+    set is_far($net) 1
+    if {[$net getWire] ne "NULL"} {
+      odb::dbWire_destroy [$net getWire]
+    }
+  }
+  set held_trunk {}
+  foreach net $trunk {
+    if {![info exists is_far($net)]} {
+      lappend held_trunk $net [hold_guides $net]
+    }
+  }
+  write_db $build_dir/route/trunk_reach.odb
+  give_back_guides $held_trunk
+  set channel [open $build_dir/route/trunk_reach.txt w]
+  puts $channel [lmap net $far {$net getName}]
+  close $channel
+
+  flush stdout
+  if {[catch {exec openroad -no_init -threads [thread_count] -exit flow/trunk_reach.tcl >@ stdout 2>@ stderr}]} {
+    utl::error FLW 873 "the route of reach round $rounds failed"
+  }
+  file delete $build_dir/route/trunk_reach.odb
+  set channel [open $build_dir/route/trunk_reach_wires.txt]
+  foreach line [split [string trim [read $channel]] \n] {
+    lassign $line name named text shapes
+    set net [$block findNet $name]
+    encode_wire $net [object_ops $net $named] ""
+    if {[ops_text [wire_ops [$net getWire]] 1] ne $text || [wire_shapes $net] ne $shapes} {
+      utl::error FLW 874 "$name changed when copied from reach round $rounds"
+    }
+  }
+  close $channel
+  incr rerouted [llength $far]
+  array unset is_far
+  set far [far_nets $trunk]
+}
+if {[llength $far] > 0} {
+  utl::error FLW 875 "[llength $far] trunk nets still beyond $pin_reach um of their own pins after $rounds reach rounds: [lmap net $far {$net getName}]"
+}
+utl::info FLW 872 "[llength $trunk] trunk nets keep their wire off [join $trunk_layers { and }] within $pin_reach um of their own pins, $rerouted routed again in $rounds reach rounds"
+
 # ANTENNAS
 # Each gate on a trunk net must stay within 0.9 of every antenna ratio, so
 # that the ECO round's repair, with its 10% margin, never adds a diode to a
@@ -283,12 +310,5 @@ close $channel
 check_trunk_wires $trunk $build_dir/route/trunk_shapes.txt
 
 # GUIDES BACK
-foreach {net guides} $held_guides {
-  foreach entry $guides {
-    lassign $entry layer via_layer box congested to_term jumper
-    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
-    $guide setIsConnectedToTerm $to_term
-    $guide setIsJumper $jumper
-  }
-}
+give_back_guides $held_guides
 write_db $build_dir/route/5_1_trunks.odb
diff --git a/scripts/clock_tree.tcl b/scripts/clock_tree.tcl
index d591520..7840500 100644
--- a/scripts/clock_tree.tcl
+++ b/scripts/clock_tree.tcl
@@ -77,3 +77,29 @@ proc trunk_nets {port} {
   }
   return $nets
 }
+
+# PIN REACH
+# Off the trunk layers, a trunk net's wire may only reach down to its own
+# pins, within pin_reach um of one of them. The trunk report holds every
+# trunk net to this and the trunk stage holds its own routes to it.
+set trunk_layers {Metal4 Metal5}
+set pin_reach 5.0
+
+proc near_pin {net x0 y0 x1 y1 reach} {
+  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
+  set margin [expr {round($reach * $dbu)}]
+  set pins {}
+  foreach iterm [$net getITerms] {
+    lappend pins [$iterm getBBox]
+  }
+  foreach bterm [$net getBTerms] {
+    lappend pins [$bterm getBBox]
+  }
+  foreach pin $pins {
+    if {$x0 <= [$pin xMax] + $margin && [$pin xMin] - $margin <= $x1 &&
+        $y0 <= [$pin yMax] + $margin && [$pin yMin] - $margin <= $y1} {
+      return 1
+    }
+  }
+  return 0
+}
diff --git a/scripts/clock_trunks.tcl b/scripts/clock_trunks.tcl
index 9e28d75..d07c0a9 100644
--- a/scripts/clock_trunks.tcl
+++ b/scripts/clock_trunks.tcl
@@ -16,27 +16,6 @@ set dbu [$block getDbUnitsPerMicron]
 # pin_reach um. Routed wires are read where they exist, global-route guides
 # otherwise, and a net with neither is an exception.
 set rule clock_double
-set trunk_layers {Metal4 Metal5}
-set pin_reach 5.0
-
-proc near_pin {net x0 y0 x1 y1 reach} {
-  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
-  set margin [expr {round($reach * $dbu)}]
-  set pins {}
-  foreach iterm [$net getITerms] {
-    lappend pins [$iterm getBBox]
-  }
-  foreach bterm [$net getBTerms] {
-    lappend pins [$bterm getBBox]
-  }
-  foreach pin $pins {
-    if {$x0 <= [$pin xMax] + $margin && [$pin xMin] - $margin <= $x1 &&
-        $y0 <= [$pin yMax] + $margin && [$pin yMin] - $margin <= $y1} {
-      return 1
-    }
-  }
-  return 0
-}
 
 proc add_length {lengths layer length} {
   if {[dict exists $lengths $layer]} {
diff --git a/flow/trunk_reach.tcl b/flow/trunk_reach.tcl
new file mode 100644
index 0000000..db0a4b4
--- /dev/null
+++ b/flow/trunk_reach.tcl
@@ -0,0 +1,61 @@
+source flow/load.tcl
+source flow/trunk_wires.tcl
+
+read_db $build_dir/route/trunk_reach.odb
+set_routing_layers -signal Metal2-Metal5
+source flow/clock_routing.tcl
+set block [ord::get_db_block]
+
+# NETS
+# The listed trunk nets have their guides and no wire. Every other net that
+# has a wire is a trunk net without guides and must keep its wire.
+set channel [open $build_dir/route/trunk_reach.txt]
+set nets [lmap name [string trim [read $channel]] {$block findNet $name}]
+close $channel
+set others {}
+foreach net [$block getNets] {
+  if {[$net getWire] ne "NULL"} {
+    lappend others $net
+    set kept($net) [wire_shapes $net]
+  }
+}
+
+# FIXED WIRES AND KEEP-OUTS
+# The other trunk wires pass through windows that are blocked here, and the
+# router takes up routed wire that meets an obstruction. In this session
+# they are fixed, with keep-outs at the double spacing on Metal4 and Metal5
+# as in the detailed route of the other nets.
+foreach net $others {
+  write_fixed $net
+}
+set obstructions [trunk_keepouts $others 0.42]
+
+# ROUTE
+set windows [pin_windows $nets]
+lappend obstructions {*}[block_outside $windows]
+utl::info FLW 876 "[llength $nets] trunk nets routed through the [llength $windows] windows over their own pins"
+detailed_route -output_drc $build_dir/reports/trunk_reach_drc.rpt -verbose 1
+foreach obstruction $obstructions {
+  odb::dbObstruction_destroy $obstruction
+}
+set channel [open $build_dir/reports/trunk_reach_drc.rpt]
+set markers [regexp -all {violation type} [read $channel]]
+close $channel
+if {$markers > 0} {
+  utl::error FLW 877 "$markers route markers"
+}
+foreach net $others {
+  if {[wire_shapes $net] ne $kept($net)} {
+    utl::error FLW 878 "the route moved the wire of [$net getName]"
+  }
+}
+
+# WIRES
+set channel [open $build_dir/route/trunk_reach_wires.txt w]
+foreach net $nets {
+  if {[$net getWire] ne "NULL"} {
+    set ops [wire_ops [$net getWire]]
+    puts $channel [list [$net getName] [named_ops $ops] [ops_text $ops 1] [wire_shapes $net]]
+  }
+}
+close $channel
