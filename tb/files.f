tb/fg_sram_pkg.sv
tb/fg_packet_pkg.sv
tb/fg_model_pkg.sv
tb/fg_bench_if.sv
tb/fg_bench_pkg.sv
tb/cedrela_fg_tb.sv
