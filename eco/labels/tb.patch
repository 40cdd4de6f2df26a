diff --git a/tb/carthage_dil_tb.sv b/tb/carthage_dil_tb.sv
index e210f9b..79ecff2 100644
--- a/tb/carthage_dil_tb.sv
+++ b/tb/carthage_dil_tb.sv
@@ -97,7 +97,7 @@ module carthage_dil_tb;
   endtask
 
   function automatic string case_path(input string file);
-    return {"build/eco/gap/src/tests/cases/", test_name, "/", file};
+    return {"build/eco/labels/src/tests/cases/", test_name, "/", file};
   endfunction
 
   // A missing file only warns in $readmemh, so each file is opened first and its line count compared.
