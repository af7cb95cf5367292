# ---------------------------------------------------------------
# Makefile  Implementation flow of nooksack_dll
# ---------------------------------------------------------------
# A stage reruns when the content of its inputs, its settings or an earlier
# stage changes (flow/stage.sh), never because of file dates.

BUILD     := build/nooksack_dll
OPENROAD  := openroad -no_init -no_splash -exit
PYTHON_EXE ?= python3
STAGE     := flow/stage.sh
PDK       := $(PDK_ROOT)/ihp-sg13g2/libs.ref

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES

CELL_VIEWS := $(PDK)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(PDK)/sg13g2_stdcell/lef/sg13g2_tech.lef \
              $(PDK)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAM_VIEWS := $(foreach macro,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist, \
                $(PDK)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib $(PDK)/sg13g2_sram/lef/$(macro).lef)
SDC_FILES  := $(wildcard constraints/*.sdc)

.PHONY: all synth floorplan scan pdn place check image image-units unit-size power-sources cts grt route eco antenna-eco finish clock-check clean

all: place

# ---------------------------------------------------------------
# Stages
# ---------------------------------------------------------------
synth:
	@$(STAGE) synth "" $(BUILD)/synth.v flow/synth.tcl flow/settings.tcl flow/abc_delay.script \
	    $(RTL_FILES) $(CELL_VIEWS) $(SRAM_VIEWS) -- yosys -c flow/synth.tcl

floorplan: synth
	@$(STAGE) floorplan synth $(BUILD)/floorplan.odb flow/floorplan.tcl flow/pin_order.tcl \
	    -- $(OPENROAD) flow/floorplan.tcl

scan: floorplan
	@$(STAGE) scan floorplan $(BUILD)/scan.odb flow/scan.tcl flow/scan_chains.tcl flow/read_libs.tcl \
	    -- $(OPENROAD) flow/scan.tcl

pdn: scan
	@$(STAGE) pdn scan $(BUILD)/pdn.odb flow/pdn.tcl \
	    -- $(OPENROAD) flow/pdn.tcl

place: pdn
	@$(STAGE) place pdn $(BUILD)/place.odb flow/place.tcl flow/layer_rc.tcl flow/scan_chains.tcl flow/read_constraints.tcl \
	    flow/check_place.tcl $(SDC_FILES) -- sh -c '$(OPENROAD) flow/place.tcl && $(OPENROAD) flow/check_place.tcl'

# ---------------------------------------------------------------
# Checks and pictures
# ---------------------------------------------------------------
check:
	$(OPENROAD) flow/check_place.tcl

power-sources: pdn
	$(OPENROAD) flow/power_sources.tcl

image:
	$(OPENROAD) flow/image_shapes.tcl > $(BUILD)/logs/image.log 2>&1
	$(PYTHON_EXE) flow/image.py $(BUILD)/reports/place_shapes.txt $(BUILD)/reports/place.png
	@ls -l $(BUILD)/reports/place.png

image-units:
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(OPENROAD) flow/image_units.tcl > $(BUILD)/logs/image_units.log 2>&1
	$(PYTHON_EXE) flow/image_units.py $(BUILD)/reports/unit_shapes.txt $(BUILD)/reports/units.png

# Hierarchical synthesis beside the flow's own, for the size table of the
# specification
unit-size:
	@mkdir -p $(BUILD)/logs
	yosys -c flow/synth_units.tcl > $(BUILD)/logs/synth_units.log 2>&1
	$(PYTHON_EXE) flow/unit_size.py $(BUILD)/synth_units.v $(filter %.lib,$(CELL_VIEWS) $(SRAM_VIEWS))

# ---------------------------------------------------------------
# Later stages
# ---------------------------------------------------------------
BACKEND := flow/backend_settings.tcl flow/read_corners.tcl flow/layer_rc.tcl

cts: place
	@$(STAGE) cts place $(BUILD)/cts.odb flow/cts.tcl $(BACKEND) flow/read_constraints.tcl $(SDC_FILES) \
	    -- $(OPENROAD) flow/cts.tcl

grt: cts
	@$(STAGE) grt cts $(BUILD)/grt.odb flow/global_route.tcl flow/macro_diodes.tcl $(BACKEND) flow/read_constraints.tcl $(SDC_FILES) \
	    -- $(OPENROAD) flow/global_route.tcl

route: grt
	@$(STAGE) route grt $(BUILD)/route.odb flow/route.tcl flow/backend_settings.tcl flow/read_libs.tcl \
	    -- $(OPENROAD) flow/route.tcl

eco: route
	@$(STAGE) eco route $(BUILD)/eco.odb flow/eco.tcl flow/extract.tcl $(BACKEND) flow/read_libs.tcl \
	    flow/read_constraints.tcl $(SDC_FILES) -- sh -c 'EXTRACT_STAGE=route $(OPENROAD) flow/extract.tcl && \
	    ECO_FROM=route ECO_TO=eco1 $(OPENROAD) flow/eco.tcl && EXTRACT_STAGE=eco1 $(OPENROAD) flow/extract.tcl && \
	    ECO_FROM=eco1 ECO_TO=eco2 $(OPENROAD) flow/eco.tcl && EXTRACT_STAGE=eco2 $(OPENROAD) flow/extract.tcl && \
	    ECO_MODE=test ECO_FROM=eco2 ECO_TO=eco $(OPENROAD) flow/eco.tcl && EXTRACT_STAGE=eco $(OPENROAD) flow/extract.tcl'

antenna-eco: eco
	@$(STAGE) antenna_eco eco $(BUILD)/antenna_eco.odb flow/antenna_eco.tcl flow/backend_settings.tcl flow/read_libs.tcl \
	    -- $(OPENROAD) flow/antenna_eco.tcl

finish: antenna-eco
	@$(STAGE) finish antenna_eco $(BUILD)/final.gds flow/finish.tcl flow/stream_gds.py flow/backend_settings.tcl flow/read_libs.tcl \
	    -- $(OPENROAD) flow/finish.tcl

clock-check: finish
	$(OPENROAD) tests/clock/skew.tcl
	$(OPENROAD) tests/clock/hold_share.tcl

-include model/model.mk
include ci.mk
include signoff.mk
include tests/scan_shift/scan.mk
include tests/selftest.mk
include tests/formal/formal.mk
include tests/gatesim/gatesim.mk
include tests/mbist/mbist.mk

clean:
	rm -rf $(BUILD)
