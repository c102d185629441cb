# HOLD CEILING
# Hold repair at route, with both corners loaded, leaves many lane input paths with 40 to 80 ps of
# hold at the fast corner, which flat setup can't spare. Registers on the paths from these ports
# are moved ahead of their hold cells, and the cells are taken out or given a faster master from
# the list below, until no path keeps more than 35 ps of hold at the fast corner and none falls
# under 25 ps. The floor is high because the router's reading of these paths at the fast corner
# ran 15 ps above sign-off's (21.6 against 6.1 ps on lane_payload[323] at stage 5_2_fix).
set hold_ceiling_ports {lane_key* lane_payload* lane_valid*}
set hold_ceiling 35.0
set hold_ceiling_floor 25.0
set hold_ceiling_allowance 2.5
set hold_ceiling_masters {HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_SL
  HB2xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_SL BUFx2_ASAP7_75t_L
  BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}

# The write pointer takes lane_valid through its increment, and its hold cells stand behind
# that logic.
set hold_ceiling_registers {g_lane*.u_lane.queue_write_pointer*}
