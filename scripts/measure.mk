# Own measurements of the floorplan, threshold mix and IR drop

MEASURE_DIR := $(BUILD)/measure
MEASURE_THREADS ?= 2
MEASURE_LIMITS := scripts/measure_limits.tcl

measure_floorplan_env = LEVEL=$(1) TECH_TCL=$(FLOW_TECH) LIMITS=$(MEASURE_LIMITS)
measure_ir_env = LEVEL=$(1) TECH_TCL=$(FLOW_TECH) THREADS=$(MEASURE_THREADS) LIMITS_TOML=signoff/$(1).limits.toml \
	SDC=constraints/$(1)_func.sdc $(measure_ir_env.$(1))

measure_ir_env.line_store = BLOCK_LIBS=$(abstract)/tile_column_tt.lib SOURCES=$(BUILD)/line_store/power_sources.toml \
	PARTITION_POWER=$(MEASURE_DIR)/tile_column/power.txt
measure_ir_inputs.line_store := $(abstract)/tile_column_tt.lib $(BUILD)/line_store/power_sources.toml $(MEASURE_DIR)/tile_column/power.txt

# A report is kept only when every figure meets its limit. The figures of a
# failed run stay in REPORT.new, and the lines over the limit are printed.
define measure_level

$(MEASURE_DIR)/$(1)/floorplan.txt: $(BUILD)/$(1)/6_final.odb scripts/measure_floorplan.tcl $(MEASURE_LIMITS) \
		flow/$(1)/settings.tcl flow/line_store/settings.tcl $(FLOW_TECH)
	mkdir -p $$(@D)
	$$(call measure_floorplan_env,$(1)) DATABASE=$$< REPORT=$$@.new $$(PNR) -exit scripts/measure_floorplan.tcl > $$(@D)/floorplan.log 2>&1 \
		|| { grep -E "^(FAIL|Error)" $$(@D)/floorplan.log; exit 1; }
	mv $$@.new $$@

$(MEASURE_DIR)/$(1)/ir.txt: $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/final.spef scripts/ir_split.tcl signoff/$(1).limits.toml \
		constraints/$(1).sdc constraints/$(1)_func.sdc $(measure_ir_inputs.$(1)) $(FLOW_TECH)
	mkdir -p $$(@D)/ir
	$$(call measure_ir_env,$(1)) DATABASE=$(BUILD)/$(1)/6_final.odb SPEF=$(BUILD)/$(1)/final.spef OUT_DIR=$$(@D)/ir REPORT=$$@.new \
		$$(PNR) -exit scripts/ir_split.tcl > $$(@D)/ir.log 2>&1 || { grep -E "^(FAIL|Error)" $$(@D)/ir.log; exit 1; }
	mv $$@.new $$@

endef

$(foreach level,$(LEVELS),$(eval $(call measure_level,$(level))))

# The partition's power, which the top draws through each copy's pins
$(MEASURE_DIR)/tile_column/power.txt: $(BUILD)/tile_column/6_final.odb $(BUILD)/tile_column/final.spef scripts/ir_split.tcl \
		signoff/tile_column.limits.toml constraints/tile_column.sdc constraints/tile_column_func.sdc $(FLOW_TECH)
	mkdir -p $(MEASURE_DIR)/tile_column/power
	$(call measure_ir_env,tile_column) DATABASE=$(BUILD)/tile_column/6_final.odb SPEF=$(BUILD)/tile_column/final.spef \
		OUT_DIR=$(MEASURE_DIR)/tile_column/power POWER_ONLY=1 $(PNR) -exit scripts/ir_split.tcl > $(MEASURE_DIR)/tile_column/power.log 2>&1 \
		|| { grep -E "^Error" $(MEASURE_DIR)/tile_column/power.log; exit 1; }
	cp $(MEASURE_DIR)/tile_column/power/power.txt $@

# Every level is measured even when one misses, and the target fails if any does
MEASURE_REPORTS := $(foreach level,$(LEVELS),$(MEASURE_DIR)/$(level)/floorplan.txt $(MEASURE_DIR)/$(level)/ir.txt)

