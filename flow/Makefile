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
	DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES) FLOW_VARIANT=$(FLOW_VARIANT) \
	KLAYOUT_TECH_FILE=$(KLAYOUT_TECH)

FLOW_VARIANT ?= base
RESULTS  = $(WORK_HOME)/results/sky130hd/porrima_svs/$(FLOW_VARIANT)
LOGS     = $(WORK_HOME)/logs/sky130hd/porrima_svs/$(FLOW_VARIANT)
REPORTS  = $(WORK_HOME)/reports/sky130hd/porrima_svs/$(FLOW_VARIANT)
OBJECTS  = $(WORK_HOME)/objects/sky130hd/porrima_svs/$(FLOW_VARIANT)
SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_VIEWS = $(WORK_HOME)/sram_views
SRAM_MASTERS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
OPENROAD ?= openroad
PYTHON   ?= python3

.PHONY: all synth floorplan place global_place cts route eco grade_eco finish clock_report clock_report_bad \
	clock_mux_proof clock_mux_proof_bad sram_reads sram_reads_bad \
	check_floorplan check_floorplan_bad sram_views input_dates views clean

all: place

# The platform's layer map has no entry for metal fill, so the fill of the
# database never reached the GDS. The copy puts it on the kit's fill layers.
PLATFORM_LYT = $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
KLAYOUT_TECH = $(WORK_HOME)/klayout_tech/sky130hd.lyt
FILL_LAYERS  = 'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28'

# Run-time SRAM views: no slew limit on the pins, antenna gate area on the inputs
# from the kit's netlist.
# The stream's layer map is copied too (below).
sram_views: $(foreach m,$(SRAM_MASTERS),$(SRAM_VIEWS)/$(m).lef $(SRAM_VIEWS)/$(m)_TT_1p8V_25C.lib) \
	$(KLAYOUT_TECH)

$(KLAYOUT_TECH): $(PLATFORM_LYT)
	mkdir -p $(dir $@)
	sed "s|<layer-map>layer_map('areaid.analog|<layer-map>layer_map($(FILL_LAYERS);'areaid.analog|" $< > $@.partial
	grep -q "met5.FILL : 59/28" $@.partial || { echo "layer map of $< not recognised"; exit 1; }
	mv $@.partial $@

# The input dates go first, so that a fresh checkout of unchanged scripts
# does not remake the views and every stage behind them.
$(SRAM_VIEWS)/%.lef: $(SRAM_KIT)/lef/%.lef $(SRAM_KIT)/spice/%.spice $(FLOW_DIR)/scripts/sram_views.py \
		$(FLOW_DIR)/scripts/sram_gate_area.py | input_dates
	mkdir -p $(SRAM_VIEWS)
	$(PYTHON) $(FLOW_DIR)/scripts/sram_views.py lef $< $@ $(word 2,$^)

$(SRAM_VIEWS)/%_TT_1p8V_25C.lib: $(SRAM_KIT)/lib/%_TT_1p8V_25C.lib $(FLOW_DIR)/scripts/sram_views.py | input_dates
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

# ECO on the routed database
#
# ORFS keeps the routed database as 5_3_fillcell.odb and copies it to
# 5_route.odb, which metal fill reads next. The ECO starts from
# 5_3_fillcell.odb, so that stays the database before the ECO, and its result
# replaces 5_route.odb, so fill, the final report and the GDS run on it.
# Every mode is repaired in an OpenROAD session of its own, one after the
# other on fresh extraction, then the changed nets are routed and the result
# is timed again in every mode. Nets that the route left open, as the slow
# corner's extraction shows them, are routed afresh, up to two more times.
ECO_MODES   = func_a func_b shift
ECO_SDC_DIR = $(REPO_DIR)/constraints
ECO_DIR     = $(OBJECTS)/eco
ECO_RESULT  = $(RESULTS)/5_4_eco.odb
ECO_SCRIPTS = $(wildcard $(FLOW_DIR)/scripts/eco*.tcl)
ECO_KEEP_CELLS ?=
ECO_ENV     = ECO_WORK_DIR=$(ECO_DIR) ECO_SDC_DIR=$(ECO_SDC_DIR) \
	ECO_KEEP_CELLS=$(ECO_KEEP_CELLS)
# The slow corner's extraction of the routed result, the first of config.mk's
# ECO_CORNERS, in which open nets are looked for
ECO_OPEN_SPEF = $(ECO_DIR)/routed/ss_100C_1v60.spef

# $(call eco_step,LOG,SCRIPT,SETTINGS)
eco_step = time $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/scripts/$(2) RUN_LOG_NAME_STEM=$(1) $(ECO_ENV) $(3)

eco: sram_views input_dates
	$(ORFS) route
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/Makefile $(ECO_RESULT)

