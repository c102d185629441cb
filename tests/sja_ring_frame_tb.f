rtl/sja_pkg.sv
-y rtl
-y rtl/macros
+libext+.sv
tests/sja_ring_frame_tb.sv
