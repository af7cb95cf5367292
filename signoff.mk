# ---------------------------------------------------------------
# signoff.mk  Hand-off views and the full sign-off run
# ---------------------------------------------------------------
SIGNOFF_OUT   := build/signoff/full
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=
VIEW_SESSIONS := slow:model typ:model fast:model fast:min slow:func typ:func fast:func slow:shift slow:capture
OWN_CHECKS    := own-scan-shift own-reset-xcheck own-clock own-floorplan own-antenna
ANTENNA_THREADS ?= 4

.PHONY: views signoff signoff-tool signoff-own $(OWN_CHECKS)

views: finish
	@rm -rf $(BUILD)/views
	@mkdir -p $(BUILD)/views $(BUILD)/logs
	@for session in $(VIEW_SESSIONS); do \
	    corner=$${session%%:*}; part=$${session##*:}; \
	    echo "views: $$corner $$part"; \
	    VIEW_CORNER=$$corner VIEW_PART=$$part $(OPENROAD) flow/views.tcl \
	        > $(BUILD)/logs/views_$${corner}_$${part}.log 2>&1 \
	        || { tail -20 $(BUILD)/logs/views_$${corner}_$${part}.log; exit 1; }; \
	done
	@ls -l $(BUILD)/views
	@echo "port timing against the models: $(BUILD)/reports/views_ports_*.txt"

# ---------------------------------------------------------------
# Full run
# ---------------------------------------------------------------
# Every part runs whatever the parts before it gave, and the target fails
# when any part failed.
signoff: views
	@failed=0; \
	$(MAKE) --no-print-directory signoff-tool || failed=1; \
	$(MAKE) --no-print-directory signoff-own || failed=1; \
	test $$failed -eq 0

signoff-tool:
	@mkdir -p $(dir $(SIGNOFF_OUT))
	signoff run signoff/nooksack_dll.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) \
	    > $(SIGNOFF_OUT).log 2>&1; status=$$?; tail -n 60 $(SIGNOFF_OUT).log; exit $$status

signoff-own:
	@mkdir -p build/own
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check > build/own/$$check.log 2>&1; then \
	        passed=$$((passed + 1)); echo "own: $$check passed"; \
	    else \
	        failed=$$((failed + 1)); echo "own: $$check FAILED, see build/own/$$check.log"; \
	    fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ---------------------------------------------------------------
# Own checks on the final design
# ---------------------------------------------------------------
own-reset-xcheck:
	@test -s $(BUILD)/final.v || { echo "own: missing $(BUILD)/final.v"; exit 1; }
	XCHECK_WORK=build/own/reset_xcheck tests/reset_xcheck/run.sh $(BUILD)/final.v

own-scan-shift:
	@test -s $(BUILD)/final.v || { echo "own: missing $(BUILD)/final.v"; exit 1; }
	$(MAKE) --no-print-directory scan-shift NETLIST=$(BUILD)/final.v

own-clock:
	@test -s $(BUILD)/final.odb || { echo "own: missing $(BUILD)/final.odb"; exit 1; }
	CLOCK_DB=$(BUILD)/final.odb CLOCK_OUT=build/own/clock $(OPENROAD) tests/clock/skew.tcl
	HOLD_DB=$(BUILD)/final.odb $(OPENROAD) tests/clock/hold_share.tcl

own-floorplan:
	@test -s $(BUILD)/final.odb || { echo "own: missing $(BUILD)/final.odb"; exit 1; }
	PLACED_ODB=$(BUILD)/final.odb $(OPENROAD) tests/floorplan/check.tcl

# Antenna ratios on the GDS, with the SRAMs' own metal and gates, which the
# sign-off's antenna check does not read (tests/antenna/run.sh)
own-antenna:
	@test -s $(BUILD)/final.gds || { echo "own: missing $(BUILD)/final.gds"; exit 1; }
	tests/antenna/run.sh $(BUILD)/final.gds nooksack_dll build/own/antenna $(ANTENNA_THREADS)
