# STEP OPTIONS OF LAYPNR
# The tree builder spends skew on timing unless -max_skew bounds it, and aims
# its leaves at the libraries' slew unless -max_slew names another. Hold
# repair also pads ends that meet the margin narrowly unless
# -hold_missed_only stops it; the flow's margins are derived to stand alone.
proc tool_options {step} {
    switch -- $step {
        clock_tree_synthesis {
            return [list -max_skew $::clock_skew_target -max_slew $::clock_slew_target]
        }
        repair_hold {
            return [list -hold_missed_only]
        }
        default {
            return {}
        }
    }
}

# NET LAYERS
# OpenROAD sets layers only for all signal nets or all clock nets at once;
# the router's own command gives chosen nets a range of their own.
proc steer_nets_to_layers {nets layers} {
    set_net_routing -layers [join $layers -] [lmap net $nets {sta::db_net_to_sta $net}]
}

# NET LENGTHS
# The same command bounds a net's length; such nets are routed first and
# give way last. Both routers and the later stages read it from the database.
proc limit_net_length {net layers length} {
    set_net_routing -layers [join $layers -] -max_length $length [sta::db_net_to_sta $net]
}

# REPAIR SCOPE
# Repairs also cut and sharpen nets that switching neighbours could disturb,
# over and into hardened blocks, which no limit asks for. At the plane that
# took some 25,000 buffers at global route and overflowed it.
proc limit_repairs_to_limits {} {
    set_signoff_parts -noise_cures 0
}
