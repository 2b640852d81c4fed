# Sopot-TSE build

# Settings
BUILD ?= build/sopot_tse
ACK_BUILD ?= build/sopot_tse_ack
DESIGN_JSON ?= design.json
THREADS ?= 4
PYTHON ?= python3
PYTHON_EXE ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad

export BUILD_DIR := $(abspath $(BUILD))
export DESIGN_JSON := $(abspath $(DESIGN_JSON))
export THREADS

# RTL sources with the headers of the include folders
RTL_FILES := $(shell $(PYTHON) -c 'import glob, json; design = json.load(open("$(DESIGN_JSON)")); \
	print(*design["files"], *(path for dir in design.get("inc") or [] for path in glob.glob(dir + "/*.*vh")))' 2>/dev/null)
FLOW_COMMON := flow/setup.tcl flow/lib.tcl
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps

defined = $(filter-out undefined,$(origin $(1)))

# Runs one openroad stage into its log, and shows the log's end if it fails
define openroad_stage
	@mkdir -p $(LOGS)
	@echo "openroad $(1) -> $(LOGS)/$(2).log"
	@$(OPENROAD) -no_init -exit $(1) > $(LOGS)/$(2).log 2>&1 || { tail -25 $(LOGS)/$(2).log; exit 1; }
endef

.PHONY: all synth floorplan scan gpl place cts grt route finish eco image picture
.PHONY: floorplan-check slvt-check ctx-slack early test-own-checks clean-flow FORCE

all: place

# Stage inputs
# Each stage output depends on a stamp with the hashes of the stage's sources
# and settings, rewritten only when they change, so a stage reruns when its
# sources change in content and not in date. A build folder restored into a
# fresh clone is then kept. The stamp line is marked with + and runs inside
# $(shell), so make -n updates the stamps too and lists only the stages that
# would run.
$(STAMPS)/synth.inputs: flow/synth.tcl flow/setup.tcl $(DESIGN_JSON) $(RTL_FILES)
$(STAMPS)/floorplan.inputs: flow/floorplan.tcl $(wildcard flow/power_grid.tcl) $(FLOW_COMMON)
$(STAMPS)/scan.inputs: flow/scan.tcl $(FLOW_COMMON) constraints/func.sdc
$(STAMPS)/gpl.inputs: flow/gpl.tcl flow/stitch.tcl flow/bank_arrays.tcl $(if $(call defined,BANK_REGIONS),flow/banks.tcl) \
	$(FLOW_COMMON) constraints/func.sdc
$(STAMPS)/place.inputs: flow/place.tcl $(FLOW_COMMON) constraints/func.sdc
$(STAMPS)/image.inputs: flow/image.py
$(STAMPS)/picture.inputs: flow/block_picture.py
$(STAMPS)/cts.inputs: flow/cts.tcl $(FLOW_COMMON) constraints/func.sdc
$(STAMPS)/grt.inputs: flow/grt.tcl $(FLOW_COMMON) constraints/func.sdc
$(STAMPS)/route.inputs: flow/route.tcl $(FLOW_COMMON) constraints/func.sdc
$(STAMPS)/eco.inputs: flow/eco.tcl flow/eco_route.tcl $(FLOW_COMMON) constraints/func.sdc
$(STAMPS)/finish.inputs: flow/finish.tcl flow/gds.py $(FLOW_COMMON)
$(STAMPS)/views.inputs: flow/views.tcl $(FLOW_COMMON) constraints/func.sdc
$(STAMPS)/func_model.inputs: constraints/func.sdc

# Settings the stage scripts read from the environment
# A script tests only whether a setting exists, so an empty one counts too.
STAGE_SETTINGS :=
$(STAMPS)/gpl.inputs: STAGE_SETTINGS := BANK_REGIONS
$(STAMPS)/cts.inputs: STAGE_SETTINGS := CTS_EXTRA CTS_TREE_ONLY
$(STAMPS)/finish.inputs: STAGE_SETTINGS := FINISH_FROM

$(STAMPS)/%.inputs: FORCE
	+$(shell $(PYTHON) scripts/stage_inputs.py $@ $(filter-out FORCE,$^) \
		$(foreach name,$(STAGE_SETTINGS),$(if $(call defined,$(name)),--setting '$(name)=$($(name))')) \
		|| echo exit 1)

FORCE:

# Physical flow
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/3_scan.odb
gpl: $(BUILD)/4_gpl.odb
place: $(BUILD)/5_place.odb $(BUILD)/reports/5_place.png
	$(PYTHON) scripts/slvt_share.py $(BUILD)/5_place.def
cts: $(BUILD)/6_cts.odb
grt: $(BUILD)/7_grt.odb
route: $(BUILD)/7_route.odb
eco: $(BUILD)/8_eco.odb
finish: $(BUILD)/9_finish.gds

$(BUILD)/1_synth.v: $(STAMPS)/synth.inputs
	@mkdir -p $(LOGS)
	@echo "yosys flow/synth.tcl -> $(LOGS)/1_synth.log"
	@$(YOSYS) -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -25 $(LOGS)/1_synth.log; exit 1; }

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.inputs $(BUILD)/1_synth.v
	$(call openroad_stage,flow/floorplan.tcl,2_floorplan)

$(BUILD)/3_scan.odb: $(STAMPS)/scan.inputs $(BUILD)/2_floorplan.odb
	$(call openroad_stage,flow/scan.tcl,3_scan)

$(BUILD)/4_gpl.odb: $(STAMPS)/gpl.inputs $(BUILD)/3_scan.odb
	$(call openroad_stage,flow/gpl.tcl,4_gpl)

$(BUILD)/5_place.odb: $(STAMPS)/place.inputs $(BUILD)/4_gpl.odb
	$(call openroad_stage,flow/place.tcl,5_place)

$(BUILD)/6_cts.odb: $(STAMPS)/cts.inputs $(BUILD)/5_place.odb
	$(call openroad_stage,flow/cts.tcl,6_cts)

$(BUILD)/7_grt.odb: $(STAMPS)/grt.inputs $(BUILD)/6_cts.odb
	$(call openroad_stage,flow/grt.tcl,7_grt)

$(BUILD)/7_route.odb: $(STAMPS)/route.inputs $(BUILD)/7_grt.odb
	$(call openroad_stage,flow/route.tcl,7_route)

# The ECO's route runs in a new session for each attempt. An attempt that
# stops on DRT-1231 exits with 3, one that leaves markers with 4, and the
# next attempt routes their nets again. The fourth is a full reroute.
$(BUILD)/8_eco.odb: $(STAMPS)/eco.inputs $(BUILD)/7_route.odb
	$(call openroad_stage,flow/eco.tcl,8_eco)
	@rm -f $(BUILD)/reports/8_eco_extra_nets.txt
	@for attempt in 1 2 3 4; do \
		full=; [ $$attempt = 4 ] && full=1; \
		echo "openroad flow/eco_route.tcl -> $(LOGS)/8_eco_route_$$attempt.log"; \
		ECO_FULL_REROUTE=$$full $(OPENROAD) -no_init -exit flow/eco_route.tcl > $(LOGS)/8_eco_route_$$attempt.log 2>&1; \
		status=$$?; \
		case $$status in 0) exit 0 ;; 3|4) tail -3 $(LOGS)/8_eco_route_$$attempt.log ;; *) tail -25 $(LOGS)/8_eco_route_$$attempt.log; exit 1 ;; esac; \
	done; echo "eco: no attempt routed clean"; exit 1

