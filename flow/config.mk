# Settings of the layout flow, by stage

DESIGN_NAME = lungfish_ura
PLATFORM = sky130hd
PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd

# build: clock gates at the memory ports (LOW_POWER) and 64 flows with spare
# groups (FLOWS), which the layout stages read from the environment
LOW_POWER = 1
FLOWS = 64

# constraints of the two modes
SDC_FUNC = constraints/lungfish_ura_func.sdc
SDC_SHIFT = constraints/lungfish_ura_shift.sdc

# floorplan: the outline and macro places are in flow/floorplan.tcl and flow/macros.tcl
CORE_UTILIZATION = 45
MACRO_CHANNEL_UM = 60
MACRO_HALO_UM = 2

# scan
SCAN_CHAINS = 8
SCAN_BALANCE_PCT = 10

# corners of the final parasitics and the clock report
CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# routing layers
SIGNAL_LAYERS = met1-met4
CLOCK_LAYERS = met3-met4
SUPPLY_LAYERS = met1 met4 met5
