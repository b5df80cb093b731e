# ----------------------------------------------------------------------------
# config.mk
# Layout settings of monetite_sch by flow stage
# ----------------------------------------------------------------------------

export DESIGN_NAME    = monetite_sch
export PLATFORM       = asap7
export PLATFORM_DIR   = $(FLOW_HOME)/platforms/asap7
export THREADS        = 8

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

LIB_DIR               = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR               = $(PLATFORM_DIR)/lef

# LVT is the base threshold and SLVT is allowed where timing needs it.
export VT_TAGS        = L SL
export TECH_LEF       = $(LEF_DIR)/asap7_tech_1x_201209.lef
export SC_LEF         = $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
                        $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
export MACRO_NAMES    = fakeram7_256x34 fakeregfile_128x64 fakeram_256x128
export MACRO_LEF      = $(foreach m,$(MACRO_NAMES),$(LEF_DIR)/$(m).lef)
export MACRO_LIB_FILES = $(foreach m,$(MACRO_NAMES),$(LIB_DIR)/$(m).lib)

corner_libs = $(foreach vt,LVT SLVT,\
                $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

export SLOW_LIB_FILES = $(call corner_libs,SS)
export FAST_LIB_FILES = $(call corner_libs,FF)
export TYP_LIB_FILES  = $(call corner_libs,TT)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Depth of the 16 ingress queues; 6, the deepest allowed, comes nearest the
# planned cell count.
export QUEUE_DEPTH   ?= 6
export SYNTH_SDC      = constraints/func.sdc

# Units of the specification, kept apart only for the count of cells by unit
export UNIT_MODULES   = sch_intake sch_demand sch_occupancy sch_select sch_rearrange \
                        sch_mapstore sch_broadcast sch_timebase sch_csr sch_mbist

# DFFHQx4, DFFLQx4, the set-reset flop and the latches have no scan twin. The
# falling-edge flops are barred too, so that every register maps to SDFH. The
# x1p and xp sizes are left out for routability.
export DONT_USE_CELLS = DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL* \
                        *x1p*_ASAP7* *xp*_ASAP7*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export FLOW_SDC          = constraints/func.sdc
export PLACE_SITE        = asap7sc7p5t

# Outline frozen with the RTL, in um. The core margin of 2.16 um is a whole
# number of rows (0.27 um) and of M4 tracks (0.048 um), so macros flush with
# the south core edge have their pins on M4 tracks.
export DIE_AREA          = 0 0 211.734 132.300
export CORE_AREA         = 2.16 2.16 209.574 130.140

# Starting utilization and aspect that the outline was sized for. The
# floorplan check holds the synthesized netlist to the utilization within the
# tolerance, in percentage points.
export CORE_UTILIZATION  = 54
export UTILIZATION_TOLERANCE = 0.5
export DIE_ASPECT_RATIO  = 1.6

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export TAP_CELL_NAME     = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE      = 25

# Macros by role, matched against instance names; the bank index is the last
# number in the name.
export MACRO_DEMAND      = u_demand_ram.*
export MACRO_INGRESS     = g_ingress*
export MACRO_EGRESS      = g_egress*
export MACRO_MAP         = g_map*

# Narrowest channel allowed at a macro pin edge, and the keep-out around
# every macro.
export MACRO_MIN_CHANNEL = 5.4
export MACRO_HALO        = 1.08

# Least distance from an SRAM pin centre to the nearest M5 track, which must
# lie on the side of the pin edge, as on the mirrored register files. A pin
# column on a track fails routing.
export MACRO_PIN_CLEARANCE = 0.016

# Pins
export PIN_LAYER_NORTH   = M5
export PIN_LAYER_WEST    = M4

# Power grid and bumps
export BUMP_PITCH        = 50
export BUMP_OFFSET       = 12.5

# The rows start lower than the columns, so that both rails get three rows on
# the 132 um die and a row of each stands 12.5 um from the SRAM row's middle.
export BUMP_OFFSET_Y     = 6.5

# Pitch of each net's M8 and M9 straps, a ninth of the bump pitch. Half a
# bump pitch must be an odd number of half mesh pitches, so that the VSS
# bumps land on VSS straps.
export MESH_PITCH        = 5.556

# Strap widths. M9 takes the widest strap that keeps the deck's 1 um
# spacing of long edges between neighbouring VDD and VSS straps (half a mesh
# pitch apart), less 2 nm, because the drop at the worst bump origin lies
# mostly in M8 and M9. M8 stays at 1.6 um: the placer's routing estimate
# counts M8's horizontal capacity, and a wider M8 moved every cell and grew
# the clock tree past the power goal.
export MESH_WIDTH_M8     = 1.6
export MESH_WIDTH_M9     = 1.776

# Bump pad edge; the drop estimate feeds every strap point under the pad.
export BUMP_PAD          = 16

# M8 and M9 keep half the deck's 1 um spacing of long edges from the die
# edge, so that a neighbour that keeps the same half meets the rule across
# it. The west and east edges get M9 straps of their own, listed from the
# edge inwards. The nearest mesh straps are VDD at the west (6.1 um in) and
# VSS at the east (6.8 um in), so VSS is outermost on both. A VDD strap
# inside it at the west brings VDD as close as the mesh's own VDD strap does
# at the east.
export EDGE_CLEARANCE    = 0.5
export EDGE_NETS_WEST    = VSS VDD
export EDGE_NETS_EAST    = VSS

# Drop estimate: SRAM power at every-cycle access and the margin on all power
export SUPPLY_VOLTAGE    = 0.7
export POWER_MARGIN      = 1.25
export MACRO_POWER_MW    = fakeregfile_128x64 2.5 fakeram_256x128 5.0 fakeram7_256x34 3.0

# Scan
export SCAN_CHAINS       = 16
export SCAN_BAND         = 10.8

# The reset synchronizers' first stages stay off the chains, and no chain may
# end on the first stage of a bit synchronizer.
export SCAN_EXCLUDE      = u_core_reset.stage1* u_ctl_reset.stage1*
export SCAN_NO_TAIL      = u_mbist.u_sync_*.stage1*
export SCAN_FLOP_MAP     = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY     = 0.62
export PLACE_SEED        = 1
