# LANE PORT TRACES
# Every lane port at every clock edge of the workload run, compared cycle for
# cycle with the RTL of the trial netlist.
TRACE_REFERENCE ?= trial-rtl
TRACE_SUBJECT ?= HEAD
TRACE_CASE ?= workload

.PHONY: traces
traces:
	python3 tests/trace/compare_traces.py --reference $(TRACE_REFERENCE) --subject $(TRACE_SUBJECT) \
	  --case $(TRACE_CASE) --out build/trace
