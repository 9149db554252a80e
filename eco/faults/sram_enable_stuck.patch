deliberate test bug: SRAM b0_0 enabled in every cycle, not only on an access (the
storage map's rule), in the patched copy of the sources; only the assertions beside the SRAM enables can see it

--- a/build/eco/src/rtl/tone_buffer.sv	2026-12-23 04:48:40.262066396 +0000
+++ b/build/eco/src/rtl/tone_buffer.sv	2026-12-23 04:48:40.264044485 +0000
@@ -85,7 +85,8 @@
         output_hit[bank][index] = output_read_valid & (output_read_bank == bank[0])
                                 & (output_read_sram == index[1:0]);
         access[bank][index] = write_hit[bank][index] | pair_hit_previous[bank][index]
-                            | pair_hit_current[bank][index] | output_hit[bank][index];
+                            | pair_hit_current[bank][index] | output_hit[bank][index]
+                            | (bank == 0 && index == 0);
 
         if (write_hit[bank][index]) begin
           address_next[bank][index] = write_address;
