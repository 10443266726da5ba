Core period of the B0 stepping, 850 MHz, applied by flow/b0.mk to copies of the A0 constraints

--- a/constraints/cnm.sdc
+++ b/constraints/cnm.sdc
@@ -13,3 +13,3 @@
 # Clocks
-set core_period 1219.5
+set core_period 1176.5
 if {$mode eq "shift"} {
--- a/constraints/cnm_port.sdc
+++ b/constraints/cnm_port.sdc
@@ -13,3 +13,3 @@
 # Clock
-set core_period 1219.5
+set core_period 1176.5
 if {$mode eq "shift"} {
