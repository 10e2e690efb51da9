# Latur-SC synthesis settings

export DESIGN_NAME     = latur_sc
export DESIGN_NICKNAME = latur_sc
export PLATFORM        = asap7

export VERILOG_FILES      = $(RTL_FILES)
export SDC_FILE           = $(PROJECT)/constraints/latur_sc_func.sdc
export SYNTH_HDL_FRONTEND = slang

# Tile buffer macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Slow corner and Vt mix
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Map adders for speed
# The stock full-adder map and ABC inside synth give slow carry chains at this clock, so both are left out.
# The platform's speed script for ABC folds prefix adders into ripple chains (557 ps for 32 bits at SS, against 403 ps
# with the other script), so the script that maps by delay with 'map' is chosen.
export ADDER_MAP_FILE :=
export SYNTH_ARGS      = -noabc
export ABC_AREA        = 1

# Keep the gather network as its own module, so that its cells stay findable by the prefix u_gather.
# The SystemVerilog reader names a module after its instance path.
export SYNTH_KEEP_MODULES = latur_sc_gather$$latur_sc.u_gather
