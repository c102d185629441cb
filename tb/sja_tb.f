rtl/sja_pkg.sv
-y rtl
-y rtl/macros
+libext+.sv
tb/sja_tb_pkg.sv
tb/sja_tb_model.sv
tb/sja_lane_sender.sv
tb/sja_result_monitor.sv
tb/sja_ring_master.sv
tb/sja_tb.sv
