# Sopot-TSE build

# Settings
BUILD ?= build/sopot_tse
DESIGN_JSON ?= design.json
THREADS ?= 4
PYTHON ?= python3
PYTHON_EXE ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad

export BUILD_DIR := $(abspath $(BUILD))
export DESIGN_JSON := $(abspath $(DESIGN_JSON))
export THREADS

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
FLOW_COMMON := flow/setup.tcl flow/lib.tcl
LOGS := $(BUILD)/logs

# Runs one openroad stage into its log, and shows the log's end if it fails
define openroad_stage
	@mkdir -p $(LOGS)
	@echo "openroad $(1) -> $(LOGS)/$(2).log"
	@$(OPENROAD) -no_init -exit $(1) > $(LOGS)/$(2).log 2>&1 || { tail -25 $(LOGS)/$(2).log; exit 1; }
endef

.PHONY: all synth floorplan scan gpl place cts route finish eco image
.PHONY: floorplan-check slvt-check ctx-slack early test-flow-scripts clean-flow

all: place

# Physical flow
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/3_scan.odb
gpl: $(BUILD)/4_gpl.odb
place: $(BUILD)/5_place.odb $(BUILD)/reports/5_place.png
	$(PYTHON) scripts/slvt_share.py $(BUILD)/5_place.def
cts: $(BUILD)/6_cts.odb
route: $(BUILD)/7_route.odb
finish: $(BUILD)/8_finish.gds
eco: $(BUILD)/9_eco.odb

$(BUILD)/1_synth.v: flow/synth.tcl flow/setup.tcl $(DESIGN_JSON) $(RTL_FILES)
	@mkdir -p $(LOGS)
	@echo "yosys flow/synth.tcl -> $(LOGS)/1_synth.log"
	@$(YOSYS) -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -25 $(LOGS)/1_synth.log; exit 1; }

$(BUILD)/2_floorplan.odb: flow/floorplan.tcl $(FLOW_COMMON) $(BUILD)/1_synth.v
	$(call openroad_stage,flow/floorplan.tcl,2_floorplan)

$(BUILD)/3_scan.odb: flow/scan.tcl $(FLOW_COMMON) constraints/func.sdc $(BUILD)/2_floorplan.odb
	$(call openroad_stage,flow/scan.tcl,3_scan)

$(BUILD)/4_gpl.odb: flow/gpl.tcl flow/stitch.tcl $(FLOW_COMMON) constraints/func.sdc $(BUILD)/3_scan.odb
	$(call openroad_stage,flow/gpl.tcl,4_gpl)

$(BUILD)/5_place.odb: flow/place.tcl $(FLOW_COMMON) constraints/func.sdc $(BUILD)/4_gpl.odb
	$(call openroad_stage,flow/place.tcl,5_place)

$(BUILD)/6_cts.odb: flow/cts.tcl $(FLOW_COMMON) constraints/func.sdc $(BUILD)/5_place.odb
	$(call openroad_stage,flow/cts.tcl,6_cts)

$(BUILD)/7_route.odb: flow/route.tcl $(FLOW_COMMON) constraints/func.sdc $(BUILD)/6_cts.odb
	$(call openroad_stage,flow/route.tcl,7_route)

$(BUILD)/8_finish.gds: flow/finish.tcl flow/gds.py $(FLOW_COMMON) $(BUILD)/7_route.odb
	$(call openroad_stage,flow/finish.tcl,8_finish)
	@echo "klayout flow/gds.py -> $(LOGS)/8_gds.log"
	@$(PYTHON_EXE) flow/gds.py $(BUILD)/8_finish.def $(BUILD)/8_finish.gds > $(LOGS)/8_gds.log 2>&1 || { tail -25 $(LOGS)/8_gds.log; exit 1; }

$(BUILD)/9_eco.odb: flow/eco.tcl $(FLOW_COMMON) $(BUILD)/7_route.odb
	$(call openroad_stage,flow/eco.tcl,9_eco)

image: $(BUILD)/reports/5_place.png

$(BUILD)/reports/5_place.png: flow/image.py $(BUILD)/5_place.odb
	$(PYTHON_EXE) flow/image.py $(BUILD)/5_place.def $@

# Checks
floorplan-check: $(BUILD)/2_floorplan.odb $(BUILD)/4_gpl.odb
	$(PYTHON) scripts/check_floorplan.py --settings flow/setup.tcl \
		--floorplan $(BUILD)/2_floorplan.def --placed $(BUILD)/4_gpl.def

SLVT_INPUT ?= $(BUILD)/5_place.def
slvt-check:
	$(PYTHON) scripts/slvt_share.py $(SLVT_INPUT)

ctx-slack: $(BUILD)/5_place.odb
	@CTX_DB=$(abspath $(BUILD))/5_place.odb $(OPENROAD) -no_init -exit scripts/ctx_port_slack.tcl \
		> $(BUILD)/reports/ctx_port_slack.txt 2>&1; status=$$?; \
		grep -E "slack|ctx_port_slack|Error" $(BUILD)/reports/ctx_port_slack.txt; exit $$status

early: $(BUILD)/4_gpl.odb
	signoff run signoff/sopot_tse.toml --early $(BUILD)/4_gpl.odb

test-flow-scripts:
	$(PYTHON) -m pytest -q tests/test_flow_scripts.py

clean-flow:
	rm -rf $(BUILD)

# Model, bench and sign-off
SIGNOFF_CONFIG := signoff/sopot_tse.toml
SIGNOFF_OUT := build/signoff

.PHONY: test-model vectors signoff-function signoff-early ci

test-model:
	$(PYTHON) -m pytest -q tests/test_model.py

# The bench vectors are generated from the model and committed with it
vectors:
	$(PYTHON) model/gen_vectors.py

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/function

signoff-early: $(BUILD)/4_gpl.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/4_gpl.odb -j $(THREADS) --out $(SIGNOFF_OUT)/early

# Continuous integration: model, bench and flow through global placement
ci: test-model test-flow-scripts signoff-function gpl floorplan-check signoff-early
