# ---------------------------------------------------------------
# mbist.mk  Memory test against planted SRAM faults
# ---------------------------------------------------------------
# MBIST_CASES picks cases (NAME or NAME:FAIL) and MBIST_ARGS adds plusargs
# to every run, for example MBIST_ARGS=+bit=12.
.PHONY: mbist-faults

mbist-faults:
	tests/mbist/run.sh
