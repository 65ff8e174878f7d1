# CHECK SESSIONS
# The project's own checks call the timer and the simulator only through
# these. Each timer session reads one corner and one mode.
CHECK_THREADS ?= 2
CHECK_TIMER = taskset -c $(CPUS) laypnr -threads $(CHECK_THREADS) -no_splash -exit

# check_sim FOLDER TOP FILES DEFINES PLUSARGS
# RTL in four states, from the folder, with the log in FOLDER/sim.log.
check_sim = mkdir -p $(1) && printf '%s\n' $(3) >$(1)/files.f && \
  ( cd $(1) && taskset -c $(CPUS) poppy sim -f files.f --top $(2) --seed 1 --threads $(CHECK_THREADS) \
    $(addprefix -D,$(4)) $(5) >sim.log 2>&1 )

# Netlists run with the kit's cell models and no timing.
check_gate_sim = mkdir -p $(1) && printf '%s\n' $(3) >$(1)/files.f && \
  ( cd $(1) && taskset -c $(CPUS) poppy sim -f files.f --top $(2) --seed 1 --threads $(CHECK_THREADS) -nospecify \
    $(addprefix -D,$(4)) $(5) >sim.log 2>&1 )
