# Band macro pins over every register state

set source $::env(BAND_SOURCE)
set here [file dirname [file normalize [info script]]]

# Read the band without its own checks, and the pin model with its assertion
yosys read_verilog -sv -noassert $source/sfc_band.v $source/sfc_band_ram.v
yosys read_verilog -sv -formal $here/regfile_pins.v
yosys hierarchy -check -top sfc_band
yosys proc
yosys flatten
yosys memory -nomap
yosys opt_clean
yosys select -assert-count 16 t:\$check

# Prove every check in one step from a free state, which covers every register state
yosys chformal -lower
yosys sat -seq 1 -prove-asserts -show-regs -show-inputs -verify
