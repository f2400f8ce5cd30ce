# ----------------------------------------------------------------------
# axi_mutant.sby    Unbounded comparison of the AXI slave mutants
# ----------------------------------------------------------------------

[tasks]
m93: drawn
negative
cover: drawn

[options]
~cover: mode prove
cover: mode cover
cover: depth 120
multiclock on
~cover: aigsmt z3
timeout 1800
negative: expect fail

[engines]
~cover: abc pdr
cover: smtbmc z3

[script]
read_verilog -sv kit_cells_lint.sv
read_slang --top tru_axi_slave --top tru_axi_slave_mutant --top tru_registers -G PHASOR_WIDTH=8 tru_clock_gate.sv tru_axi_slave.sv tru_axi_slave_mutant.sv tru_registers.sv
read_verilog -formal -sv axi_miter.sv
prep -top axi_miter

[files]
../sim/kit_cells_lint.sv
axi_miter.sv
../rtl/tru_clock_gate.sv
../rtl/tru_axi_slave.sv
../rtl/tru_registers.sv
drawn: tru_axi_slave_mutant.sv ../build/formal/m93/tru_axi_slave_mutant.sv
negative: tru_axi_slave_mutant.sv ../build/formal/m93_negative/tru_axi_slave_mutant.sv
