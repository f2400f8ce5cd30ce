[tasks]
proof
negative

[options]
mode prove

[engines]
abc pdr

[script]
read_slang residual_equiv.sv residual_reference.sv tru_residual_input.sv --top residual_equiv
prep -top residual_equiv

[files]
residual_equiv.sv
residual_reference.sv
proof: unit/tru_residual_input.sv
negative: unit_negative/tru_residual_input.sv
