diff --git a/flow/eco.tcl b/flow/eco.tcl
index 8ce1e77..7b24881 100644
--- a/flow/eco.tcl
+++ b/flow/eco.tcl
@@ -273,6 +273,7 @@ if {$::env(ECO_REPAIR) == 1} {
     set old_master [$buffer getMaster]
     if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$old_master getName] -> stem vt]} continue
     set twins [expr {$offset > 0 ? {R L L SL} : {SL L L R}}]
+    if {![dict exists $twins $vt]} continue
     set twin [[ord::get_db] findMaster ${stem}[dict get $twins $vt]]
     if {$twin eq "NULL" || [$twin getName] eq [$old_master getName]} continue
     set before [worst_slacks]
@@ -326,6 +327,8 @@ if {$::env(ECO_REPAIR) == 1} {
         dict set tried [$buffer getName] 1
         set old_master [$buffer getMaster]
         if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$old_master getName] -> stem vt]} continue
+        # a buffer at the end of the order has no twin on this side
+        if {![dict exists $twins $vt]} continue
         set twin [[ord::get_db] findMaster ${stem}[dict get $twins $vt]]
         if {$twin eq "NULL" || [$twin getName] eq [$old_master getName]} continue
         set before [worst_slacks]
