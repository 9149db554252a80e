../../rtl/focsani_pkg.sv
../../rtl/clock_gate.sv
../../tb/kit_cells.sv
../../tb/fakeram_256x128.sv
../../rtl/sram_256x128.sv
../../rtl/tone_buffer.sv
../../rtl/bank_writer.sv
../../rtl/correlator.sv
tb_storage.sv
