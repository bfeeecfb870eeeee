--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -48,6 +48,11 @@
   logic [15:0] spacing_floor;
   logic [31:0] read_data;
 
+  // Define the revision register here and not in the package, because the
+  // partitions read the package and are not rebuilt. Metal step 1 of the
+  // base layers reads 0x01.
+  localparam logic [7:0] ADDR_REVISION = 8'h07;
+
   // acknowledge synchronizer
   bit_sync u_acknowledge_sync (
     .clk(reg_clk),
@@ -187,6 +192,9 @@
         ADDR_MAP: begin
           read_data[SERDES_LANES-1:0] = snapshot_map;
         end
+        ADDR_REVISION: begin
+          read_data[0] = 1'b1;
+        end
         default: begin
           read_data = '0;
         end
