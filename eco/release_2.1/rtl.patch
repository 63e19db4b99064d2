diff --git a/model/kimbolton_model.py b/model/kimbolton_model.py
index 9afe730..dc80973 100644
--- a/model/kimbolton_model.py
+++ b/model/kimbolton_model.py
@@ -37,7 +37,7 @@ MEM_WDATA = 0x11
 MEM_RDATA = 0x12
 MEM_COMMAND = 0x13
 
-CHIP_ID = 0x4B434D01
+CHIP_ID = 0x4B434D03
 
 # MEMORY SELECTS
 MEM_GAIN = 0
diff --git a/model/test_model.py b/model/test_model.py
index 164eb7c..44834b3 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -68,7 +68,7 @@ def words_for(column_values, count=16):
 
 def check_dwells():
     model = chip.KimboltonModel()
-    assert model.read_register(chip.ID) == 0x4B434D01
+    assert model.read_register(chip.ID) == 0x4B434D03
     assert model.read_register(chip.AVERAGE) == 0x32
     assert model.read_register(chip.DAC_SHIFT) == 6
     assert model.read_register(chip.ALARM_MASK) == 0x1F
diff --git a/rtl/reg_file.sv b/rtl/reg_file.sv
index 509b6e8..f0170a9 100644
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -67,7 +67,7 @@ module reg_file (
   localparam logic [6:0] MEM_RDATA   = 7'h12;
   localparam logic [6:0] MEM_COMMAND = 7'h13;
 
-  localparam logic [31:0] CHIP_ID = 32'h4B43_4D01;
+  localparam logic [31:0] CHIP_ID = 32'h4B43_4D03;
 
   // WRITE DECODE
   logic write_control;
diff --git a/scripts/reset_tb.sv b/scripts/reset_tb.sv
index fbd98f1..89ee134 100644
--- a/scripts/reset_tb.sv
+++ b/scripts/reset_tb.sv
@@ -231,11 +231,11 @@ module reset_tb;
       failures++;
       $display("RESET FAIL DAC words: %0d loads, %0d words after the first load, %0d not 0x8000, %0d bytes", loads, words, bad_bytes, bytes);
     end
-    if (read_data === 32'h4B434D01) begin
+    if (read_data === 32'h4B434D03) begin
       $display("RESET PASS SPI read of ID: %h", read_data);
     end else begin
       failures++;
-      $display("RESET FAIL SPI read of ID: %h, expected 4b434d01", read_data);
+      $display("RESET FAIL SPI read of ID: %h, expected 4b434d03", read_data);
     end
 
     if (failures == 0) begin
diff --git a/tb/kimbolton_fault_tb.sv b/tb/kimbolton_fault_tb.sv
index e1731a5..bd1872e 100644
--- a/tb/kimbolton_fault_tb.sv
+++ b/tb/kimbolton_fault_tb.sv
@@ -412,7 +412,7 @@ module kimbolton_fault_tb;
     for (int length = 1; length <= CAPTURE_LONGEST; length++)
       expect_equal(captures_seen[length], 4, $sformatf("captures of %0d cycles", length));
     leave_test_mode();
-    reg_check(ID, 32'h4B43_4D01, "ID after scan bursts");
+    reg_check(ID, 32'h4B43_4D03, "ID after scan bursts");
     wait_dwells(3);
     flop_state_report();
   endtask
diff --git a/tb/kimbolton_tb_runs.svh b/tb/kimbolton_tb_runs.svh
index 429be54..f491725 100644
--- a/tb/kimbolton_tb_runs.svh
+++ b/tb/kimbolton_tb_runs.svh
@@ -254,7 +254,7 @@
     wait_grid();
 
     // reset values
-    reg_check(ID, 32'h4B43_4D01, "ID");
+    reg_check(ID, 32'h4B43_4D03, "ID");
     reg_check(CONTROL, 0, "CONTROL");
     reg_check(COMMAND, 0, "COMMAND");
     reg_check(AVERAGE, 32'h32, "AVERAGE");
@@ -293,7 +293,7 @@
     reg_write(7'h06, 32'hFFFF_FFFF);
     reg_write(7'h20, 32'hFFFF_FFFF);
     reg_write(7'h7F, 32'hFFFF_FFFF);
-    reg_check(ID, 32'h4B43_4D01, "ID after a write");
+    reg_check(ID, 32'h4B43_4D03, "ID after a write");
     reg_check(BIST_RESULT, 0, "BIST_RESULT after a write");
     reg_check(MEM_RDATA, 0, "MEM_RDATA after a write");
     reg_check(7'h06, 0, "undefined address after a write");
@@ -359,7 +359,7 @@
       end
       spi_frame(0, ID, 0, data, 30);
       spi_frame(0, ID, 0, data, 52);
-      expect_equal(data, 32'h4B43_4D01, "ID read with 52 edges");
+      expect_equal(data, 32'h4B43_4D03, "ID read with 52 edges");
       value = random32() & 32'h7FF;
       spi_align(48, 172, 236);
       spi_frame(1, 7'h0A, value, data, 53, 1);
@@ -681,7 +681,7 @@
     // rst_n alone at its minimum, with a transaction starting as it ends
     reset_pulse();
     reg_check(DAC_SHIFT, 6, "DAC_SHIFT in the first transaction after rst_n");
-    reg_check(ID, 32'h4B43_4D01, "ID after rst_n");
+    reg_check(ID, 32'h4B43_4D03, "ID after rst_n");
     reg_check(CONTROL, 0, "CONTROL after rst_n");
     reg_check(AVERAGE, 32'h32, "AVERAGE after rst_n");
     for (int c = 0; c < 4; c++)
@@ -772,7 +772,7 @@
       end
       spi_frame(1, CONTROL, 0, unused, 47);
       spi_frame(0, ID, 0, data, 20);
-      reg_check(ID, 32'h4B43_4D01, "ID after a cut read");
+      reg_check(ID, 32'h4B43_4D03, "ID after a cut read");
       wait_dwells(2);
     end
 
@@ -786,7 +786,7 @@
       end
     join
     reg_check(7'h0B, 0, "LOCK_POINT3 after rst_n during its write");
-    reg_check(ID, 32'h4B43_4D01, "ID after rst_n during a transaction");
+    reg_check(ID, 32'h4B43_4D03, "ID after rst_n during a transaction");
     wait_init_done();
     fork
       spi_frame(1, CONTROL, 32'h1, unused, 48);
@@ -1385,7 +1385,7 @@
     #(32.0 * clk_period - 1.0);
     rst_n = 1;
     wait_grid();
-    reg_check(ID, 32'h4B43_4D01, "ID after test mode");
+    reg_check(ID, 32'h4B43_4D03, "ID after test mode");
     reg_check(DAC_SHIFT, 6, "DAC_SHIFT after test mode");
     wait_dwells(3);
     reg_read_quiet(LATE_COUNT, data);
