# Engine constraints with port drivers that the timing views would keep
create_clock -name clk -period 909 [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]
