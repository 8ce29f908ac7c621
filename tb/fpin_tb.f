+incdir+model
+incdir+tb
tb/macros/fpin_macro_log_pkg.sv
tb/macros/fakeregfile_128x64.sv
tb/macros/fakeram_256x128.sv
tb/macros/fakeram7_256x32.sv
model/fpin_model_pkg.sv
tb/fpin_tb_pkg.sv
tb/fpin_els_receiver.sv
tb/fpin_axi_checker.sv
tb/fpin_tb.sv