$(ECO_RESULT): $(RESULTS)/5_3_fillcell.odb $(ECO_SCRIPTS) $(FLOW_DIR)/config.mk \
		$(foreach m,$(ECO_MODES),$(ECO_SDC_DIR)/$(m).sdc)
	rm -f $@ $(LOGS)/5_4_eco_route_*.log $(ECO_DIR)/*.changed $(ECO_DIR)/open_nets.txt $(ECO_DIR)/routed_open_*.odb
	mkdir -p $(ECO_DIR)
	odb=$<; for mode in $(ECO_MODES); do \
		$(call eco_step,5_4_eco_extract_$$mode,eco_extract.tcl,ECO_ODB=$$odb ECO_SPEF_DIR=$(ECO_DIR)/$$mode) \
		&& $(call eco_step,5_4_eco_$$mode,eco.tcl,ECO_MODE=$$mode ECO_ODB=$$odb \
			ECO_SPEF_DIR=$(ECO_DIR)/$$mode ECO_OUT=$(ECO_DIR)/$$mode.odb) || exit 1; \
		odb=$(ECO_DIR)/$$mode.odb; \
	done
	changed=0; for mode in $(ECO_MODES); do \
		count=$$(cat $(ECO_DIR)/$$mode.odb.changed) || exit 1; \
		[[ "$$count" =~ ^[0-9]+$$ ]] || { echo "unreadable count in $(ECO_DIR)/$$mode.odb.changed"; exit 1; }; \
		changed=$$((changed + count)); \
	done; \
	if [ $$changed -eq 0 ]; then \
		echo "ECO: no net changed in any mode, so the routed database stands as it is"; \
		cp $< $(ECO_DIR)/routed.odb; \
	else for attempt in 1 2 3 4 5 6; do \
		$(call eco_step,5_4_eco_route,eco_route.tcl,ECO_ODB=$(ECO_DIR)/$(lastword $(ECO_MODES)).odb \
			ECO_OUT=$(ECO_DIR)/routed.odb) && break; \
		grep -q '\[ERROR DRT-1231\]' $(LOGS)/5_4_eco_route.log && [ $$attempt -lt 6 ] || exit 1; \
		mv $(LOGS)/5_4_eco_route.log $(LOGS)/5_4_eco_route_$$attempt.log; \
	done; fi
	$(call eco_step,5_4_eco_extract,eco_extract.tcl,ECO_ODB=$(ECO_DIR)/routed.odb ECO_SPEF_DIR=$(ECO_DIR)/routed)
	for round in 1 2 3; do \
		$(PYTHON) $(FLOW_DIR)/scripts/spef_opens.py $(ECO_OPEN_SPEF) \
			--out $(ECO_DIR)/open_nets.txt || exit 1; \
		[ -s $(ECO_DIR)/open_nets.txt ] || break; \
		[ $$round -lt 3 ] || { echo "ECO: nets still open after two more routes"; exit 1; }; \
		mv $(ECO_DIR)/routed.odb $(ECO_DIR)/routed_open_$$round.odb; \
		$(call eco_step,5_4_eco_reroute_$$round,eco_route.tcl,ECO_ODB=$(ECO_DIR)/routed_open_$$round.odb \
			ECO_OUT=$(ECO_DIR)/routed.odb ECO_OPEN_NETS=$(ECO_DIR)/open_nets.txt) || exit 1; \
		$(call eco_step,5_4_eco_extract,eco_extract.tcl,ECO_ODB=$(ECO_DIR)/routed.odb ECO_SPEF_DIR=$(ECO_DIR)/routed) || exit 1; \
	done
	for mode in $(ECO_MODES); do \
		$(call eco_step,5_4_eco_report_$$mode,eco_report.tcl,ECO_MODE=$$mode ECO_ODB=$(ECO_DIR)/routed.odb \
			ECO_SPEF_DIR=$(ECO_DIR)/routed) || exit 1; \
	done
	cp $(ECO_DIR)/routed.odb $@
	cp $@ $(RESULTS)/5_route.odb

# Fill, final report, netlist and GDS on the ECO result; the manifest is
# written only here, after a complete build
finish: eco
	$(ORFS) finish
	cd $(REPO_DIR) && $(PYTHON) $(FLOW_DIR)/scripts/input_dates.py record $(MANIFEST)

# Grade ECO of release 1.2 on the base block's routed database
#
# The base block's 5_route.odb is the ECO stage's result before metal fill.
# The gate-level edit and its route go into the variant eco, whose ECO stage
# then repairs as the base block's does. The patched RTL copy (ECO_RTL, made
# by the top Makefile) is synthesized in the same variant for the equivalence
# check. No stage of the base block is run here.
BASE_RESULTS  = $(WORK_HOME)/results/sky130hd/porrima_svs/base
GRADE_RESULTS = $(WORK_HOME)/results/sky130hd/porrima_svs/eco
GRADE         = $(MAKE) --no-print-directory -f $(FLOW_DIR)/Makefile FLOW_VARIANT=eco WORK_HOME=$(WORK_HOME) \
	NUM_CORES=$(NUM_CORES)
ECO_RTL      ?=

grade_eco: sram_views
	@test -n "$(ECO_RTL)" || { echo "grade_eco needs ECO_RTL, the patched RTL files"; exit 1; }
	$(ORFS) FLOW_VARIANT=eco VERILOG_FILES="$(ECO_RTL)" $(GRADE_RESULTS)/1_synth.odb
	$(GRADE) $(GRADE_RESULTS)/5_3_fillcell.odb
	$(GRADE) $(GRADE_RESULTS)/5_4_eco.odb ECO_KEEP_CELLS=eco_grade_
	$(GRADE) $(GRADE_RESULTS)/6_final.gds

$(GRADE_RESULTS)/6_final.odb: $(GRADE_RESULTS)/5_4_eco.odb
	cp $(BASE_RESULTS)/5_route.sdc $(GRADE_RESULTS)/5_route.sdc
	$(ORFS) FLOW_VARIANT=eco do-finish

$(GRADE_RESULTS)/6_final.gds: $(GRADE_RESULTS)/6_final.odb
	$(ORFS) FLOW_VARIANT=eco do-gds

$(GRADE_RESULTS)/5_3_edit.odb: $(BASE_RESULTS)/5_route.odb $(FLOW_DIR)/scripts/grade_eco.tcl $(FLOW_DIR)/scripts/pre_grt.tcl
	mkdir -p $(GRADE_RESULTS)
	$(call eco_step,5_3_grade_edit,grade_eco.tcl,GRADE_ECO_ODB=$< GRADE_ECO_OUT=$@)

$(GRADE_RESULTS)/5_3_fillcell.odb: $(GRADE_RESULTS)/5_3_edit.odb $(FLOW_DIR)/scripts/eco_route.tcl
	rm -f $(LOGS)/5_4_eco_route_*.log
	$(call eco_step,5_3_grade_route,eco_route.tcl,ECO_ODB=$< ECO_OUT=$@)

# Restart from a saved stage, for example: make -C flow do-3_3_place_gp
do-%: sram_views
	$(ORFS) do-$*

# Insertion delay and skew from the clock ports, every mode, slow corner, on
# placement parasitics unless CLOCK_SPEF names the slow corner's extraction or
# CLOCK_GLOBAL_ROUTE is 1 on a database with global routes
CLOCK_ODB  ?= $(RESULTS)/4_1_cts.odb
CLOCK_SPEF ?=
CLOCK_GLOBAL_ROUTE ?= 0
MODES      ?= func_a func_b shift
MODE_SDC_DIR ?= $(REPO_DIR)/constraints
SLOW_LIBS   = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(foreach m,$(SRAM_MASTERS),$(SRAM_VIEWS)/$(m)_TT_1p8V_25C.lib)
RC_RULES    = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
INSERTION_LIMIT = 3.5
SKEW_LIMIT      = 0.6

clock_report: sram_views
	@mkdir -p $(REPORTS); failed=0; for mode in $(MODES); do \
		env ODB=$(CLOCK_ODB) SPEF=$(CLOCK_SPEF) GLOBAL_ROUTE=$(CLOCK_GLOBAL_ROUTE) SDC=$(MODE_SDC_DIR)/$$mode.sdc MODE=$$mode SLOW_LIBS="$(SLOW_LIBS)" \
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

# Clock-mux checks on the routed block with the views' SPEF: enable setup and
# hold at both clock gates, and pulse width on the core clock, in func_a and
# func_b at every corner. The spoiled run asks for a pulse width longer than
# half the period and must fail.
PROOF_ODB ?= $(RESULTS)/6_final.odb
proof_run = env ODB=$(PROOF_ODB) LIBS="$(VIEW_LIBS_$(2))" SPEF=$(VIEWS)/porrima_svs_$(2).spef \
	SDC=$(MODE_SDC_DIR)/$(1).sdc MODE=$(1) CORNER=$(2) SPOIL=$(3) \
	$(OPENROAD) -no_init -exit $(FLOW_DIR)/scripts/clock_mux_proof.tcl > $(REPORTS)/clock_mux_$(1)_$(2)$(3).log 2>&1

clock_mux_proof:
	@mkdir -p $(REPORTS); failed=0; \
	$(foreach m,func_a func_b,$(foreach c,slow typ fast,$(call proof_run,$(m),$(c),) || failed=1; \
		grep -E "^(pass|FAIL)|ERROR" $(REPORTS)/clock_mux_$(m)_$(c).log; )) \
	exit $$failed

clock_mux_proof_bad:
	@mkdir -p $(REPORTS); if $(call proof_run,func_a,slow,spoiled); then \
		echo "clock_mux_proof passed a spoiled pulse width"; exit 1; fi; \
	grep -q "^FAIL func_a slow  pulse width" $(REPORTS)/clock_mux_func_a_slowspoiled.log && \
		echo "spoiled pulse width failed as it should"

# SRAM read paths on the routed block with the views' SPEF, in func_a and func_b
# at every corner, with the read at the run-time views' 3 ns (derated to
# 3.3 ns). The spoiled run times func_a with clk_a at 8 ns and must fail.
reads_run = env ODB=$(PROOF_ODB) LIBS="$(VIEW_LIBS_$(2))" SPEF=$(VIEWS)/porrima_svs_$(2).spef \
	SDC=$(3) MODE=$(1) CORNER=$(2) \
	$(OPENROAD) -no_init -exit $(FLOW_DIR)/scripts/sram_reads.tcl > $(REPORTS)/sram_reads_$(1)_$(2)$(4).log 2>&1

sram_reads:
	@mkdir -p $(REPORTS); failed=0; \
	$(foreach m,func_a func_b,$(foreach c,slow typ fast,$(call reads_run,$(m),$(c),$(MODE_SDC_DIR)/$(m).sdc,) || failed=1; \
		grep -E "^(pass|FAIL|SRAM reads)|ERROR|WARN" $(REPORTS)/sram_reads_$(m)_$(c).log; )) \
	exit $$failed

sram_reads_bad:
	@mkdir -p $(REPORTS); \
	sed 's/-name clk_a -period 12.5 /-name clk_a -period 8.0 /' $(MODE_SDC_DIR)/func_a.sdc > $(REPORTS)/func_a_clk_a_8ns.sdc; \
	grep -q -- "-name clk_a -period 8.0 " $(REPORTS)/func_a_clk_a_8ns.sdc || { echo "spoiled SDC not written"; exit 1; }; \
	if $(call reads_run,func_a,slow,$(REPORTS)/func_a_clk_a_8ns.sdc,_spoiled); then \
		echo "sram_reads passed with clk_a at 8 ns"; exit 1; fi; \
	grep -q "^FAIL func_a slow" $(REPORTS)/sram_reads_func_a_slow_spoiled.log && \
		echo "SRAM reads with clk_a at 8 ns failed as they should"

# Hand-off views from the routed block, one OpenROAD session a view
#
# A Liberty model loads only its own corner's libraries and SPEF, because with
# both corners in one session the fast model takes the slow delays.
#
# The libraries and LEFs are no prerequisites. The views must use the SRAM
# views that the database was built with, and a newer sram_views.py would
# otherwise rewrite them in WORK_HOME, which may be a kept build. A missing
# file stops the session that reads it.
VIEWS        ?= $(WORK_HOME)/views
VIEW_ODB     ?= $(RESULTS)/6_final.odb
VIEW_GDS     ?= $(patsubst %.odb,%.gds,$(VIEW_ODB))
VIEW_SCRIPT  = $(FLOW_DIR)/scripts/views.tcl
LEF_SCRIPT   = $(FLOW_DIR)/scripts/lef_pins.tcl
SOC_SDC_SCRIPT = $(FLOW_DIR)/scripts/soc_sdc.tcl
SOC_SDC_CHECK  = $(FLOW_DIR)/scripts/soc_sdc_check.tcl
STA          ?= sta
VIEW_MODES   = func_a func_b shift
VIEW_CORNERS = slow typ fast
CELL_LEFS    = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	$(foreach m,$(SRAM_MASTERS),$(SRAM_VIEWS)/$(m).lef)

# Libraries and extraction rules by corner
TYP_LIBS     = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
	$(foreach m,$(SRAM_MASTERS),$(SRAM_VIEWS)/$(m)_TT_1p8V_25C.lib)
FAST_LIBS    = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
	$(foreach m,$(SRAM_MASTERS),$(SRAM_VIEWS)/$(m)_TT_1p8V_25C.lib)
VIEW_LIBS_slow  = $(SLOW_LIBS)
VIEW_LIBS_typ   = $(TYP_LIBS)
VIEW_LIBS_fast  = $(FAST_LIBS)
VIEW_RULES_slow = $(RC_RULES).max.calibre
VIEW_RULES_typ  = $(RC_RULES).nom.calibre
VIEW_RULES_fast = $(RC_RULES).min.calibre

# The SoC SDCs write each reference arrival to the picosecond, so their port
# slacks may differ from the closure SDC's by that rounding.
SOC_SDC_TOLERANCE = 0.001

VIEW_FILES   = $(VIEWS)/porrima_svs.gds $(VIEWS)/porrima_svs.lef $(VIEWS)/porrima_svs.v \
	$(foreach c,$(VIEW_CORNERS),$(VIEWS)/porrima_svs_$(c).spef) \
	$(foreach m,$(VIEW_MODES),$(foreach c,$(VIEW_CORNERS),$(VIEWS)/porrima_svs_$(m)_$(c).lib)) \
	$(foreach m,$(VIEW_MODES),$(foreach c,$(VIEW_CORNERS),$(VIEWS)/porrima_svs_$(m)_$(c)_soc.sdc)) \
	$(foreach m,$(VIEW_MODES),$(VIEWS)/porrima_svs_$(m)_closure.sdc)
VIEW_CHECKS  = $(foreach m,$(VIEW_MODES),$(foreach c,$(VIEW_CORNERS),$(VIEWS)/logs/soc_sdc_check_$(m)_$(c).pass))

# $(call run_view,LOG,SETTINGS)
run_view = mkdir -p $(VIEWS)/logs && env ODB=$(VIEW_ODB) VIEW_DIR=$(VIEWS) NUM_CORES=$(NUM_CORES) $(2) \
	$(OPENROAD) -no_init -exit $(VIEW_SCRIPT) > $(VIEWS)/logs/$(1).log 2>&1 \
	|| { tail -5 $(VIEWS)/logs/$(1).log; exit 1; }

views: $(VIEW_FILES) $(VIEW_CHECKS)

$(VIEWS)/porrima_svs.gds: $(VIEW_GDS)
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/porrima_svs_%_closure.sdc: $(MODE_SDC_DIR)/%.sdc
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/porrima_svs.lef: $(VIEW_ODB) $(VIEW_SCRIPT) $(LEF_SCRIPT)
	$(call run_view,lef,VIEW=lef CELL_LEFS="$(CELL_LEFS)")

$(VIEWS)/porrima_svs.v: $(VIEW_ODB) $(VIEW_SCRIPT)
	$(call run_view,verilog,VIEW=verilog)

$(VIEWS)/porrima_svs_%.spef: $(VIEW_ODB) $(VIEW_SCRIPT)
	$(call run_view,spef_$*,VIEW=spef CORNER=$* RC_RULES=$(VIEW_RULES_$*))

# Liberty model, SoC SDC and its check in a plain sta session, by corner
define corner_views
$(VIEWS)/porrima_svs_%_$(1).lib: $(VIEWS)/porrima_svs_$(1).spef $(MODE_SDC_DIR)/%.sdc $(VIEW_SCRIPT)
	$$(call run_view,lib_$$*_$(1),VIEW=lib MODE=$$* CORNER=$(1) SDC=$(MODE_SDC_DIR)/$$*.sdc \
		LIBS="$(VIEW_LIBS_$(1))" PARASITICS=$$<)

$(VIEWS)/porrima_svs_%_$(1)_soc.sdc: $(VIEWS)/porrima_svs_$(1).spef $(MODE_SDC_DIR)/%.sdc $(SOC_SDC_SCRIPT)
	mkdir -p $(VIEWS)/logs
	env ODB=$(VIEW_ODB) MODE=$$* CORNER=$(1) SDC=$(MODE_SDC_DIR)/$$*.sdc LIBS="$(VIEW_LIBS_$(1))" \
		PARASITICS=$$< SOC_SDC=$$@ SLACKS=$(VIEWS)/logs/closure_slacks_$$*_$(1).txt NUM_CORES=$(NUM_CORES) \
		$(OPENROAD) -no_init -exit $(SOC_SDC_SCRIPT) > $(VIEWS)/logs/soc_sdc_$$*_$(1).log 2>&1 \
		|| { tail -5 $(VIEWS)/logs/soc_sdc_$$*_$(1).log; exit 1; }

$(VIEWS)/logs/soc_sdc_check_%_$(1).pass: $(VIEWS)/porrima_svs_%_$(1)_soc.sdc $(VIEWS)/porrima_svs.v \
		$(VIEWS)/porrima_svs_$(1).spef $(SOC_SDC_CHECK)
	env LIBS="$(VIEW_LIBS_$(1))" NETLIST=$(VIEWS)/porrima_svs.v PARASITICS=$(VIEWS)/porrima_svs_$(1).spef \
		SOC_SDC=$$< SLACKS=$(VIEWS)/logs/closure_slacks_$$*_$(1).txt TOLERANCE=$(SOC_SDC_TOLERANCE) \
		$(STA) -no_init -threads $(NUM_CORES) -exit $(SOC_SDC_CHECK) > $(VIEWS)/logs/soc_sdc_check_$$*_$(1).log 2>&1 \
		|| { grep -E '^(FAIL|MISS)' $(VIEWS)/logs/soc_sdc_check_$$*_$(1).log || tail -5 $(VIEWS)/logs/soc_sdc_check_$$*_$(1).log; exit 1; }
	@if grep -E '^Warning' $(VIEWS)/logs/soc_sdc_check_$$*_$(1).log; then \
		echo "FAIL $$(notdir $$<) gives warnings in sta"; exit 1; fi
	grep '^PASS' $(VIEWS)/logs/soc_sdc_check_$$*_$(1).log
	touch $$@
endef
$(foreach c,$(VIEW_CORNERS),$(eval $(call corner_views,$(c))))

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

# Receipt checks of the hand-off views in VIEWS
#
# The LEF is compared with the routed database VIEW_ODB, pin shapes to the
# database unit, and with the port edges of the floorplan. Each Liberty model is
# compared with a flat sta run of the netlist and SPEF in the same folder, with
# the mode's SDC but zero port delays, no clock uncertainty and no derates,
# because the models carry neither and the SoC adds its own. The typical
# corner is checked where its model exists.
RECEIPT_DIR     ?= $(WORK_HOME)/receipt
RECEIPT_SRAMS   ?= $(SRAM_VIEWS)
RECEIPT_STA     ?= sta
RECEIPT_JOBS    ?= 2
RECEIPT_OUTLINE  = 2744.12 1836.96
RECEIPT_MODES    = func_a func_b shift
RECEIPT_CELLS    = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__
RECEIPT_MACROS   = $(foreach m,$(SRAM_MASTERS),$(RECEIPT_SRAMS)/$(m)_TT_1p8V_25C.lib)
RECEIPT_LIBS_slow = $(RECEIPT_CELLS)ss_100C_1v60.lib $(RECEIPT_MACROS)
RECEIPT_LIBS_typ  = $(RECEIPT_CELLS)tt_025C_1v80.lib $(RECEIPT_MACROS)
RECEIPT_LIBS_fast = $(RECEIPT_CELLS)ff_n40C_1v95.lib $(RECEIPT_MACROS)

# The models hold setup, hold and clock latency at one input edge per corner,
# and the flat run takes the same edge. Outputs are compared at the SDC's load.
RECEIPT_EDGE_slow = 0.10
RECEIPT_EDGE_typ  = 0.06
RECEIPT_EDGE_fast = 0.04
RECEIPT_LOAD      = 0.020

# Tolerances
#
# A model and the flat run take the same delay calculator, netlist and SPEF,
# so a correct setup or hold value differs only by its rounding to 0.01 ps,
# and we allow 2 ps. A clock-to-output table is the driver's delay into the
# output net taken as one lumped capacitance. It misses the wire resistance in
# front of the outside load, at most their product, which the comparison adds
# per port from the SPEF (51 ps on scan_out[7] of pass 1). Pass-1 models
# written without the SDC's output load stay within 0.7 of that product, and
# within 1 ps on short nets, so we allow 5 ps on top for the interpolation.
RECEIPT_CHECK_TOLERANCE = 0.002
RECEIPT_DELAY_TOLERANCE = 0.005

RECEIPT_RUNS = $(foreach m,$(RECEIPT_MODES),$(m)_slow $(m)_fast \
	$(if $(wildcard $(VIEWS)/porrima_svs_$(m)_typ.lib),$(m)_typ))
RECEIPT_SPOIL = $(PYTHON) $(FLOW_DIR)/scripts/receipt_spoil.py

.PHONY: receipt receipt_bad receipt_lef receipt_lib receipt_typ receipt_release receipt_release_bad

receipt:
	@failed=0; $(MAKE) --no-print-directory -f $(FLOW_DIR)/Makefile receipt_lef || failed=1; \
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/Makefile -k -j$(RECEIPT_JOBS) receipt_lib || failed=1; \
	exit $$failed

# $(call receipt_lef_run,LEF,LOG)
receipt_lef_run = mkdir -p $(RECEIPT_DIR) && $(OPENROAD) -python -no_splash -exit \
	$(FLOW_DIR)/scripts/receipt_lef.py $(1) $(VIEW_ODB) --outline $(RECEIPT_OUTLINE) > $(2) 2>&1

receipt_lef:
	@$(call receipt_lef_run,$(VIEWS)/porrima_svs.lef,$(RECEIPT_DIR)/lef.log); status=$$?; \
	grep -E '^FAIL' $(RECEIPT_DIR)/lef.log | head -20; grep -E ': (pass|FAIL)|pins compared' $(RECEIPT_DIR)/lef.log; \
	exit $$status

receipt_lib: receipt_typ $(addprefix receipt_lib_,$(RECEIPT_RUNS))

receipt_typ:
	@for mode in $(RECEIPT_MODES); do \
		[ -f $(VIEWS)/porrima_svs_$${mode}_typ.lib ] || echo "porrima_svs_$${mode}_typ.lib: no typical model in $(VIEWS)"; \
	done

# Mode and corner of a run such as func_a_slow
receipt_corner = $(lastword $(subst _, ,$(1)))
receipt_mode = $(patsubst %_$(call receipt_corner,$(1)),%,$(1))

# Flat run of one mode and corner, with the corner's hand-off SDC where it
# exists, else the mode's closure SDC
# $(call receipt_reference,MODE_CORNER)
receipt_reference = mkdir -p $(RECEIPT_DIR) && sdc=; \
	for file in $(VIEWS)/porrima_svs_$(1)_soc.sdc $(VIEWS)/porrima_svs_$(call receipt_mode,$(1))_closure.sdc \
		$(VIEWS)/porrima_svs_$(call receipt_mode,$(1)).sdc; do \
		if [ -f $$file ]; then sdc=$$file; break; fi; done; \
	if [ -z "$$sdc" ]; then echo "FAIL $(1): no SDC for $(call receipt_mode,$(1)) in $(VIEWS)"; exit 1; fi; \
	env NETLIST=$(VIEWS)/porrima_svs.v SPEF=$(VIEWS)/porrima_svs_$(call receipt_corner,$(1)).spef \
		LIBS="$(RECEIPT_LIBS_$(call receipt_corner,$(1)))" SDC=$$sdc \
		TRANSITION=$(RECEIPT_EDGE_$(call receipt_corner,$(1))) LOAD=$(RECEIPT_LOAD) DERATES=none \
		OUT=$(RECEIPT_DIR)/$(1).ref \
		$(RECEIPT_STA) -threads 1 -no_init -no_splash -exit $(FLOW_DIR)/scripts/receipt_lib_reference.tcl \
		> $(RECEIPT_DIR)/$(1)_sta.log 2>&1 \
		|| { echo "FAIL $(1): the flat run stopped, see $(RECEIPT_DIR)/$(1)_sta.log"; tail -3 $(RECEIPT_DIR)/$(1)_sta.log; exit 1; }; \
	if grep -E '^Warning' $(RECEIPT_DIR)/$(1)_sta.log; then echo "FAIL $(1): the flat run gives warnings"; exit 1; fi

# $(call receipt_compare,LIB,MODE_CORNER,LOG)
receipt_compare = $(PYTHON) $(FLOW_DIR)/scripts/receipt_lib.py $(1) $(RECEIPT_DIR)/$(2).ref \
	--spef $(VIEWS)/porrima_svs_$(call receipt_corner,$(2)).spef \
	--check-tolerance $(RECEIPT_CHECK_TOLERANCE) --delay-tolerance $(RECEIPT_DELAY_TOLERANCE) > $(3) 2>&1

receipt_lib_%:
	@$(call receipt_reference,$*)
	@$(call receipt_compare,$(VIEWS)/porrima_svs_$*.lib,$*,$(RECEIPT_DIR)/$*.log); status=$$?; \
	grep -E '^FAIL' $(RECEIPT_DIR)/$*.log | head -10; grep -v '^FAIL' $(RECEIPT_DIR)/$*.log; exit $$status

# Each spoiled copy must fail on its own fault, which the good view must not show
# $(call receipt_expect,NAME,GOOD_LOG,BAD_LOG,STATUS,PATTERN)
receipt_expect = if [ $(4) -eq 0 ]; then echo "$(1): passed, but should have failed"; exit 1; fi; \
	if grep -qF -- "$(5)" $(2); then echo "$(1): the good view already fails on \"$(5)\""; exit 1; fi; \
	if ! grep -qF -- "$(5)" $(3); then echo "$(1): failed, but not on \"$(5)\""; grep '^FAIL' $(3) | head -5; exit 1; fi; \
	echo "$(1): \"$(5)\" failed as it should"

RECEIPT_BAD = $(RECEIPT_DIR)/bad

receipt_bad:
	@mkdir -p $(RECEIPT_BAD)
	@$(call receipt_lef_run,$(VIEWS)/porrima_svs.lef,$(RECEIPT_BAD)/lef_good.log); true
	@$(RECEIPT_SPOIL) lef-edge $(VIEWS)/porrima_svs.lef $(RECEIPT_BAD)/pin_on_north.lef 'smp_data[0]' north
	@$(call receipt_lef_run,$(RECEIPT_BAD)/pin_on_north.lef,$(RECEIPT_BAD)/pin_on_north.log); status=$$?; \
	$(call receipt_expect,pin_on_north,$(RECEIPT_BAD)/lef_good.log,$(RECEIPT_BAD)/pin_on_north.log,$$status,FAIL smp_data[0] lies on the north edge)
	@$(RECEIPT_SPOIL) lef-drop $(VIEWS)/porrima_svs.lef $(RECEIPT_BAD)/no_antenna.lef s_axis_tvalid ANTENNAGATEAREA
	@$(call receipt_lef_run,$(RECEIPT_BAD)/no_antenna.lef,$(RECEIPT_BAD)/no_antenna.log); status=$$?; \
	$(call receipt_expect,no_antenna,$(RECEIPT_BAD)/lef_good.log,$(RECEIPT_BAD)/no_antenna.log,$$status,FAIL s_axis_tvalid is an input without ANTENNAGATEAREA)
	@$(RECEIPT_SPOIL) lef-size $(VIEWS)/porrima_svs.lef $(RECEIPT_BAD)/wide.lef 0.46
	@$(call receipt_lef_run,$(RECEIPT_BAD)/wide.lef,$(RECEIPT_BAD)/wide.log); status=$$?; \
	$(call receipt_expect,wide,$(RECEIPT_BAD)/lef_good.log,$(RECEIPT_BAD)/wide.log,$$status,FAIL SIZE 2744.58 x 1836.96 um differs from the die)
	@$(call receipt_reference,func_a_slow)
	@$(call receipt_compare,$(VIEWS)/porrima_svs_func_a_slow.lib,func_a_slow,$(RECEIPT_BAD)/lib_good.log); true
	@$(RECEIPT_SPOIL) lib-shift $(VIEWS)/porrima_svs_func_a_slow.lib $(RECEIPT_BAD)/setup.lib smp_valid setup_rising rise_constraint -1.0
	@$(call receipt_compare,$(RECEIPT_BAD)/setup.lib,func_a_slow,$(RECEIPT_BAD)/setup.log); status=$$?; \
	$(call receipt_expect,setup,$(RECEIPT_BAD)/lib_good.log,$(RECEIPT_BAD)/setup.log,$$status,FAIL smp_valid setup_rising rise against clk_a)
	@$(RECEIPT_SPOIL) lib-shift $(VIEWS)/porrima_svs_func_a_slow.lib $(RECEIPT_BAD)/output.lib wr_inhibit rising_edge cell_rise 0.1
	@$(call receipt_compare,$(RECEIPT_BAD)/output.lib,func_a_slow,$(RECEIPT_BAD)/output.log); status=$$?; \
	$(call receipt_expect,output,$(RECEIPT_BAD)/lib_good.log,$(RECEIPT_BAD)/output.log,$$status,FAIL wr_inhibit rising_edge rise from clk_a)

# Release against release
#
# A functional ECO keeps the outline and the pins, so the LEF in VIEWS must
# equal the one in RELEASE_OLD_VIEWS in outline and in every pin. Each Liberty
# model in both folders is compared arc by arc, and an arc that moved more
# than the tolerance fails, because the SoC must then time the block again.
RELEASE_OLD_VIEWS       ?=
RELEASE_DELAY_TOLERANCE  = 0.005
RELEASE_CAP_TOLERANCE    = 0.0005
RELEASE_BAD              = $(RECEIPT_DIR)/release_bad

# $(call receipt_release_run,OLD_VIEWS,NEW_VIEWS,LOG)
receipt_release_run = mkdir -p $(RECEIPT_DIR) && $(PYTHON) $(FLOW_DIR)/scripts/receipt_release.py \
	--old $(1) --new $(2) --delay-tolerance $(RELEASE_DELAY_TOLERANCE) \
	--cap-tolerance $(RELEASE_CAP_TOLERANCE) > $(3) 2>&1

receipt_release:
	@test -n "$(RELEASE_OLD_VIEWS)" || { echo "FAIL receipt_release needs RELEASE_OLD_VIEWS"; exit 1; }
	@$(call receipt_release_run,$(RELEASE_OLD_VIEWS),$(VIEWS),$(RECEIPT_DIR)/release.log); status=$$?; \
	grep -E '^FAIL' $(RECEIPT_DIR)/release.log | head -40; grep -vE '^(FAIL| )' $(RECEIPT_DIR)/release.log; \
	echo "arc table in $(RECEIPT_DIR)/release.log"; exit $$status

# Each spoiled copy of VIEWS is compared with VIEWS itself, not with the old
# release, so that it can fail only on its own fault. The copies hold only
# the LEF and the models, which is all the check reads.
receipt_release_bad:
	@rm -rf $(RELEASE_BAD); mkdir -p $(RELEASE_BAD)
	@$(call receipt_release_run,$(VIEWS),$(VIEWS),$(RELEASE_BAD)/good.log) || \
		{ echo "the views fail against themselves"; grep '^FAIL' $(RELEASE_BAD)/good.log | head -5; exit 1; }
	@for copy in moved_pin shifted_arc no_model; do \
		mkdir -p $(RELEASE_BAD)/$$copy && cp $(VIEWS)/porrima_svs.lef $(VIEWS)/porrima_svs_*.lib $(RELEASE_BAD)/$$copy/ || exit 1; \
	done
	@$(RECEIPT_SPOIL) lef-move $(VIEWS)/porrima_svs.lef $(RELEASE_BAD)/moved_pin/porrima_svs.lef 'smp_data[0]' 0 0.34
	@$(call receipt_release_run,$(VIEWS),$(RELEASE_BAD)/moved_pin,$(RELEASE_BAD)/moved_pin.log); status=$$?; \
	$(call receipt_expect,moved_pin,$(RELEASE_BAD)/good.log,$(RELEASE_BAD)/moved_pin.log,$$status,FAIL porrima_svs.lef: smp_data[0] port shapes differ)
	@$(RECEIPT_SPOIL) lib-shift $(VIEWS)/porrima_svs_func_b_slow.lib $(RELEASE_BAD)/shifted_arc/porrima_svs_func_b_slow.lib \
		m_axis_tvalid rising_edge cell_fall 0.02
	@$(call receipt_release_run,$(VIEWS),$(RELEASE_BAD)/shifted_arc,$(RELEASE_BAD)/shifted_arc.log); status=$$?; \
	$(call receipt_expect,shifted_arc,$(RELEASE_BAD)/good.log,$(RELEASE_BAD)/shifted_arc.log,$$status,FAIL porrima_svs_func_b_slow.lib: m_axis_tvalid rising_edge clk_fab moved +0.02000 ns)
	@rm $(RELEASE_BAD)/no_model/porrima_svs_shift_fast.lib
	@$(call receipt_release_run,$(VIEWS),$(RELEASE_BAD)/no_model,$(RELEASE_BAD)/no_model.log); status=$$?; \
	$(call receipt_expect,no_model,$(RELEASE_BAD)/good.log,$(RELEASE_BAD)/no_model.log,$$status,FAIL porrima_svs_shift_fast.lib: the model is in the old views but not in the new)

clean:
	rm -rf $(WORK_HOME)
