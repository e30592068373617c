# Cells of each level by class after each stage of its layout

CELLS_DIR := $(BUILD)/cells
CELLS_THREADS ?= 2

# The synthesized netlist is read as the floorplan stage linked it, which
# swaps flops for scan flops under the same names
cell_stages = synthesis $(BUILD)/$(1)/1_floorplan.odb grid $(BUILD)/$(1)/2_grid.odb place $(BUILD)/$(1)/3_place.odb \
	cts $(BUILD)/$(1)/4_cts.odb grt $(BUILD)/$(1)/5_1_grt.odb route $(BUILD)/$(1)/5_2_route.odb eco $(BUILD)/$(1)/5_3_eco.odb final $(BUILD)/$(1)/6_final.odb
cell_stage_files = $(filter %.odb,$(call cell_stages,$(1)))
cell_classes = LEVEL=$(1) STAGES="$(2)" REPORT=$(3) $(PNR) -threads $(CELLS_THREADS) -exit scripts/cell_classes.tcl

# A table is kept only when every cell of every stage has a class
define cells_level

$(CELLS_DIR)/$(1).txt: $(call cell_stage_files,$(1)) scripts/cell_classes.tcl
	mkdir -p $$(@D)
	$$(call cell_classes,$(1),$$(call cell_stages,$(1)),$$@.new) > $$(@D)/$(1).log 2>&1 \
		|| { grep -E "^(FAIL|Error)" $$(@D)/$(1).log; exit 1; }
	mv $$@.new $$@

endef

$(foreach level,$(LEVELS),$(eval $(call cells_level,$(level))))

CELLS_TABLES := $(foreach level,$(LEVELS),$(CELLS_DIR)/$(level).txt)

.PHONY: cell-classes cell-classes-test
cell-classes: $(CELLS_TABLES)
	@for table in $^; do cat $$table; echo; done

# Each bad case must fail with its expected line. The cases take the
# partition's stages with one replaced, cut short or edited in memory.
cells_cases := tests/cases/cells_bad
CELLS_TEST_DIR := $(CELLS_DIR)/test
cells_test_stages = $(subst $(BUILD)/tile_column/$(1),$(2),$(call cell_stages,tile_column))

define cells_case
	log=$(CELLS_TEST_DIR)/$(1).log; \
	if $(2) > $$log 2>&1; then echo "cell classes passed the bad case $(1)"; exit 1; fi; \
	while IFS= read -r pattern; do \
	  grep -qE "$$pattern" $$log || { echo "missing in $$log: $$pattern"; tail $$log; exit 1; }; \
	done < $(cells_cases)/$(1).expected; \
	grep -E "^FAIL" $$log | sed "s/^/$(1): /"
endef

cell-classes-test: $(call cell_stage_files,tile_column) $(BUILD)/line_store/2_grid.odb scripts/cell_classes.tcl $(wildcard $(cells_cases)/*)
	rm -rf $(CELLS_TEST_DIR)
	mkdir -p $(CELLS_TEST_DIR)
	head -c 100000 $(BUILD)/tile_column/4_cts.odb > $(CELLS_TEST_DIR)/damaged.odb
	$(call cells_case,missing,$(call cell_classes,tile_column,$(call cells_test_stages,5_2_route.odb,$(CELLS_TEST_DIR)/missing.odb),$(CELLS_TEST_DIR)/missing.txt))
	$(call cells_case,damaged,$(call cell_classes,tile_column,$(call cells_test_stages,4_cts.odb,$(CELLS_TEST_DIR)/damaged.odb),$(CELLS_TEST_DIR)/damaged.txt))
	$(call cells_case,other_level,$(call cell_classes,tile_column,$(call cells_test_stages,2_grid.odb,$(BUILD)/line_store/2_grid.odb),$(CELLS_TEST_DIR)/other_level.txt))
	$(call cells_case,unknown,EDIT=$(cells_cases)/unknown.tcl $(call cell_classes,tile_column,$(call cell_stages,tile_column),$(CELLS_TEST_DIR)/unknown.txt))
	@echo "the cell classes failed every bad case as expected"

# Power at TT by class, from the per-instance power of the sign-off runs.
# The sign-off adds each SRAM's stated power from its configuration, and each
# partition copy counts with the power of its own run.
POWER_DIR := $(BUILD)/power
power_runs := $(BUILD)/signoff
power_partitions.line_store := --partition tile_column=$(power_runs)/tile_column_full
power_classes = python3 scripts/power_classes.py --level $(1) --run $(power_runs)/$(1)_full --config signoff/$(1).toml \
	--classes scripts/cell_classes.tcl $(power_partitions.$(1))

# Both levels are read even when the first fails, and the target fails if either does
.PHONY: power-classes power-classes-test
power-classes: scripts/power_classes.py scripts/cell_classes.tcl
	mkdir -p $(POWER_DIR)
	status=0; \
	$(foreach level,$(LEVELS),$(call power_classes,$(level)) | tee $(POWER_DIR)/$(level).txt || status=1; echo;) \
	exit $$status

# Each bad case must fail with its expected line. The cases take the
# partition's per-instance power, cut short, edited or missing.
power_cases := tests/cases/power_bad
POWER_TEST_DIR := $(POWER_DIR)/test
power_instances := $(power_runs)/tile_column_full/power/instances.tsv

define power_case
	log=$(POWER_TEST_DIR)/$(1).log; \
	if $(call power_classes,tile_column) --instances $(POWER_TEST_DIR)/$(1).tsv > $$log 2>&1; then \
	  echo "power classes passed the bad case $(1)"; exit 1; \
	fi; \
	while IFS= read -r pattern; do \
	  grep -qE "$$pattern" $$log || { echo "missing in $$log: $$pattern"; tail $$log; exit 1; }; \
	done < $(power_cases)/$(1).expected; \
	grep -E "^FAIL" $$log | sed "s/^/$(1): /"
endef

power-classes-test: $(power_instances) scripts/power_classes.py scripts/cell_classes.tcl $(wildcard $(power_cases)/*)
	rm -rf $(POWER_TEST_DIR)
	mkdir -p $(POWER_TEST_DIR)
	head -n 100000 $(power_instances) > $(POWER_TEST_DIR)/truncated.tsv
	head -n 1 $(power_instances) > $(POWER_TEST_DIR)/empty.tsv
	sed '1s/leakage_w/leak_w/' $(power_instances) > $(POWER_TEST_DIR)/header.tsv
	cat $(power_instances) $(power_cases)/unparsed.tsv > $(POWER_TEST_DIR)/unparsed.tsv
	cat $(power_instances) $(power_cases)/unknown.tsv > $(POWER_TEST_DIR)/unknown.tsv
	$(call power_case,truncated)
	$(call power_case,empty)
	$(call power_case,header)
	$(call power_case,unparsed)
	$(call power_case,unknown)
	$(call power_case,missing)
	@echo "the power classes failed every bad case as expected"
