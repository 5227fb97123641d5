# Induction step of the RTL equivalence proof, run in the folder that rtl_equiv.py prepared
read_json reference.json
read_verilog decodes.v
hierarchy -check -top reference
flatten
read_json revision.json

# Matched names become $equiv cells, and both sides read the reference's value of each.
equiv_make reference revision equiv
hierarchy -top equiv
equiv_status

# Equal logic on equal inputs is shared. Registers are left apart, because two registers of
# one design with the same next state can still differ in the start state.
opt_merge t:$dff %n
equiv_status

# Outputs and SRAM pins in the start state itself, as functions of the matched registers
equiv_simple -seq 0
equiv_status

# One step from any state in which every point holds. Both sides read each point through its
# $equiv cell, so this is the induction step of all points together. equiv_induct would add
# nothing but a model of the whole design, and a longer -seq would assume the designs had
# already agreed for several cycles.
equiv_simple -seq 1
equiv_status -assert
