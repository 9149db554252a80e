../../rtl/focsani_pkg.sv
../../rtl/clock_gate.sv
../../tb/kit_cells.sv
../../rtl/tone_ingress.sv
tb_tone_ingress.sv
