# Four-state simulation of the reset
#
# reset_check_tb runs each level in poppy from an all-X start: the inputs
# idle, both resets held and released, and every control output checked.
# A run passes only when poppy exits 0 and the log holds the level's pass
# line and no FAIL or ERROR line, so a run that stops short of its verdict
# fails.

RESET_DIR := $(BUILD)/reset_check
RESET_THREADS ?= 2
RESET_TIMEOUT ?= 300
RESET_TOP := reset_check_tb
RESET_TB := tb/reset_check_tb.sv
RESET_CELLS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RESET_MODELS = $(sort $(wildcard models/*.sv))

# level, run name, source files
reset_sim = mkdir -p $(RESET_DIR)/$(2) && \
	timeout $(RESET_TIMEOUT) $(SIM) sim --threads 1 --build-threads $(RESET_THREADS) --cache $(RESET_DIR)/$(2)/cache \
		--top $(RESET_TOP) -G 'LEVEL="$(1)"' $(RESET_TB) $(3) $(RESET_MODELS) -v $(RESET_CELLS) \
		> $(RESET_DIR)/$(2)/sim.log 2>&1

# level, run name, exit status of the run
reset_judge = [ $(3) -eq 0 ] && grep -q '^RESET CHECK PASS $(1):' $(RESET_DIR)/$(2)/sim.log && \
	! grep -q '^FAIL \|^ERROR' $(RESET_DIR)/$(2)/sim.log

reset_report = grep '^FAIL \|^RESET CHECK\|^ERROR\|error:' $(RESET_DIR)/$(1)/sim.log | head -n 40 || true

define reset_level

.PHONY: reset-check-$(1)
reset-check-$(1): $(RESET_TB) $(call design_files,$(1)) $(RESET_CELLS)
	@status=0; $$(call reset_sim,$(1),$(1),$(call design_files,$(1))) || status=$$$$?; \
	$$(call reset_report,$(1)); \
	if $$(call reset_judge,$(1),$(1),$$$$status); then \
		echo "PASS reset-check-$(1)"; \
	else \
		echo "FAIL reset-check-$(1) (exit $$$$status): see $(RESET_DIR)/$(1)/sim.log"; exit 1; \
	fi

endef

$(foreach level,tile_column line_store,$(eval $(call reset_level,$(level))))

.PHONY: reset-check
reset-check: reset-check-tile_column reset-check-line_store

# The check must fail on a copy of response_buffer without the reset of its
# stored count, which leaves both response valids unknown, and on a run that
# cannot compile because a module is missing.

RESET_BAD := tests/cases/reset_bad
RESET_BAD_SOURCE := rtl/response_buffer.sv
RESET_BAD_COPY := $(RESET_DIR)/bad/response_buffer.sv

$(RESET_BAD_COPY): $(RESET_BAD)/drop_reset.py $(RESET_BAD_SOURCE)
	@mkdir -p $(@D)
	python3 $(RESET_BAD)/drop_reset.py $(RESET_BAD_SOURCE) stored $@

define reset_bad_level

.PHONY: reset-check-test-$(1)
reset-check-test-$(1): $(RESET_BAD_COPY) $(RESET_BAD)/$(1).expected $(RESET_TB) $(call design_files,$(1)) $(RESET_CELLS)
	@status=0; $$(call reset_sim,$(1),bad_$(1),$(subst $(RESET_BAD_SOURCE),$(RESET_BAD_COPY),$(call design_files,$(1)))) \
		|| status=$$$$?; \
	$$(call reset_report,bad_$(1)); \
	missing=0; \
	while IFS= read -r line; do \
		grep -qF -- "$$$$line" $(RESET_DIR)/bad_$(1)/sim.log || { echo "missing: $$$$line"; missing=1; }; \
	done < $(RESET_BAD)/$(1).expected; \
	if $$(call reset_judge,$(1),bad_$(1),$$$$status); then \
		echo "FAIL reset-check-test-$(1): the check passed a response buffer without reset"; exit 1; \
	elif [ $$$$missing -ne 0 ]; then \
		echo "FAIL reset-check-test-$(1): the check failed, but not on the expected outputs"; exit 1; \
	else \
		echo "PASS reset-check-test-$(1): the check fails on a response buffer without reset"; \
	fi
	@status=0; $$(call reset_sim,$(1),missing_$(1),$(filter-out $(RESET_BAD_SOURCE),$(call design_files,$(1)))) \
		|| status=$$$$?; \
	if $$(call reset_judge,$(1),missing_$(1),$$$$status); then \
		echo "FAIL reset-check-test-$(1): the check passed without response_buffer"; exit 1; \
	else \
		echo "PASS reset-check-test-$(1): the check fails when it cannot compile (exit $$$$status)"; \
	fi

endef

$(foreach level,tile_column line_store,$(eval $(call reset_bad_level,$(level))))

.PHONY: reset-check-test
reset-check-test: reset-check-test-tile_column reset-check-test-line_store

# Final netlists
#
# The routed netlists run with the kit's cell models and -nospecify. The
# models cover the RVT cells only, so the LVT and SLVT models are made from
# them by their names, which is all that sets the flavours apart here. The
# platform's empty.v gives the fill, decap and tap cells. line_store reads the
# partition's netlist for its four columns. The netlists are make targets, so
# an out-of-date layout runs first.

RESET_CELL_DIR := $(RESET_DIR)/cells
RESET_CELL_SOURCES := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)) \
	$(PLATFORM_DIR)/verilog/stdcell/empty.v

RESET_NETLISTS.tile_column := $(BUILD)/tile_column/final.v
RESET_NETLISTS.line_store := $(BUILD)/line_store/final.v $(BUILD)/tile_column/final.v

$(RESET_CELL_DIR)/cells.f: $(RESET_CELL_SOURCES)
	@[ -n "$(filter %_SEQ_RVT_TT_220101.v,$^)" ] || { echo "no cell models under $(PLATFORM_DIR)"; exit 1; }
	rm -rf $(@D)
	mkdir -p $(@D)
	for source in $^; do \
		name=$$(basename $$source .v); \
		for flavour in R L SL; do \
			sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$source > $(@D)/$${name}_$$flavour.v; \
			echo "-v $(@D)/$${name}_$$flavour.v" >> $@.new; \
		done; \
	done
	mv $@.new $@

define reset_netlist_level

.PHONY: reset-check-netlist-$(1)
reset-check-netlist-$(1): $(RESET_TB) $(RESET_NETLISTS.$(1)) $(RESET_CELL_DIR)/cells.f
	@mkdir -p $(RESET_DIR)/netlist_$(1)
	@status=0; timeout $(RESET_TIMEOUT) $(SIM) sim --threads 1 --build-threads $(RESET_THREADS) \
		--cache $(RESET_DIR)/netlist_$(1)/cache --top $(RESET_TOP) -G 'LEVEL="$(1)"' -nospecify \
		$(RESET_TB) $(RESET_NETLISTS.$(1)) $(RESET_MODELS) -f $(RESET_CELL_DIR)/cells.f \
		> $(RESET_DIR)/netlist_$(1)/sim.log 2>&1 || status=$$$$?; \
	$$(call reset_report,netlist_$(1)); \
	if $$(call reset_judge,$(1),netlist_$(1),$$$$status); then \
		echo "PASS reset-check-netlist-$(1)"; \
	else \
		echo "FAIL reset-check-netlist-$(1) (exit $$$$status): see $(RESET_DIR)/netlist_$(1)/sim.log"; exit 1; \
	fi

endef

$(foreach level,tile_column line_store,$(eval $(call reset_netlist_level,$(level))))

.PHONY: reset-check-netlist
reset-check-netlist: reset-check-netlist-tile_column reset-check-netlist-line_store
