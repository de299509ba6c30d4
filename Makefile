THREADS ?= 8
export THREADS

# the stage rules build LEVEL in BUILD; the 1 GHz grade's targets at the end set both, with its sources and constraints
LEVEL ?= tgen
export LEVEL
BUILD := build/tgen
LOGS := $(BUILD)/logs
YOSYS := yosys
OPENROAD := openroad -exit -no_init -threads $(THREADS)
RTL := $(sort $(wildcard rtl/*.sv))
LEVEL_SDC ?=
STAGE_COMMON := flow/common.tcl constraints/tgen_func.sdc constraints/tgen_flow.sdc $(LEVEL_SDC)

.PHONY: all synth floorplan place cts route finish gds model ci-flow layout-picture layout-picture-routed clean-flow FORCE
all: place

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/5_pdn.odb
place: $(BUILD)/9_detail_place.odb
cts: $(BUILD)/10_cts.odb
route: $(BUILD)/12_route.odb
finish: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

model:
	$(MAKE) -C model

# A checkpoint is rebuilt when the content of its inputs changes, not their dates: each stage keeps a list of
# its inputs' hashes that is rewritten only when one of them differs.
$(BUILD)/%.inputs: FORCE
	@mkdir -p "$$(readlink -m build)" $(@D) $(LOGS)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# run STAGE COMMAND: log, time and peak memory in build/tgen/logs, the log's tail on failure
define run
	@echo "$(1): $(2)"
	@/usr/bin/time -f "$(1) %e s %M kB" -o $(LOGS)/$(1).time $(2) > $(LOGS)/$(1).log 2>&1 || \
	  { tail -30 $(LOGS)/$(1).log; exit 1; }
	@cat $(LOGS)/$(1).time
endef

# Synthesis with the installed yosys repeats itself only in a fixed process environment: its netlist follows the
# heap's layout, which follows parser threads, address randomization, the environment and the working folder's path
# (runs/synthesis-repeatability.rst). scripts/synth_fixed.sh runs flow/synth.tcl in the fixed folder SYNTH_WORK
# (ECO_SYNTH_WORK for the patched RTL) under a fixed environment; these folders are part of the recipe, and other
# paths give other netlists. The databases were built from the netlists whose checksums are in flow/synth.sha256
# and eco/synth.sha256, and scripts/synth_pinned.sh stops the build if synthesis writes another, rather than build a
# database that sign-off's record and frozen checks would reject hours later. It tries up to SYNTH_ATTEMPTS times,
# which only helps if the environment stops being fixed. SYNTH_PIN= (empty) takes the first netlist drawn.
SYNTH_WORK ?= /tmp/tgen-synthesis-frozen
SYNTH_ATTEMPTS ?= 3
SYNTH_PIN ?= flow/synth.sha256
SYNTH_SRC ?= .
SYNTH_DELAY ?=
$(BUILD)/1_synth.inputs: $(RTL) flow/synth.tcl scripts/synth_fixed.sh
$(BUILD)/1_synth.v: $(BUILD)/1_synth.inputs
	$(call run,1_synth,sh scripts/synth_pinned.sh $(SYNTH_ATTEMPTS) "$(SYNTH_PIN)" $@ \
	  sh scripts/synth_fixed.sh $(SYNTH_WORK) $(SYNTH_SRC) $(BUILD) flow/synth.tcl $(SYNTH_DELAY))

$(BUILD)/2_scan.inputs: $(BUILD)/1_synth.v flow/scan.tcl $(STAGE_COMMON)
$(BUILD)/2_scan.odb: $(BUILD)/2_scan.inputs
	$(call run,2_scan,$(OPENROAD) flow/scan.tcl)

$(BUILD)/3_floorplan.inputs: $(BUILD)/2_scan.odb flow/floorplan.tcl $(STAGE_COMMON)
$(BUILD)/3_floorplan.odb: $(BUILD)/3_floorplan.inputs
	$(call run,3_floorplan,$(OPENROAD) flow/floorplan.tcl)

$(BUILD)/4_taps.inputs: $(BUILD)/3_floorplan.odb flow/taps.tcl $(STAGE_COMMON)
$(BUILD)/4_taps.odb: $(BUILD)/4_taps.inputs
	$(call run,4_taps,$(OPENROAD) flow/taps.tcl)

$(BUILD)/5_pdn.inputs: $(BUILD)/4_taps.odb flow/pdn.tcl $(STAGE_COMMON)
$(BUILD)/5_pdn.odb: $(BUILD)/5_pdn.inputs
	$(call run,5_pdn,$(OPENROAD) flow/pdn.tcl)

$(BUILD)/6_global_place.inputs: $(BUILD)/5_pdn.odb flow/global_place.tcl $(STAGE_COMMON)
$(BUILD)/6_global_place.odb: $(BUILD)/6_global_place.inputs
	$(call run,6_global_place,$(OPENROAD) flow/global_place.tcl)

$(BUILD)/7_scan_stitch.inputs: $(BUILD)/6_global_place.odb flow/scan_stitch.tcl flow/spares.tcl flow/scan_common.tcl \
  $(STAGE_COMMON)
$(BUILD)/7_scan_stitch.odb: $(BUILD)/7_scan_stitch.inputs
	$(call run,7_scan_stitch,$(OPENROAD) flow/scan_stitch.tcl)

$(BUILD)/8_resize.inputs: $(BUILD)/7_scan_stitch.odb flow/resize.tcl $(STAGE_COMMON)
$(BUILD)/8_resize.odb: $(BUILD)/8_resize.inputs
	$(call run,8_resize,$(OPENROAD) flow/resize.tcl)

$(BUILD)/9_detail_place.inputs: $(BUILD)/8_resize.odb flow/detail_place.tcl $(STAGE_COMMON)
$(BUILD)/9_detail_place.odb: $(BUILD)/9_detail_place.inputs
	$(call run,9_detail_place,$(OPENROAD) flow/detail_place.tcl)

# stages from the clock tree on load both corners
ROUTE_COMMON := $(STAGE_COMMON) flow/corners.tcl
HOLD_MARGINS := flow/hold_margins.tcl flow/scan_reorder.tcl flow/scan_common.tcl

$(BUILD)/10_cts.inputs: $(BUILD)/9_detail_place.odb flow/cts.tcl flow/cts_repair.tcl $(HOLD_MARGINS) $(ROUTE_COMMON)
$(BUILD)/10_cts.odb: $(BUILD)/10_cts.inputs
	$(call run,10_cts_tree,$(OPENROAD) flow/cts.tcl)
	$(call run,10_cts,$(OPENROAD) flow/cts_repair.tcl)

$(BUILD)/11_global_route.inputs: $(BUILD)/10_cts.odb flow/global_route.tcl flow/port_hold.tcl $(HOLD_MARGINS) \
  $(ROUTE_COMMON)
$(BUILD)/11_global_route.odb: $(BUILD)/11_global_route.inputs
	$(call run,11_global_route,$(OPENROAD) flow/global_route.tcl)

# a detailed route of a whole database takes 26 to 28 GB, so the routes of the levels take turns on one lock
ROUTE_LOCK ?= /tmp/tgen-detailed-route.lock
$(BUILD)/12_route.inputs: $(BUILD)/11_global_route.odb flow/route.tcl $(ROUTE_COMMON)
$(BUILD)/12_route.odb: $(BUILD)/12_route.inputs
	$(call run,12_route,flock $(ROUTE_LOCK) $(OPENROAD) flow/route.tcl)

# slew and hold misses of the extracted wires, mended in place on the routed database
$(BUILD)/12_repair.inputs: $(BUILD)/12_route.odb flow/route_repair.tcl $(ROUTE_COMMON)
$(BUILD)/12_repair.odb: $(BUILD)/12_repair.inputs
	$(call run,12_repair,$(OPENROAD) flow/route_repair.tcl)

# the last misses that no flavour swap mends, changed in place on the routed database with only the changed nets
# routed again (flow/route_mend.tcl). The 1 GHz grade's database, recorded without this stage, finishes from its repair
ifeq ($(LEVEL),tgen)
FINISH_FROM := 12_mend
else
FINISH_FROM := 12_repair
endif
# the stage takes its procedures from the ECO's flow/eco_common.tcl, so a change there runs it again
$(BUILD)/12_mend.inputs: $(BUILD)/12_repair.odb flow/route_mend.tcl flow/eco_common.tcl $(ROUTE_COMMON)
$(BUILD)/12_mend.odb: $(BUILD)/12_mend.inputs
	$(call run,12_mend,flock $(ROUTE_LOCK) $(OPENROAD) flow/route_mend.tcl)

$(BUILD)/final.inputs: $(BUILD)/$(FINISH_FROM).odb flow/finish.tcl $(ROUTE_COMMON)
$(BUILD)/final.odb: $(BUILD)/final.inputs
	$(call run,13_finish,env FINISH_FROM=$(FINISH_FROM) $(OPENROAD) flow/finish.tcl)

# the platform's layer map, with the kit's cell layouts merged in; the macros have no layout and stay empty
$(BUILD)/final_gds.inputs: $(BUILD)/final.odb scripts/stream_gds.py
$(BUILD)/final.gds: $(BUILD)/final_gds.inputs
	$(call run,14_gds,klayout -zz -r scripts/stream_gds.py -rd def_file=$(BUILD)/final.def -rd gds_file=$@)

# The CI flow: through global placement and scan stitching, then the constraints in both sign-off modes (names,
# unconstrained endpoints), the macros, the supplies, and the floorplan and scan targets.
ci-flow: $(BUILD)/7_scan_stitch.odb
	$(call run,ci_func,env MODE=func CHECKPOINT=$(BUILD)/7_scan_stitch.odb $(OPENROAD) flow/ci_checks.tcl)
	$(call run,ci_shift,env MODE=shift CHECKPOINT=$(BUILD)/7_scan_stitch.odb $(OPENROAD) flow/ci_checks.tcl)
	$(call run,ci_floorplan,env PLACED=$(BUILD)/7_scan_stitch.odb FLOORPLAN=$(BUILD)/4_taps.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl)

layout-picture: $(BUILD)/9_detail_place.odb
	$(call run,layout_picture,klayout -zz -r scripts/layout_picture.py -rd def_file=$(BUILD)/9_detail_place.def \
	  -rd png_file=doc/layout_placed.png)

clean-flow:
	rm -rf $(BUILD) $(ECO) $(MECO) $(FAST)

# The README's test command: the locked limits, design.json, every bench run on the RTL, coverage and the mutants.
.PHONY: test early check-floorplan-test ci
test: frozen-src
	signoff run signoff/tgen.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/test

SIGNOFF_CONFIG ?= signoff/tgen.toml
early: frozen-src $(BUILD)/7_scan_stitch.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/7_scan_stitch.odb -j $(THREADS)

check-floorplan-test: $(BUILD)/7_scan_stitch.odb
	sh tests/cases/check_floorplan_rotated_macro.sh $(BUILD)/7_scan_stitch.odb $(BUILD)/4_taps.odb
	sh tests/cases/check_floorplan_short_core.sh $(BUILD)/7_scan_stitch.odb $(BUILD)/4_taps.odb
	sh tests/cases/check_floorplan_spares.sh $(BUILD)/7_scan_stitch.odb $(BUILD)/4_taps.odb

# the hold correlation table behind the repair margins, on a small pair of tables and three bad ones
.PHONY: hold-correlation-test
hold-correlation-test:
	sh tests/cases/hold_correlation_bad_rows.sh

ci: test ci-flow early check-floorplan-test hold-correlation-test

# The project's own sign-off scripts: the outline's starting utilization and aspect ratio with the rest of the
# floorplan check, the SLVT share and the clock trees of the final database, a scan shift simulation of the final
# netlist and a four-state reset simulation of the RTL, each with a test that it fails on a bad input. They judge
# the checkpoints as they stand, and the signoff target builds them first.
CHECKS ?= build/checks
PYTHON ?= python3
# what the own checks read; the ECO's checks set them for its database
PLACED_DB ?= $(BUILD)/final.odb
FLOORPLAN_DB ?= $(BUILD)/4_taps.odb
RTL_DIR ?= rtl
SCAN_LENGTHS ?=

.PHONY: record check-floorplan check-slvt check-slvt-test check-clocks check-clocks-test scan-shift scan-shift-test reset-x \
  reset-x-test signoff
check-floorplan:
	mkdir -p $(CHECKS)
	PLACED=$(PLACED_DB) FLOORPLAN=$(FLOORPLAN_DB) $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(CHECKS)/floorplan.txt 2>&1 || { grep FAIL $(CHECKS)/floorplan.txt || tail -5 $(CHECKS)/floorplan.txt; exit 1; }
	grep -E "^pass: (starting utilization|core )" $(CHECKS)/floorplan.txt

check-slvt:
	DATABASE=$(BUILD)/final.odb REPORT=$(CHECKS)/slvt.txt $(OPENROAD) scripts/check_slvt.tcl

check-slvt-test:
	sh tests/cases/check_slvt_swapped.sh $(BUILD)/final.odb

check-clocks:
	SDC=constraints/$(LEVEL)_func.sdc sh scripts/check_clocks.sh $(BUILD)/final.odb $(BUILD)/final.spef $(CHECKS)/clocks

check-clocks-test:
	sh tests/cases/check_clocks_broken.sh $(BUILD)/final.odb $(BUILD)/final.spef

scan-shift:
	$(PYTHON) scripts/scan_shift.py $(BUILD)/final.v --out $(CHECKS)/scan_shift $(if $(SCAN_LENGTHS),--lengths $(SCAN_LENGTHS))

scan-shift-test:
	sh tests/cases/scan_shift_swapped_si.sh $(BUILD)/final.v

reset-x:
	sh scripts/reset_x.sh $(RTL_DIR) $(CHECKS)/reset_x

reset-x-test:
	sh tests/cases/reset_x_no_reset.sh rtl

# The own checks on the ECO database: the floorplan rules on the final database against the frozen floorplan, the
# SLVT share, the clock trees, the scan shift with the chain lengths that the ECO stitched, and the reset simulation
# of the patched RTL.
ECO_CHECKS ?= build/checks_eco
.PHONY: eco-checks
eco-checks:
	@status=0; \
	lengths=$$(sed -n 's/^chain [0-7]: \([0-9]*\) flops$$/\1/p' $(ECO)/reports/eco_scan_chains.txt | paste -sd, -); \
	test -n "$$lengths" || { echo "eco-checks: no chain lengths in $(ECO)/reports/eco_scan_chains.txt"; exit 1; }; \
	for target in check-floorplan check-slvt check-clocks scan-shift reset-x; do \
	  $(MAKE) $$target BUILD=$(ECO) CHECKS=$(ECO_CHECKS) PLACED_DB=$(ECO)/final.odb FLOORPLAN_DB=$(BUILD)/4_taps.odb \
	    RTL_DIR=$(ECO)/src/rtl SCAN_LENGTHS=$$lengths || status=1; \
	done; \
	exit $$status

# The full run removes the flow's checkpoints, builds the frozen database to GDS, the ECO on it and the metal-only
# change on the ECO, then runs the command on the three configurations, every own check on the three databases and
# the hand-off views of all three (signoff-850), and then does the same for the 1 GHz grade (signoff-fast). All of them run, and the target fails if any of them failed. The command compares
# the run's figures with runs/signoff.csv (the record check); it does not rewrite them. Once the databases are built,
# the three sign-off runs go side by side in the background with SIGNOFF_JOBS jobs each (their output in
# build/signoff/*.log, shown when they end) while the own checks and the views run one after another: these only read
# the finished databases, the sign-off runs write only under their --out folders, and only one make works on the
# build folder at a time.
SIGNOFF_JOBS ?= 4
.PHONY: signoff-850 signoff-fast
signoff:
	$(MAKE) clean-flow
	@status=0; \
	$(MAKE) signoff-850 || status=1; \
	$(MAKE) signoff-fast || status=1; \
	exit $$status

signoff-850:
	$(MAKE) frozen-src
	$(MAKE) gds
	$(MAKE) eco-gds
	$(MAKE) meco-gds
	@mkdir -p build/signoff; status=0; \
	signoff run signoff/tgen.toml -j $(SIGNOFF_JOBS) --out build/signoff/full > build/signoff/full.log 2>&1 & full=$$!; \
	signoff run signoff/tgen_eco.toml -j $(SIGNOFF_JOBS) --out build/signoff/eco > build/signoff/eco.log 2>&1 & eco=$$!; \
	signoff run signoff/tgen_meco.toml -j $(SIGNOFF_JOBS) --out build/signoff/meco > build/signoff/meco.log 2>&1 & meco=$$!; \
	for target in check-floorplan check-slvt check-clocks scan-shift reset-x eco-checks meco-checks views eco-views \
	    meco-views; do \
	  $(MAKE) $$target || status=1; \
	done; \
	wait $$full || status=1; cat build/signoff/full.log; \
	wait $$eco || status=1; cat build/signoff/eco.log; \
	wait $$meco || status=1; cat build/signoff/meco.log; \
	exit $$status

# The 1 GHz grade after the three: its [frozen] start is the frozen database, which is built first if it is missing
# (a second session at the same commit starts here), then the grade from RTL to GDS, its sign-off, own checks and views.
signoff-fast:
	$(MAKE) gds
	$(MAKE) fast-gds
	@mkdir -p build/signoff; status=0; \
	signoff run signoff/tgen_fast.toml -j $(SIGNOFF_JOBS) --out build/signoff/fast > build/signoff/fast.log 2>&1 & fast=$$!; \
	for target in fast-checks fast-views; do \
	  $(MAKE) $$target || status=1; \
	done; \
	wait $$fast || status=1; cat build/signoff/fast.log; \
	exit $$status

# the committed list of spare cells, from the frozen database
.PHONY: spare-list
spare-list: $(BUILD)/final.odb
	DATABASE=$(BUILD)/final.odb LIST=doc/spare_cells.csv $(OPENROAD) scripts/spare_list.tcl

# Rewrites runs/signoff.csv from a whole run on the checkpoints as they stand. Run it only after a change that moves
# the figures, and give the reason in a run record under runs/.
record: frozen-src
	signoff run signoff/tgen.toml --record -j $(THREADS) --out build/signoff/record
	signoff run signoff/tgen_eco.toml --record -j $(THREADS) --out build/signoff/record_eco
	signoff run signoff/tgen_meco.toml --record -j $(THREADS) --out build/signoff/record_meco
	signoff run signoff/tgen_fast.toml --record -j $(THREADS) --out build/signoff/record_fast

# copy_sources NAME,FOLDER,PATCHES: rtl/, tb/, model/ and design.json copied into FOLDER/src and PATCHES applied in
# order, each exactly and without fuzz; a patch that does not apply stops the build. The copy's design.json names the
# copy's sources, since signoff reads its paths from the project's root.
define copy_sources
	@test -n "$(3)" || { echo "$(1): no patches to apply"; exit 1; }
	rm -rf $(2)/src
	mkdir -p $(2)/src
	cp -r rtl tb model design.json $(2)/src/
	@for patch in $(3); do \
	  echo "$(1): patch -p1 < $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(2)/src -i "$(CURDIR)/$$patch" || \
	    { echo "$(1): $$patch does not apply"; exit 1; }; \
	done
	@if find $(2)/src -name "*.rej" | grep -q .; then echo "$(1): rejected hunks"; exit 1; fi
	sed -i -e 's#"rtl/#"$(2)/src/rtl/#' -e 's#"tb/#"$(2)/src/tb/#' $(2)/src/design.json
	@grep -q '"$(2)/src/rtl/' $(2)/src/design.json || { echo "$(1): design.json names no patched source"; exit 1; }
	cd $(2)/src && find rtl -type f | sort | xargs sha256sum > rtl.sha256
	cd $(2)/src && find . -type f ! -name "*.sha256" | sort | xargs sha256sum > sources.sha256
endef

# The frozen level's bench: tb/ stays locked as it is, and frozen/*.patch adds its cases to a copy of the sources in
# build/tgen/src, which signoff/tgen.toml reads. The copy's RTL is rtl/ unchanged. The flow's stages read rtl/ itself.
FROZEN := build/tgen
FROZEN_PATCHES := $(sort $(wildcard frozen/*.patch))
COPY_SOURCES := $(sort $(filter-out $(wildcard tb/*/.),$(wildcard rtl/* tb/*.* tb/*/* model/*))) design.json

.PHONY: frozen-src
frozen-src: $(FROZEN)/src/sources.sha256

# both CI lanes make this copy, so the list is written under a name of the process's own
$(FROZEN)/src.inputs: $(FROZEN_PATCHES) $(COPY_SOURCES) FORCE
	@mkdir -p "$$(readlink -m build)" $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.$$$$ && if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(FROZEN)/src/sources.sha256: $(FROZEN)/src.inputs
	$(call copy_sources,frozen-src,$(FROZEN),$(FROZEN_PATCHES))

# ECO: the functional change in eco/*.patch, applied in name order after frozen/*.patch to a copy of the sources,
# synthesized with the frozen synthesis script and taken into the frozen routed database by edits. The frozen
# checkpoints stay as they are; each ECO step keeps its own checkpoint, log, time and peak memory under build/tgen_eco.
ECO := build/tgen_eco
ECO_PATCHES := $(FROZEN_PATCHES) $(sort $(wildcard eco/*.patch))
ECO_COMMON := $(ROUTE_COMMON) flow/eco_common.tcl

.PHONY: eco-src eco-synth eco eco-gds eco-test
eco-src: $(ECO)/src/sources.sha256
eco-synth: $(ECO)/1_synth.v
eco: $(ECO)/final.odb
eco-gds: $(ECO)/final.gds

# the run macro logs the ECO steps in the ECO folder, without passing that on to the frozen stages they depend on
$(ECO)/%: private LOGS := $(ECO)/logs

$(ECO)/%.inputs: FORCE
	@mkdir -p "$$(readlink -m build)" $(@D) $(ECO)/logs $(ECO)/reports
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# a patch that does not apply exactly, without fuzz, stops the build
$(ECO)/src.inputs: $(ECO_PATCHES) $(COPY_SOURCES)
$(ECO)/src/sources.sha256 $(ECO)/src/rtl.sha256 &: $(ECO)/src.inputs
	$(call copy_sources,eco-src,$(ECO),$(ECO_PATCHES))

# the frozen synthesis script reads rtl/ and writes build/tgen/ under its working folder
# the ECO was built from the patched netlist whose checksum is in eco/synth.sha256 (see SYNTH_PIN above)
ECO_SYNTH_PIN ?= eco/synth.sha256
ECO_SYNTH_WORK ?= /tmp/tgen-synthesis-eco
$(ECO)/1_synth.inputs: $(ECO)/src/rtl.sha256 flow/synth.tcl scripts/synth_fixed.sh
$(ECO)/1_synth.v: $(ECO)/1_synth.inputs
	$(call run,eco_synth,sh scripts/synth_pinned.sh $(SYNTH_ATTEMPTS) "$(ECO_SYNTH_PIN)" $(ECO)/src/build/tgen/1_synth.v \
	  sh scripts/synth_fixed.sh $(ECO_SYNTH_WORK) $(ECO)/src $(ECO)/src/build/tgen flow/synth.tcl)
	cp $(ECO)/src/build/tgen/reports/synth_stat.txt $(ECO)/reports/synth_stat.txt
	cp $(ECO)/src/build/tgen/1_synth.v $@

# changed endpoints, new and removed registers, and the edit plan
$(ECO)/eco_points.inputs: $(BUILD)/1_synth.v $(ECO)/1_synth.v $(BUILD)/final.odb scripts/eco_points.py
$(ECO)/eco_plan.txt: $(ECO)/eco_points.inputs
	$(call run,eco_points,$(PYTHON) scripts/eco_points.py $(BUILD)/1_synth.v $(ECO)/1_synth.v $(BUILD)/final.v \
	  $(FLOW_HOME)/platforms/asap7/lef $(ECO)/reports/eco_points.txt $@)

# the patch and the placement share a session with the incremental global router, which follows their edits
$(ECO)/eco_1_patch.inputs: $(BUILD)/final.odb $(ECO)/eco_plan.txt flow/eco_patch.tcl $(ECO_COMMON)
$(ECO)/eco_1_patch.odb $(ECO)/eco_2_place.odb &: $(ECO)/eco_1_patch.inputs
	$(call run,eco_1_patch,$(OPENROAD) flow/eco_patch.tcl)

# each attempt of the detailed route runs in a session of its own from the patched database; an attempt that stops on
# DRT-1231 adds its pins to eco_3_route_pins.txt for the next one (flow/eco_route.tcl), and a third stop fails. An
# attempt that ends with violations hands them to up to two fix passes (flow/eco_route_fix.tcl), which route again
# only the nets within 2 um, then 5 um, of what is left; a fix pass that stops on DRT-1231 runs again, up to three
# times
$(ECO)/eco_3_route.inputs: $(ECO)/eco_2_place.odb flow/eco_route.tcl flow/eco_route_fix.tcl eco/route_pins.txt \
  eco/route_fix_pins.txt $(ECO_COMMON)
$(ECO)/eco_3_route.odb: $(ECO)/eco_3_route.inputs
	@rm -f $(ECO)/eco_3_route_pins.txt $(ECO)/eco_3_route_fix_pins.txt $(ECO)/logs/eco_3_route.attempt*.log \
	  $(ECO)/logs/eco_3_route_fix*.log
	@for attempt in 1 2 3; do \
	  echo "eco_3_route: attempt $$attempt"; \
	  if $(MAKE) --no-print-directory eco-route-attempt; then exit 0; fi; \
	  cp $(ECO)/logs/eco_3_route.log $(ECO)/logs/eco_3_route.attempt$$attempt.log; \
	  grep -q "^eco_3_route: .* violations left for the fix pass" $(ECO)/logs/eco_3_route.log && break; \
	  grep -q "^eco_3_route: retry with" $(ECO)/logs/eco_3_route.log || exit 1; \
	  [ $$attempt -lt 3 ] || { echo "eco_3_route: stopped three times"; exit 1; }; \
	done; \
	for round in 1 2; do \
	  halo=$$([ $$round = 1 ] && echo 2.0 || echo 5.0); \
	  for try in 1 2 3; do \
	    if $(MAKE) --no-print-directory eco-route-fix ECO_FIX_ROUND=$$round ECO_FIX_HALO_UM=$$halo; then exit 0; fi; \
	    cp $(ECO)/logs/eco_3_route_fix$$round.log $(ECO)/logs/eco_3_route_fix$$round.try$$try.log; \
	    grep -q "^eco_3_route_fix$$round: .* violations left" $(ECO)/logs/eco_3_route_fix$$round.log && break; \
	    grep -q "^eco_3_route_fix$$round: retry with" $(ECO)/logs/eco_3_route_fix$$round.log || exit 1; \
	    [ $$try -lt 3 ] || { echo "eco_3_route_fix$$round: stopped three times"; exit 1; }; \
	  done; \
	done; \
	echo "eco_3_route: violations left after two fix passes"; exit 1

.PHONY: eco-route-attempt eco-route-fix
eco-route-attempt: private LOGS := $(ECO)/logs
eco-route-attempt:
	$(call run,eco_3_route,flock $(ROUTE_LOCK) $(OPENROAD) flow/eco_route.tcl)

eco-route-fix: private LOGS := $(ECO)/logs
eco-route-fix:
	$(call run,eco_3_route_fix$(ECO_FIX_ROUND),env ECO_FIX_ROUND=$(ECO_FIX_ROUND) ECO_FIX_HALO_UM=$(ECO_FIX_HALO_UM) \
	  flock $(ROUTE_LOCK) $(OPENROAD) flow/eco_route_fix.tcl)

$(ECO)/eco_4_repair.inputs: $(ECO)/eco_3_route.odb flow/eco_extract.tcl flow/eco_repair.tcl eco/hold_swaps.txt $(ECO_COMMON)
$(ECO)/eco_4_repair.odb: $(ECO)/eco_4_repair.inputs
	$(call run,eco_3_extract,$(OPENROAD) flow/eco_extract.tcl)
	$(call run,eco_4_repair,$(OPENROAD) flow/eco_repair.tcl)

$(ECO)/final.inputs: $(ECO)/eco_4_repair.odb flow/eco_finish.tcl scripts/eco_rerouted.py $(ECO_COMMON)
$(ECO)/final.odb: $(ECO)/final.inputs
	$(call run,eco_5_finish,$(OPENROAD) flow/eco_finish.tcl)

$(ECO)/final_gds.inputs: $(ECO)/final.odb scripts/stream_gds.py
$(ECO)/final.gds: $(ECO)/final_gds.inputs
	$(call run,eco_gds,klayout -zz -r scripts/stream_gds.py -rd def_file=$(ECO)/final.def -rd gds_file=$@)

# Hand-off views of a routed database, written from its final files into its views folder: the GDS, the LEF
# abstract, the netlist, the pin order, and for each corner the SPEF, a Liberty timing model and standalone SDC
# files of both modes, each SDC read back without the sign-off helper. eco-views writes the same for the late
# change's database.
define views_of
	@mkdir -p $(LOGS)
	$(call run,$(2),env DATABASE_DIR=$(1) VIEWS_DIR=$(1)/views OPENROAD="$(OPENROAD)" sh scripts/views.sh)
	@grep -E "^(tgen|PASS|FAIL)" $(LOGS)/$(2).log
endef

.PHONY: views eco-views views-sdc-test
views: $(BUILD)/final.odb $(BUILD)/final.gds
	$(call views_of,$(BUILD),15_views)

eco-views: private LOGS := $(ECO)/logs
eco-views: $(ECO)/final.odb $(ECO)/final.gds
	$(call views_of,$(ECO),15_views)

views-sdc-test:
	sh tests/cases/views_sdc_helper_call.sh $(BUILD)/views

# Model check of the late change: the frozen models are copied to build/tgen_eco/model, eco/model.patch is applied to
# the copy, and the copy's own makefile runs them as make model does. The logs are in build/tgen_eco/build/model.
.PHONY: eco-model
eco-model:
	@mkdir -p "$$(readlink -m build)"
	rm -rf build/tgen_eco/model build/tgen_eco/build/model
	mkdir -p build/tgen_eco
	cp -r model build/tgen_eco/model
	cd build/tgen_eco && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i "$(CURDIR)/eco/model.patch" || \
	  { echo "eco-model: eco/model.patch does not apply"; exit 1; }
	$(MAKE) -C build/tgen_eco/model

# The late change's test in CI: the locked limits, design.json and every bench run on the patched copy.
eco-test: eco-src
	signoff run signoff/tgen_eco.toml --only lock,design,bench -j $(THREADS) --out build/signoff/eco-test
	sh tests/cases/eco_src_bad_patch.sh
	sh tests/cases/eco_frozen_except_empty.sh
	sh tests/cases/eco_rerouted_cut_def.sh
	sh tests/cases/synth_pinned_draws.sh
	sh tests/cases/synth_fixed_inputs.sh

# the README's picture: a routed database's wires on M6 and M7 with the macros outlined
PICTURE_DB ?= $(ECO)
layout-picture-routed: $(PICTURE_DB)/final.odb
	$(call run,layout_picture_routed,klayout -zz -r scripts/layout_picture.py -rd def_file=$(PICTURE_DB)/final.def \
	  -rd png_file=doc/layout_routed.png -rd routed=1)

# Metal-only change (grant hold): eco/meco/*.patch applied in name order on top of the late change's patches, to a copy
# of the sources in build/tgen_meco/src, and synthesized with the frozen synthesis script. The copy is made from rtl/,
# tb/, model/ and design.json with frozen/*.patch, eco/*.patch and then eco/meco/*.patch, each applied exactly without
# fuzz.
MECO := build/tgen_meco
MECO_PATCHES := $(sort $(wildcard eco/meco/*.patch))

.PHONY: meco-src meco-synth meco-test
meco-src: $(MECO)/src/sources.sha256
meco-synth: $(MECO)/1_synth.v

$(MECO)/%: private LOGS := $(MECO)/logs

$(MECO)/%.inputs: FORCE
	@mkdir -p "$$(readlink -m build)" $(@D) $(MECO)/logs $(MECO)/reports
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(MECO)/src.inputs: $(ECO_PATCHES) $(MECO_PATCHES) $(COPY_SOURCES)
$(MECO)/src/sources.sha256 $(MECO)/src/rtl.sha256 &: $(MECO)/src.inputs
	$(call copy_sources,meco-src,$(MECO),$(ECO_PATCHES) $(MECO_PATCHES))

# the twice-patched netlist is pinned as the others are (eco/meco/synth.sha256; see SYNTH_PIN above)
MECO_SYNTH_PIN ?= eco/meco/synth.sha256
MECO_SYNTH_WORK ?= /tmp/tgen-synthesis-meco
$(MECO)/1_synth.inputs: $(MECO)/src/rtl.sha256 flow/synth.tcl scripts/synth_fixed.sh
$(MECO)/1_synth.v: $(MECO)/1_synth.inputs
	$(call run,meco_synth,sh scripts/synth_pinned.sh $(SYNTH_ATTEMPTS) "$(MECO_SYNTH_PIN)" $(MECO)/src/build/tgen/1_synth.v \
	  sh scripts/synth_fixed.sh $(MECO_SYNTH_WORK) $(MECO)/src $(MECO)/src/build/tgen flow/synth.tcl)
	cp $(MECO)/src/build/tgen/reports/synth_stat.txt $(MECO)/reports/synth_stat.txt
	cp $(MECO)/src/build/tgen/1_synth.v $@

# The metal-only change's test in CI: the locked limits, design.json and every bench run on the twice-patched copy.
meco-test: meco-src
	signoff run signoff/tgen_meco.toml --only lock,design,bench -j $(THREADS) --out build/signoff/meco-test

# Model check of the metal-only change: the frozen models are copied to build/tgen_meco/model, eco/model.patch and
# then eco/meco/model.patch are applied to the copy, and the copy's own makefile runs them as make model does, and
# also a variant of the pipeline model whose hold stops only the pick, which must fail. The logs are in
# build/tgen_meco/build/model.
.PHONY: meco-model
meco-model:
	@mkdir -p "$$(readlink -m build)"
	rm -rf $(MECO)/model $(MECO)/build/model
	mkdir -p $(MECO)
	cp -r model $(MECO)/model
	@for patch in eco/model.patch eco/meco/model.patch; do \
	  echo "meco-model: patch -p1 < $$patch"; \
	  (cd $(MECO) && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i "$(CURDIR)/$$patch") || \
	    { echo "meco-model: $$patch does not apply"; exit 1; }; \
	done
	$(MAKE) -C $(MECO)/model

# The metal-only stage: the change mapped onto spare cells of the routed ECO database by rewiring alone, the changed
# nets routed in a scratch session of their window with every other wire held and spliced back, the cell table
# compared with the start's, then extraction and timing before and after in both modes. Each step keeps its output,
# log, time and peak memory in build/tgen_meco.
MECO_COMMON := flow/meco_common.tcl $(ROUTE_COMMON)

.PHONY: meco meco-gds meco-checks meco-views
meco: $(MECO)/final.odb
meco-gds: $(MECO)/final.gds

$(MECO)/meco_1_edit.inputs: $(ECO)/final.odb $(MECO)/1_synth.v flow/meco.tcl $(MECO_COMMON)
$(MECO)/meco_1_edit.odb: $(MECO)/meco_1_edit.inputs
	$(call run,meco_1_edit,$(OPENROAD) flow/meco.tcl)

$(MECO)/meco_2_route.inputs: $(MECO)/meco_1_edit.odb flow/meco_route.tcl $(MECO_COMMON)
# each attempt of the window's detailed route runs in a session of its own; one that stops on DRT-1231 adds its pins
# to meco_2_route_pins.txt for the next one (flow/meco_route.tcl), and a third stop fails
$(MECO)/meco_2_route.def: $(MECO)/meco_2_route.inputs
	@rm -f $(MECO)/meco_2_route_pins.txt $(MECO)/logs/meco_2_route.attempt*.log
	@for attempt in 1 2 3; do \
	  echo "meco_2_route: attempt $$attempt"; \
	  if $(MAKE) --no-print-directory meco-route-attempt; then exit 0; fi; \
	  cp $(MECO)/logs/meco_2_route.log $(MECO)/logs/meco_2_route.attempt$$attempt.log; \
	  grep -q "^meco_2_route: retry with" $(MECO)/logs/meco_2_route.log || exit 1; \
	done; \
	echo "meco_2_route: stopped three times"; exit 1

.PHONY: meco-route-attempt
meco-route-attempt: private LOGS := $(MECO)/logs
meco-route-attempt:
	$(call run,meco_2_route,$(OPENROAD) flow/meco_route.tcl)

$(MECO)/final.inputs: $(MECO)/meco_1_edit.odb $(MECO)/meco_2_route.def flow/meco_finish.tcl flow/meco_timing.tcl \
  scripts/eco_rerouted.py scripts/meco_layers.py scripts/meco_wires.py scripts/meco_summary.py $(MECO_COMMON)
$(MECO)/final.odb: $(MECO)/final.inputs
	$(call run,meco_3_finish,$(OPENROAD) flow/meco_finish.tcl)
	$(call run,meco_4_before_func,env DATABASE=$(ECO)/final.odb MODE=func \
	  FIGURES=$(MECO)/reports/meco_before_func.figures $(OPENROAD) flow/meco_timing.tcl)
	$(call run,meco_4_before_shift,env DATABASE=$(ECO)/final.odb MODE=shift \
	  FIGURES=$(MECO)/reports/meco_before_shift.figures $(OPENROAD) flow/meco_timing.tcl)
	$(call run,meco_4_after_func,env DATABASE=$(MECO)/final.odb MODE=func \
	  FIGURES=$(MECO)/reports/meco_after_func.figures $(OPENROAD) flow/meco_timing.tcl)
	$(call run,meco_4_after_shift,env DATABASE=$(MECO)/final.odb MODE=shift \
	  FIGURES=$(MECO)/reports/meco_after_shift.figures $(OPENROAD) flow/meco_timing.tcl)
	$(PYTHON) scripts/meco_summary.py $(MECO) > $(MECO)/reports/meco_summary.txt
	cat $(MECO)/reports/meco_summary.txt

$(MECO)/final_gds.inputs: $(MECO)/final.odb scripts/stream_gds.py
$(MECO)/final.gds: $(MECO)/final_gds.inputs
	$(call run,meco_gds,klayout -zz -r scripts/stream_gds.py -rd def_file=$(MECO)/final.def -rd gds_file=$@)

# The own checks on the metal-only database, as on the ECO's: the spare flop that the change takes stays on its
# chain, so the chain lengths are the ECO's, and the reset simulation runs on the twice-patched RTL.
MECO_CHECKS ?= build/checks_meco
meco-checks:
	@status=0; \
	lengths=$$(sed -n 's/^chain [0-7]: \([0-9]*\) flops$$/\1/p' $(ECO)/reports/eco_scan_chains.txt | paste -sd, -); \
	test -n "$$lengths" || { echo "meco-checks: no chain lengths in $(ECO)/reports/eco_scan_chains.txt"; exit 1; }; \
	for target in check-floorplan check-slvt check-clocks scan-shift reset-x; do \
	  $(MAKE) $$target BUILD=$(MECO) CHECKS=$(MECO_CHECKS) PLACED_DB=$(MECO)/final.odb FLOORPLAN_DB=$(BUILD)/4_taps.odb \
	    RTL_DIR=$(MECO)/src/rtl SCAN_LENGTHS=$$lengths || status=1; \
	done; \
	exit $$status

meco-views: private LOGS := $(MECO)/logs
meco-views: $(MECO)/final.odb $(MECO)/final.gds
	$(call views_of,$(MECO),15_views)

# the stage's own comparisons on a bad input: the cell table after a moved filler, and the route splice's DEF reader
.PHONY: meco-stage-test
meco-stage-test:
	sh tests/cases/meco_cell_table_moved.sh $(ECO)/final.odb
	sh tests/cases/meco_wires_small_def.sh

# The 1 GHz grade: the twice-patched sources with fast/*.patch on top, in build/tgen_fast/src, built from RTL by the
# stage rules above with the level's build folder, constraints and synthesis delay target. Its netlist is pinned as
# the others are (fast/synth.sha256).
FAST := build/tgen_fast
FAST_PATCHES := $(sort $(wildcard fast/*.patch))
FAST_SYNTH_PIN ?= fast/synth.sha256
FAST_MAKE = $(MAKE) --no-print-directory BUILD=$(FAST) LEVEL=tgen_fast RTL=$(FAST)/src/rtl.sha256 \
  LEVEL_SDC="constraints/tgen_fast_func.sdc constraints/tgen_fast_shift.sdc constraints/tgen_fast_flow.sdc" \
  SYNTH_SRC=$(FAST)/src SYNTH_WORK=/tmp/tgen-synthesis-fast SYNTH_DELAY=1000 SYNTH_PIN="$(FAST_SYNTH_PIN)" \
  SIGNOFF_CONFIG=signoff/tgen_fast.toml

.PHONY: fast-src fast-synth fast-place fast-cts fast-global-route fast-route fast fast-gds fast-ci-flow fast-early \
  fast-test
fast-src: $(FAST)/src/sources.sha256

# CI's two lanes both check this copy, so the list is written under a name of the process's own
$(FAST)/src.inputs: $(ECO_PATCHES) $(MECO_PATCHES) $(FAST_PATCHES) $(COPY_SOURCES) FORCE
	@mkdir -p "$$(readlink -m build)" $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.$$$$ && if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(FAST)/src/sources.sha256 $(FAST)/src/rtl.sha256 &: $(FAST)/src.inputs
	$(call copy_sources,fast-src,$(FAST),$(ECO_PATCHES) $(MECO_PATCHES) $(FAST_PATCHES))

fast-synth: fast-src
	$(FAST_MAKE) synth
fast-place: fast-src
	$(FAST_MAKE) place
fast-cts: fast-src
	$(FAST_MAKE) cts
fast-global-route: fast-src
	$(FAST_MAKE) $(FAST)/11_global_route.odb
fast-route: fast-src
	$(FAST_MAKE) route
fast: fast-src
	$(FAST_MAKE) finish
fast-gds: fast-src
	$(FAST_MAKE) gds
fast-ci-flow: fast-src
	$(FAST_MAKE) ci-flow
fast-early: fast-src
	$(FAST_MAKE) early

# the grade's test in CI: the locked limits, design.json, every bench run at 1 GHz, coverage and the mutants
fast-test: fast-src
	signoff run signoff/tgen_fast.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/fast-test

# the own checks on the grade's database, with its floorplan, the bounds of its period and its RTL, and its views
FAST_CHECKS ?= build/checks_fast
.PHONY: fast-checks fast-views fast-spare-list
fast-checks: fast-src
	@status=0; \
	for target in check-floorplan check-slvt check-clocks scan-shift reset-x; do \
	  $(FAST_MAKE) $$target CHECKS=$(FAST_CHECKS) RTL_DIR=$(FAST)/src/rtl || status=1; \
	done; \
	exit $$status

fast-views: fast-src
	$(FAST_MAKE) views

fast-spare-list: fast-src
	$(FAST_MAKE) $(FAST)/final.odb
	DATABASE=$(FAST)/final.odb LIST=doc/spare_cells_fast.csv LEVEL=tgen_fast $(OPENROAD) scripts/spare_list.tcl
