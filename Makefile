SHELL := /bin/bash
SIGNOFF_THREADS ?= 8

.PHONY: all ci bench mutants reset-xcheck signoff clean

all: gds views

include model/Makefile.inc
include flow/Makefile.inc

# function checks from the sources
bench:
	signoff run signoff/luma_fusion.toml --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_THREADS)

mutants:
	signoff run signoff/luma_fusion.toml --only lock,design,bench,mutants --out build/signoff/mutants -j $(SIGNOFF_THREADS)

reset-xcheck:
	bash scripts/reset_xcheck.sh

# every landing
ci: mutants reset-xcheck ci-flow early check-floorplan
	@echo "ci: 5 passed, 0 failed"

# the whole sign-off from a clean checkout, with the hand-off views
signoff: gds views reset-xcheck
	signoff run signoff/luma_fusion.toml --out build/signoff/full -j $(SIGNOFF_THREADS)

clean:
	rm -rf build/flow build/signoff build/model build/views
