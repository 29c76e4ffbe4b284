# survivors of the sign-off mutant check
MUTANT_DIR ?= $(BUILD)/mutants
MUTANT_CASES := tests/cases

.PHONY: mutants mutant-8 mutant-13 mutant-26 mutant-31 mutant-107

mutants: mutant-8 mutant-13 mutant-26 mutant-31 mutant-107

# mutated copy of the rtl
$(MUTANT_DIR)/%/rtl.stamp: $(SOURCES) $(MUTANT_CASES)/mutant%.patch
	rm -rf $(@D)/rtl
	mkdir -p $(@D)/rtl
	cp $(SOURCES) $(@D)/rtl/
	cd $(@D) && patch -p0 -s --no-backup-if-mismatch < $(CURDIR)/$(MUTANT_CASES)/mutant$*.patch
	touch $@

# synthesis of a mutated copy
mutant_synth = rm -rf $(MUTANT_DIR)/$(1)/synth/stages; \
  $(SYNTH) $(SYNTH_SCRIPT) $(TOP) $(MUTANT_DIR)/$(1)/synth $(SYNTH_SDC) flat $(addprefix $(MUTANT_DIR)/$(1)/,$(SOURCES)) \
    > $(MUTANT_DIR)/$(1)/synth.log 2>&1 || { tail -20 $(MUTANT_DIR)/$(1)/synth.log; exit 1; }

# equivalence of that netlist with the rtl given as $(3), with the exit status kept in $(2).status
mutant_equiv = status=0; \
  $(EQUIV) $(MUTANT_DIR)/$(1)/$(2) $(MUTANT_DIR)/$(1)/synth/$(TOP).v $(MUTANT_DIR)/$(1)/synth/stages $(TOP) $(3) \
    > $(MUTANT_DIR)/$(1)/$(2).log 2>&1 || status=$$?; \
  echo $$status > $(MUTANT_DIR)/$(1)/$(2).status; \
  echo "mutant $(1), $(2): exit status $$status"

# Control clock of return delay line 3 inverted. The delay run must fail on it and every other run pass.
mutant-8: $(MUTANT_DIR)/8/rtl.stamp
	if $(MAKE) --no-print-directory bench BUILD=$(MUTANT_DIR)/8/build \
	  SOURCES="$(addprefix $(MUTANT_DIR)/8/,$(SOURCES))" > $(MUTANT_DIR)/8/bench.log 2>&1; then \
	  echo "mutant 8: every bench run passed"; exit 1; fi
	grep '^bench \|passed' $(MUTANT_DIR)/8/bench.log
	grep -q '^bench test=delay: FAIL' $(MUTANT_DIR)/8/bench.log
	grep -q '^11 passed, 1 failed' $(MUTANT_DIR)/8/bench.log
	grep -h '^BENCH FAIL' $(MUTANT_DIR)/8/build/sim/test=delay.log

# pair_stage2 without reset, proved on the return front end from a reset and outside one, with a lost reset of
# pair_stage1 as the control
mutant-13:
	tests/mutants/prove_unit.sh $(MUTANT_DIR)/13 return_front $(MUTANT_CASES)/mutant13.patch
	tests/mutants/prove_unit.sh --differs $(MUTANT_DIR)/13-control return_front $(MUTANT_CASES)/mutant13_control.patch

# One bit of the bin transform's -32768 compare inverted. The mutant's netlist must be equal both to the rtl and
# to the mutated rtl. The control inverts bit 15 of the same compare instead, and its netlist must differ from
# the rtl (exit status 1, where 2 would be no answer).
mutant-26: $(MUTANT_DIR)/26/rtl.stamp $(MUTANT_DIR)/26_control/rtl.stamp
	$(call mutant_synth,26)
	$(call mutant_equiv,26,rtl-equiv,$(SOURCES))
	$(call mutant_equiv,26,mutant-equiv,$(addprefix $(MUTANT_DIR)/26/,$(SOURCES)))
	$(call mutant_synth,26_control)
	$(call mutant_equiv,26_control,rtl-equiv,$(SOURCES))
	test $$(cat $(MUTANT_DIR)/26/rtl-equiv.status) -eq 0
	test $$(cat $(MUTANT_DIR)/26/mutant-equiv.status) -eq 0
	test $$(cat $(MUTANT_DIR)/26_control/rtl-equiv.status) -eq 1

# bypass of transmit delay line 3 inverted for every reader, proved on one transmit line, with the bypass
# inverted at the output alone as the control
mutant-31:
	tests/mutants/prove_unit.sh $(MUTANT_DIR)/31 transmit_line $(MUTANT_CASES)/mutant31.patch
	tests/mutants/prove_unit.sh --differs $(MUTANT_DIR)/31-control transmit_line $(MUTANT_CASES)/mutant31_control.patch

# Return stage 7 loaded on stage_active[6] alone. The stage then keeps its last carrier's saturation flag in the
# idle cycles, where stage_carrier names carrier 0, so STICKY shows carrier 0 saturated. The bench saturates every
# carrier at once and can't see that. The directed test saturates carrier 3 with carrier 0 off, and must pass on
# the rtl and fail on the mutant for the flag of carrier 0.
IDLE_SATURATION_TEST := tests/mutants/idle_saturation_tb.sv

# $(1) folder, $(2) sources
idle_saturation_build = mkdir -p $(1); \
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique --top-module idle_saturation_tb \
    -j 4 --Mdir $(1)/obj -o test -MAKEFLAGS 'OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1' -Irtl -I. \
    $(BENCH_MODELS) $(2) $(IDLE_SATURATION_TEST) > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }

mutant-107: $(MUTANT_DIR)/107/rtl.stamp $(IDLE_SATURATION_TEST)
	$(call idle_saturation_build,$(MUTANT_DIR)/107/rtl-test,$(SOURCES))
	$(MUTANT_DIR)/107/rtl-test/obj/test +verilator+seed+1 > $(MUTANT_DIR)/107/rtl-test/test.log 2>&1 \
	  || { grep '^TEST' $(MUTANT_DIR)/107/rtl-test/test.log; echo "mutant 107: the test fails on the rtl"; exit 1; }
	grep '^TEST PASS' $(MUTANT_DIR)/107/rtl-test/test.log
	$(call idle_saturation_build,$(MUTANT_DIR)/107/mutant-test,$(addprefix $(MUTANT_DIR)/107/,$(SOURCES)))
	if $(MUTANT_DIR)/107/mutant-test/obj/test +verilator+seed+1 > $(MUTANT_DIR)/107/mutant-test/test.log 2>&1; then \
	  echo "mutant 107: the test passes on the mutant"; exit 1; fi
	grep '^TEST FAIL: carrier 0 is off but its saturation flag is set' $(MUTANT_DIR)/107/mutant-test/test.log

