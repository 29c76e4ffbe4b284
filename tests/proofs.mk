# re-pipelining proof of the inverse transform against its previous revision
IDFT_REFERENCE ?= tests/cases/tx_bin_idft_previous.sv
IDFT_REVISED ?= rtl/tx_bin_idft.sv
IDFT_PROOF_DIR ?= $(BUILD)/proofs/idft
IDFT_PROOF_TIMEOUT ?= 2h
IDFT_PROOF_METHOD ?= stages

IDFT_PROVE = timeout $(IDFT_PROOF_TIMEOUT) tests/idft_repipeline/prove.sh

.PHONY: proof-idft proof-idft-stages proof-idft-smt proof-idft-miter proof-idft-stages-bad proof-idft-smt-bad

proof-idft:
	@mkdir -p $(IDFT_PROOF_DIR)
	set -o pipefail; $(IDFT_PROVE) $(IDFT_PROOF_DIR) $(IDFT_REFERENCE) $(IDFT_REVISED) rtl/ifmux_coeffs_pkg.sv \
	  $(IDFT_PROOF_METHOD) 2>&1 | tee $(IDFT_PROOF_DIR)/proof.log

proof-idft-stages:
	$(MAKE) proof-idft IDFT_PROOF_METHOD=stages

# the carry-save steps at word level on z3
proof-idft-smt:
	$(MAKE) proof-idft IDFT_PROOF_METHOD=smt

# the miter of the first attempt, which does not decide the lane step
proof-idft-miter:
	$(MAKE) proof-idft IDFT_PROOF_METHOD=miter

# A copy of the revision drops the carry shift of every 3:2 compressor, and the proof must find
# the difference.
IDFT_BAD_DIR ?= $(BUILD)/proofs/idft-bad

proof-idft-stages-bad proof-idft-smt-bad: proof-idft-%-bad:
	@mkdir -p $(IDFT_BAD_DIR)
	sed 's/| (second \& third)) << 1;/| (second \& third));/' \
	  $(IDFT_REVISED) > $(IDFT_BAD_DIR)/tx_bin_idft.sv
	! cmp -s $(IDFT_REVISED) $(IDFT_BAD_DIR)/tx_bin_idft.sv
	$(IDFT_PROVE) $(IDFT_BAD_DIR)/run-$* $(IDFT_REFERENCE) $(IDFT_BAD_DIR)/tx_bin_idft.sv rtl/ifmux_coeffs_pkg.sv \
	  $* > $(IDFT_BAD_DIR)/proof-$*.log 2>&1 || true
	tail -1 $(IDFT_BAD_DIR)/proof-$*.log
	grep -q 'NOT EQUIVALENT' $(IDFT_BAD_DIR)/proof-$*.log

# clock gates of the carrier datapaths and the register file, each proved against its previous revision
GATE_PROOF_DIR ?= $(BUILD)/proofs/gates
GATE_PROOF_TIMEOUT ?= 20m

GATE_PROVE = timeout $(GATE_PROOF_TIMEOUT) tests/gate_proofs/prove.sh

.PHONY: proof-gates proof-gates-rx-carrier proof-gates-tx-carrier proof-gates-reg-file

proof-gates: proof-gates-rx-carrier proof-gates-tx-carrier proof-gates-reg-file

# Each control is a copy of the revision with one change beside its gating, and the same proof must find it
# different. The return output stage loads on stage_active[6] alone, so y_re keeps the last sample for a
# cycle. Transmit stage 3 loads on stage_active[3], one cycle late. The global page of the register file is
# clocked by every access, reads included.
GATE_CONTROL_rx_carrier := s/assign stage_load = {stage_active\[6\] | stage_active\[7\],/assign stage_load = {stage_active[6],/
GATE_CONTROL_tx_carrier := s/stage_active\[5:1\], entry_active}/stage_active[5:3], stage_active[3], stage_active[1], entry_active}/
GATE_CONTROL_reg_file := s/assign global_write = write \&\& global_page;/assign global_write = access \&\& global_page;/

proof-gates-rx-carrier proof-gates-tx-carrier proof-gates-reg-file: proof-gates-%:
	@mkdir -p $(GATE_PROOF_DIR)/$*-control
	set -o pipefail; $(GATE_PROVE) $(GATE_PROOF_DIR)/$* $(subst -,_,$*) 2>&1 | tee $(GATE_PROOF_DIR)/$*.log
	sed '$(GATE_CONTROL_$(subst -,_,$*))' rtl/$(subst -,_,$*).sv > $(GATE_PROOF_DIR)/$*-control/$(subst -,_,$*).sv
	! cmp -s rtl/$(subst -,_,$*).sv $(GATE_PROOF_DIR)/$*-control/$(subst -,_,$*).sv
	set -o pipefail; $(GATE_PROVE) --differs $(GATE_PROOF_DIR)/$*-control/run $(subst -,_,$*) \
	  $(GATE_PROOF_DIR)/$*-control/$(subst -,_,$*).sv 2>&1 | tee $(GATE_PROOF_DIR)/$*-control.log
