# porrima_svs: model, bench, flow and sign-off entry points

SHELL := /bin/bash
CONFIG    := signoff/porrima_svs.toml
NUM_CORES ?= 8
FLOW       = $(MAKE) --no-print-directory -C flow NUM_CORES=$(NUM_CORES)
RESULTS    = build/flow/results/sky130hd/porrima_svs/base

# Checks that CI runs at every landing
CI_STEPS = model function four-state four-state-bad place early floorplan floorplan-bad scan-shift scan-shift-bad \
	spef-opens sram-gate-area sram-views

.PHONY: test $(CI_STEPS) cases synth cts route finish views clock-report placed-netlist signoff own-checks \
	final-clock-report clock-mux-proof clock-mux-proof-bad sram-reads sram-reads-bad final-floorplan final-scan-shift \
	receipt receipt-bad clean

# CI runs the steps side by side on the CI machine's 15 cores: function 11
# and place 4. Once placement is done, its 4 go to early (2), the floorplan
# checks (1) and the scan shifts (1). Model and the four-state runs take
# seconds on one thread while synthesis, itself on one, starts.
CI_THREADS_function = 11
CI_THREADS_place    = 4
CI_THREADS_early    = 2

# A step runs only if its normal prerequisites passed, and does not build them
# again. Order-only ones merely go first: steps that share a thread, and both
# floorplan checks rewrite the flow's vars.tcl.
ci-four-state: | ci-model
ci-four-state-bad: | ci-four-state
ci-early ci-floorplan ci-placed-netlist: ci-place
ci-floorplan-bad: ci-place | ci-floorplan
ci-scan-shift: ci-place ci-placed-netlist
ci-scan-shift-bad: ci-place ci-placed-netlist | ci-scan-shift

CI_TARGETS = $(addprefix ci-,$(CI_STEPS) placed-netlist)

.PHONY: $(CI_TARGETS)

# Each step is a make of its own, outside the jobserver, so it runs as it would
# alone. Its log goes to build/ci, and a pass leaves a .passed file there.
# Clearing MAKEFLAGS would also drop -n, so a dry run passes it on by hand.
$(CI_TARGETS): ci-%:
	@for need in $(^:ci-%=%); do \
		if [ ! -e build/ci/$$need.passed ]; then \
			echo "not run: $$need failed" > build/ci/$*.log; echo "FAILED: $* (not run: $$need failed)"; exit 0; \
		fi; \
	done; \
	echo "=== $*"; start=$$SECONDS; \
	if MAKEFLAGS= $(MAKE) --no-print-directory $* $(MAKEOVERRIDES) NUM_CORES=$(or $(CI_THREADS_$*),1) \
		$(addprefix -o ,$(^:ci-%=%)) $(if $(findstring n,$(firstword -$(MAKEFLAGS))),-n) > build/ci/$*.log 2>&1; then \
		touch build/ci/$*.passed; echo "=== $* passed in $$((SECONDS - start)) s"; \
	else \
		echo "FAILED: $* after $$((SECONDS - start)) s, log in build/ci/$*.log"; tail -n 20 build/ci/$*.log; \
	fi

