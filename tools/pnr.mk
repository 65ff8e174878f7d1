# PLACE AND ROUTE
# Each stage runs as one batch session of the router, pinned to its own
# cores.
PNR_BIN := laypnr
PNR = taskset -c $(CPUS) $(PNR_BIN) -threads $(THREADS) -no_splash -exit

# Hooks hand single steps of the Tcl stages to the router's own commands.
# They are listed by name, because a stage's sum counts every file in the
# list, and a hook added for one stage must not redo the others.
PNR_HOOKS := tools/hooks
PNR_COMMON_HOOKS := $(PNR_HOOKS)/repair_limits.tcl
PNR_CTS_HOOKS := $(PNR_HOOKS)/clock_tree.tcl
PNR_HOOK_FILES := $(PNR_HOOKS)/detail_route.tcl $(PNR_HOOKS)/eco.tcl
SPARE_HOOK_FILES := $(PNR_HOOKS)/held_route.tcl
ECO_LANE_HOOK_FILES := $(PNR_HOOKS)/detail_route.tcl $(PNR_HOOKS)/held_route.tcl
