# register bits, power and load fraction by group, for clock gating
# The workload run of the bench is traced from the checkout's rtl, and each register of sign-off's power table is
# found in the trace and counted in the cycles in which it takes a new value.
REGISTER_LOADS := $(BUILD)/register-loads
REGISTER_LOADS_TOP := workload_trace_tb
REGISTER_LOADS_WRAPPER := tests/workload_trace_tb.sv
REGISTER_GROUPS := scripts/register_groups.txt
POWER_TABLE ?= $(BUILD)/signoff/power/instances.tsv
.PHONY: report-register-loads

$(eval $(call stamp,register-loads-bench,$(DESIGN) $(SOURCES) $(BENCH_FILES) $(SRAM_MODEL) $(REGISTER_LOADS_WRAPPER),$(REGISTER_LOADS_TOP) $(PERIOD)))

$(REGISTER_LOADS)/obj/bench: $(BUILD)/stamps/register-loads-bench
	@mkdir -p $(REGISTER_LOADS)
	verilator --binary --timing --trace-vcd --timescale $(BENCH_TIMESCALE) -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	  --top-module $(REGISTER_LOADS_TOP) -j 4 --Mdir $(REGISTER_LOADS)/obj -o bench --output-split-cfuncs 1000 \
	  -MAKEFLAGS 'OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1' \
	  $(addprefix -D,$(DEFINES) $(BENCH_DEFINES)) $(addprefix -I,$(INCLUDES) $(BENCH_INCLUDES) rtl .) \
	  $(BENCH_MODELS) $(SOURCES) $(BENCH_FILES) $(REGISTER_LOADS_WRAPPER) > $(REGISTER_LOADS)/build.log 2>&1 \
	  || { tail -20 $(REGISTER_LOADS)/build.log; exit 1; }

# the trace counts only when the run passes as the bench target judges it
$(REGISTER_LOADS)/workload.vcd: $(REGISTER_LOADS)/obj/bench
	timeout 600 $< +verilator+seed+1 +test=workload +period_ns=$(PERIOD) +trace=$@ > $(REGISTER_LOADS)/workload.log 2>&1 \
	  || { tail -5 $(REGISTER_LOADS)/workload.log; rm -f $@; exit 1; }
	@last=$$(grep -v '^- \|^\s*$$' $(REGISTER_LOADS)/workload.log | tail -1); \
	if [[ "$$last" != "BENCH PASS" ]] || grep -q 'BENCH FAIL\|%Error\|Assertion failed\|%Fatal' $(REGISTER_LOADS)/workload.log; then \
	  echo "register loads: workload run failed ($$last), see $(REGISTER_LOADS)/workload.log"; rm -f $@; exit 1; \
	fi

report-register-loads: $(REGISTER_LOADS)/workload.vcd scripts/report_register_loads.py $(REGISTER_GROUPS)
	@test -s $(POWER_TABLE) || { echo "register loads: no power table $(POWER_TABLE)"; exit 1; }
	python3 scripts/report_register_loads.py --trace $< --power $(POWER_TABLE) --rules $(REGISTER_GROUPS) \
	  --rst $(REGISTER_LOADS)/register_loads.rst --tsv $(REGISTER_LOADS)/register_loads.tsv
