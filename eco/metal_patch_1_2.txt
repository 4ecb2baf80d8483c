# revision 1.2 on spare cells, from the trial mapping of eco/spares/rev_1_2_change.sv

# all-ones term of COMMANDS from the QN pins, by the first carry of the increment
spare any_zero_low OR4
spare any_zero_mid_low OR4
spare any_zero_mid_high OR4
spare any_zero_high OR4
spare any_zero OR4
spare carry_held_n NAND2
spare carry_held INV
pin any_zero_low A u_csr.commands[0]$_DFF_P_/QN
pin any_zero_low B u_csr.commands[1]$_DFF_P_/QN
pin any_zero_low C u_csr.commands[2]$_DFF_P_/QN
pin any_zero_low D u_csr.commands[3]$_DFF_P_/QN
pin any_zero_mid_low A u_csr.commands[4]$_DFF_P_/QN
pin any_zero_mid_low B u_csr.commands[5]$_DFF_P_/QN
pin any_zero_mid_low C u_csr.commands[6]$_DFF_P_/QN
pin any_zero_mid_low D u_csr.commands[7]$_DFF_P_/QN
pin any_zero_mid_high A u_csr.commands[8]$_DFF_P_/QN
pin any_zero_mid_high B u_csr.commands[9]$_DFF_P_/QN
pin any_zero_mid_high C u_csr.commands[10]$_DFF_P_/QN
pin any_zero_mid_high D u_csr.commands[11]$_DFF_P_/QN
pin any_zero_high A u_csr.commands[12]$_DFF_P_/QN
pin any_zero_high B u_csr.commands[13]$_DFF_P_/QN
pin any_zero_high C u_csr.commands[14]$_DFF_P_/QN
pin any_zero_high D u_csr.commands[15]$_DFF_P_/QN
pin any_zero A any_zero_mid_low
pin any_zero B any_zero_low
pin any_zero C any_zero_high
pin any_zero D any_zero_mid_high
pin carry_held_n A _52711_/A
pin carry_held_n B any_zero
pin carry_held A carry_held_n

# the inverter _52711_ is bypassed with its input left on the carry, which the spares read there so that
# they follow any hold buffer of the base
load _52712_/B carry_held_n
load _52713_/B carry_held_n
load _52715_/A1 carry_held

# ID version 2: bit 9 set on the ID row, bit 8 no longer
spare version_9_n NAND2
spare version_9 INV
spare version_high TIEHI
pin version_9_n A _52125_/Y
pin version_9_n B _52184_/Y
pin version_9 A version_9_n
load _52185_/C2 version_9
load _52181_/B version_high
