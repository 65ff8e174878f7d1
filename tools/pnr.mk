# PLACE AND ROUTE
# Each stage runs as one batch session of the router, pinned to its own
# cores.
PNR_BIN := laypnr
PNR = taskset -c $(CPUS) $(PNR_BIN) -threads $(THREADS) -no_splash -exit

# Hooks hand single steps of the Tcl stages to the router's own commands.
PNR_HOOKS := tools/hooks
PNR_HOOK_FILES := $(wildcard $(PNR_HOOKS)/*.tcl)
