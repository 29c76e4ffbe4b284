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
