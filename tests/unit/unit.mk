# ============================================================================
# unit.mk
# Unit testbenches of the crypto and checksum primitives
# ============================================================================

# Run from the repository root. Each bench must print PASS on its own vectors
# and FAIL when one expected bit is flipped (+flip_expected), so a check that
# cannot fail is caught too.

UNIT_DIR   := tests/unit
UNIT_BUILD := build/unit
UNIT_SEED  ?= 1
VERILATOR  ?= verilator
PYTHON     ?= python3

UNIT_VFLAGS := --binary --timing -j 4 -Wall -Wno-UNUSEDPARAM

UNIT_SBOX_FILES  := rtl/mrx_sbox.sv $(UNIT_DIR)/tb_sbox.sv
UNIT_RING_FILES  := rtl/mrx_sbox.sv rtl/mrx_aes_round.sv rtl/mrx_aes_ring.sv $(UNIT_DIR)/tb_aes_ring.sv
UNIT_CLMUL_FILES := rtl/mrx_clmul.sv $(UNIT_DIR)/tb_clmul.sv
UNIT_CRC_FILES   := rtl/mrx_crc32c.sv $(UNIT_DIR)/tb_crc32c.sv

.PHONY: unit unit-ref unit-sbox unit-ring-2 unit-ring-3 unit-clmul-3 unit-clmul-4 unit-crc

unit: unit-ref unit-sbox unit-ring-2 unit-ring-3 unit-clmul-3 unit-clmul-4 unit-crc
	@echo "PASS unit"

# ----------------------------------------------------------------------------
# Build and run steps
# ----------------------------------------------------------------------------

# unit_build NAME,TOP,PARAMETERS,FILES
unit_build = mkdir -p $(UNIT_BUILD)/$(1) && \
	$(VERILATOR) $(UNIT_VFLAGS) --top-module $(2) $(3) -Mdir $(UNIT_BUILD)/$(1) -o sim $(4) \
	> $(UNIT_BUILD)/$(1)/build.log 2>&1 || { cat $(UNIT_BUILD)/$(1)/build.log; exit 1; }

# unit_run NAME,PLUSARGS
unit_run = $(UNIT_BUILD)/$(1)/sim +verilator+seed+$(UNIT_SEED) $(2) > $(UNIT_BUILD)/$(1)/pass.log 2>&1; \
	status=$$?; grep -E '^(ERROR|PASS|FAIL)' $(UNIT_BUILD)/$(1)/pass.log | tail -n 20; \
	test $$status -eq 0 && grep -q '^PASS' $(UNIT_BUILD)/$(1)/pass.log || exit 1; \
	$(UNIT_BUILD)/$(1)/sim +verilator+seed+$(UNIT_SEED) $(2) +flip_expected > $(UNIT_BUILD)/$(1)/flip.log 2>&1; \
	grep -q '^FAIL' $(UNIT_BUILD)/$(1)/flip.log || { echo "FAIL $(1): flipped expected bit not detected"; exit 1; }; \
	echo "$(1): flipped expected bit detected"

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------

unit-ref:
	$(PYTHON) $(UNIT_DIR)/ref_crypto.py check

unit-sbox:
	@$(call unit_build,sbox,tb_sbox,,$(UNIT_SBOX_FILES))
	@$(call unit_run,sbox,)

unit-ring-2 unit-ring-3: unit-ring-%:
	mkdir -p $(UNIT_BUILD)/ring_$*
	$(PYTHON) $(UNIT_DIR)/ref_crypto.py ring --count 400 --seed $(UNIT_SEED) --out $(UNIT_BUILD)/ring_$*/vectors.hex
	@$(call unit_build,ring_$*,tb_aes_ring,-GROUND_UNITS=$*,$(UNIT_RING_FILES))
	@$(call unit_run,ring_$*,+vectors=$(UNIT_BUILD)/ring_$*/vectors.hex)

unit-clmul-3 unit-clmul-4: unit-clmul-%:
	mkdir -p $(UNIT_BUILD)/clmul_$*
	$(PYTHON) $(UNIT_DIR)/ref_crypto.py clmul --count 400 --seed $(UNIT_SEED) --out $(UNIT_BUILD)/clmul_$*/vectors.hex
	@$(call unit_build,clmul_$*,tb_clmul,-GFOLDS=$*,$(UNIT_CLMUL_FILES))
	@$(call unit_run,clmul_$*,+vectors=$(UNIT_BUILD)/clmul_$*/vectors.hex)

unit-crc:
	mkdir -p $(UNIT_BUILD)/crc
	$(PYTHON) $(UNIT_DIR)/ref_crypto.py crc --count 2000 --seed $(UNIT_SEED) --out $(UNIT_BUILD)/crc/vectors.hex
	@$(call unit_build,crc,tb_crc32c,,$(UNIT_CRC_FILES))
	@$(call unit_run,crc,+vectors=$(UNIT_BUILD)/crc/vectors.hex)
