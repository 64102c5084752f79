`verilator_config
// The PDK SRAM model is used as delivered
lint_off -file "*/sg13g2_sram/verilog/*"
