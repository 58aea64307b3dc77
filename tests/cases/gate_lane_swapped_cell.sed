# -----------------------------------------------------------------------------
# gate_lane_swapped_cell.sed  First XNOR2 of lane 0 turned into an XOR2
# -----------------------------------------------------------------------------

0,/ XNOR2x2_ASAP7_75t_R \\g_lane\[0\]\.u_lane\./s// XOR2x2_ASAP7_75t_R \\g_lane[0].u_lane./
