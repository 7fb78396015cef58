# The first stage of the control region's reset pipeline becomes an inverter of its D input, which
# is core_reset. The sm_hold logic, like every other load of that stage, then takes the reset
# synchronizer's output again, as before the repair.
/^  DFFHQNx[0-9]+_ASAP7_75t_(R|L|SL) \\u_core_ctrl\.u_ctrl_reset\.first\$_DFF_P_  \($/,/^  \);$/ {
  s/^  DFFHQNx[0-9]+_ASAP7_75t_(R|L|SL) /  INVx1_ASAP7_75t_R /
  s/^    \.QN\(/    .Y(/
  /^    \.CLK\(/d
  s/^    \.D\(/    .A(/
}
