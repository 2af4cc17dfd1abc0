# kit update after first closure: wire capacitance per routing layer (resistance unchanged)
[[capacitance]]
layers = ["M1", "M2", "M3"]
factor = 1.08

[[capacitance]]
layers = ["M4", "M5", "M6", "M7"]
factor = 1.05

# banned masters, found in the kit's Liberty files
[ban]
flop_flavours = ["SL"]
smallest_flavours = ["R", "L", "SL"]
smallest_cells = ["XOR2", "XNOR2"]
smallest_clock_gate = true

# checks of the ECO's layout
[checks]
slvt_share_max = 0.25
physical_only = ["FILLER", "DECAP", "TAPCELL"]
