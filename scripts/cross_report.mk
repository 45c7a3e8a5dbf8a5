# ==============================================================================
# cross_report.mk : report of the paths across the slice boundary
# ==============================================================================
# Reads the final data in build/ (or the files named by MEASURE_*) and never
# runs the flow. CROSS_REPORT_SLICE_RUN and CROSS_REPORT_TOP_RUN name the
# runs that the report cites.

export CROSS_REPORT_OUT CROSS_REPORT_SLICE_RUN CROSS_REPORT_TOP_RUN CROSS_REPORT_DEPTH

.PHONY: cross-report cross-report-bad

cross-report:
	scripts/cross_report.sh

cross-report-bad:
	tests/cross_report_bad.sh
