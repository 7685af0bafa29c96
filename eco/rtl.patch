--- a/rtl/tap.sv
+++ b/rtl/tap.sv
@@ -85,13 +85,25 @@
   // INSTRUCTION REGISTER
   always_ff @(posedge tck or negedge trst_n) begin
     if (!trst_n) begin
-      ir_shift_q    <= IR_CAPTURE;
+      ir_shift_q <= IR_CAPTURE;
+    end else begin
+      case (state_q)
+        CAPTURE_IR: ir_shift_q <= IR_CAPTURE;
+        SHIFT_IR:   ir_shift_q <= {tap_tdi, ir_shift_q[3:1]};
+        default:    ;
+      endcase
+    end
+  end
+
+  // The instruction and the mode registers update at the falling edge in Update-IR, Update-DR and
+  // Test-Logic-Reset, as IEEE 1149.1 has it. The state and both shift stages hold still while
+  // tck is low, so their enables are those of the rising edge.
+  always_ff @(negedge tck or negedge trst_n) begin
+    if (!trst_n) begin
       instruction_q <= IR_IDCODE;
     end else begin
       case (state_q)
         TEST_LOGIC_RESET: instruction_q <= IR_IDCODE;
-        CAPTURE_IR:       ir_shift_q    <= IR_CAPTURE;
-        SHIFT_IR:         ir_shift_q    <= {tap_tdi, ir_shift_q[3:1]};
         UPDATE_IR:        instruction_q <= ir_shift_q;
         default:          ;
       endcase
@@ -137,7 +149,7 @@
   end
 
   // MODE REGISTERS
-  always_ff @(posedge tck or negedge trst_n) begin
+  always_ff @(negedge tck or negedge trst_n) begin
     if (!trst_n) begin
       scan_mode_q <= 1'b0;
       bist_run_q  <= 1'b0;
