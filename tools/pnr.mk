# PLACE AND ROUTE
# Each stage runs as one batch session of the router, pinned to its own
# cores.
PNR_BIN := laypnr
PNR = taskset -c $(CPUS) $(PNR_BIN) -threads $(THREADS) -no_splash -exit
