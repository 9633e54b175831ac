# porrima_svs: model, bench, flow and sign-off entry points

SHELL := /bin/bash
CONFIG    := signoff/porrima_svs.toml
NUM_CORES ?= 8
FLOW       = $(MAKE) --no-print-directory -C flow NUM_CORES=$(NUM_CORES)
RESULTS    = build/flow/results/sky130hd/porrima_svs/base

# Checks that CI runs at every landing, in order
CI_STEPS = model function four-state four-state-bad place early floorplan floorplan-bad scan-shift scan-shift-bad

.PHONY: test $(CI_STEPS) cases synth cts route finish views clock-report placed-netlist signoff own-checks clean

test:
	@mkdir -p build/ci; passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "=== $$step"; \
		if $(MAKE) --no-print-directory $$step 2>&1 | tee build/ci/$$step.log; \
			test $${PIPESTATUS[0]} -eq 0; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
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

# Icarus with the kit models: no control output unknown after reset, and the same run with rst_fab_n unknown must fail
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

# Full build to GDS, the sign-off command, then the project's own scripts on
# the routed block. Every step runs; the target fails if any of them failed.
FINAL_NETLIST = $(RESULTS)/6_final.v
OWN_CHECKS = final-clock-report final-floorplan final-scan-shift four-state

signoff: finish
	@mkdir -p build/ci; failed=0; \
	signoff run $(CONFIG) -j $(NUM_CORES) 2>&1 | tee build/ci/signoff.log; \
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
	$(FLOW) clock_report CLOCK_ODB=$(abspath $(RESULTS))/6_final.odb

final-floorplan:
	$(FLOW) check_floorplan CHECK_ODB=$(abspath $(RESULTS))/6_final.odb

final-scan-shift:
	bash tests/scan_shift/run.sh $(FINAL_NETLIST)

clean:
	rm -rf build/flow build/signoff build/ci
