SHELL := /bin/bash
export TMPDIR ?= /tmp

THREADS ?= 4
SIGNOFF ?= signoff

.PHONY: all test mutants coverage clean

all: test

include $(sort $(wildcard mk/*.mk))

# FUNCTION
test:
	$(SIGNOFF) run signoff/srm_top.toml --only lock,design,bench --out build/signoff/test-top

mutants:
	$(SIGNOFF) run signoff/srm_top.toml --only mutants --out build/signoff/mutants-top -j $(THREADS)

coverage:
	$(SIGNOFF) run signoff/srm_top.toml --only coverage --out build/signoff/coverage-top -j $(THREADS)

clean:
	rm -rf build/*
