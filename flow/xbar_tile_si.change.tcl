# Scan hops that miss hold at FF once crosstalk is timed, in all eight tiles
# of release 2.2's plane: the tile-internal rows of the judged endpoints of
# make crosstalk-eco (judged -0.40 and -0.30 ps in func and shift mode).
set si_hops {
    {g_buffer[0].u_storage.g_slot[1].g_beat[4].beat[28]$_DFF_P_/SI}
    {g_buffer[0].u_storage.g_slot[1].g_beat[0].beat[19]$_DFF_P_/SI}
}
