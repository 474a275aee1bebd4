# Lane capture registers with their edges swapped: the falling-edge half becomes rising-edge and the
# rising-edge half falling-edge, so falling-edge registers follow rising-edge ones inside the lane chains.
s/^ SDFL(x[0-9]_ASAP7_75t_[A-Z]+) (\\g_lane\[[0-9]\]\.u_lane\.u_capture\.fall)/ SDFH\1 \2/
s/^ SDFH(x[0-9]_ASAP7_75t_[A-Z]+) (\\g_lane\[[0-9]\]\.u_lane\.u_capture\.rise)/ SDFL\1 \2/
