# Layout flow of tile_column and line_store, from the floorplan to placement

FLOW_TECH := $(BUILD)/tech/tech.tcl
FLOW_SDC.tile_column ?= constraints/tile_column.sdc
FLOW_SDC.line_store ?= constraints/line_store.sdc
FLOW_NETLIST.tile_column ?= $(BUILD)/synth/tile_column/synth.v
FLOW_NETLIST.line_store ?= $(BUILD)/synth/line_store/synth.v

flow_common := flow/load.tcl flow/checks.tcl $(FLOW_TECH)
flow_env = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) TECH_TCL=$(FLOW_TECH) THREADS=$(THREADS) SDC=$(FLOW_SDC.$(1))

.PHONY: flow-inputs
flow-inputs:

# Stage rules of one level. A stage reruns when the checksum of its inputs changes.
define flow_level

$(BUILD)/$(1)/1_floorplan.inputs: $$(FLOW_NETLIST.$(1)) $$(FLOW_SDC.$(1)) $(flow_common) flow/floorplan.tcl flow/scan.tcl flow/$(1)/settings.tcl flow/$(1)/floorplan.tcl $(2) flow-inputs
	$$(call content_stamp,$$(filter-out flow-inputs,$$^))

$(BUILD)/$(1)/1_floorplan.odb: $(BUILD)/$(1)/1_floorplan.inputs
	$$(call flow_env,$(1)) NETLIST=$$(FLOW_NETLIST.$(1)) $$(PNR) flow/floorplan.tcl 2>&1 | tee $(BUILD)/$(1)/1_floorplan.log

$(BUILD)/$(1)/2_grid.inputs: $(BUILD)/$(1)/1_floorplan.odb $(flow_common) flow/grid.tcl flow/$(1)/settings.tcl flow/$(1)/grid.tcl flow-inputs
	$$(call content_stamp,$$(filter-out flow-inputs,$$^))

$(BUILD)/$(1)/2_grid.odb: $(BUILD)/$(1)/2_grid.inputs
	$$(call flow_env,$(1)) DATABASE=$(BUILD)/$(1)/1_floorplan.odb $$(PNR) flow/grid.tcl 2>&1 | tee $(BUILD)/$(1)/2_grid.log

$(BUILD)/$(1)/3_place.inputs: $(BUILD)/$(1)/2_grid.odb $(flow_common) flow/place.tcl flow/scan.tcl flow/$(1)/settings.tcl flow-inputs
	$$(call content_stamp,$$(filter-out flow-inputs,$$^))

$(BUILD)/$(1)/3_place.odb $(BUILD)/$(1)/placed.def $(BUILD)/$(1)/placed.v &: $(BUILD)/$(1)/3_place.inputs
	$$(call flow_env,$(1)) DATABASE=$(BUILD)/$(1)/2_grid.odb $$(PNR) flow/place.tcl 2>&1 | tee $(BUILD)/$(1)/3_place.log

.PHONY: $(1)-floorplan $(1)-place
$(1)-floorplan: $(BUILD)/$(1)/1_floorplan.odb
$(1)-place: $(BUILD)/$(1)/placed.def

endef

$(eval $(call flow_level,tile_column,))
$(eval $(call flow_level,line_store,$(BUILD)/tile_column/abstract/tile_column.lef))
