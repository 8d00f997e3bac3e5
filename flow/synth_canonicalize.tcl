# Registers keep the RTL's names and encoding
# Yosys recodes each state machine that it finds, and packs a register array into a memory of fewer,
# wider words (the session tables' eight 17-bit ages became two 68-bit words). Sign-off's comparison of
# the final netlist with the RTL then pairs registers of the same name that hold different bits. So no
# register is taken as a state machine, and every array is mapped to flops, word by word, before synthesis.
setattr -set fsm_encoding {"none"} w:*
memory_map
