# ----------------------------------------------------------------------------
# backend_hooks.tcl
# Router options beyond OpenROAD's, by back-end step
# ----------------------------------------------------------------------------

# laypnr's tree builder spends skew on data paths unless -max_skew bounds it,
# and copies gates in the clock network, the clock muxes among them, unless
# -no_gate_clones forbids it. Its hold repair also pads every end that meets
# the margin narrowly, up to 0.6% of the area (RSZ-9495, 1,567 buffers on
# global routes for 102 failing ends); -hold_missed_only leaves those out.
proc router_options {step} {
    switch $step {
        clock_tree_synthesis {
            return [list -max_slew $::env(CTS_MAX_SLEW) -max_skew $::env(CTS_MAX_SKEW) -no_gate_clones]
        }
        repair_hold {
            return [list -hold_missed_only]
        }
        default {
            return {}
        }
    }
}
