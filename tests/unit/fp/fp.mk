# BINARY32 UNIT TESTS
FP_DIR = tests/unit/fp
FP_BUILD = build/fp
FP_BENCH = $(FP_BUILD)/obj/tb_fp
FP_FILES = $(shell cat $(FP_DIR)/fp_unit.f)
FP_VECTORS = $(FP_BUILD)/vectors
FP_WRONG_VECTORS = $(FP_BUILD)/wrong_vectors
VERILATOR ?= verilator
PYTHON ?= python3

.PHONY: fp-unit fp-unit-negative

fp-unit: $(FP_BENCH) $(FP_VECTORS)/done
	$(FP_BENCH) +vectors=$(FP_VECTORS)

# The clock gate's cell model latches its enable with a non-blocking assignment, which Verilator flags.
$(FP_BENCH): $(FP_DIR)/fp_unit.f $(FP_FILES)
	mkdir -p $(FP_BUILD)
	$(VERILATOR) --binary --timing -O2 -j 4 -Wno-COMBDLY -f $(FP_DIR)/fp_unit.f --top-module tb_fp -Mdir $(FP_BUILD)/obj \
	  -o tb_fp

$(FP_VECTORS)/done: $(FP_DIR)/gen_vectors.py model/fp32.py
	$(PYTHON) $(FP_DIR)/gen_vectors.py --out $(FP_VECTORS)
	touch $@

# The bench must reject a set in which one expected value of every unit is wrong, with one mismatch per unit.
fp-unit-negative: $(FP_BENCH) $(FP_DIR)/gen_vectors.py model/fp32.py
	$(PYTHON) $(FP_DIR)/gen_vectors.py --out $(FP_WRONG_VECTORS) --count 1000 --corrupt
	@if $(FP_BENCH) +vectors=$(FP_WRONG_VECTORS) > $(FP_BUILD)/negative.log 2>&1; then \
	  echo "FAIL: the bench passed wrong vectors"; exit 1; \
	fi
	@grep '^MISMATCH' $(FP_BUILD)/negative.log
	@test "$$(grep -c '^MISMATCH' $(FP_BUILD)/negative.log)" -eq 4 || \
	  { echo "FAIL: expected one mismatch per unit"; exit 1; }
	@echo "PASS: the bench rejects one wrong vector in each unit"
