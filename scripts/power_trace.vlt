// Power run toggle counts
`verilator_config

// Count the design alone, not the bench or the SRAM model
coverage_off -file "tb/focsani_tb.sv"
coverage_off -file "tb/fakeram_256x128.sv"