test:
	@mkdir -p build/ci; \
	rm -f $(foreach step,$(CI_TARGETS:ci-%=%),build/ci/$(step).log build/ci/$(step).passed); \
	start=$$SECONDS; \
	$(MAKE) --no-print-directory --jobs=$(words $(CI_TARGETS)) $(CI_STEPS:%=ci-%); \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		if [ -e build/ci/$$step.passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "=== all steps done in $$((SECONDS - start)) s"; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Reference model self-check and case regeneration
model:
	python3 model/test_model.py

cases:
	python3 model/make_cases.py

# Lock, design, bench, mutants and coverage on the RTL
function:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function -j $(NUM_CORES)

# Flow through placement
synth:
	$(FLOW) synth

place:
	$(FLOW) place

cts:
	$(FLOW) cts

route:
	$(FLOW) route

finish:
	$(FLOW) finish

views:
	$(FLOW) views

clock-report:
	$(FLOW) clock_report

# Constraints and taps on the placed database
early: place
	signoff run $(CONFIG) --early $(RESULTS)/3_place.odb --out build/signoff/early -j $(NUM_CORES)

# Placed design against the floorplan and scan targets, and the same check on spoiled copies
floorplan: place
	$(FLOW) check_floorplan

floorplan-bad: place
	$(FLOW) check_floorplan_bad

# Icarus with the kit models: no control output unknown after reset, and the same run with rst_core_n unknown must fail
four-state:
	bash tests/four_state/run.sh

four-state-bad:
	bash tests/four_state/run.sh --broken

# Scan shift through every chain of the stitched placement, and through a cut copy
PLACED_NETLIST = build/flow/results/sky130hd/porrima_svs/base/3_place.v

placed-netlist: place
	echo "read_db $(RESULTS)/3_place.odb; write_verilog $(PLACED_NETLIST)" | openroad -no_init -exit

scan-shift: placed-netlist
	bash tests/scan_shift/run.sh $(PLACED_NETLIST)

scan-shift-bad: placed-netlist
	! bash tests/scan_shift/run.sh --broken $(PLACED_NETLIST)

# The ECO stage's open-net finder on a whole, an open and a cut SPEF
spef-opens:
	bash tests/spef_opens/run.sh

# Gate area behind the SRAM inputs from the kit's netlists, and spoiled copies that must be refused
sram-gate-area:
	bash tests/sram_gate_area/run.sh

# Run-time SRAM Liberty with the read at the kit model's 3 ns, and spoiled copies that must be refused
sram-views:
	bash tests/sram_views/run.sh

# Full build to GDS with the ECO stage, the hand-off views, the sign-off
# command, then the project's own scripts on the routed block. A flow failure
# stops the target; otherwise every check runs, and the target fails if any of
# them failed.
FINAL_NETLIST = $(RESULTS)/6_final.v
VIEWS_DIR     = build/flow/views
OWN_CHECKS = final-clock-report clock-mux-proof clock-mux-proof-bad sram-reads sram-reads-bad final-floorplan \
	final-scan-shift four-state receipt receipt-bad

signoff:
	@mkdir -p build/ci
	$(MAKE) --no-print-directory finish views
	@failed=0; \
	signoff run $(CONFIG) -j $(NUM_CORES) --record 2>&1 | tee build/ci/signoff.log; \
	test $${PIPESTATUS[0]} -eq 0 || failed=1; \
	$(MAKE) --no-print-directory own-checks || failed=1; \
	exit $$failed

own-checks:
	@passed=0; failed=0; \
	for step in $(OWN_CHECKS); do \
		echo "=== $$step"; \
		if $(MAKE) --no-print-directory $$step 2>&1 | tee build/ci/$$step.log; \
			test $${PIPESTATUS[0]} -eq 0; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

final-clock-report:
	$(FLOW) clock_report CLOCK_ODB=$(abspath $(RESULTS))/6_final.odb \
		CLOCK_SPEF=$(abspath $(VIEWS_DIR))/porrima_svs_slow.spef

clock-mux-proof:
	$(FLOW) clock_mux_proof VIEWS=$(abspath $(VIEWS_DIR))

clock-mux-proof-bad:
	$(FLOW) clock_mux_proof_bad VIEWS=$(abspath $(VIEWS_DIR))

# SRAM reads at the kit model's 3 ns on the routed block, and with clk_a at 8 ns, where they must fail
sram-reads:
	$(FLOW) sram_reads VIEWS=$(abspath $(VIEWS_DIR))

sram-reads-bad:
	$(FLOW) sram_reads_bad VIEWS=$(abspath $(VIEWS_DIR))

# The hand-off views against the routed block, and spoiled copies that must fail
receipt:
	$(FLOW) receipt VIEWS=$(abspath $(VIEWS_DIR))

receipt-bad:
	$(FLOW) receipt_bad VIEWS=$(abspath $(VIEWS_DIR))

final-floorplan:
	$(FLOW) check_floorplan CHECK_ODB=$(abspath $(RESULTS))/6_final.odb

final-scan-shift:
	bash tests/scan_shift/run.sh $(FINAL_NETLIST)

clean:
	rm -rf build/flow build/signoff build/ci
