# Physical flow of porrima_svs: make -C flow place, cts, clock_report, check_floorplan

SHELL := /bin/bash

FLOW_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR  := $(abspath $(FLOW_DIR)/..)
WORK_HOME ?= $(REPO_DIR)/build/flow
NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk

export FLOW_HOME PDK_ROOT

# The platform's config sets KLAYOUT_TECH_FILE after ours, so the stream's
# layer map (below) is passed on the command line.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES) \
	KLAYOUT_TECH_FILE=$(KLAYOUT_TECH)

RESULTS  = $(WORK_HOME)/results/sky130hd/porrima_svs/base
LOGS     = $(WORK_HOME)/logs/sky130hd/porrima_svs/base
REPORTS  = $(WORK_HOME)/reports/sky130hd/porrima_svs/base
OBJECTS  = $(WORK_HOME)/objects/sky130hd/porrima_svs/base
SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_VIEWS = $(WORK_HOME)/sram_views
SRAM_MASTERS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
OPENROAD ?= openroad
PYTHON   ?= python3

.PHONY: all synth floorplan place global_place cts route finish clock_report clock_report_bad \
	check_floorplan check_floorplan_bad sram_views input_dates views clean

all: place

# Run-time SRAM views: no slew limit on the pins, antenna gate area on the inputs.
# The stream's layer map is copied too (below).
sram_views: $(foreach m,$(SRAM_MASTERS),$(SRAM_VIEWS)/$(m).lef $(SRAM_VIEWS)/$(m)_TT_1p8V_25C.lib) \
	$(KLAYOUT_TECH)

# The platform's layer map has no entry for metal fill, so the fill of the
# database never reached the GDS. The copy puts it on the kit's fill layers.
PLATFORM_LYT = $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
KLAYOUT_TECH = $(WORK_HOME)/klayout_tech/sky130hd.lyt
FILL_LAYERS  = 'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28'

$(KLAYOUT_TECH): $(PLATFORM_LYT)
	mkdir -p $(dir $@)
	sed "s|<layer-map>layer_map('areaid.analog|<layer-map>layer_map($(FILL_LAYERS);'areaid.analog|" $< > $@.partial
	grep -q "met5.FILL : 59/28" $@.partial || { echo "layer map of $< not recognised"; exit 1; }
	mv $@.partial $@

$(SRAM_VIEWS)/%.lef: $(SRAM_KIT)/lef/%.lef $(FLOW_DIR)/scripts/sram_views.py
	mkdir -p $(SRAM_VIEWS)
	$(PYTHON) $(FLOW_DIR)/scripts/sram_views.py lef $< $@

$(SRAM_VIEWS)/%_TT_1p8V_25C.lib: $(SRAM_KIT)/lib/%_TT_1p8V_25C.lib $(FLOW_DIR)/scripts/sram_views.py
	mkdir -p $(SRAM_VIEWS)
	$(PYTHON) $(FLOW_DIR)/scripts/sram_views.py lib $< $@

# A stage is rebuilt when the content of its inputs changes. Inputs whose
# content equals that of the last complete build get an old date, so that a
# fresh checkout reuses the results in WORK_HOME.
INPUTS   = $(shell cd $(REPO_DIR) && git ls-files rtl constraints flow | grep -v '^flow/Makefile$$')
MANIFEST = $(WORK_HOME)/inputs.sha256

input_dates:
	cd $(REPO_DIR) && $(PYTHON) $(FLOW_DIR)/scripts/input_dates.py restore $(MANIFEST) $(INPUTS)

synth: sram_views input_dates
	$(ORFS) synth

floorplan: sram_views input_dates
	$(ORFS) floorplan

place: sram_views input_dates
	$(ORFS) place

# Through global placement with its checks, for CI
global_place: sram_views input_dates
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

cts: sram_views input_dates
	$(ORFS) cts

route: sram_views input_dates
	$(ORFS) route

# Fill, final report, netlist and GDS; the manifest is written only here,
# after a complete build
finish: sram_views input_dates
	$(ORFS) finish
	cd $(REPO_DIR) && $(PYTHON) $(FLOW_DIR)/scripts/input_dates.py record $(MANIFEST)

# Restart from a saved stage, for example: make -C flow do-3_3_place_gp
do-%: sram_views
	$(ORFS) do-$*

# Insertion delay and skew from the clock ports, every mode, slow corner
CLOCK_ODB  ?= $(RESULTS)/4_1_cts.odb
MODES      ?= func_a func_b shift
MODE_SDC_DIR ?= $(REPO_DIR)/constraints
SLOW_LIBS   = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(foreach m,$(SRAM_MASTERS),$(SRAM_VIEWS)/$(m)_TT_1p8V_25C.lib)
RC_RULES    = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
INSERTION_LIMIT = 3.5
SKEW_LIMIT      = 0.6

clock_report: sram_views
	@mkdir -p $(REPORTS); failed=0; for mode in $(MODES); do \
		env ODB=$(CLOCK_ODB) SDC=$(MODE_SDC_DIR)/$$mode.sdc MODE=$$mode SLOW_LIBS="$(SLOW_LIBS)" \
			RC_RULES_SLOW=$(RC_RULES).max.calibre RC_RULES_FAST=$(RC_RULES).min.calibre \
			INSERTION_LIMIT=$(INSERTION_LIMIT) SKEW_LIMIT=$(SKEW_LIMIT) \
			$(OPENROAD) -no_init -exit $(FLOW_DIR)/scripts/clock_report.tcl > $(REPORTS)/clock_$$mode.log 2>&1 \
			|| failed=1; \
		grep -E "^(mode|$$mode |FAIL|Clock report)|ERROR" $(REPORTS)/clock_$$mode.log; \
	done; exit $$failed