.PHONY: measure measure-test
measure:
	status=0; \
	$(MAKE) --no-print-directory -k $(MEASURE_REPORTS) || status=1; \
	for report in $(MEASURE_REPORTS); do \
	  if [ -f $$report ]; then cat $$report; elif [ -f $$report.new ]; then cat $$report.new; else echo "FAIL $$report: not measured"; fi; \
	done; \
	exit $$status

# Each check must fail on a bad input. The cases edit the finished layouts
# in memory or tighten the limits, and each expected line must appear.
measure_cases := tests/cases/measure_bad
MEASURE_TEST_DIR := $(MEASURE_DIR)/test

define measure_case
	log=$(MEASURE_TEST_DIR)/$(1).log; \
	if $(2) > $$log 2>&1; then echo "measurement passed the bad case $(1)"; exit 1; fi; \
	grep -q "^measure .*over the limit$$\|^Error" $$log || { echo "measurement did not finish on $(1)"; tail $$log; exit 1; }; \
	grep -E "^(FAIL|Error)" $$log | sed "s/^/$(1): /"; \
	while IFS= read -r pattern; do \
	  grep -qE "$$pattern" $$log || { echo "missing in $$log: $$pattern"; exit 1; }; \
	done < $(measure_cases)/$(1).expected
endef

measure-test: $(BUILD)/tile_column/6_final.odb $(BUILD)/tile_column/final.spef $(BUILD)/line_store/6_final.odb \
		$(BUILD)/line_store/final.spef $(MEASURE_DIR)/tile_column/power.txt $(measure_ir_inputs.line_store) \
		scripts/measure_floorplan.tcl scripts/ir_split.tcl $(MEASURE_LIMITS) $(wildcard $(measure_cases)/*)
	rm -rf $(MEASURE_TEST_DIR)
	mkdir -p $(MEASURE_TEST_DIR)/ir
	$(call measure_case,channel,$(call measure_floorplan_env,line_store) DATABASE=$(BUILD)/line_store/6_final.odb \
		EDIT=$(measure_cases)/channel.tcl REPORT=$(MEASURE_TEST_DIR)/channel.txt $(PNR) -exit scripts/measure_floorplan.tcl)
	$(call measure_case,slvt,$(call measure_floorplan_env,tile_column) DATABASE=$(BUILD)/tile_column/6_final.odb \
		EDIT=$(measure_cases)/slvt.tcl REPORT=$(MEASURE_TEST_DIR)/slvt.txt $(PNR) -exit scripts/measure_floorplan.tcl)
	$(call measure_case,utilization,$(call measure_floorplan_env,tile_column) DATABASE=$(BUILD)/tile_column/6_final.odb \
		LIMITS=$(measure_cases)/utilization.tcl REPORT=$(MEASURE_TEST_DIR)/utilization.txt $(PNR) -exit scripts/measure_floorplan.tcl)
	$(call measure_case,ir_partition,$(call measure_ir_env,tile_column) DATABASE=$(BUILD)/tile_column/6_final.odb \
		SPEF=$(BUILD)/tile_column/final.spef LIMITS=$(measure_cases)/ir_limits.tcl OUT_DIR=$(MEASURE_TEST_DIR)/ir \
		REPORT=$(MEASURE_TEST_DIR)/ir_partition.txt $(PNR) -exit scripts/ir_split.tcl)
	$(call measure_case,ir_top,$(call measure_ir_env,line_store) DATABASE=$(BUILD)/line_store/6_final.odb \
		SPEF=$(BUILD)/line_store/final.spef LIMITS=$(measure_cases)/ir_limits.tcl OUT_DIR=$(MEASURE_TEST_DIR)/ir \
		REPORT=$(MEASURE_TEST_DIR)/ir_top.txt $(PNR) -exit scripts/ir_split.tcl)
	$(call measure_case,no_parasitics,$(call measure_ir_env,tile_column) DATABASE=$(BUILD)/tile_column/6_final.odb \
		SPEF=$(measure_cases)/missing.spef OUT_DIR=$(MEASURE_TEST_DIR)/ir \
		REPORT=$(MEASURE_TEST_DIR)/no_parasitics.txt $(PNR) -exit scripts/ir_split.tcl)
	@echo "every measurement failed its bad case as expected"
