# State registers keep the RTL's encoding
# Yosys recodes each state machine that it finds, one-hot by default. The session unit's recoded state
# and operation registers had no partner in sign-off's comparison of the final netlist with the RTL, so no
# register is taken as a state machine.
setattr -set fsm_encoding {"none"} w:*