# The placed database has no tree yet, so the report must refuse it
clock_report_bad:
	@! $(MAKE) --no-print-directory -f $(FLOW_DIR)/Makefile clock_report CLOCK_ODB=$(RESULTS)/3_place.odb \
		MODES=func_a WORK_HOME=$(WORK_HOME)

# Hand-off views from the routed block, one OpenROAD session a view
#
# A Liberty model loads only its own corner's libraries and SPEF, because with
# both corners in one session the fast model takes the slow delays.
VIEWS        = $(WORK_HOME)/views
VIEW_ODB    ?= $(RESULTS)/6_final.odb
VIEW_SCRIPT  = $(FLOW_DIR)/scripts/views.tcl
VIEW_MODES   = func_a func_b shift
VIEW_CORNERS = slow fast
FAST_LIBS    = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
	$(foreach m,$(SRAM_MASTERS),$(SRAM_VIEWS)/$(m)_TT_1p8V_25C.lib)
VIEW_FILES   = $(VIEWS)/porrima_svs.gds $(VIEWS)/porrima_svs.lef $(VIEWS)/porrima_svs.v \
	$(foreach c,$(VIEW_CORNERS),$(VIEWS)/porrima_svs_$(c).spef) \
	$(foreach m,$(VIEW_MODES),$(foreach c,$(VIEW_CORNERS),$(VIEWS)/porrima_svs_$(m)_$(c).lib)) \
	$(foreach m,$(VIEW_MODES),$(VIEWS)/porrima_svs_$(m).sdc)

# $(call run_view,LOG,SETTINGS)
run_view = mkdir -p $(VIEWS)/logs && env ODB=$(VIEW_ODB) VIEW_DIR=$(VIEWS) NUM_CORES=$(NUM_CORES) $(2) \
	$(OPENROAD) -no_init -exit $(VIEW_SCRIPT) > $(VIEWS)/logs/$(1).log 2>&1 \
	|| { tail -5 $(VIEWS)/logs/$(1).log; exit 1; }

views: $(VIEW_FILES)

$(VIEWS)/porrima_svs.gds: $(RESULTS)/6_final.gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/porrima_svs_%.sdc: $(MODE_SDC_DIR)/%.sdc
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/porrima_svs.lef: $(VIEW_ODB) $(VIEW_SCRIPT)
	$(call run_view,lef,VIEW=lef)

$(VIEWS)/porrima_svs.v: $(VIEW_ODB) $(VIEW_SCRIPT)
	$(call run_view,verilog,VIEW=verilog)

$(VIEWS)/porrima_svs_slow.spef: $(VIEW_ODB) $(VIEW_SCRIPT)
	$(call run_view,spef_slow,VIEW=spef CORNER=slow RC_RULES=$(RC_RULES).max.calibre)

$(VIEWS)/porrima_svs_fast.spef: $(VIEW_ODB) $(VIEW_SCRIPT)
	$(call run_view,spef_fast,VIEW=spef CORNER=fast RC_RULES=$(RC_RULES).min.calibre)

$(VIEWS)/porrima_svs_%_slow.lib: $(VIEWS)/porrima_svs_slow.spef $(MODE_SDC_DIR)/%.sdc $(SLOW_LIBS) $(VIEW_SCRIPT)
	$(call run_view,lib_$*_slow,VIEW=lib MODE=$* CORNER=slow SDC=$(MODE_SDC_DIR)/$*.sdc \
		LIBS="$(SLOW_LIBS)" PARASITICS=$<)

$(VIEWS)/porrima_svs_%_fast.lib: $(VIEWS)/porrima_svs_fast.spef $(MODE_SDC_DIR)/%.sdc $(FAST_LIBS) $(VIEW_SCRIPT)
	$(call run_view,lib_$*_fast,VIEW=lib MODE=$* CORNER=fast SDC=$(MODE_SDC_DIR)/$*.sdc \
		LIBS="$(FAST_LIBS)" PARASITICS=$<)

# Placed design against the floorplan and scan targets
CHECK_ODB ?= $(RESULTS)/3_place.odb
CHECK_ENV  = ODB=$(CHECK_ODB) SYNTH_ODB=$(RESULTS)/1_synth.odb FLOW_VARS=$(OBJECTS)/vars.tcl

check_floorplan:
	$(ORFS) vars > /dev/null
	env $(CHECK_ENV) EDIT= $(OPENROAD) -no_init -exit $(FLOW_DIR)/scripts/check_floorplan.tcl

# Each file under tests/floorplan spoils the placed design one way and names the check that must catch it
check_floorplan_bad:
	$(ORFS) vars > /dev/null
	@mkdir -p $(REPORTS); for edit in $(REPO_DIR)/tests/floorplan/*.tcl; do \
		name=$$(basename $$edit .tcl); log=$(REPORTS)/check_floorplan_$$name.log; \
		expect=$$(sed -n 's/^# expect: //p' $$edit); \
		if env $(CHECK_ENV) EDIT=$$edit $(OPENROAD) -no_init -exit $(FLOW_DIR)/scripts/check_floorplan.tcl \
			> $$log 2>&1; then echo "$$name: passed, but $$expect should have failed"; exit 1; fi; \
		if ! grep -q "^FAIL $$expect" $$log; then \
			echo "$$name: failed, but not on $$expect"; tail -20 $$log; exit 1; fi; \
		echo "$$name: $$expect failed as it should"; \
	done

clean:
	rm -rf $(WORK_HOME)
