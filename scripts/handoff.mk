# ==============================================================================
# handoff.mk : hand-off views of both levels and their tests
# ==============================================================================

.PHONY: handoff handoff-test handoff-bad

# Runs of the final data in build/, named in the manifest
SLICE_RUN ?=
TOP_RUN   ?=

# Folder of the views, and of the mode SDC files that they are written from
HANDOFF_DIR         ?= build/handoff
HANDOFF_CONSTRAINTS ?= constraints
export HANDOFF_DIR HANDOFF_CONSTRAINTS

handoff:
	HANDOFF_SLICE_RUN=$(SLICE_RUN) HANDOFF_TOP_RUN=$(TOP_RUN) scripts/handoff_views.sh

# Slack of the final stages from the views alone, abstracts, ports and GDS
handoff-test:
	scripts/handoff_test.sh

# The same test on views with one Liberty arc or one SPEF value moved
handoff-bad:
	tests/handoff_bad.sh
