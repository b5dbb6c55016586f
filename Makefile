TOP := weft_tc
# python leaves no byte code beside the scripts, so that the build writes only to build/
export PYTHONDONTWRITEBYTECODE := 1
ROUND_UNITS ?= 2
FLOW_DIR ?= build/flow
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
FUNC_SDC ?= constraints/weft_tc_func.sdc
CAPTURE_SDC ?= constraints/weft_tc_capture.sdc
SIGNOFF_CONFIG ?= signoff/weft_tc.toml
# a die to keep, width and height in um; empty derives it from the synthesized area
DIE_AREA ?=

empty :=
space := $(empty) $(empty)

# sources: design.json once it exists, else every rtl file with the packages first
RTL_FILES ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))

# slow corner libraries, LVT and RVT, macros last
LIB_DIR := $(FLOW_DIR)/lib
VTS := LVT RVT
MACROS := fakeregfile_128x64 fakeram_256x128 fakeram_256x64
PACKED_LIBS := $(foreach vt,$(VTS),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib.gz))
STD_LIBS := $(addprefix $(LIB_DIR)/,$(notdir $(PACKED_LIBS:.gz=))) \
  $(foreach vt,$(VTS),$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
LIB_FILES := $(STD_LIBS) $(MACROS:%=$(PLATFORM_DIR)/lib/NLDM/%.lib)

RESULTS := $(FLOW_DIR)/results
REPORTS := $(FLOW_DIR)/reports
LOGS := $(FLOW_DIR)/logs
SYNTH_NETLIST := $(FLOW_DIR)/synth/$(TOP).v
UNIT_REPORT := $(REPORTS)/synth_cells.txt
MODES := func capture

# the settings that make cannot see in file times, kept in a file that changes only with them
CONFIG := $(FLOW_DIR)/config.txt
CONFIG_TEXT := ROUND_UNITS=$(ROUND_UNITS) FUNC_SDC=$(FUNC_SDC) CAPTURE_SDC=$(CAPTURE_SDC) RTL_FILES=$(RTL_FILES) DIE_AREA=$(DIE_AREA)
$(shell mkdir -p $(FLOW_DIR) && echo '$(CONFIG_TEXT)' | cmp -s - $(CONFIG) || echo '$(CONFIG_TEXT)' > $(CONFIG))
CONSTRAINT_FILES := $(FUNC_SDC) $(CAPTURE_SDC) $(wildcard constraints/*.tcl)

export DIE_AREA TOP ROUND_UNITS FLOW_DIR PLATFORM_DIR FUNC_SDC CAPTURE_SDC LIB_FILES RTL_FILES SYNTH_NETLIST MACROS

# runs a stage with its log and its time, the log in the third argument's folder if given. a make of the
# ECO's folder judges the ECO's layout, so the release's layout stages stop there rather than build another
ECO_BARRED_STAGES := floorplan pdn scan place scan_stitch cts global_route shift_hold detail_route finish
define run_stage
	@if [ "$(FLOW_DIR)" = "$(ECO_FLOW)" ] && [ -n "$(filter $(1),$(ECO_BARRED_STAGES))" ]; then \
	  echo "the release's stage $(1) may not run in the ECO's folder $(FLOW_DIR)"; exit 1; fi
	@mkdir -p $(or $(3),$(LOGS)) $(REPORTS)
	@start=$$(date +%s); $(2) > $(or $(3),$(LOGS))/$(1).log 2>&1; rc=$$?; \
	  echo "$(1) $$(( $$(date +%s) - start )) s, exit $$rc" | tee $(or $(3),$(LOGS))/$(1).time; \
	  if [ $$rc -ne 0 ]; then tail -25 $(or $(3),$(LOGS))/$(1).log; exit $$rc; fi
endef

.DELETE_ON_ERROR:

.PHONY: synth floorplan pdn scan place flow-ci early checks check-floorplan images images-final clean-flow

synth: $(SYNTH_NETLIST) $(UNIT_REPORT)
floorplan: $(RESULTS)/1_floorplan.odb
pdn: $(RESULTS)/2_pdn.odb
scan: $(RESULTS)/3_scan.odb
place: $(MODES:%=$(REPORTS)/timing_%.txt) images

flow-ci: place
	@cat $(LOGS)/*.time

$(LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(LIB_DIR)
	gunzip -c $< > $@

$(RESULTS)/4_place.def $(RESULTS)/4_place.v: $(RESULTS)/4_place.odb

$(FLOW_DIR)/place.def: $(RESULTS)/4_place.def
	cp $< $@

include tools/tools.mk

# pictures
images: $(REPORTS)/place.png
images-final: $(REPORTS)/final.png

$(REPORTS)/final.png: $(RESULTS)/final.def scripts/final_image.tcl
	$(call run_stage,final_image,QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(THREADS) scripts/final_image.tcl)

$(REPORTS)/place.png: $(RESULTS)/4_place.def scripts/layout_image.tcl
	$(call run_stage,images,QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(THREADS) scripts/layout_image.tcl)
	convert $@ -resize 640x $(REPORTS)/place_small.png

checks: check-floorplan

# the floorplan check, then its own test on a copy with faults put in
check-floorplan: $(RESULTS)/4_place.def $(SYNTH_NETLIST)
	python3 scripts/check_floorplan.py --def $(RESULTS)/4_place.def --netlist $(SYNTH_NETLIST)
	python3 scripts/check_floorplan.py --self-test --def $(RESULTS)/4_place.def --netlist $(SYNTH_NETLIST)

early: $(FLOW_DIR)/place.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place.def

clean-flow:
	rm -rf $(FLOW_DIR)

# checks that every landing runs
SIGNOFF_FUNCTION ?= lock,design,bench,mutants,coverage
UNIT_TESTS := tests/model/run.sh tests/engine/run.sh tests/clock/run.sh tests/sram/run.sh \
  tests/ingress/run.sh tests/lane/run.sh tests/top/run.sh tests/three_units/run.sh tests/gating/run.sh \
  tools/test_modes/run.sh

.PHONY: ci signoff-ci unit-tests xcheck gating gating-routed

ci:
	scripts/ci.sh

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) -j 4 --only $(SIGNOFF_FUNCTION) --out build/signoff/function

# the unit tests, then the test-mode simulation on a key SRAM gate that ignores scan_en, which must be caught
unit-tests:
	scripts/run_unit_tests.sh $(UNIT_TESTS)
	tools/test_modes/run.sh --planted

# the near-miss bands of the joint resets, measured at random clock phases against the interface document's
# figures, then the same with the first band's sure part claimed 3 ns too long, which the sweep must refute
.PHONY: reset-bands
reset-bands:
	tests/top/run.sh reset_bands_tb
	@mkdir -p build/reset_bands_planted
	@BUILD_DIR=build/reset_bands_planted BENCH_ARGS=+planted tests/top/run.sh reset_bands_tb \
	  > build/reset_bands_planted/run.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL: PCLK reset after an LCLK reset' build/reset_bands_planted/run.log; then \
	    echo "planted band: refuted, as it must be"; \
	  else echo "planted band: not refuted (exit $$status), see build/reset_bands_planted/run.log"; exit 1; fi

# the four-state reset run, then the same with a key memory's gate enabled from a register without reset,
# which must be caught
xcheck:
	tools/xcheck/run.sh
	tools/xcheck/run.sh --planted

gating: $(SYNTH_NETLIST)
	BUILD_DIR=$(FLOW_DIR)/gating scripts/check_gating.sh $(SYNTH_NETLIST)

# the same checks on the routed layout at each corner, then the check's own planted fault
gating-routed: $(RESULTS)/final.def $(RESULTS)/final.spef
	BUILD_DIR=$(FLOW_DIR)/gating_routed scripts/check_gating.sh $(RESULTS)/final.def $(RESULTS)/final.spef
	BUILD_DIR=$(FLOW_DIR)/gating_routed_fault scripts/check_gating.sh --self-test $(RESULTS)/final.def $(RESULTS)/final.spef

# back end: scan chains, clock trees, routing and the final layout
# the clock trees take SLVT buffers and the SRAM gates SLVT clock gates, and setup and hold are repaired at the slow and fast corners together
corner_libs = $(subst _SS_,_$(1)_,$(STD_LIBS)) \
  $(LIB_DIR)/$(basename $(notdir $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_$(1)_nldm_*.lib.gz))) \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_SLVT_$(1)_nldm_*.lib) \
  $(MACROS:%=$(PLATFORM_DIR)/lib/NLDM/%.lib)
SLOW_LIB_FILES := $(call corner_libs,SS)
FAST_LIB_FILES := $(call corner_libs,FF)
TYPICAL_LIB_FILES := $(call corner_libs,TT)
CORNER_LIBS := $(filter $(LIB_DIR)/%,$(SLOW_LIB_FILES) $(FAST_LIB_FILES) $(TYPICAL_LIB_FILES))
export SLOW_LIB_FILES FAST_LIB_FILES TYPICAL_LIB_FILES

SHIFT_SDC ?= constraints/weft_tc_shift.sdc
SCAN_NETLIST ?= $(RESULTS)/final.v
# the stitching report, or for the ECO the chain check's report, which gives the lengths in the same columns
SCAN_CHAINS ?= $(REPORTS)/scan_chains.txt
CLOCK_STAGE ?= final
BACKEND_MODES := func shift capture
LAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACROS:%=$(PLATFORM_DIR)/lef/%.lef)
KIT_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: scan-stitch cts route finish gds backend check-scan scan-shift clock-report final-timing check-taps check-route \
  views

scan-stitch: $(RESULTS)/5_scan_stitch.odb
cts: $(RESULTS)/6_cts.odb
route: $(RESULTS)/8_route.odb $(REPORTS)/congestion_groute.png
finish: $(RESULTS)/final.odb check-taps check-route
gds: $(RESULTS)/final.gds

backend: route finish gds check-scan scan-shift clock-report final-timing

scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS)
clock-report: $(RESULTS)/$(CLOCK_STAGE).odb
final-timing: $(RESULTS)/final.spef

$(RESULTS)/5_scan_stitch.v $(REPORTS)/scan_chains.txt: $(RESULTS)/5_scan_stitch.odb
$(RESULTS)/6_cts.odb: | $(CORNER_LIBS)
$(RESULTS)/7_groute.def: $(RESULTS)/8_route.odb
$(RESULTS)/final.def $(RESULTS)/final.v $(RESULTS)/final.spef: $(RESULTS)/final.odb

# the chains on the netlist given, then the check's own faults
check-scan: $(SCAN_NETLIST)
	python3 scripts/check_scan.py --netlist $(SCAN_NETLIST) $(addprefix --lef ,$(LAYOUT_LEFS)) \
	  --report $(REPORTS)/scan_check.txt
	python3 scripts/check_scan.py --self-test --netlist $(SCAN_NETLIST) $(addprefix --lef ,$(LAYOUT_LEFS))

# supply feed points for the IR-drop check, written from the routed layout's core ring
.PHONY: feed-points check-feed-points check-vt check-final-floorplan own-checks signoff

feed-points: $(RESULTS)/final.def
	python3 scripts/feed_points.py --def $< --out signoff/feed_points.toml

# the committed feed points must be those of the layout just built
check-feed-points: $(RESULTS)/final.def
	python3 scripts/feed_points.py --def $< --out $(FLOW_DIR)/feed_points.toml
	diff signoff/feed_points.toml $(FLOW_DIR)/feed_points.toml

check-vt: $(RESULTS)/final.def
	python3 scripts/check_vt.py --def $< $(addprefix --lef ,$(LAYOUT_LEFS))
	python3 scripts/check_vt.py --self-test --def $< $(addprefix --lef ,$(LAYOUT_LEFS))

# the final layout against the floorplan, pin and layer targets
FLOORPLAN_ARGS ?=
check-final-floorplan: $(RESULTS)/final.def $(SYNTH_NETLIST)
	python3 scripts/check_floorplan.py --routed $(FLOORPLAN_ARGS) --def $(RESULTS)/final.def --netlist $(SYNTH_NETLIST)
	python3 scripts/check_floorplan.py --routed $(FLOORPLAN_ARGS) --self-test --def $(RESULTS)/final.def --netlist $(SYNTH_NETLIST)

# the project's own checks of what the sign-off command does not measure; every one runs. a check that
# fails is a listed miss where signoff/pending has it under its own name, with its figure, and fails otherwise
OWN_CHECKS := check-final-floorplan check-vt check-scan scan-shift pulse-count pulse-count-sdf clock-report gating \
  gating-routed check-feed-points check-taps check-route views xcheck unit-tests reset-bands
OWN_CHECK_LOGS ?= build/own_checks
PENDING := signoff/pending
own-checks:
	@MAKE="$(MAKE)" scripts/run_own_checks.sh $(OWN_CHECK_LOGS) $(PENDING) $(OWN_CHECKS)

# everything from a clean checkout: the flow to GDS and the hand-off views, which the sign-off command holds
# equal to the committed ones; then the sign-off run and the own checks side by side, since both only read
# the layout, which is complete before either starts. SIGNOFF_ARGS=--record writes the run's main figures
# to runs/signoff.csv, for later runs to be held to
SIGNOFF_OUT ?= build/signoff/weft_tc
SIGNOFF_ARGS ?=
STATUS := build/signoff_status.txt
signoff:
	$(MAKE) backend
	$(MAKE) -j 3 $(VIEWS)
	$(MAKE) -q $(RESULTS)/final.def $(RESULTS)/final.spef $(RESULTS)/final.gds $(VIEWS) || { echo "the layout or its views are not up to date"; exit 1; }
	@rm -f $(STATUS)
	@{ signoff run $(SIGNOFF_CONFIG) -j 4 $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) > build/signoff.log 2>&1; \
	  echo "sign-off: exit $$?" >> $(STATUS); } & \
	{ $(MAKE) own-checks > build/own_checks.log 2>&1; echo "own checks: exit $$?" >> $(STATUS); } & wait
	@tail -n 4 build/signoff.log
	@grep -E "^(PASS|MISS|FAIL) |^own checks:" build/own_checks.log
	@cat $(STATUS); [ $$(grep -c "exit 0$$" $(STATUS)) -eq 2 ] || exit 1; \
	  if tail -n 1 build/signoff.log | grep -q "^SIGNOFF PASS" && ! grep -q "^MISS " build/own_checks.log; then \
	    echo "signed off"; else echo "not signed off: listed misses stand in $(PENDING)"; fi

# the release bars of the sign-off command on the same build, with nothing open
.PHONY: release test-mode-mutants
release:
	$(MAKE) backend
	$(MAKE) -j 3 $(VIEWS)
	signoff run $(SIGNOFF_CONFIG) -j 4 --release --out build/signoff/release > build/release.log 2>&1; \
	  status=$$?; tail -n 4 build/release.log; echo "release: exit $$status"; exit $$status

# the test-mode simulation on the two mutant check survivors that only the test-mode rules can show
test-mode-mutants: build/mutant_proof/signoff/mutants/mutants.csv
	tools/test_modes/run.sh --mutant 23

# a released commit rebuilt from its own files in build/releases/COMMIT, with its make signoff (or
# RELEASE_TARGET) run there in a clean environment, outside CI: make rebuild-release RELEASE=e5cf23d
RELEASE ?=
RELEASE_TARGET ?= signoff
RELEASES_DIR := build/releases
.PHONY: rebuild-release
rebuild-release:
	scripts/rebuild_release.sh $(RELEASE) $(RELEASES_DIR) $(RELEASE_TARGET)

# the block's ECO stage: a functional change made on a routed database. it last ran for release 1.1
# (revision 2 on release 1.0's routed database, runs 12 and 15), whose patches, settings and sign-off
# configuration are in its commit; it has not run on release 2.0's database. each run gives its start
# database (ECO_START), its patches to the sources (ECO_PATCHES, applied in the order given to a copy that
# the ECO's synthesis, sign-off configuration and own tests read), the registers whose cones it takes
# (ECO_CHANGED, ECO_WHOLE) and its sign-off configuration (ECO_SIGNOFF_CONFIG); release 1.1 ran with
# ECO_PATCHES="eco/rtl.patch eco/bench.patch eco/tests.patch" and the registers named in its record
ECO_DIR := build/eco
ECO_SOURCE := $(ECO_DIR)/src
ECO_PATCHES ?=
ECO_COPIED := rtl tb tests models tools/test_modes tools/xcheck
ECO_RTL_FILES = $(addprefix $(ECO_SOURCE)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
ECO_SIGNOFF_CONFIG ?=
ECO_SIGNOFF_OUT ?= build/signoff/weft_tc_eco

.PHONY: eco-source eco-synth eco-unit-tests eco-unit-tests-frozen eco-xcheck signoff-ci-eco

eco-source: $(ECO_SOURCE)/.patched

# the copy is patched apart and then brought over by content, so that a file whose content is the same
# keeps its date and nothing that reads it is redone
ECO_STAGING := $(ECO_DIR)/staging

$(ECO_SOURCE)/.patched: $(ECO_PATCHES) design.json $(shell find $(ECO_COPIED) -type f 2>/dev/null)
	@[ -n "$(ECO_PATCHES)" ] || { echo "the ECO stage needs its patches in ECO_PATCHES"; exit 1; }
	rm -rf $(ECO_STAGING)
	mkdir -p $(ECO_STAGING)/tools $(ECO_SOURCE)
	cp -r rtl tb tests models design.json $(ECO_STAGING)/
	cp -r tools/test_modes tools/xcheck $(ECO_STAGING)/tools/
	@for patch in $(ECO_PATCHES); do \
	  echo "patch $$patch"; patch -d $(ECO_STAGING) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	rsync -rc --delete --exclude .patched $(ECO_STAGING)/ $(ECO_SOURCE)/
	touch $@

# the patched rtl's netlist, by the synthesis script of release 1.0
eco-synth: $(ECO_DIR)/flow/synth/$(TOP).v

signoff-ci-eco: $(ECO_SOURCE)/.patched
	signoff run $(ECO_SIGNOFF_CONFIG) -j 4 --only lock,design,bench --out build/signoff/eco_function

# the ECO's layout: release 1.0's routed database with its fill removed, the patch of the new and changed
# registers' cones, the new cells placed with every other cell locked, the new flops in the chains and on
# the clock tree, repair in func and shift, the touched nets routed again, antennas, then fill
ECO_FLOW := $(ECO_DIR)/flow
ECO_RESULTS := $(ECO_FLOW)/results
ECO_REPORTS := $(ECO_FLOW)/reports
ECO_NETLIST := $(ECO_FLOW)/synth/$(TOP).v
# the same netlist with the registers named as in the database, which the sign-off command compares with
ECO_NAMED_NETLIST := $(ECO_FLOW)/synth/$(TOP)_named.v
ECO_LAYOUT = FLOW_DIR=$(ECO_FLOW) $(LAYOUT)
ECO_START ?= $(RESULTS)/final.odb
# the registers whose cones are copied whole, and those copied although simulation sees no change in them
# (release 1.1 took the ID constant, a new address decode and one packer register this way)
ECO_WHOLE ?=
ECO_CHANGED ?=
# the patch's settings, kept in a file that changes only with them
ECO_CONFIG := $(ECO_FLOW)/eco_config.txt
ECO_CONFIG_TEXT := ECO_CHANGED=$(ECO_CHANGED) ECO_WHOLE=$(ECO_WHOLE) ECO_START=$(ECO_START)
ifneq ($(FLOW_DIR),$(ECO_FLOW))
$(shell mkdir -p $(ECO_FLOW) && echo '$(ECO_CONFIG_TEXT)' | cmp -s - $(ECO_CONFIG) || echo '$(ECO_CONFIG_TEXT)' > $(ECO_CONFIG))
endif

# the rules below are left out of the makes that the ECO runs on its own folder
ifneq ($(FLOW_DIR),$(ECO_FLOW))
.PHONY: eco eco-layout
eco: eco-layout $(ECO_RESULTS)/final.gds $(ECO_NAMED_NETLIST)

eco-layout: $(ECO_RESULTS)/final.odb

# synthesis decides for itself whether it is out of date, in a make of its own whose synthesis rule
# is the one above
$(ECO_NETLIST): $(ECO_SOURCE)/.patched FORCE
	$(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW) RTL_FILES="$(ECO_RTL_FILES)" $@

.PHONY: FORCE
FORCE:

$(ECO_RESULTS)/9_eco_start.odb: $(ECO_START) flow/eco_start.tcl flow/eco_common.tcl
	@mkdir -p $(ECO_RESULTS)
	$(call run_stage,eco_start,ECO_START=$(ECO_START) $(ECO_LAYOUT) flow/eco_start.tcl,$(ECO_FLOW)/logs)

$(ECO_RESULTS)/eco_patch.tcl: $(ECO_RESULTS)/9_eco_start.odb $(ECO_NETLIST) scripts/eco_patch.py $(ECO_CONFIG)
	$(call run_stage,eco_patch,python3 scripts/eco_patch.py --dump $(ECO_RESULTS)/eco_start_netlist.txt \
	  --new $(ECO_NETLIST) $(addprefix --lib ,$(SLOW_LIB_FILES)) --hold scan_en=0 --hold test_mode=0 \
	  --ignore-output 'scan_out\[\d+\]' $(addprefix --changed ,$(ECO_CHANGED)) $(addprefix --whole ,$(ECO_WHOLE)) \
	  --named $(ECO_NAMED_NETLIST) --tcl $@ --report $(ECO_REPORTS)/eco_patch.txt,$(ECO_FLOW)/logs)

$(ECO_NAMED_NETLIST): $(ECO_RESULTS)/eco_patch.tcl

$(ECO_RESULTS)/10_eco_edit.odb: $(ECO_RESULTS)/eco_patch.tcl flow/eco_edit.tcl
	$(call run_stage,eco_edit,$(ECO_LAYOUT) flow/eco_edit.tcl,$(ECO_FLOW)/logs)

$(ECO_RESULTS)/11_eco_repair.odb: $(ECO_RESULTS)/10_eco_edit.odb flow/eco_repair.tcl flow/eco_common.tcl | $(CORNER_LIBS)
	$(call run_stage,eco_repair_func,MODE=func ECO_FROM=10_eco_edit ECO_TO=11_eco_func $(ECO_LAYOUT) flow/eco_repair.tcl,$(ECO_FLOW)/logs)
	$(call run_stage,eco_repair_shift,MODE=shift ECO_FROM=11_eco_func ECO_TO=11_eco_repair $(ECO_LAYOUT) flow/eco_repair.tcl,$(ECO_FLOW)/logs)

$(ECO_RESULTS)/12_eco_route.odb: $(ECO_RESULTS)/11_eco_repair.odb flow/eco_route.tcl
	$(call run_stage,eco_route,FLOW_DIR=$(ECO_FLOW) $(ROUTE_LAYOUT) flow/eco_route.tcl,$(ECO_FLOW)/logs)

$(ECO_RESULTS)/13_eco_timing.odb: $(ECO_RESULTS)/12_eco_route.odb flow/eco_timing.tcl flow/eco_common.tcl
	$(call run_stage,eco_timing_slow,CORNER=slow ECO_FROM=12_eco_route ECO_TO=13_eco_setup FLOW_DIR=$(ECO_FLOW) \
	  $(ROUTE_LAYOUT) flow/eco_timing.tcl,$(ECO_FLOW)/logs)
	$(call run_stage,eco_timing_fast,CORNER=fast ECO_FROM=13_eco_setup ECO_TO=13_eco_timing FLOW_DIR=$(ECO_FLOW) \
	  $(ROUTE_LAYOUT) flow/eco_timing.tcl,$(ECO_FLOW)/logs)

$(ECO_RESULTS)/final.odb: $(ECO_RESULTS)/13_eco_timing.odb flow/eco_finish.tcl
	$(call run_stage,eco_finish,$(ECO_LAYOUT) flow/eco_finish.tcl,$(ECO_FLOW)/logs)

$(ECO_RESULTS)/final.def $(ECO_RESULTS)/final.v $(ECO_RESULTS)/final.spef: $(ECO_RESULTS)/final.odb

$(ECO_RESULTS)/final.gds: $(ECO_RESULTS)/final.def flow/merge_gds.py
	$(call run_stage,eco_gds,$(KLAYOUT) -zz -rd def=$(ECO_RESULTS)/final.def -rd out=$@ \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(LAYOUT_LEFS)" -rd gds="$(KIT_GDS)" \
	  -rd allow_empty="$(GDS_ALLOW_EMPTY)" -r flow/merge_gds.py,$(ECO_FLOW)/logs)

# unit tests on the patched sources, built under their own folder
ECO_UNIT := $(ECO_DIR)/unit

eco-unit-tests: $(ECO_SOURCE)/.patched
	SOURCE_ROOT=$(ECO_SOURCE) BUILD_ROOT=$(ECO_UNIT)/patched scripts/run_unit_tests.sh $(addprefix $(ECO_SOURCE)/,$(UNIT_TESTS))

# release 1.0's tests on the patched sources. a runner whose bench the test patch changes must run and fail some of
# its checks, and every other runner must pass
eco-unit-tests-frozen: $(ECO_SOURCE)/.patched
	@mkdir -p $(ECO_UNIT)/frozen
	-SOURCE_ROOT=$(ECO_SOURCE) BUILD_ROOT=$(ECO_UNIT)/frozen scripts/run_unit_tests.sh $(UNIT_TESTS) \
	  > $(ECO_UNIT)/frozen/summary.txt 2>&1
	@cat $(ECO_UNIT)/frozen/summary.txt
	@changed=" $$(cat $(ECO_PATCHES) | sed -n 's|^+++ b/tests/\([^/]*\)/.*|\1|p' | sort -u | tr '\n' ' ')"; \
	[ "$$changed" != " " ] || { echo "the ECO's patches change no runner"; exit 1; }; \
	bad=0; expected=""; \
	for test in $(UNIT_TESTS); do \
	  name=$$(basename $$(dirname $$test)); \
	  line=$$(grep "^$$test: " $(ECO_UNIT)/frozen/summary.txt); \
	  good=$$(echo "$$line" | sed -n 's/^[^:]*: \([0-9]*\) passed, [0-9]* failed.*/\1/p'); \
	  failures=$$(echo "$$line" | sed -n 's/^[^:]*: [0-9]* passed, \([0-9]*\) failed.*/\1/p'); \
	  case "$$changed" in *" $$name "*) patched=1 ;; *) patched=0 ;; esac; \
	  if [ -z "$$good" ] || [ -z "$$failures" ]; then \
	    echo "did not run: $$test"; bad=$$((bad + 1)); \
	  elif [ $$patched -eq 1 ] && [ "$$failures" -gt 0 ] && [ "$$good" -gt 0 ]; then \
	    expected="$$expected $$test"; \
	  elif [ $$patched -eq 1 ]; then \
	    echo "release 1.0's expectations do not fail as they should: $$test"; bad=$$((bad + 1)); \
	  elif [ "$$failures" -gt 0 ]; then \
	    echo "fails, although the test patch leaves it alone: $$test"; bad=$$((bad + 1)); \
	  fi; \
	done; \
	echo "failed on the patched sources, as expected:$$expected"; \
	[ $$bad -eq 0 ] && [ -n "$$expected" ]

# four-state reset simulation of the patched rtl
eco-xcheck: $(ECO_SOURCE)/.patched
	SOURCE_ROOT=$(ECO_SOURCE) BUILD_ROOT=$(ECO_UNIT) $(ECO_SOURCE)/tools/xcheck/run.sh

# the own checks on the ECO's layout: the release's targets in a make of the ECO's folder. the stage
# before the release's finishing and its script count as old there, so that this make rebuilds what
# depends on the ECO's layout but never the layout itself
ECO_VIEWS_DIR := $(ECO_DIR)/views
ECO_COMMITTED_VIEWS_DIR ?= views/eco
ECO_COMMITTED_VIEWS := $(addprefix $(TOP),.lef $(foreach corner,ss tt ff,_$(corner).lib _shift_$(corner).lib _capture_$(corner).lib))
# make passes no -o to the makes below it, so KEEP_OLD names the same files for the targets that call make again
ECO_KEEP_OLD := $(ECO_RESULTS)/8_route.odb flow/finish.tcl
ECO_CHECK_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW) LIB_DIR=$(LIB_DIR) RTL_FILES="$(ECO_RTL_FILES)" \
  VIEWS_DIR=$(ECO_VIEWS_DIR) COMPARE_DIR=$(ECO_DIR)/compare_model SCAN_CHAINS=$(ECO_REPORTS)/scan_check.txt \
  COMMITTED_VIEWS="$(ECO_COMMITTED_VIEWS)" COMMITTED_VIEWS_DIR=$(ECO_COMMITTED_VIEWS_DIR) FLOORPLAN_ARGS="--chain-spread 10" \
  KEEP_OLD="$(ECO_KEEP_OLD)" $(addprefix -o ,$(ECO_KEEP_OLD))
ECO_OWN_CHECKS := check-final-floorplan check-vt check-scan scan-shift pulse-count pulse-count-sdf clock-report gating \
  gating-routed check-feed-points check-taps check-route final-timing views
ECO_SOURCE_CHECKS := eco-xcheck eco-unit-tests eco-unit-tests-frozen

.PHONY: eco-own-checks eco-views eco-update-views eco-signoff eco-release

eco-views: eco
	$(ECO_CHECK_MAKE) $(addprefix $(ECO_VIEWS_DIR)/,$(ECO_COMMITTED_VIEWS))

eco-update-views: eco
	$(ECO_CHECK_MAKE) update-views

eco-own-checks: eco
	@mkdir -p $(ECO_DIR)/own_checks
	@failed=0; for check in $(ECO_OWN_CHECKS); do \
	  $(ECO_CHECK_MAKE) $$check > $(ECO_DIR)/own_checks/$$check.log 2>&1; status=$$?; \
	  tail -n 3 $(ECO_DIR)/own_checks/$$check.log; \
	  if [ $$status -eq 0 ]; then echo "PASS eco $$check"; else echo "FAIL eco $$check"; failed=$$((failed + 1)); fi; \
	done; \
	for check in $(ECO_SOURCE_CHECKS); do \
	  $(MAKE) --no-print-directory $$check > $(ECO_DIR)/own_checks/$$check.log 2>&1; status=$$?; \
	  tail -n 3 $(ECO_DIR)/own_checks/$$check.log; \
	  if [ $$status -eq 0 ]; then echo "PASS $$check"; else echo "FAIL $$check"; failed=$$((failed + 1)); fi; \
	done; echo "ECO own checks: $$failed failed"; [ $$failed -eq 0 ]

# the ECO's sign-off configuration on its layout and views
eco-signoff: eco eco-views
	signoff run $(ECO_SIGNOFF_CONFIG) -j 4 $(ECO_SIGNOFF_ARGS) --out $(ECO_SIGNOFF_OUT)

eco-release: eco eco-views
	signoff run $(ECO_SIGNOFF_CONFIG) -j 4 --release --out build/signoff/eco_release
endif
