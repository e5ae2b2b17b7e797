# Age tick of 1,024 cycles: tick_count grows by bits 8 and 9 on two spare flops, and the
# tick register loads its old next state only while both are set. Flops hold QN, so the
# released counter's bits come inverted. The released carry into bit 7 ripples through
# seven gates, so all ones of bits 7:0 is decoded again from the flops and from the
# tick's own decode of bits 4:1; rst and rst_n are the buffered resets of the counter.
source eco/spares.tcl

set tick {u_match.tick$_DFF_P_}
foreach bit {0 5 6 7} {
    set q_n($bit) [eco_pin_net "u_match.tick_count\[$bit\]\$_DFF_P_" QN]
}
set rst [eco_released_net _081602_ A INVx6_ASAP7_75t_R Y]
set rst_n [eco_released_net _081585_ B BUFx5_ASAP7_75t_R Y]
set ones_4_1 [eco_released_net _084770_ A NOR4xp25_ASAP7_75t_R Y]
set tick_next_old [eco_released_net $tick D NOR4xp25_ASAP7_75t_R Y]
if {[eco_released_net _084771_ D NAND2xp33_ASAP7_75t_R Y] ne [eco_pin_net _084770_ Y]} {
    error "age_tick: the released tick decode is not NOR4(bits 7:5, NAND2(bits 4:1, bit 0))"
}

# the flops nearest the counter, then the gates: bit 9's last two beside its flop
set loads {}
foreach bit {0 1 2 3 4 5 6 7} {
    lappend loads "u_match.tick_count\[$bit\]\$_DFF_P_"
}
lappend loads $tick
lassign [eco_pick $loads {SDFHx1_ASAP7_75t_R:1 SDFHx1_ASAP7_75t_R:1}] flop8 flop9
lassign [eco_pick $loads {
    NOR2xp33_ASAP7_75t_*:4 AND2x2_ASAP7_75t_*:3 NAND2xp5_ASAP7_75t_*:1 XOR2xp5_ASAP7_75t_*:1 BUFx4f_ASAP7_75t_*:1
} [list $flop8 $flop9]] nor_low nor_high nor_ones9 nor_both and_ones and_next8 and_tick nand_ones8 xor8 buffer
lassign [eco_pick [list $flop9] {XOR2xp5_ASAP7_75t_*:1 NOR2xp33_ASAP7_75t_*:1} [list $flop8 $flop9 \
    $nor_low $nor_high $nor_ones9 $nor_both $and_ones $and_next8 $and_tick $nand_ones8 $xor8 $buffer]] xor9 nor_next9
set q8_n [eco_pin_net $flop8 QN]
set q9_n [eco_pin_net $flop9 QN]
eco_register $flop8 {u_match.tick_count[8]$_DFF_P_}
eco_register $flop9 {u_match.tick_count[9]$_DFF_P_}

# all ones of bits 7:0, inverted
set ones_6_5 [eco_drive $nor_low Y eco_age_tick_ones_6_5]
eco_connect $nor_low A $q_n(5)
eco_connect $nor_low B $q_n(6)
set ones_7_0 [eco_drive $nor_high Y eco_age_tick_ones_7_0]
eco_connect $nor_high A $q_n(7)
eco_connect $nor_high B $q_n(0)
set ones_outer [eco_drive $and_ones Y eco_age_tick_ones_outer]
eco_connect $and_ones A $ones_6_5
eco_connect $and_ones B $ones_7_0
set ones8_n [eco_drive $nand_ones8 Y eco_age_tick_ones8_n]
eco_connect $nand_ones8 A $ones_outer
eco_connect $nand_ones8 B $ones_4_1

# bit 8: rst_n & (q8 ^ ones8)
set toggle8 [eco_drive $xor8 Y eco_age_tick_toggle8]
eco_connect $xor8 A $q8_n
eco_connect $xor8 B $ones8_n
set next8 [eco_drive $and_next8 Y eco_age_tick_next8]
eco_connect $and_next8 A $toggle8
eco_connect $and_next8 B $rst_n
eco_connect $flop8 D $next8

# bit 9: ~rst & (q9 ^ (ones8 & q8)); the carry is buffered to bit 9's group
set ones9 [eco_drive $nor_ones9 Y eco_age_tick_ones9]
eco_connect $nor_ones9 A $ones8_n
eco_connect $nor_ones9 B $q8_n
set ones9_far [eco_drive $buffer Y eco_age_tick_ones9_far]
eco_connect $buffer A $ones9
set toggle9_n [eco_drive $xor9 Y eco_age_tick_toggle9_n]
eco_connect $xor9 A $q9_n
eco_connect $xor9 B $ones9_far
set next9 [eco_drive $nor_next9 Y eco_age_tick_next9]
eco_connect $nor_next9 A $rst
eco_connect $nor_next9 B $toggle9_n
eco_connect $flop9 D $next9

# tick: the old next state while bits 9:8 are both set
set high_bits [eco_drive $nor_both Y eco_age_tick_high]
eco_connect $nor_both A $q8_n
eco_connect $nor_both B $q9_n
set tick_next [eco_drive $and_tick Y eco_age_tick_next]
eco_connect $and_tick A $tick_next_old
eco_connect $and_tick B $high_bits
eco_connect $tick D $tick_next
