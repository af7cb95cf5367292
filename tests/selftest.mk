# ---------------------------------------------------------------
# selftest.mk  Own checks run on damaged inputs
# ---------------------------------------------------------------
# Every own check of signoff.mk must fail on a damaged copy of a build's
# files. The cases take SELFTEST_BUILD, for example a finished build kept
# elsewhere, and write only under SELFTEST_OUT. The scripts are called as
# signoff.mk calls them, so the own-* targets' own tests for missing files
# are not part of this.
SELFTEST_BUILD ?= $(BUILD)
SELFTEST_OUT   ?= build/selftest
SELFTEST_JOBS  ?= 2

# The long cases come first, so that they start side by side
SELFTEST_CASES := clock-limits antenna-plate scan-enable scan-input reset-tied \
                  hold-limit hold-loose hold-list hold-database \
                  clock-loose clock-database floorplan-flip floorplan-row \
                  floorplan-outline floorplan-pin floorplan-bist-clock

export SELFTEST_BUILD SELFTEST_OUT

.PHONY: own-selftest $(addprefix selftest-,$(SELFTEST_CASES))

# A case that ends without a result, for example because make stopped it,
# counts as not failed
own-selftest:
	@rm -rf $(addprefix $(SELFTEST_OUT)/,$(SELFTEST_CASES))
	@-$(MAKE) --no-print-directory -k -j$(SELFTEST_JOBS) $(addprefix selftest-,$(SELFTEST_CASES))
	@missed=0; \
	for case in $(SELFTEST_CASES); do \
	    result=$(SELFTEST_OUT)/$$case/result; \
	    if [ ! -f $$result ]; then \
	        echo "selftest: $$case DID NOT FAIL (no result in $(SELFTEST_OUT)/$$case)"; \
	        missed=$$((missed + 1)); \
	    elif ! grep -qx "selftest: $$case failed as expected" $$result; then \
	        missed=$$((missed + 1)); \
	    fi; \
	done; \
	echo "selftest: $$(( $(words $(SELFTEST_CASES)) - missed )) of $(words $(SELFTEST_CASES)) cases failed as expected on $(SELFTEST_BUILD)"; \
	test $$missed -eq 0

$(addprefix selftest-,$(SELFTEST_CASES)): selftest-%:
	@tests/selftest/case.sh $*
