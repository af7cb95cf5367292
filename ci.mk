# ---------------------------------------------------------------
# ci.mk  Continuous integration steps of nooksack_dll
# ---------------------------------------------------------------
CI_OUT      := build/ci
CI_CONFIG   := signoff/nooksack_dll.toml
CI_PLACED   := build/nooksack_dll/place.odb
CI_CHECKS   := lock,design,bench,mutants,coverage
CI_CORES    ?= 4
CI_STEPS    := ci-function ci-mbist ci-place ci-early ci-floorplan ci-reset
CI_MAKE     := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# A step passes only when its command exits 0, its log holds no failing
# sign-off verdict and its report exists. Every step runs, whatever the
# steps before it gave, so that one landing shows every miss.
define ci_verdict
	@if grep -q "SIGNOFF FAIL\|SIGNOFF ERROR" $(1); then \
	    echo "ci: $(1) holds a failing verdict"; exit 1; fi
	@test -s $(2) || { echo "ci: missing report $(2)"; exit 1; }
endef

.PHONY: ci $(CI_STEPS)

ci:
	@rm -rf $(CI_OUT)
	@mkdir -p $(CI_OUT)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "ci: $$step"; \
	    if $(CI_MAKE) $$step; then \
	        passed=$$((passed + 1)); echo "ci: $$step passed"; \
	    else \
	        failed=$$((failed + 1)); echo "ci: $$step FAILED"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed" | tee $(CI_OUT)/summary.txt; \
	test $$failed -eq 0

# ---------------------------------------------------------------
# Lock, design and bench
# ---------------------------------------------------------------
ci-function:
	@mkdir -p $(CI_OUT)
	signoff run $(CI_CONFIG) -j $(CI_CORES) --only $(CI_CHECKS) --out $(CI_OUT)/function \
	    > $(CI_OUT)/function.log 2>&1; status=$$?; cat $(CI_OUT)/function.log; exit $$status
	$(call ci_verdict,$(CI_OUT)/function.log,$(CI_OUT)/function/report.json)

# ---------------------------------------------------------------
# Memory test against planted faults
# ---------------------------------------------------------------
ci-mbist:
	@mkdir -p $(CI_OUT)
	$(CI_MAKE) mbist-faults > $(CI_OUT)/mbist.log 2>&1; status=$$?; cat $(CI_OUT)/mbist.log; exit $$status
	@grep -q "^mbist-faults: [1-9][0-9]* passed, 0 failed$$" $(CI_OUT)/mbist.log

# ---------------------------------------------------------------
# Flow through global placement
# ---------------------------------------------------------------
ci-place:
	@mkdir -p $(CI_OUT)
	$(CI_MAKE) place > $(CI_OUT)/place.log 2>&1; status=$$?; \
	    tail -n 40 $(CI_OUT)/place.log; exit $$status
	@test -s $(CI_PLACED) || { echo "ci: missing $(CI_PLACED)"; exit 1; }

# ---------------------------------------------------------------
# Constraints and taps on the placed design
# ---------------------------------------------------------------
ci-early:
	@mkdir -p $(CI_OUT)
	@test -s $(CI_PLACED) || { echo "ci: missing $(CI_PLACED)"; exit 1; }
	signoff run $(CI_CONFIG) -j $(CI_CORES) --early $(CI_PLACED) --out $(CI_OUT)/early \
	    > $(CI_OUT)/early.log 2>&1; status=$$?; cat $(CI_OUT)/early.log; exit $$status
	$(call ci_verdict,$(CI_OUT)/early.log,$(CI_OUT)/early/report.json)

# ---------------------------------------------------------------
# Floorplan and scan rules
# ---------------------------------------------------------------
ci-floorplan:
	@mkdir -p $(CI_OUT)
	PLACED_ODB=$(CI_PLACED) openroad -no_splash -exit tests/floorplan/check.tcl \
	    > $(CI_OUT)/floorplan.log 2>&1; status=$$?; cat $(CI_OUT)/floorplan.log; exit $$status
	@grep -q "^floorplan: [1-9][0-9]* passed, 0 failed$$" $(CI_OUT)/floorplan.log

# ---------------------------------------------------------------
# Four-state reset simulation
# ---------------------------------------------------------------
# Icarus cannot read several constructs of the RTL, so the check runs on the
# synthesized netlist, whose cell models also show unknown values that RTL
# if and case statements would hide.
ci-reset:
	@mkdir -p $(CI_OUT)
	@test -s build/nooksack_dll/synth.v || { echo "ci: missing build/nooksack_dll/synth.v"; exit 1; }
	XCHECK_WORK=$(CI_OUT)/reset_xcheck tests/reset_xcheck/run.sh build/nooksack_dll/synth.v \
	    > $(CI_OUT)/reset_xcheck.log 2>&1; status=$$?; cat $(CI_OUT)/reset_xcheck.log; exit $$status
	@grep -q "^reset_xcheck: PASS" $(CI_OUT)/reset_xcheck.log
