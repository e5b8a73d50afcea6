# REPAIR EFFORT OF THE ECO
# Setup repair stops where a further step costs more area than it gains. The
# ECO repairs a few thousand new cells alone, so area counts for little there.
proc raise_repair_effort {} {
    set_opt_config -effort high -area_per_period 20
}