$(BUILD)/9_finish.gds: $(STAMPS)/finish.inputs $(BUILD)/8_eco.odb
	$(call openroad_stage,flow/finish.tcl,9_finish)
	@echo "klayout flow/gds.py -> $(LOGS)/9_gds.log"
	@$(PYTHON_EXE) flow/gds.py $(BUILD)/9_finish.def $(BUILD)/9_finish.gds > $(LOGS)/9_gds.log 2>&1 || { tail -25 $(LOGS)/9_gds.log; exit 1; }

image: $(BUILD)/reports/5_place.png

$(BUILD)/reports/5_place.png: $(STAMPS)/image.inputs $(BUILD)/5_place.odb
	$(PYTHON_EXE) flow/image.py $(BUILD)/5_place.def $@

# Picture of the final block: SRAMs, units, pin sides and the M8/M9 mesh
picture: $(BUILD)/reports/routed.png

$(BUILD)/reports/routed.png: $(STAMPS)/picture.inputs $(BUILD)/9_finish.gds
	$(PYTHON_EXE) flow/block_picture.py $(BUILD)/9_finish.def $@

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

test-own-checks:
	$(PYTHON) -m pytest -q tests/test_own_checks.py tests/test_leakage_hold.py tests/test_lp_scripts.py

clean-flow:
	rm -rf $(BUILD)

# Model, bench and sign-off
SIGNOFF_CONFIG := signoff/sopot_tse.toml
SIGNOFF_OUT := build/signoff

.PHONY: test-model vectors signoff-function signoff-function-bench signoff-function-coverage signoff-function-mutants
.PHONY: signoff-early ci

test-model:
	$(PYTHON) -m pytest -q tests/test_model.py

# The bench vectors are generated from the model and committed with it
vectors:
	$(PYTHON) model/gen_vectors.py

# Coverage and mutants need only the sources, so the three groups run side
# by side, each in a sign-off run and folder of its own.
FUNCTION_JOBS ?= 4

signoff-function:
	@$(MAKE) --no-print-directory -j3 --output-sync=target \
		signoff-function-bench signoff-function-coverage signoff-function-mutants

signoff-function-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(FUNCTION_JOBS) --out $(SIGNOFF_OUT)/function

signoff-function-coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage -j $(FUNCTION_JOBS) --out $(SIGNOFF_OUT)/coverage

signoff-function-mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(FUNCTION_JOBS) --out $(SIGNOFF_OUT)/mutants

signoff-early: $(BUILD)/4_gpl.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/4_gpl.odb -j $(THREADS) --out $(SIGNOFF_OUT)/early

# Own checks on the final database
# Insertion delay is read at SS, TT and FF on the wires of the ECO stage,
# whose extraction rules have one process corner.
FINAL ?= $(BUILD)/9_finish
FINAL_SPEF ?= $(BUILD)/8_eco.spef
# The ECO's own checks run on a final database that its own rules build
FINAL_DEP ?= $(FINAL).gds

.PHONY: insertion insertion-ss insertion-tt insertion-ff ctx-slack-final slvt-final own-checks signoff

insertion: insertion-ss insertion-tt insertion-ff

# A static pattern, since make looks up no implicit rule for a phony target
insertion-ss insertion-tt insertion-ff: insertion-%: $(FINAL_DEP)
	@INS_DB=$(abspath $(FINAL)).odb INS_CORNER=$* INS_SPEF=$(abspath $(FINAL_SPEF)) \
		$(OPENROAD) -no_init -exit scripts/clock_insertion.tcl > $(BUILD)/reports/insertion_$*.txt 2>&1; \
		status=$$?; grep -E "sinks|clock_insertion|Error" $(BUILD)/reports/insertion_$*.txt; exit $$status

ctx-slack-final: $(FINAL_DEP)
	@CTX_DB=$(abspath $(FINAL)).odb CTX_SPEF=$(abspath $(FINAL_SPEF)) CTX_CLOCK_TREE=1 \
		$(OPENROAD) -no_init -exit scripts/ctx_port_slack.tcl > $(BUILD)/reports/ctx_port_slack_final.txt 2>&1; \
		status=$$?; grep -E "slack|ctx_port_slack|Error" $(BUILD)/reports/ctx_port_slack_final.txt; exit $$status

slvt-final: $(FINAL_DEP)
	$(PYTHON) scripts/slvt_share.py $(FINAL).def

# Every own check runs, and the target fails if any of them failed
OWN_CHECKS := insertion-ss insertion-tt insertion-ff ctx-slack-final slvt-final scan-sim-final reset-x floorplan-check check-views
own-checks:
	@$(MAKE) --no-print-directory -k -j3 --output-sync=target $(OWN_CHECKS) \
		&& echo "own checks passed" || { echo "own checks failed, see the make errors above"; exit 1; }

# The sign-off of releases 1.0 and 1.1 from a clean checkout, as their
# closing run T12 made it: the flow to GDS, the views, release 1.1's ECO on
# the 1.0 database and its views, the sign-off command on both
# configurations and every own check of both. make signoff, at the end of
# this file, signs off the newest release.
# SIGNOFF_ARGS=--record writes the runs' figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
# Cores for each of the two sign-off runs, which run side by side
SIGNOFF_JOBS ?= 7

# Order. The ECO's synthesis runs beside the 1.0 flow, and its graft and
# route start once the unfilled 1.0 database is written, beside the 1.0 fill,
# GDS and views. The ECO's detailed route takes 31 GB of the machine's 47,
# and a sign-off run beside it was killed for memory once, so both sign-off
# runs and both sets of own checks wait for that route (order-only). Then the
# 1.0 sign-off run and own checks, the ECO's hold swaps, fill and views, and
# the 1.1 sign-off run and own checks run side by side. Each sign-off run
# prints its report when it ends, and the own checks' output follows.
SIGNOFF_AFTER := $(ACK_BUILD)/8_eco.odb

.PHONY: signoff-earlier signoff-full signoff-ack signoff-own signoff-ack-own

signoff-earlier:
	@mkdir -p $(BUILD)/reports $(ACK_BUILD)/reports
	@status=0; $(MAKE) --no-print-directory -k -j6 --output-sync=target \
		signoff-full signoff-ack signoff-own signoff-ack-own || status=1; \
		cat $(BUILD)/reports/own_checks.txt $(ACK_BUILD)/reports/own_checks.txt; exit $$status

signoff-full: $(FINAL).gds views | $(SIGNOFF_AFTER)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/full $(SIGNOFF_ARGS)

