# re-pipelining proof of the inverse transform against its previous revision
IDFT_REFERENCE ?= tests/cases/tx_bin_idft_previous.sv
IDFT_REVISED ?= rtl/tx_bin_idft.sv
IDFT_PROOF_DIR ?= $(BUILD)/proofs/idft
IDFT_PROOF_TIMEOUT ?= 2h

.PHONY: proof-idft

proof-idft:
	@mkdir -p $(IDFT_PROOF_DIR)
	timeout $(IDFT_PROOF_TIMEOUT) tests/idft_repipeline/prove.sh $(IDFT_PROOF_DIR) $(IDFT_REFERENCE) $(IDFT_REVISED) \
	  rtl/ifmux_coeffs_pkg.sv 2>&1 | tee $(IDFT_PROOF_DIR)/proof.log
