--- a/rtl/top/gtc_word_sync.sv
+++ b/rtl/top/gtc_word_sync.sv
@@ -33,8 +33,14 @@
   // Source side
   // ---------------------------------------------------------------------------
 
-  // the word is held from launch until the acknowledge has returned
-  assign launch = ~request & ~acknowledge_seen;
+  // The word is held from launch until the acknowledge has returned, and
+  // while the source side is in reset. A reset of the source side alone
+  // clears the request and the acknowledge's synchronizer at once, while
+  // the target side may still capture the word of the transfer that the
+  // reset cut short. The source's reset synchronizer releases it two
+  // source edges after its input rises, so the word stays as it was for
+  // at least two source periods after the reset's assertion.
+  assign launch = source_rst_n & ~request & ~acknowledge_seen;
 
   gtc_sync u_acknowledge_sync (
     .clk   (source_clk),
