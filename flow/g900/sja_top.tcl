# SETTINGS OF THE 900 PS GRADE
# Sourced after release 1.0's settings of the top (flow/sja_top.tcl), in the grade's build only.

# CLOCK TREE
# Each key-queue entry gate, the SLVT gate of five times the drive, drives its 35 registers
# through one clock buffer, which keeps their clock edges within the 60 ps slew limit at TT (the
# gate alone gave 80 ps), and the eight gates of a lane share one feed. The gate enables come
# from the queue pointers, so the gates are placed for their registers alone. The registers take
# lane_key straight from the pins and stand 9 ps ahead of the mean register arrival, set between
# setup at SS, which wants them late, and hold at FF from a zero minimum input delay, which wants
# them early. A gate whose registers come early is delayed by a small buffer, as is a group of
# registers below.
set late_gates {g_lane*.u_lane.g_entry*.u_gate.u_cell}
set late_gate_group {^(g_lane[^.]*)\.}
set late_gate_master ICGx5_ASAP7_75t_SL
set late_gate_buffer BUFx12f_ASAP7_75t_L
set late_gate_offset -9.0

# The lane input registers take lane_payload and lane_valid straight from the pins and stand
# 21 ps ahead of the mean for the same reason. The valid register has a feed of its own, since
# on the payload registers' feed it came 8 ps later than they did. The write pointer takes
# lane_valid through its increment and stands 2 ps behind the mean.
set register_groups {
  {g_lane*.u_lane.input_payload*} {^(g_lane[^.]*)\.} -21.0
  {g_lane*.u_lane.input_valid*} {^(g_lane[^.]*)\.} -21.0
  {g_lane*.u_lane.queue_write_pointer*} {^(g_lane[^.]*)\.} 2.0
}

# Feeds are trimmed to within 5 ps of their targets by small buffers.
set trim 5.0
set trim_buffer BUFx2_ASAP7_75t_SL

# PORT BUFFERS
# A lane bit reaches up to eight registers 650 ps after the mean clock arrival through its port
# buffer, which the repairs may not change: it is an SLVT buffer of four times the drive.
set port_buffer BUFx4_ASAP7_75t_SL

# CLOCK TRIM
# After routing, and again after the hold ECO, each lane group's feed buffer takes the drive
# strength from the list below, alone or behind one of the trim buffers, that brings the group's
# mean arrival at SS nearest its target, while its clock pins keep slew under 45 ps at SS or under
# what they had.
set clock_trim_masters {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L
  BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L
  BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set clock_trim_slew 45.0
set clock_trim_buffers {BUFx2_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L}

# HOLD CEILING
# After the clock trim, registers on the lane input paths are moved ahead of their hold cells, and
# the cells are taken out or given a faster master from the list below, until no such path keeps
# more than 12 ps of hold at the fast corner, and none falls under 7 ps, which leaves flat timing
# the 3.5 ps by which it reads these paths shorter than the top does. An edit is judged on the
# timing graph with 2.5 ps to spare for the rerouted wires.
set hold_ceiling_ports {lane_key* lane_payload* lane_valid*}
set hold_ceiling 12.0
set hold_ceiling_floor 7.0
set hold_ceiling_allowance 2.5
set hold_ceiling_masters {HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_SL
  HB2xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_SL BUFx2_ASAP7_75t_L
  BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}

# HOLD ECO
# Then, and again after the second clock trim, endpoints under 12 ps of hold at the fast corner
# alone get an SLVT buffer in front of them where setup at the slow corner alone keeps 25 ps, a
# little more than the buffer's own delay there. The router reads these paths up to 10 ps above
# sign-off's reading (lane_key[229] into lane 7's entry 1: 8.8 ps against -1.5 ps at stage
# 5_7_hold, where the two take different registers as the mean clock arrival and the gated entry
# clocks differ by 5 ps in extraction), so the margin is the hold ceiling's floor and that gap.
set hold_eco_margin 12.0
set hold_eco_buffer BUFx2_ASAP7_75t_SL
set hold_eco_setup_floor 25.0

# An endpoint without the setup for a buffer, and with at least half the margin short, has the
# hold cell that drives it, if any, given the slowest of the masters after its own in this list
# that leaves every path through it 5 ps of setup at the slow corner.
set hold_eco_slow_masters {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}
set hold_eco_slow_floor 5.0
