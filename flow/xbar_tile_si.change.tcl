# Scan hops that miss hold at FF once crosstalk is timed, in all eight tiles
# of release 2.2's plane: the paths inside a tile among the judged endpoints
# of make crosstalk-eco, as the plane's change list gives them
# (eco/si_change.json, tile_paths; judged -1.06 to -0.03 ps).
set si_hops {
    {g_buffer[0].u_storage.g_slot[1].g_beat[4].beat[28]$_DFF_P_/SI}
    {g_buffer[0].u_storage.g_slot[1].g_beat[0].beat[19]$_DFF_P_/SI}
    {u_capture.captured_data[359]$_DFF_P_/SI}
    {u_capture.captured_data[194]$_DFF_P_/SI}
    {u_capture.captured_data[171]$_DFF_P_/SI}
    {u_capture.captured_data[292]$_DFF_P_/SI}
}
