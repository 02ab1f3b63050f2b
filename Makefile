# Precoder build and checks. `make ci` is the test command.

SHELL := /bin/bash
SIGNOFF_THREADS := 4
PYTHON := python3

.PHONY: all ci pictures density-picture cases cases-check accuracy bench bench-eco bench-partition early-partition early-top

all: ci

include Makefile.flow
include Makefile.checks
include Makefile.handoff
include Makefile.eco
include Makefile.repeat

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

# The register ECO's patched RTL and bench. Its coverage and mutants run with its sign-off in
# make signoff.
bench-eco: eco-source
	signoff run signoff/precoder_eco.toml --only lock,design,bench -j $(SIGNOFF_THREADS) --out build/signoff/precoder_eco.function

bench-partition:
	signoff run signoff/beam_partition.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out build/signoff/beam_partition.function

# EARLY CONSTRAINT CHECKS
early-partition: $(PARTITION_BUILD)/3_4_place.odb
	signoff run signoff/beam_partition.toml --early $(PARTITION_BUILD)/3_4_place.odb -j $(SIGNOFF_THREADS) --out build/signoff/beam_partition.early

early-top: $(TOP_BUILD)/1_synth.odb
	signoff run signoff/precoder.toml --early $(TOP_BUILD)/1_synth.v -j $(SIGNOFF_THREADS) --out build/signoff/precoder.early

# CI
ci: cases-check four-state four-state-fails bench bench-eco bench-partition flow-ci early-partition early-top top-floorplan-check

# PICTURES
# The README's layout pictures, scaled down from the placement reports
pictures: $(PARTITION_BUILD)/place.png $(TOP_BUILD)/place.png
	convert $(TOP_BUILD)/place.png -resize 200x doc/images/precoder_placed.png
	convert $(PARTITION_BUILD)/place.png -resize 300x doc/images/beam_partition_placed.png

# Placement density of the top's south band before routing, for the run records
density-picture: $(TOP_BUILD)/5_1_hold.odb scripts/density_map.tcl
	DENSITY_DATABASE=$< DENSITY_PICTURE=$(TOP_BUILD)/band_density.ppm openroad -no_init -exit scripts/density_map.tcl
	convert $(TOP_BUILD)/band_density.ppm doc/images/precoder_band_density.png

# ROUTE DIAGNOSIS
# The route stage's first PROBE_PASSES passes on a copy of its input, with markers after every
# pass; the global route's usage by layer and region; and the map of the probe's markers over
# the floorplan (doc/images/precoder_route_markers.png, generated here).
PROBE_PASSES := 3
PROBE_TRIAL :=
PROBE_OUT := $(TOP_BUILD)/route_probe
.PHONY: route-probe route-usage marker-map
route-probe: $(TOP_BUILD)/5_1_hold.odb flow/$(TOP)/route_probe.tcl
	PROBE_OUT=$(PROBE_OUT) PROBE_PASSES=$(PROBE_PASSES) PROBE_TRIAL=$(PROBE_TRIAL) openroad -no_init -threads 8 -exit flow/$(TOP)/route_probe.tcl 2>&1 | tee $(TOP_BUILD)/logs/route_probe.log; test $${PIPESTATUS[0]} -eq 0

route-usage: $(TOP_BUILD)/5_1_hold.odb scripts/route_usage.tcl scripts/floorplan_regions.tcl
	USAGE_DATABASE=$< USAGE_OUT=$(TOP_BUILD)/route_usage QT_QPA_PLATFORM=offscreen openroad -gui -no_init -threads 4 scripts/route_usage.tcl 2>&1 | tee $(TOP_BUILD)/logs/route_usage.log; \
	  test $${PIPESTATUS[0]} -eq 0 && grep -q '^pins ' $(TOP_BUILD)/logs/route_usage.log

marker-map: $(TOP_BUILD)/5_1_hold.odb scripts/marker_map.tcl scripts/floorplan_regions.tcl
	MARKER_DATABASE=$< MARKER_REPORTS="$$(ls $(PROBE_OUT)/route_drc.rpt-*.rpt | sort -t- -k2 -n)" MARKER_PICTURE=$(TOP_BUILD)/route_markers.ppm \
	  openroad -no_init -exit scripts/marker_map.tcl 2>&1 | tee $(TOP_BUILD)/logs/marker_map.log; test $${PIPESTATUS[0]} -eq 0
	convert $(TOP_BUILD)/route_markers.ppm doc/images/precoder_route_markers.png