signoff-ack: ack-finish ack-views ack-tree
	signoff run $(ACK_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ack $(SIGNOFF_ARGS)

signoff-own: $(FINAL).gds views | $(SIGNOFF_AFTER)
	@$(MAKE) --no-print-directory own-checks > $(BUILD)/reports/own_checks.txt 2>&1

signoff-ack-own: ack-finish ack-views ack-tree
	@$(MAKE) --no-print-directory ack-own-checks > $(ACK_BUILD)/reports/own_checks.txt 2>&1

# Continuous integration: model, bench and 1.2's flow through global placement
# The function checks and the flow share nothing, so they run side by side,
# each printing its output when it ends. The short function checks run
# beside the bench and mutants, which take most of the time. 1.0's flow is
# left out, since both flows together would take CI past half an hour.
# Coverage and mutants run on 1.2's configuration, the newest RTL with the
# second bench. 1.1's configuration reads the same tree and bench as 1.2's,
# so CI only validates it.
CI_FLOW_THREADS ?= 8

.PHONY: ci-function ci-flow lp-signoff-function lp-signoff-coverage lp-signoff-mutants lp-floorplan-check lp-signoff-early

# Both halves read 1.1's patched tree, which is made once ahead of them.
ci:
	$(MAKE) ack-tree
	$(MAKE) -j2 --output-sync=recurse ci-function ci-flow

ci-function:
	$(MAKE) -j6 --output-sync=target test-model test-own-checks reset-x signoff-function-bench \
		lp-signoff-function lp-signoff-coverage lp-signoff-mutants

ci-flow:
	$(MAKE) THREADS=$(CI_FLOW_THREADS) lp-gpl lp-floorplan-check lp-signoff-early

# Four-state reset check
# The bad case runs first and must be caught, so a check that cannot fail is noticed.
RESET_X_BUILD ?= build/reset_x

.PHONY: reset-x

reset-x:
	$(PYTHON) scripts/reset_x_sim.py --build $(RESET_X_BUILD) \
		--case tests/cases/reset_x/skid_valid_unreset --expect-x egr_tvalid
	$(PYTHON) scripts/reset_x_sim.py --build $(RESET_X_BUILD)

# Core reset after a commit's acknowledge has crossed back
# The bench's +test=resets +reset=core run, held to the reading that a
# command is in flight for as long as STATUS.BUSY is set. The specification
# takes it as in flight only until the acknowledge reaches the APB side, and
# the RTL leaves ERROR.ABORTED clear after that (the row has been written).
# This run therefore fails. It is kept to show the difference and is not an
# own check.
ABORT_BUILD ?= build/abort_while_busy
ABORT_SOURCES := $(wildcard tb/models/*.sv) $(filter %.sv,$(RTL_FILES)) tb/sopot_tse_tb.sv

.PHONY: abort-while-busy

abort-while-busy:
	@mkdir -p $(ABORT_BUILD)
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
		-Itb -Irtl --top-module sopot_tse_tb --Mdir $(ABORT_BUILD)/obj -o bench -j 4 \
		-MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" $(ABORT_SOURCES) > $(ABORT_BUILD)/build.log 2>&1 \
		|| { tail -20 $(ABORT_BUILD)/build.log; exit 1; }
	@$(ABORT_BUILD)/obj/bench +test=resets +reset=core +abort_while_busy +period_ns=0.941 \
		> $(ABORT_BUILD)/run.log 2>&1; \
		verdict=$$(grep -v '^- ' $(ABORT_BUILD)/run.log | tail -1); \
		grep -m3 "ERROR" $(ABORT_BUILD)/run.log; echo "$$verdict"; [ "$$verdict" = "BENCH PASS" ]

# Hand-off views
# Every view needs a routed database, and a session stops on one that is not.
# views-estimate writes the same views from a placed database with estimated
# parasitics, into a folder of its own and without GDS or SPEF, for trials.
VIEWS_DB ?= $(BUILD)/9_finish.odb
VIEWS_DIR := $(BUILD)/views
VIEWS_ESTIMATE_DIR := $(BUILD)/views_estimate
VIEWS_INPUTS := $(STAMPS)/views.inputs $(VIEWS_DB)

.PHONY: views views-estimate

views: $(VIEWS_DIR)/sopot_tse.lef $(VIEWS_DIR)/sopot_tse.gds
views-estimate: $(VIEWS_ESTIMATE_DIR)/sopot_tse.lef

# Runs one view session into its log: corner (none for the block views), folder, parasitics, log
define views_session
	@mkdir -p $(LOGS)
	@echo "openroad flow/views.tcl -> $(LOGS)/$(4).log"
	@VIEWS_DB=$(abspath $(VIEWS_DB)) VIEWS_DIR=$(abspath $(2)) VIEWS_CORNER=$(1) VIEWS_PARASITICS=$(3) \
		VIEWS_SDC=$(abspath $(BUILD))/func_model.sdc \
		$(OPENROAD) -no_init -exit flow/views.tcl > $(LOGS)/$(4).log 2>&1 || { rm -f $@; tail -25 $(LOGS)/$(4).log; exit 1; }
endef

# The timing models are written without the port drivers of func.sdc, because
# the model would otherwise count the driver's delay into every input arc.
$(BUILD)/func_model.sdc: $(STAMPS)/func_model.inputs
	@mkdir -p $(BUILD)
	sed '/^[[:space:]]*set_driving_cell/d' constraints/func.sdc > $@

# The finish stage writes its database along with the GDS
$(BUILD)/9_finish.odb: $(BUILD)/9_finish.gds ;

$(VIEWS_DIR)/sopot_tse_%.lib: $(VIEWS_INPUTS) $(BUILD)/func_model.sdc
	$(call views_session,$*,$(VIEWS_DIR),extract,views_$*)

$(VIEWS_DIR)/sopot_tse.lef: $(VIEWS_INPUTS) $(VIEWS_DIR)/sopot_tse_ss.lib $(VIEWS_DIR)/sopot_tse_ff.lib
	$(call views_session,,$(VIEWS_DIR),extract,views)

$(VIEWS_DIR)/sopot_tse.gds: $(BUILD)/9_finish.gds
	@mkdir -p $(@D)
	cp $< $@

# Hand-off view check
# The bad case runs first and must be caught, so a check that cannot fail is noticed.
.PHONY: check-views

check-views: $(VIEWS_DIR)/sopot_tse.lef $(VIEWS_DIR)/sopot_tse.gds
	OPENROAD=$(OPENROAD) $(PYTHON) scripts/check_views.py --def $(FINAL).def \
		--lef tests/cases/views/pin_on_wrong_edge.lef --expect-fail "pin pay_tvalid is on the east edge"
	$(PYTHON) scripts/check_views.py --def $(FINAL).def \
		--corners $(VIEWS_DIR)/sopot_tse_ss.lib $(VIEWS_DIR)/sopot_tse_ss.lib --expect-fail "clock-to-output is not faster"
	PYTHON_EXE=$(PYTHON_EXE) OPENROAD=$(OPENROAD) $(PYTHON) scripts/check_views.py --def $(FINAL).def \
		--lef $(VIEWS_DIR)/sopot_tse.lef --gds $(VIEWS_DIR)/sopot_tse.gds \
		--lib $(VIEWS_DIR)/sopot_tse_ss.lib $(VIEWS_DIR)/sopot_tse_ff.lib \
		--corners $(VIEWS_DIR)/sopot_tse_ss.lib $(VIEWS_DIR)/sopot_tse_ff.lib

$(VIEWS_ESTIMATE_DIR)/sopot_tse_%.lib: $(VIEWS_INPUTS) $(BUILD)/func_model.sdc
	$(call views_session,$*,$(VIEWS_ESTIMATE_DIR),estimate,views_estimate_$*)

$(VIEWS_ESTIMATE_DIR)/sopot_tse.lef: $(VIEWS_INPUTS) $(VIEWS_ESTIMATE_DIR)/sopot_tse_ss.lib $(VIEWS_ESTIMATE_DIR)/sopot_tse_ff.lib
	$(call views_session,,$(VIEWS_ESTIMATE_DIR),estimate,views_estimate)

# Scan shift simulation
SCAN_DESIGN ?= $(BUILD)/5_place.odb

.PHONY: scan-sim

scan-sim: $(SCAN_DESIGN)
	$(PYTHON) scripts/scan_shift_sim.py $(SCAN_DESIGN) --work $(BUILD)/scan_sim

# The same shift through the final netlist
.PHONY: scan-sim-final
scan-sim-final: $(FINAL_DEP)
	$(PYTHON) scripts/scan_shift_sim.py $(FINAL).odb --work $(BUILD)/scan_sim_final

# Release 1.1: acknowledge-request interval, as a functional ECO
# The patch in eco/ is applied to a copy of the tree in the build folder. The
# copy's RTL is synthesised, the changed registers' cones are grafted into
# the routed, repaired and unfilled 1.0 database, and the result is routed,
# filled and streamed in a build folder of its own. The 1.0 flow is unchanged.
ACK_TREE := $(ACK_BUILD)/tree
ACK_PATCH := eco/ack_interval.patch
ACK_STAMPS := $(ACK_BUILD)/stamps
ACK_LOGS := $(ACK_BUILD)/logs
ACK_CONFIG := signoff/sopot_tse_ack.toml
ACK_RTL := $(addprefix $(ACK_TREE)/,$(RTL_FILES))
# The tree holds a fixed list of files, those of 1.1's closing run, so files
# that later releases add to these folders leave 1.1's inputs unchanged.
ACK_FILES := eco/ack_tree.files
ACK_COPIED := $(shell grep -v '^\#' $(ACK_FILES))

.PHONY: ack-tree ack-synth ack-graft ack-route ack-finish ack-views ack-picture ack-own-checks ack-signoff-function

ack-tree: $(ACK_BUILD)/design.json
ack-synth: $(ACK_BUILD)/synth/1_synth.v
ack-graft: $(ACK_BUILD)/8_eco_placed.odb
ack-route: $(ACK_BUILD)/8_eco.odb
ack-finish: $(ACK_BUILD)/9_finish.gds

# The own checks below run the 1.0 check rules with BUILD set to the ECO's
# folder, where those rules already name its files, so the ECO's file rules
# are left out of that run.
ifneq ($(abspath $(BUILD)),$(abspath $(ACK_BUILD)))

$(ACK_STAMPS)/tree.inputs: $(ACK_PATCH) $(ACK_COPIED)
$(ACK_STAMPS)/synth.inputs: $(ACK_RTL) flow/synth.tcl flow/setup.tcl
$(ACK_STAMPS)/cone.inputs: flow/ack_json.tcl flow/ack_cone.py eco/ack_interval.registers
$(ACK_STAMPS)/graft.inputs: flow/ack_graft.tcl $(FLOW_COMMON) constraints/func.sdc
$(ACK_STAMPS)/route.inputs: flow/eco_route.tcl $(FLOW_COMMON) constraints/func.sdc eco/ack_route_extra_nets.txt
$(ACK_STAMPS)/swap.inputs: flow/ack_swap.tcl $(FLOW_COMMON) constraints/func.sdc
$(ACK_STAMPS)/finish.inputs: flow/finish.tcl flow/gds.py $(FLOW_COMMON)
$(ACK_STAMPS)/design.inputs: scripts/ack_design.py $(ACK_TREE)/design.json

$(ACK_STAMPS)/%.inputs: FORCE
	+$(shell $(PYTHON) scripts/stage_inputs.py $@ $(filter-out FORCE,$^) || echo exit 1)

# Patched copy of the tree
$(ACK_TREE)/.patched: $(ACK_STAMPS)/tree.inputs
	@rm -rf $(ACK_TREE)
	@mkdir -p $(ACK_TREE)
	@echo "cp --parents <files of $(ACK_FILES)> $(ACK_TREE)/"
	@cp --parents $(ACK_COPIED) $(ACK_TREE)/
	patch -p1 -s -d $(ACK_TREE) < $(ACK_PATCH)
	@touch $@

$(ACK_RTL): $(ACK_TREE)/.patched ;

# The list itself, written from the closing commit of 1.1
.PHONY: ack-tree-files
ack-tree-files:
	{ echo "# Files copied into release 1.1's patched tree, as they stood at 568f403"; \
		echo "# Written by: make ack-tree-files (git ls-tree at that commit)"; \
		git ls-tree -r --name-only 568f403 -- rtl tb model tests/cases/bench tests/test_model.py \
			flow/synth.tcl flow/setup.tcl design.json; } > $(ACK_FILES)

# The tree's own design.json comes with the copy. The build's copy is remade
# when that file or its script changes in content, and keeps its date when it
# comes out the same, so a fresh clone's file dates do not start 1.2 again.
$(ACK_TREE)/design.json: $(ACK_TREE)/.patched ;

$(ACK_BUILD)/design.json: $(ACK_STAMPS)/design.inputs
	$(PYTHON) scripts/ack_design.py $(ACK_TREE) $@.tmp
	@if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; fi

# Synthesis of the patched RTL, with the 1.0 script
$(ACK_BUILD)/synth/1_synth.v: $(ACK_STAMPS)/synth.inputs
	@mkdir -p $(ACK_LOGS) $(@D)
	@echo "yosys flow/synth.tcl (patched tree) -> $(ACK_LOGS)/1_synth.log"
	@BUILD_DIR=$(abspath $(@D)) DESIGN_JSON=$(abspath $(ACK_TREE))/design.json \
		$(YOSYS) -c $(ACK_TREE)/flow/synth.tcl > $(ACK_LOGS)/1_synth.log 2>&1 || { tail -25 $(ACK_LOGS)/1_synth.log; exit 1; }

# Cones of the changed registers
$(ACK_BUILD)/ack_cone.tcl: $(ACK_STAMPS)/cone.inputs $(ACK_BUILD)/synth/1_synth.v
	@ECO_NETLIST=$(abspath $(ACK_BUILD))/synth/1_synth.v ECO_JSON=$(abspath $(ACK_BUILD))/synth/1_synth.json \
		$(YOSYS) -q -c flow/ack_json.tcl > $(ACK_LOGS)/ack_json.log 2>&1 || { tail -25 $(ACK_LOGS)/ack_json.log; exit 1; }
	$(PYTHON) flow/ack_cone.py $(ACK_BUILD)/synth/1_synth.json eco/ack_interval.registers $@ \
		--flops $(ACK_BUILD)/ack_flops.txt

# Graft, placement, scan and clock hookup, repair and global route
$(ACK_BUILD)/8_eco_placed.odb: $(ACK_STAMPS)/graft.inputs $(ACK_BUILD)/ack_cone.tcl $(BUILD)/8_eco.odb
	@mkdir -p $(ACK_LOGS)
	@echo "openroad flow/ack_graft.tcl -> $(ACK_LOGS)/8_ack_graft.log"
	@BUILD_DIR=$(abspath $(ACK_BUILD)) ECO_BASE_DIR=$(abspath $(BUILD)) \
		$(OPENROAD) -no_init -exit flow/ack_graft.tcl > $(ACK_LOGS)/8_ack_graft.log 2>&1 || { tail -25 $(ACK_LOGS)/8_ack_graft.log; exit 1; }

# Detailed route of the changed nets, by the 1.0 ECO's route script
# In every first attempt of T11, the router stopped after 20 to 35 minutes
# with DRT-1231 at the SI pin of u_keystream.u_tag_fifo.storage_q[3][31], a
# 1.0 flop more than 5 um from any new cell, and the second attempt, with
# that flop's four signal nets routed again, routed clean. Those nets are
# listed in eco/ack_route_extra_nets.txt, in the order the first attempt
# wrote them, and seed the list of nets routed again, so the first attempt
# here is T11's second. The attempt loop still handles any new stop.
$(ACK_BUILD)/8_eco.odb: $(ACK_STAMPS)/route.inputs $(ACK_BUILD)/8_eco_placed.odb
	@mkdir -p $(ACK_BUILD)/reports
	@cp eco/ack_route_extra_nets.txt $(ACK_BUILD)/reports/8_eco_extra_nets.txt
	@for attempt in 1 2 3 4; do \
		full=; [ $$attempt = 4 ] && full=1; \
		echo "openroad flow/eco_route.tcl -> $(ACK_LOGS)/8_eco_route_$$attempt.log"; \
		BUILD_DIR=$(abspath $(ACK_BUILD)) ECO_FULL_REROUTE=$$full \
			$(OPENROAD) -no_init -exit flow/eco_route.tcl > $(ACK_LOGS)/8_eco_route_$$attempt.log 2>&1; \
		status=$$?; \
		case $$status in 0) exit 0 ;; 3|4) tail -3 $(ACK_LOGS)/8_eco_route_$$attempt.log ;; *) tail -25 $(ACK_LOGS)/8_eco_route_$$attempt.log; exit 1 ;; esac; \
	done; echo "ack-route: no attempt routed clean"; exit 1

# Hold swaps of the ECO's own cells on the routed database
$(ACK_BUILD)/8_ack_swapped.odb: $(ACK_STAMPS)/swap.inputs $(ACK_BUILD)/8_eco.odb
	@echo "openroad flow/ack_swap.tcl -> $(ACK_LOGS)/8_ack_swap.log"
	@BUILD_DIR=$(abspath $(ACK_BUILD)) $(OPENROAD) -no_init -exit flow/ack_swap.tcl > $(ACK_LOGS)/8_ack_swap.log 2>&1 \
		|| { tail -25 $(ACK_LOGS)/8_ack_swap.log; exit 1; }

# Fill and GDS, by the 1.0 scripts
$(ACK_BUILD)/9_finish.gds: $(ACK_STAMPS)/finish.inputs $(ACK_BUILD)/8_ack_swapped.odb
	@echo "openroad flow/finish.tcl -> $(ACK_LOGS)/9_finish.log"
	@BUILD_DIR=$(abspath $(ACK_BUILD)) FINISH_FROM=8_ack_swapped \
		$(OPENROAD) -no_init -exit flow/finish.tcl > $(ACK_LOGS)/9_finish.log 2>&1 \
		|| { tail -25 $(ACK_LOGS)/9_finish.log; exit 1; }
	@echo "klayout flow/gds.py -> $(ACK_LOGS)/9_gds.log"
	@$(PYTHON_EXE) flow/gds.py $(ACK_BUILD)/9_finish.def $@ > $(ACK_LOGS)/9_gds.log 2>&1 || { tail -25 $(ACK_LOGS)/9_gds.log; exit 1; }

$(ACK_BUILD)/9_finish.odb: $(ACK_BUILD)/9_finish.gds ;

# Hand-off views of 1.1, kept apart from those of 1.0
ACK_VIEWS := $(ACK_BUILD)/views

ack-views: $(ACK_VIEWS)/sopot_tse.lef $(ACK_VIEWS)/sopot_tse.gds

$(ACK_VIEWS)/%: VIEWS_DB = $(ACK_BUILD)/9_finish.odb

$(ACK_VIEWS)/sopot_tse_%.lib: $(STAMPS)/views.inputs $(ACK_BUILD)/9_finish.gds $(BUILD)/func_model.sdc
	$(call views_session,$*,$(ACK_VIEWS),extract,ack_views_$*)

$(ACK_VIEWS)/sopot_tse.lef: $(STAMPS)/views.inputs $(ACK_BUILD)/9_finish.gds $(ACK_VIEWS)/sopot_tse_ss.lib $(ACK_VIEWS)/sopot_tse_ff.lib
	$(call views_session,,$(ACK_VIEWS),extract,ack_views)

$(ACK_VIEWS)/sopot_tse.gds: $(ACK_BUILD)/9_finish.gds
	@mkdir -p $(@D)
	cp $< $@

# Picture of the block with the ECO's cells marked
ack-picture: $(ACK_BUILD)/reports/ack_routed.png

$(ACK_BUILD)/reports/ack_routed.png: $(STAMPS)/picture.inputs $(ACK_BUILD)/9_finish.gds
	$(PYTHON_EXE) flow/block_picture.py $(ACK_BUILD)/9_finish.def $@ --mark $(ACK_BUILD)/reports/ack_cells.txt

endif

# Own checks on the ECO's final database and on the patched RTL
ACK_OWN_FINAL := insertion-ss insertion-tt insertion-ff ctx-slack-final slvt-final scan-sim-final

ack-own-checks: $(ACK_BUILD)/9_finish.gds ack-views $(ACK_BUILD)/design.json
	@status=0; \
	$(MAKE) --no-print-directory -k -j3 --output-sync=target $(ACK_OWN_FINAL) BUILD=$(ACK_BUILD) FINAL_DEP= || status=1; \
	$(PYTHON) scripts/reset_x_sim.py --design $(ACK_BUILD)/design.json --build $(ACK_BUILD)/reset_x \
		--case tests/cases/reset_x/skid_valid_unreset --expect-x egr_tvalid || status=1; \
	$(PYTHON) scripts/reset_x_sim.py --design $(ACK_BUILD)/design.json --build $(ACK_BUILD)/reset_x || status=1; \
	$(PYTHON) scripts/check_floorplan.py --settings flow/setup.tcl \
		--floorplan $(BUILD)/2_floorplan.def --placed $(ACK_BUILD)/9_finish.def || status=1; \
	OPENROAD=$(OPENROAD) $(PYTHON) scripts/check_views.py --def $(ACK_BUILD)/9_finish.def \
		--lef tests/cases/views/pin_on_wrong_edge.lef --expect-fail "pin pay_tvalid is on the east edge" || status=1; \
	$(PYTHON) scripts/check_views.py --def $(ACK_BUILD)/9_finish.def \
		--corners $(ACK_VIEWS)/sopot_tse_ss.lib $(ACK_VIEWS)/sopot_tse_ss.lib --expect-fail "clock-to-output is not faster" || status=1; \
	PYTHON_EXE=$(PYTHON_EXE) OPENROAD=$(OPENROAD) $(PYTHON) scripts/check_views.py --def $(ACK_BUILD)/9_finish.def \
		--config $(ACK_CONFIG) --lef $(ACK_VIEWS)/sopot_tse.lef --gds $(ACK_VIEWS)/sopot_tse.gds \
		--lib $(ACK_VIEWS)/sopot_tse_ss.lib $(ACK_VIEWS)/sopot_tse_ff.lib \
		--corners $(ACK_VIEWS)/sopot_tse_ss.lib $(ACK_VIEWS)/sopot_tse_ff.lib || status=1; \
	[ $$status = 0 ] && echo "ECO own checks passed" || { echo "ECO own checks failed, see above"; exit 1; }

# The ECO configuration's function checks, from the patched tree alone
ack-signoff-function: $(ACK_BUILD)/design.json
	signoff run $(ACK_CONFIG) --only lock,design,bench -j $(FUNCTION_JOBS) --out $(SIGNOFF_OUT)/ack_function

# Release 1.2: power recovery
# A new implementation of 1.1's patched tree, from synthesis on, in a build
# folder of its own. Synthesis adds clock gates, global placement takes 1.1's
# pins, and the other stages run 1.0's scripts. lp_setup.tcl holds the
# release's settings, and no file that the 1.0 and 1.1 builds read changes.
LP_BUILD ?= build/sopot_tse_lp
LP_STAMPS := $(LP_BUILD)/stamps
LP_LOGS := $(LP_BUILD)/logs
LP_CONFIG := signoff/sopot_tse_lp.toml
LP_COMMON := $(FLOW_COMMON) flow/lp_setup.tcl

.PHONY: lp-synth lp-floorplan lp-scan lp-gpl lp-place lp-cts lp-grt lp-route lp-eco lp-vt lp-finish lp-pin-def

lp-synth: $(LP_BUILD)/1_synth.v
lp-floorplan: $(LP_BUILD)/2_floorplan.odb
lp-scan: $(LP_BUILD)/3_scan.odb
lp-gpl: $(LP_BUILD)/4_gpl.odb
lp-place: $(LP_BUILD)/5_place.odb
lp-cts: $(LP_BUILD)/6_cts.odb
lp-grt: $(LP_BUILD)/7_grt.odb
lp-route: $(LP_BUILD)/7_route.odb
lp-eco: $(LP_BUILD)/8_eco.odb
lp-vt: $(LP_BUILD)/8_vt.odb
lp-finish: $(LP_BUILD)/9_finish.gds

ifneq ($(abspath $(BUILD)),$(abspath $(LP_BUILD)))

$(LP_STAMPS)/synth.inputs: flow/lp_synth.tcl flow/lp_setup.tcl flow/setup.tcl $(ACK_RTL)
$(LP_STAMPS)/design.inputs: $(ACK_BUILD)/design.json
$(LP_STAMPS)/floorplan.inputs: flow/floorplan.tcl flow/power_grid.tcl $(LP_COMMON)
$(LP_STAMPS)/scan.inputs: flow/scan.tcl $(LP_COMMON) constraints/func.sdc
$(LP_STAMPS)/gpl.inputs: flow/lp_gpl.tcl flow/stitch.tcl flow/bank_arrays.tcl views/sopot_tse_ack/sopot_tse_pins.def \
	$(LP_COMMON) constraints/func.sdc
$(LP_STAMPS)/place.inputs: flow/place.tcl $(LP_COMMON) constraints/func.sdc
$(LP_STAMPS)/cts.inputs: flow/lp_cts.tcl flow/lp_cts_leaves.tcl flow/lp_scan_order.tcl $(LP_COMMON) constraints/func.sdc
$(LP_STAMPS)/grt.inputs: flow/grt.tcl $(LP_COMMON) constraints/func.sdc
$(LP_STAMPS)/route.inputs: flow/route.tcl $(LP_COMMON) constraints/func.sdc

$(LP_STAMPS)/%.inputs: FORCE
	+$(shell $(PYTHON) scripts/stage_inputs.py $@ $(filter-out FORCE,$^) || echo exit 1)

# Runs one openroad stage of 1.2 into its log
define lp_stage
	@mkdir -p $(LP_LOGS)
	@echo "openroad $(1) (1.2) -> $(LP_LOGS)/$(2).log"
	@BUILD_DIR=$(abspath $(LP_BUILD)) $(OPENROAD) -no_init -exit $(1) > $(LP_LOGS)/$(2).log 2>&1 \
		|| { tail -25 $(LP_LOGS)/$(2).log; exit 1; }
endef

$(LP_BUILD)/1_synth.v: $(LP_STAMPS)/synth.inputs $(LP_STAMPS)/design.inputs
	@mkdir -p $(LP_LOGS)
	@echo "yosys flow/lp_synth.tcl (patched tree) -> $(LP_LOGS)/1_synth.log"
	@BUILD_DIR=$(abspath $(LP_BUILD)) DESIGN_JSON=$(abspath $(ACK_BUILD))/design.json \
		$(YOSYS) -c flow/lp_synth.tcl > $(LP_LOGS)/1_synth.log 2>&1 || { tail -25 $(LP_LOGS)/1_synth.log; exit 1; }

$(LP_BUILD)/2_floorplan.odb: $(LP_STAMPS)/floorplan.inputs $(LP_BUILD)/1_synth.v
	$(call lp_stage,flow/floorplan.tcl,2_floorplan)

$(LP_BUILD)/3_scan.odb: $(LP_STAMPS)/scan.inputs $(LP_BUILD)/2_floorplan.odb
	$(call lp_stage,flow/scan.tcl,3_scan)

$(LP_BUILD)/4_gpl.odb: $(LP_STAMPS)/gpl.inputs $(LP_BUILD)/3_scan.odb
	$(call lp_stage,flow/lp_gpl.tcl,4_gpl)

$(LP_BUILD)/5_place.odb: $(LP_STAMPS)/place.inputs $(LP_BUILD)/4_gpl.odb
	$(call lp_stage,flow/place.tcl,5_place)

$(LP_BUILD)/6_cts.odb: $(LP_STAMPS)/cts.inputs $(LP_BUILD)/5_place.odb
	$(call lp_stage,flow/lp_cts.tcl,6_cts)

$(LP_BUILD)/7_grt.odb: $(LP_STAMPS)/grt.inputs $(LP_BUILD)/6_cts.odb
	$(call lp_stage,flow/grt.tcl,7_grt)

$(LP_BUILD)/7_route.odb: $(LP_STAMPS)/route.inputs $(LP_BUILD)/7_grt.odb
	$(call lp_stage,flow/route.tcl,7_route)

# Timing ECO by 1.0's scripts, one route session an attempt
# flow/lp_eco.tcl runs 1.0's flow/eco.tcl and lets the cells that its
# repair sizes up move when it legalises (T14 stopped at fill on one).
# In T14 the first two attempts stopped on DRT-1231 at scan inputs after
# about an hour each and named 12 nets, and the third, with them routed
# again, routed clean. Those nets, in the order the attempts wrote them, are
# in eco/lp_route_extra_nets.txt and seed the list (flow/lp_eco.tcl writes
# those found in the database), so the first attempt here is T14's third,
# as 1.1's ECO route does with T11's stop.
$(LP_STAMPS)/eco.inputs: flow/lp_eco.tcl flow/eco.tcl flow/eco_route.tcl $(LP_COMMON) constraints/func.sdc eco/lp_route_extra_nets.txt

$(LP_BUILD)/8_eco.odb: $(LP_STAMPS)/eco.inputs $(LP_BUILD)/7_route.odb
	$(call lp_stage,flow/lp_eco.tcl,8_eco)
	@for attempt in 1 2 3 4; do \
		full=; [ $$attempt = 4 ] && full=1; \
		echo "openroad flow/eco_route.tcl (1.2) -> $(LP_LOGS)/8_eco_route_$$attempt.log"; \
		BUILD_DIR=$(abspath $(LP_BUILD)) ECO_FULL_REROUTE=$$full \
			$(OPENROAD) -no_init -exit flow/eco_route.tcl > $(LP_LOGS)/8_eco_route_$$attempt.log 2>&1; \
		status=$$?; \
		case $$status in 0) exit 0 ;; 3|4) tail -3 $(LP_LOGS)/8_eco_route_$$attempt.log ;; *) tail -25 $(LP_LOGS)/8_eco_route_$$attempt.log; exit 1 ;; esac; \
	done; echo "lp eco: no attempt routed clean"; exit 1

# Threshold-voltage swaps for leakage, on the routed database
$(LP_STAMPS)/vt.inputs: flow/lp_vt_swap.tcl $(LP_COMMON) constraints/func.sdc

$(LP_BUILD)/8_vt.odb: $(LP_STAMPS)/vt.inputs $(LP_BUILD)/8_eco.odb
	$(call lp_stage,flow/lp_vt_swap.tcl,8_vt)

# Fill and GDS by 1.0's scripts
$(LP_STAMPS)/finish.inputs: flow/finish.tcl flow/gds.py $(LP_COMMON)

$(LP_BUILD)/9_finish.gds: $(LP_STAMPS)/finish.inputs $(LP_BUILD)/8_vt.odb
	@mkdir -p $(LP_LOGS)
	@echo "openroad flow/finish.tcl (1.2) -> $(LP_LOGS)/9_finish.log"
	@BUILD_DIR=$(abspath $(LP_BUILD)) FINISH_FROM=8_vt $(OPENROAD) -no_init -exit flow/finish.tcl \
		> $(LP_LOGS)/9_finish.log 2>&1 || { tail -25 $(LP_LOGS)/9_finish.log; exit 1; }
	@echo "klayout flow/gds.py -> $(LP_LOGS)/9_gds.log"
	@$(PYTHON_EXE) flow/gds.py $(LP_BUILD)/9_finish.def $@ > $(LP_LOGS)/9_gds.log 2>&1 || { tail -25 $(LP_LOGS)/9_gds.log; exit 1; }

$(LP_BUILD)/9_finish.odb: $(LP_BUILD)/9_finish.gds ;

endif

# Outline and pins of 1.1's final database, which 1.2 keeps: the pins that
# 1.2's global placement takes, and the abstract that its sign-off freezes,
# with the rows (the core area) and the five SRAMs in their places as well.
# The sign-off's frozen check stops on a start that holds no cell, and reads
# the core as the die without the rows.
lp-pin-def: $(ACK_BUILD)/9_finish.gds
	$(PYTHON) scripts/pin_def.py $(ACK_BUILD)/9_finish.def views/sopot_tse_ack/sopot_tse_pins.def \
		--source "release 1.1's final database (9_finish.def)"
	$(PYTHON) scripts/pin_def.py $(ACK_BUILD)/9_finish.def views/sopot_tse_ack/sopot_tse_abstract.def \
		--source "release 1.1's final database (9_finish.def)" --rows --components "fakeram_*"

# Power breakdown of 1.1, read before 1.2's first placement
# It reads T12's 1.1 database and the 1.1 sign-off run in $(SIGNOFF_OUT)/ack,
# and runs a trial synthesis that gates every candidate group.
LP_BREAKDOWN := $(LP_BUILD)/breakdown
ACK_RUN := $(SIGNOFF_OUT)/ack

.PHONY: lp-breakdown

lp-breakdown:
	@mkdir -p $(LP_BREAKDOWN)
	$(PYTHON) scripts/power_breakdown.py $(ACK_RUN) > $(LP_BREAKDOWN)/power.txt
	LEAK_DB=$(abspath $(ACK_BUILD))/9_finish.odb LEAK_CORNER=ss BUILD_DIR=$(abspath $(LP_BREAKDOWN)) \
		$(OPENROAD) -no_init -exit scripts/leakage_ss.tcl > $(LP_BREAKDOWN)/leakage_ss.txt
	HOLD_DB=$(abspath $(ACK_BUILD))/9_finish.odb BUILD_DIR=$(abspath $(LP_BREAKDOWN)) \
		$(OPENROAD) -no_init -exit scripts/hold_buffers.tcl > $(LP_BREAKDOWN)/hold_buffers.txt
	SLACK_DB=$(abspath $(ACK_BUILD))/9_finish.odb SLACK_SPEF=$(abspath $(ACK_RUN))/parasitics/SS.spef \
		SLACK_OUT=$(abspath $(LP_BREAKDOWN))/register_slack.tsv BUILD_DIR=$(abspath $(LP_BREAKDOWN)) \
		$(OPENROAD) -no_init -exit scripts/register_slack.tcl > $(LP_BREAKDOWN)/register_slack.log
	CLOCK_GATE_CANDIDATES=1 BUILD_DIR=$(abspath $(LP_BREAKDOWN))/synth DESIGN_JSON=$(abspath $(ACK_BUILD))/design.json \
		$(YOSYS) -c flow/lp_synth.tcl > $(LP_BREAKDOWN)/synth.log 2>&1
	$(PYTHON) scripts/gate_activity.py --netlist $(LP_BREAKDOWN)/synth/gated_rtl.v \
		--synth $(LP_BREAKDOWN)/synth/1_synth.v --tree $(ACK_TREE) --work $(LP_BREAKDOWN)/gate_activity \
		--out $(LP_BREAKDOWN)/gate_activity.tsv
	$(PYTHON) scripts/gating_candidates.py --netlist $(ACK_BUILD)/9_finish.v --power $(ACK_RUN)/power/instances.tsv \
		--groups $(LP_BREAKDOWN)/synth/1_synth.v --activity $(LP_BREAKDOWN)/gate_activity.tsv \
		--slack $(LP_BREAKDOWN)/register_slack.tsv > $(LP_BREAKDOWN)/gating_candidates.txt
	@cat $(LP_BREAKDOWN)/gating_candidates.txt

# Hand-off views of 1.2, kept apart from those of 1.0 and 1.1
LP_VIEWS := $(LP_BUILD)/views

.PHONY: lp-views lp-own-checks

lp-views: $(LP_VIEWS)/sopot_tse.lef $(LP_VIEWS)/sopot_tse.gds

ifneq ($(abspath $(BUILD)),$(abspath $(LP_BUILD)))

$(LP_VIEWS)/%: VIEWS_DB = $(LP_BUILD)/9_finish.odb

$(LP_VIEWS)/sopot_tse_%.lib: $(STAMPS)/views.inputs $(LP_BUILD)/9_finish.gds $(BUILD)/func_model.sdc
	$(call views_session,$*,$(LP_VIEWS),extract,lp_views_$*)

$(LP_VIEWS)/sopot_tse.lef: $(STAMPS)/views.inputs $(LP_BUILD)/9_finish.gds $(LP_VIEWS)/sopot_tse_ss.lib $(LP_VIEWS)/sopot_tse_ff.lib
	$(call views_session,,$(LP_VIEWS),extract,lp_views)

$(LP_VIEWS)/sopot_tse.gds: $(LP_BUILD)/9_finish.gds
	@mkdir -p $(@D)
	cp $< $@

endif

# Own checks on 1.2's final database
# The 1.0 check rules run with BUILD set to 1.2's folder. The scan shift must
# fail with one synthesis gate's test input tied low, by a chain that does
# not shift, not by a chain that cannot be traced. The leakage at SS must
# be 30% under 1.1's 1.8875 mW, and a small block over a lower bar must fail.
LP_LEAKAGE_MAX_MW := 1.321
LP_CUT_GATE := u_req_intake.clock_gate_3

lp-own-checks: $(LP_BUILD)/9_finish.gds lp-views $(ACK_BUILD)/design.json
	@status=0; \
	$(MAKE) --no-print-directory -k -j3 --output-sync=target $(ACK_OWN_FINAL) BUILD=$(LP_BUILD) FINAL_DEP= || status=1; \
	$(PYTHON) scripts/scan_shift_sim.py $(LP_BUILD)/9_finish.odb --work $(LP_BUILD)/scan_sim_cut \
		--cut-gate $(LP_CUT_GATE) > $(LP_BUILD)/reports/scan_sim_cut.txt 2>&1 \
		&& { echo "scan shift with $(LP_CUT_GATE) cut passed, so the check cannot see a gate"; status=1; } \
		|| { grep -q "pattern never comes out" $(LP_BUILD)/reports/scan_sim_cut.txt \
			&& ! grep -q "on no chain" $(LP_BUILD)/reports/scan_sim_cut.txt \
			&& grep -E "^FAIL|scan_shift_sim" $(LP_BUILD)/reports/scan_sim_cut.txt | head -3; } \
		|| { echo "scan shift with $(LP_CUT_GATE) cut did not fail by its shift, see reports/scan_sim_cut.txt"; status=1; }; \
	LEAK_NETLIST=tests/cases/leakage/small_block.v LEAK_TOP=small_block LEAK_MAX_MW=0.1 BUILD_DIR=$(abspath $(LP_BUILD)) \
		$(OPENROAD) -no_init -exit scripts/leakage_ss.tcl > $(LP_BUILD)/reports/leakage_bad.txt 2>&1 \
		&& { echo "leakage over its bar passed"; status=1; } || grep "leakage_ss: FAIL" $(LP_BUILD)/reports/leakage_bad.txt; \
	LEAK_DB=$(abspath $(LP_BUILD))/9_finish.odb LEAK_MAX_MW=$(LP_LEAKAGE_MAX_MW) BUILD_DIR=$(abspath $(LP_BUILD)) \
		$(OPENROAD) -no_init -exit scripts/leakage_ss.tcl > $(LP_BUILD)/reports/leakage_ss.txt 2>&1 || status=1; \
	grep -E "^Leakage|leakage_ss" $(LP_BUILD)/reports/leakage_ss.txt; \
	$(PYTHON) scripts/reset_x_sim.py --design $(ACK_BUILD)/design.json --build $(LP_BUILD)/reset_x \
		--case tests/cases/reset_x/skid_valid_unreset --expect-x egr_tvalid || status=1; \
	$(PYTHON) scripts/reset_x_sim.py --design $(ACK_BUILD)/design.json --build $(LP_BUILD)/reset_x || status=1; \
	$(PYTHON) scripts/check_floorplan.py --settings flow/setup.tcl \
		--floorplan $(LP_BUILD)/2_floorplan.def --placed $(LP_BUILD)/9_finish.def || status=1; \
	OPENROAD=$(OPENROAD) $(PYTHON) scripts/check_views.py --def $(LP_BUILD)/9_finish.def \
		--lef tests/cases/views/pin_on_wrong_edge.lef --expect-fail "pin pay_tvalid is on the east edge" || status=1; \
	$(PYTHON) scripts/check_views.py --def $(LP_BUILD)/9_finish.def \
		--corners $(LP_VIEWS)/sopot_tse_ss.lib $(LP_VIEWS)/sopot_tse_ss.lib --expect-fail "clock-to-output is not faster" || status=1; \
	PYTHON_EXE=$(PYTHON_EXE) OPENROAD=$(OPENROAD) $(PYTHON) scripts/check_views.py --def $(LP_BUILD)/9_finish.def \
		--config $(LP_CONFIG) --lef $(LP_VIEWS)/sopot_tse.lef --gds $(LP_VIEWS)/sopot_tse.gds \
		--lib $(LP_VIEWS)/sopot_tse_ss.lib $(LP_VIEWS)/sopot_tse_ff.lib \
		--corners $(LP_VIEWS)/sopot_tse_ss.lib $(LP_VIEWS)/sopot_tse_ff.lib || status=1; \
	[ $$status = 0 ] && echo "1.2 own checks passed" || { echo "1.2 own checks failed, see above"; exit 1; }

# Sign-off of the newest release, 1.2, from a clean checkout: its flow to
# GDS, its views, the sign-off command and every own check, side by side,
# after the check that the 1.0 and 1.1 build inputs are 568f403's
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
.PHONY: signoff signoff-lp signoff-lp-own

signoff:
	@mkdir -p $(LP_BUILD)/reports
	@status=0; $(MAKE) --no-print-directory earlier-inputs || status=1; \
		$(MAKE) --no-print-directory -k -j2 --output-sync=target signoff-lp signoff-lp-own || status=1; \
		cat $(LP_BUILD)/reports/own_checks.txt; exit $$status

signoff-lp: $(LP_BUILD)/9_finish.gds lp-views
	signoff run $(LP_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/lp $(SIGNOFF_ARGS)

signoff-lp-own: $(LP_BUILD)/9_finish.gds lp-views
	@$(MAKE) --no-print-directory lp-own-checks > $(LP_BUILD)/reports/own_checks.txt 2>&1

# 1.2's configuration, its function checks from 1.1's patched tree, and its
# floorplan and early checks on the globally placed database
lp-signoff-function: $(ACK_BUILD)/design.json
	signoff validate $(ACK_CONFIG)
	signoff validate $(LP_CONFIG)
	signoff run $(LP_CONFIG) --only lock,design,bench -j $(FUNCTION_JOBS) --out $(SIGNOFF_OUT)/lp_function

lp-signoff-coverage: $(ACK_BUILD)/design.json
	signoff run $(LP_CONFIG) --only coverage -j $(FUNCTION_JOBS) --out $(SIGNOFF_OUT)/lp_coverage

lp-signoff-mutants: $(ACK_BUILD)/design.json
	signoff run $(LP_CONFIG) --only mutants -j $(FUNCTION_JOBS) --out $(SIGNOFF_OUT)/lp_mutants

lp-floorplan-check: $(LP_BUILD)/4_gpl.odb
	$(PYTHON) scripts/check_floorplan.py --settings flow/setup.tcl \
		--floorplan $(LP_BUILD)/2_floorplan.def --placed $(LP_BUILD)/4_gpl.def

lp-signoff-early: $(LP_BUILD)/4_gpl.odb
	signoff run $(LP_CONFIG) --early $(LP_BUILD)/4_gpl.odb -j $(THREADS) --out $(SIGNOFF_OUT)/lp_early

# The inputs of the 1.0 and 1.1 builds against 568f403, where T12 built both
# releases: every file that a 1.0 or 1.1 stage stamp hashes (read from
# make's own rule database), every file of 1.1's copied tree, and the patch.
# It fails if the list is short, which would mean the rules were not read,
# or if any of those files differs from that commit.
EARLIER_COMMIT := 568f403
EARLIER_MIN_FILES := 60

.PHONY: earlier-inputs

earlier-inputs:
	@rules=$$($(MAKE) --no-print-directory -pnq -f $(firstword $(MAKEFILE_LIST)) 2>/dev/null \
		| grep -E '^($(BUILD)|$(ACK_BUILD))/stamps/[a-z_]+\.inputs:' | sed 's/|.*//; s/^[^:]*://' | tr ' ' '\n' \
		| grep -E '^[a-z][A-Za-z0-9_./-]*\.[a-z]+$$' | grep -v '^build/' | sort -u); \
	tree=$$(grep -v '^#' $(ACK_FILES)); \
	files=$$(printf '%s\n' $$rules $$tree eco/ack_interval.patch | sort -u); \
	count=$$(printf '%s\n' $$files | wc -l); \
	missing=$$(for f in $$files; do [ -f "$$f" ] || echo "$$f"; done); \
	[ -z "$$missing" ] || { echo "earlier-inputs: FAIL missing: $$missing"; exit 1; }; \
	[ $$count -ge $(EARLIER_MIN_FILES) ] || { echo "earlier-inputs: FAIL only $$count files read from the rules"; exit 1; }; \
	git diff --stat --exit-code $(EARLIER_COMMIT) -- $$files \
		|| { echo "earlier-inputs: FAIL the files above differ from $(EARLIER_COMMIT)"; exit 1; }; \
	echo "earlier-inputs: $$count input files of the 1.0 and 1.1 builds, none differs from $(EARLIER_COMMIT)"

# Picture of 1.2 with its synthesis clock gates marked
.PHONY: lp-picture

lp-picture: $(LP_BUILD)/reports/lp_routed.png

$(LP_STAMPS)/picture.inputs: flow/lp_picture.py flow/block_picture.py FORCE
	+$(shell $(PYTHON) scripts/stage_inputs.py $@ $(filter-out FORCE,$^) || echo exit 1)

$(LP_BUILD)/reports/lp_routed.png: $(LP_STAMPS)/picture.inputs $(LP_BUILD)/9_finish.gds
	grep -oE '^ *- [^ ]*clock_gate_[0-9]+ ICG' $(LP_BUILD)/9_finish.def | awk '{print $$2}' > $(LP_BUILD)/reports/lp_gates.txt
	@[ $$(wc -l < $(LP_BUILD)/reports/lp_gates.txt) -gt 0 ] || { echo "lp-picture: no clock gate found in the DEF"; exit 1; }
	$(PYTHON_EXE) flow/lp_picture.py $(LP_BUILD)/9_finish.def $@ --mark $(LP_BUILD)/reports/lp_gates.txt
