-y rtl
-y rtl/models
+libext+.v
tb/models/ICGx1_ASAP7_75t_R.v
model/nie_reference_pkg.sv
tb/nie_bench_pkg.sv
tb/impairment_engine_tb.sv
