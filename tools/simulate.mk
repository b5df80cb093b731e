# ----------------------------------------------------------------------------
# simulate.mk
# Simulator command lines of the project checks
# ----------------------------------------------------------------------------

SIM_THREADS  = 3

# Four-state run of a bench from an unknown start, failing on $error
# $(call sim_bench,TOP,FILE_LIST,DEFINES,PLUSARGS)
sim_bench    = $(SIM) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed 1 \
               $(addprefix -D,$(3)) -f $(2) --top $(1) $(4)

# Netlists run on the kit's cell models with their specify blocks off.
# $(call sim_netlist,TOP,FILE_LIST,DEFINES,PLUSARGS)
sim_netlist  = $(call sim_bench,$(1),$(2),$(3),$(4)) -nospecify
