# LANE PORT TRACES
# Every lane port at every clock edge of the workload run, compared cycle for
# cycle with the RTL of the trial netlist. The revision is compared with the
# trial RTL under the same patch, on the revision's cases, because its code
# ports differ from the base wherever the two template pixels differ.
# The RTL is one for both grades, but each grade compares into its own build
# folder, so that the two can run side by side.
# The trial netlist's RTL, tagged trial-rtl, named by its commit so that a
# clone without tags finds it too.
TRACE_REFERENCE ?= e123feea61345452b5d1527fcc18c49aedb587d7
TRACE_SUBJECT ?= HEAD
TRACE_CASE ?= workload
TRACE_JOBS ?= 2
COMPARE_TRACES = python3 tests/trace/compare_traces.py --reference $(TRACE_REFERENCE) --subject $(TRACE_SUBJECT) \
  --case $(TRACE_CASE) --jobs $(TRACE_JOBS)

.PHONY: traces traces-base traces-eco
traces:
	status=0; $(MAKE) --no-print-directory traces-base || status=1; \
	$(MAKE) --no-print-directory traces-eco || status=1; exit $$status

traces-base:
	$(COMPARE_TRACES) --out $(BUILD)/trace/base

traces-eco:
	$(COMPARE_TRACES) --cases tests/cases/eco --patch $(ECO_RTL_PATCH) --out $(BUILD)/trace/eco
