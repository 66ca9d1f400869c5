--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -43,9 +43,9 @@
 
 # FUNCTIONAL CROSSINGS
 # In shift scan_en selects the scan input of every flop, so the functional D
-# pins at the TBCLK crossings capture nothing. Both trees carry SCAN_CLK, with
-# different insertion delays, so these pins are kept out of hold checks here;
-# the functional mode bounds the crossings themselves.
+# pins at the TBCLK crossings capture nothing, and their hold is not checked
+# here. The capture mode checks it with both trees on SCAN_CLK, and the
+# functional mode bounds the crossings themselves.
 set sep [expr {[llength [get_cells -quiet u_tsync]] ? "/" : "."}]
 set crossing_pins [get_pins "u_tsync${sep}u_gray_sync${sep}stage1*/D u_tsync${sep}u_valid_sync${sep}stage1*/D u_tsync${sep}u_ack_sync${sep}stage1*/D u_tbase${sep}u_toggle_sync${sep}stage1*/D u_tbase${sep}u_return_sync${sep}stage1*/D u_tbase${sep}pre_cur*/D u_tbase${sep}en_cur*/D"]
 set_false_path -hold -to $crossing_pins
