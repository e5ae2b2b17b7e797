# Revision 0x02 in ID: the ring node's read data register loads ID bit 0 low and bit 1
# high. A read of ID loads the register when the released decode of ring address 0
# (consume, read, address 0) is high, so bit 0 is masked with that select and bit 1 is
# forced by it; every other load of the register stays as released. The select is taken
# from its buffered copy, because the decode's NOR4xp25 cannot drive the wire to the
# spares within the slew limit (355 ps of 320 ps).
source eco/spares.tcl

set payload0 {u_ring_node.response_payload_q[0]$_DFFE_PP_}
set payload1 {u_ring_node.response_payload_q[1]$_DFFE_PP_}
set next0_old [eco_released_net $payload0 D OAI22xp33_ASAP7_75t_R Y]
set next1_old [eco_released_net $payload1 D OAI22xp33_ASAP7_75t_R Y]
set read_id [eco_released_net rebuffer14194 Y BUFx2_ASAP7_75t_R Y]

lassign [eco_pick [list $payload0 $payload1] {
    INVx4_ASAP7_75t_*:2 AND2x2_ASAP7_75t_*:1 NOR2xp33_ASAP7_75t_*:1
}] inverter_select inverter_bit1 and_bit0 nor_bit1

# bit 0: cleared on a read of ID
set read_id_n [eco_drive $inverter_select Y eco_revision_read_id_n]
eco_connect $inverter_select A $read_id
set next0 [eco_drive $and_bit0 Y eco_revision_next0]
eco_connect $and_bit0 A $next0_old
eco_connect $and_bit0 B $read_id_n
eco_connect $payload0 D $next0

# bit 1: set on a read of ID
set next1_n [eco_drive $nor_bit1 Y eco_revision_next1_n]
eco_connect $nor_bit1 A $next1_old
eco_connect $nor_bit1 B $read_id
set next1 [eco_drive $inverter_bit1 Y eco_revision_next1]
eco_connect $inverter_bit1 A $next1_n
eco_connect $payload1 D $next1
