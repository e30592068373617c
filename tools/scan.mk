# Scan shift simulation of the final netlists

SCAN_DIR := $(BUILD)/scan
SCAN_THREADS ?= 4
SCAN_TIMEOUT ?= 600
SCAN_MODELS := $(sort $(wildcard models/*.sv))
SCAN_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_FILES := scripts/scan_shift.py tb/scan/scan_shift_tb.sv $(SCAN_MODELS)
SCAN_CASES := tests/cases/scan_bad

# One check: trace, shift and verdict. $(1) run folder, $(2) level, $(3)
# netlist, $(4) partition netlist or nothing. The cells run without their
# specify blocks, from X. The simulator's exit status goes to the verdict,
# which fails on any status but 0, and a run past SCAN_TIMEOUT seconds ends
# with status 124.
scan_check = python3 scripts/scan_shift.py prepare --level $(2) --netlist $(3) $(if $(4),--partition $(4)) \
		$(addprefix --model ,$(SCAN_MODELS)) --cells $(SCAN_CELLS) --out $(1) && \
	{ timeout $(SCAN_TIMEOUT) $(SIM) sim --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) --cache $(1)/cache \
		--top scan_shift_tb -nospecify +incdir+$(1) $$(cat $(1)/sources.txt) \
		+stimulus=$(1)/stimulus.txt +dump=$(1)/dump.txt > $(1)/sim.log 2>&1 \
		&& echo 0 > $(1)/sim.status || echo $$? > $(1)/sim.status; } && \
	python3 scripts/scan_shift.py judge --out $(1)

.PHONY: scan-shift scan-shift-tile_column scan-shift-line_store scan-shift-test

$(SCAN_DIR)/tile_column/shift.pass: $(BUILD)/tile_column/final.v $(SCAN_FILES)
	@rm -f $@
	@mkdir -p $(@D)
	$(call scan_check,$(@D),tile_column,$<)
	@touch $@

# The partitions run as their gate netlist, so their chains shift through the top too
$(SCAN_DIR)/line_store/shift.pass: $(BUILD)/line_store/final.v $(BUILD)/tile_column/final.v $(SCAN_FILES)
	@rm -f $@
	@mkdir -p $(@D)
	$(call scan_check,$(@D),line_store,$<,$(BUILD)/tile_column/final.v)
	@touch $@

scan-shift-tile_column: $(SCAN_DIR)/tile_column/shift.pass
scan-shift-line_store: $(SCAN_DIR)/line_store/shift.pass
scan-shift: scan-shift-tile_column scan-shift-line_store

# The check must fail on each bad copy of the partition's netlist, at the
# chain that the copy breaks, and on a missing netlist.
scan-shift-test: $(BUILD)/tile_column/final.v $(SCAN_FILES) $(SCAN_CASES)/make_bad.py
	@rm -rf $(SCAN_DIR)/bad
	@mkdir -p $(SCAN_DIR)/bad
	python3 $(SCAN_CASES)/make_bad.py $< $(SCAN_DIR)/bad
	@passed=0; failed=0; \
	for case in $$(cat $(SCAN_DIR)/bad/cases.txt); do \
	  run=$(SCAN_DIR)/bad/$$case; \
	  if ( $(call scan_check,$$run,tile_column,$$run/final.v) ) > $$run/check.log 2>&1; then \
	    echo "FAIL $$case: the check passed"; failed=$$((failed + 1)); \
	  elif found=$$(python3 $(SCAN_CASES)/make_bad.py --expect $$run); then \
	    echo "pass $$case: $$found"; passed=$$((passed + 1)); \
	  else \
	    echo "$$found"; echo "FAIL $$case: the check failed elsewhere, see $$run/check.log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "scan-shift-test: $$passed passed, $$failed failed"; \
	[ $$passed -gt 0 ] && [ $$failed -eq 0 ]
