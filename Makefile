SHELL := /bin/bash
SIGNOFF_THREADS ?= 8

.PHONY: all ci bench mutants reset-xcheck crossing-check long-cases signoff clean own-checks scan-shift vt-mix clock-skew \
    utilization slice-displacement

all: gds views

include model/Makefile.inc
include flow/Makefile.inc

# function checks from the sources
bench:
	signoff run signoff/luma_fusion.toml --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_THREADS)

mutants:
	signoff run signoff/luma_fusion.toml --only lock,design,bench,coverage,mutants --out build/signoff/mutants -j $(SIGNOFF_THREADS)

reset-xcheck:
	bash scripts/reset_xcheck.sh

# unit bench of the register crossings, with resets of each source domain
crossing-check:
	bash scripts/crossing_check.sh

# directed runs too long to repeat on netlists
long-cases:
	bash scripts/long_cases.sh tallest_end tag_catch_up

# every landing
ci: mutants reset-xcheck crossing-check long-cases ci-flow early check-floorplan
	@echo "ci: 7 passed, 0 failed"

# the whole sign-off from a clean checkout, with the hand-off views
signoff: gds views reset-xcheck crossing-check long-cases
	signoff run signoff/luma_fusion.toml --out build/signoff/full -j $(SIGNOFF_THREADS); status=$$?; \
	    $(MAKE) -k own-checks || status=1; exit $$status

# targets that the sign-off command does not measure. They read the databases as built, so a missing
# database fails the check and never starts the flow
PLACED_DB ?= $(FLOW_DIR)/8_dplace.odb
ROUTED_DB ?= $(FLOW_DIR)/final.odb
CHECK_THREADS ?= 4
CHECK_LOGS := build/checks
OWN_CHECK = mkdir -p $(CHECK_LOGS); CHECK_DB=$(2) openroad -exit -no_init -threads $(CHECK_THREADS) scripts/$(1).tcl \
    > $(CHECK_LOGS)/$(1)$(3).log 2>&1; status=$$?; grep -i -E "^$(subst _, ,$(1))" $(CHECK_LOGS)/$(1)$(3).log; \
    exit $$status

own-checks: scan-shift vt-mix clock-skew utilization slice-displacement

scan-shift:
	@SCAN_THREADS=$(CHECK_THREADS) bash scripts/scan_shift.sh $(ROUTED_DB)

vt-mix:
	@$(call OWN_CHECK,vt_mix,$(ROUTED_DB))

clock-skew:
	@$(call OWN_CHECK,clock_skew,$(ROUTED_DB))

utilization:
	@($(call OWN_CHECK,utilization,$(PLACED_DB),_placed)); placed=$$?; \
	    ($(call OWN_CHECK,utilization,$(ROUTED_DB),_routed)); exit $$(( placed | $$? ))

slice-displacement:
	@$(call OWN_CHECK,slice_displacement,$(ROUTED_DB))

clean:
	rm -rf build/flow build/signoff build/model build/views build/checks build/scan_shift build/clock_skew \
	    build/crossing_check build/long_cases