# Pictures of the final layouts, for the README. A build writes them into build/pictures and
# leaves the checkout untouched, so that the hand-off names a clean revision. pictures-doc
# copies them into doc/images for a commit. The PNG date chunks are left out, so that the same
# layout gives the same bytes and the copy changes nothing.
PICTURES_BUILD := build/pictures
FINAL_PICTURES := $(PICTURES_BUILD)/$(TOP)_final.png $(PICTURES_BUILD)/$(PARTITION)_final.png
PNG_UNDATED := -define png:exclude-chunks=date,time
.PHONY: pictures-final pictures-doc

pictures-final: $(FINAL_PICTURES)

$(FINAL_PICTURES) &: $(PARTITION_BUILD)/6_final.odb $(TOP_BUILD)/6_final.odb scripts/picture.tcl
	mkdir -p $(PICTURES_BUILD)
	PICTURE_LEVEL=$(PARTITION) PICTURE_RESOLUTION=0.1 QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/picture.tcl
	PICTURE_LEVEL=$(TOP) PICTURE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/picture.tcl
	convert $(TOP_BUILD)/final.png -resize 200x $(PNG_UNDATED) $(PICTURES_BUILD)/$(TOP)_final.png
	convert $(PARTITION_BUILD)/final.png -resize 300x $(PNG_UNDATED) $(PICTURES_BUILD)/$(PARTITION)_final.png

pictures-doc: $(FINAL_PICTURES)
	cp $^ doc/images/

# SIGN-OFF
# Every level from a clean checkout to GDS, then sign-off and the own checks. The partition's
# views come from its routed database, each corner in a session of its own, before the top
# starts. The partition's sign-off runs on 3 threads beside the top's stages, which take at most
# 12 (the route), so that the two add up to the machine's 15 cores; its output goes to its log
# and is shown once the top is built. The top's sign-off then takes 11 threads beside flat
# timing's four single-threaded runs. The register ECO then runs on the top's routed database,
# and its sign-off, own checks and hand-off follow in the same way. Every check runs even when
# one before it fails; the target fails if any did. SIGNOFF_FLAGS goes to every sign-off run
# (--release for a release).
SIGNOFF_RUN_THREADS := 8
SIGNOFF_TOP_THREADS := 11
SIGNOFF_FLAGS :=
SIGNOFF_PARTITION_LOG := build/signoff/$(PARTITION).log
OWN_CHECKS := figures-partition figures-top figures-fails four-state four-state-fails \
  scan-shift-partition scan-shift-top scan-shift-fails \
  scan-inert-partition scan-inert-top scan-inert-fails bumps-check bumps-fails flat-timing flat-timing-fails

.PHONY: signoff signoff-partition signoff-top own-checks
signoff:
	$(MAKE) partition-place partition-final
	$(MAKE) partition-views
	mkdir -p build/signoff
	$(MAKE) signoff-partition SIGNOFF_RUN_THREADS=3 > $(SIGNOFF_PARTITION_LOG) 2>&1 & partition=$$!; \
	$(MAKE) top-place top-cts top-final pictures-final || { wait $$partition; cat $(SIGNOFF_PARTITION_LOG); exit 1; }; \
	status=0; \
	wait $$partition || status=1; \
	cat $(SIGNOFF_PARTITION_LOG); \
	$(MAKE) flat-timing > build/signoff/flat_timing.log 2>&1 & flat=$$!; \
	$(MAKE) signoff-top SIGNOFF_RUN_THREADS=$(SIGNOFF_TOP_THREADS) || status=1; \
	wait $$flat || status=1; \
	cat build/signoff/flat_timing.log; \
	$(MAKE) -k $(filter-out flat-timing,$(OWN_CHECKS)) || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) -k handoff-views-fails handoff-list-fails || status=1; \
	if $(MAKE) eco-final eco-synth; then \
	  $(MAKE) flat-timing-eco > build/signoff/flat_timing_eco.log 2>&1 & flat=$$!; \
	  $(MAKE) signoff-eco SIGNOFF_RUN_THREADS=$(SIGNOFF_TOP_THREADS) || status=1; \
	  wait $$flat || status=1; \
	  cat build/signoff/flat_timing_eco.log; \
	  $(MAKE) -k $(filter-out flat-timing-eco,$(ECO_CHECKS)) || status=1; \
	  $(MAKE) handoff-eco || status=1; \
	else \
	  status=1; \
	fi; \
	exit $$status

signoff-partition:
	signoff run signoff/$(PARTITION).toml -j $(SIGNOFF_RUN_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$(PARTITION)

signoff-top:
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_RUN_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$(TOP)

own-checks: $(OWN_CHECKS)
