# SETTINGS OF THE 900 PS GRADE
# Sourced after release 1.0's settings of the top (flow/sja_top.tcl), in the grade's build only.

# CLOCK TREE
# The key queue's entry gates take their enable from lane_valid, which arrives 650 ps after the
# mean clock arrival, and a gate that sits high in the tree leaves its enable no time at 900 ps.
# Each gate, the SLVT gate of five times the drive (the DC gates switch faster but want 30 ps
# more setup on the enable), drives its 35 registers through one clock buffer, which keeps their
# clock edges within the 60 ps slew limit at TT (the gate alone gave 80 ps), and the eight gates
# of a lane share one feed. Their registers take lane_key straight from the pins, so they stand 12 ps
# ahead of the mean register arrival: at the slow corner, 5% of derate on either clock path of
# about 320 ps leaves hold from a zero minimum input delay some 30 ps short at the mean, and a
# delay cell's slow-corner delay takes more than that from setup. A gate whose registers come
# more than 5 ps earlier is delayed by a small buffer, as is a group of registers below.
set late_gates {g_lane*.u_lane.g_entry*.u_gate.u_cell}
set late_gate_group {^(g_lane[^.]*)\.}
set late_gate_master ICGx5_ASAP7_75t_SL
set late_gate_buffer BUFx12f_ASAP7_75t_L
set late_gate_offset -12.0

# The lane input registers take lane_payload and lane_valid straight from the pins, and stand
# 25 ps ahead of the mean for the same reason. The write pointer takes lane_valid through its
# increment, and stands at the mean, where hold has that logic's delay.
set register_groups {
  {g_lane*.u_lane.input_payload* g_lane*.u_lane.input_valid*} {^(g_lane[^.]*)\.} -25.0
  {g_lane*.u_lane.queue_write_pointer*} {^(g_lane[^.]*)\.} 0.0
}

# Feeds are trimmed to within 5 ps of their targets by small buffers.
set trim 5.0
set trim_buffer BUFx2_ASAP7_75t_SL

# PORT BUFFERS
# A lane bit reaches up to nine registers and gates 650 ps after the mean clock arrival, through
# its port buffer, which the repairs may not change: it is an SLVT buffer of four times the drive.
set port_buffer BUFx4_ASAP7_75t_SL
# lane_valid drives the eight gate enables of its lane, its write pointer and its input
# register: a buffer of eight times the drive reaches them without a second stage.
set port_buffers {lane_valid* BUFx8_ASAP7_75t_SL}

# HOLD ECO
# After routing, endpoints under 3 ps of hold at the fast corner alone, as sign-off reads it,
# get an SLVT buffer in front of them where setup at the slow corner keeps 20 ps.
set hold_eco_margin 3.0
set hold_eco_buffer BUFx2_ASAP7_75t_SL
set hold_eco_setup_floor 20.0
