Final-stage reroute of the signal nets shorted to a cell rail, the trial of
the sixteenth pass (runs/sixteenth-pass.rst). It applies to flow/final.tcl
at 8ce7851 (git apply eco/rail_short_reroute.patch), which gives the final
stage of 554cc61. On the ECO stage's database of that pass it took the wires
off the three nets that the second route had left shorted to VPWR or VGND
below ct_mem[1]'s south-west corner and routed them again, and the router
drew the same three shorts. The build and CI do not use it.

diff --git a/flow/final.tcl b/flow/final.tcl
index 0d01866..8c74de9 100644
--- a/flow/final.tcl
+++ b/flow/final.tcl
@@ -10,6 +10,47 @@ read_sdc $::env(SDC)
 set reports $build/6_final
 file mkdir $reports
 
+# SHORTS TO THE RAILS
+# In the build of 5d97b63 the ECO stage's router ended with three met1 wires shorted to the cell rails among the
+# dense cells below the south-west corner of ct_mem[1], which no later step touches. Each signal net that the last
+# route's report shows shorted to VPWR or VGND loses its wires here and is routed again with the rest in place.
+set last_drc $build/5_eco/round_2/drc.rpt
+if {![file exists $last_drc]} {
+    set last_drc $build/5_droute/drc.rpt
+}
+set handle [open $last_drc]
+set rail_nets {}
+foreach line [split [read $handle] \n] {
+    if {![regexp {^\s*srcs: net:(\S+) net:(\S+)$} $line -> first second]} continue
+    set pair [lsort [list [string map {\\ {}} $first] [string map {\\ {}} $second]]]
+    set rails [lsearch -all -inline -regexp $pair {^(VPWR|VGND)$}]
+    set signal [lsearch -inline -not -regexp $pair {^(VPWR|VGND)$}]
+    if {[llength $rails] == 1 && $signal ni $rail_nets} {
+        lappend rail_nets $signal
+    }
+}
+close $handle
+set rail_report [open $reports/rail_shorts.rpt w]
+puts $rail_report "[llength $rail_nets] nets shorted to a rail in $last_drc: $rail_nets"
+if {[llength $rail_nets] > 0} {
+    set block [ord::get_db_block]
+    global_route -start_incremental -allow_congestion
+    foreach name $rail_nets {
+        set net [$block findNet $name]
+        if {$net eq "NULL"} {
+            error "net $name of $last_drc is not in the database"
+        }
+        if {[$net getWire] ne "NULL"} {
+            odb::dbWire_destroy [$net getWire]
+        }
+    }
+    global_route -end_incremental -allow_congestion
+    set_routing_layers -signal $routing_layers -clock $clock_layers
+    detailed_route -save_guide_updates -verbose 1 -droute_end_iter $droute_iterations -output_drc $reports/drc.rpt
+    puts $rail_report "routed again, see $reports/drc.rpt"
+}
+close $rail_report
+
 # PIN JOGS
 # The router reaches a turned corner-turn macro's side pin on met4 along the face, and enters din0[24] from a jog on
 # met1's crosswise line 0.37 um below the pin centre, through the 0.30 um gap above the unconnected dout0[9]. The
