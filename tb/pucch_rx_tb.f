--timescale 1ns/1ps
+libext+.sv
-y rtl
-y tb/models
rtl/pucch_pkg.sv
tb/pucch_rx_tb.sv
