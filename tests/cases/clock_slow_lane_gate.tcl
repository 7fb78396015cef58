# Four slow buffers in front of the lane 1 gate clock pin
set block [ord::get_db_block]
set master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
set gate [sta::sta_to_db_inst [get_cells {gen_lane[1].u_lane_gate.u_icg}]]
lassign [$gate getLocation] x y
set gate_clock [$gate findITerm CLK]
set net [$gate_clock getNet]
$gate_clock disconnect

for {set step 0} {$step < 4} {incr step} {
    set buffer [odb::dbInst_create $block $master slow_clock_buffer_$step]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block slow_clock_net_$step]
    [$buffer findITerm Y] connect $net
}
$gate_clock connect $net
