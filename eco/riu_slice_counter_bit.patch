Bit 31 of the slice's counter read-back inverted, the metal-only stage's test of a functional change

--- a/model/riu_model.py
+++ b/model/riu_model.py
@@ -362,7 +362,7 @@
         name = ["logged", "misses", "repeats", "overflows"][((address - REG_LOGGED) % 16) // 4]
         if name in self.slices[slice_index].unknown:
             raise ValueError("%s of slice %d depends on the order that a directory trial took" % (name, slice_index))
-        return self.slices[slice_index].counters[name]
+        return self.slices[slice_index].counters[name] ^ (1 << 31)
 
     def register_value(self, address):
         if address == REG_ID:
--- a/rtl/riu_slice.sv
+++ b/rtl/riu_slice.sv
@@ -278,7 +278,7 @@
   end
 
   assign rb_ack = rb_ack_q;
-  assign rb_rdata = rb_rdata_q;
+  assign rb_rdata = {~rb_rdata_q[31], rb_rdata_q[30:0]};
 
   // chains are stitched in layout
   assign scan_out = '0;
