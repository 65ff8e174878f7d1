# LANE PORT TRACES
# Every lane port at every clock edge of the workload run, compared cycle for
# cycle with the RTL of the trial netlist.
# The trial netlist's RTL, tagged trial-rtl, named by its commit so that a
# clone without tags finds it too.
TRACE_REFERENCE ?= e123feea61345452b5d1527fcc18c49aedb587d7
TRACE_SUBJECT ?= HEAD
TRACE_CASE ?= workload

.PHONY: traces
traces:
	python3 tests/trace/compare_traces.py --reference $(TRACE_REFERENCE) --subject $(TRACE_SUBJECT) \
	  --case $(TRACE_CASE) --out build/trace
