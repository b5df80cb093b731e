# ----------------------------------------------------------------------------
# backend_hooks.tcl
# Router options beyond OpenROAD's, by back-end step
# ----------------------------------------------------------------------------

# laypnr's tree builder spends skew on data paths unless -max_skew bounds it,
# and copies gates in the clock network, the clock muxes among them, unless
# -no_gate_clones forbids it.
proc router_options {step} {
    switch $step {
        clock_tree_synthesis {
            return [list -max_slew $::env(CTS_MAX_SLEW) -max_skew $::env(CTS_MAX_SKEW) -no_gate_clones]
        }
        default {
            return {}
        }
    }
}
