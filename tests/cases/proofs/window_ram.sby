[options]
mode prove
depth 8

[engines]
smtbmc yices

[script]
read_verilog -lib fakeram7_256x32.v ICGx1_ASAP7_75t_R.v
read_slang ftm_booth_mult.sv ftm_clock_gate.sv ftm_sram_256x32.sv ftm_window.sv window_ram.sv --top window_ram
hierarchy -top window_ram
cutpoint -blackbox
prep -top window_ram

[files]
../../../tb/macros/fakeram7_256x32.v
../../../tb/cells/ICGx1_ASAP7_75t_R.v
../../../rtl/ftm_booth_mult.sv
../../../rtl/ftm_clock_gate.sv
../../../rtl/ftm_sram_256x32.sv
../../../rtl/ftm_window.sv
window_ram.sv
