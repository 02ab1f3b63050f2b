# Precoder build and checks. `make ci` is the test command.

SHELL := /bin/bash
SIGNOFF_THREADS := 4
PYTHON := python3

.PHONY: all ci pictures cases cases-check accuracy bench bench-partition early-partition early-top

all: ci

include Makefile.flow
include Makefile.checks

# REFERENCE MODEL
cases:
	$(PYTHON) model/make_cases.py

cases-check:
	$(PYTHON) model/make_cases.py --check

accuracy:
	$(PYTHON) model/accuracy.py

# FUNCTION
bench:
	signoff run signoff/precoder.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out build/signoff/precoder.function

bench-partition:
	signoff run signoff/beam_partition.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out build/signoff/beam_partition.function

# EARLY CONSTRAINT CHECKS
early-partition: $(PARTITION_BUILD)/3_4_place.odb
	signoff run signoff/beam_partition.toml --early $(PARTITION_BUILD)/3_4_place.odb -j $(SIGNOFF_THREADS) --out build/signoff/beam_partition.early

early-top: $(TOP_BUILD)/1_synth.odb
	signoff run signoff/precoder.toml --early $(TOP_BUILD)/1_synth.v -j $(SIGNOFF_THREADS) --out build/signoff/precoder.early

# CI
ci: cases-check four-state four-state-fails bench bench-partition flow-ci early-partition early-top top-floorplan-check

# PICTURES
# The README's layout pictures, scaled down from the placement reports
pictures: $(PARTITION_BUILD)/place.png $(TOP_BUILD)/place.png
	convert $(TOP_BUILD)/place.png -resize 200x doc/images/precoder_placed.png
	convert $(PARTITION_BUILD)/place.png -resize 300x doc/images/beam_partition_placed.png
