TOP := weft_tc
ROUND_UNITS ?= 2
FLOW_DIR ?= build/flow
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
FUNC_SDC ?= constraints/weft_tc_func.sdc
CAPTURE_SDC ?= constraints/weft_tc_capture.sdc
SIGNOFF_CONFIG ?= signoff/weft_tc.toml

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
CONFIG_TEXT := ROUND_UNITS=$(ROUND_UNITS) FUNC_SDC=$(FUNC_SDC) CAPTURE_SDC=$(CAPTURE_SDC) RTL_FILES=$(RTL_FILES)
$(shell mkdir -p $(FLOW_DIR) && echo '$(CONFIG_TEXT)' | cmp -s - $(CONFIG) || echo '$(CONFIG_TEXT)' > $(CONFIG))
CONSTRAINT_FILES := $(FUNC_SDC) $(CAPTURE_SDC) $(wildcard constraints/*.tcl)

export TOP ROUND_UNITS FLOW_DIR PLATFORM_DIR FUNC_SDC CAPTURE_SDC LIB_FILES RTL_FILES SYNTH_NETLIST MACROS

# runs a stage with its log and its time
define run_stage
	@mkdir -p $(LOGS) $(REPORTS)
	@start=$$(date +%s); $(2) > $(LOGS)/$(1).log 2>&1; rc=$$?; \
	  echo "$(1) $$(( $$(date +%s) - start )) s, exit $$rc" | tee $(LOGS)/$(1).time; \
	  if [ $$rc -ne 0 ]; then tail -25 $(LOGS)/$(1).log; exit $$rc; fi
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
  tests/ingress/run.sh tests/lane/run.sh tests/top/run.sh tests/three_units/run.sh tools/test_modes/run.sh

.PHONY: ci signoff-ci unit-tests xcheck gating gating-routed

ci:
	scripts/ci.sh

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) -j 4 --only $(SIGNOFF_FUNCTION) --out build/signoff/function

unit-tests:
	scripts/run_unit_tests.sh $(UNIT_TESTS)

xcheck:
	tools/xcheck/run.sh

gating: $(SYNTH_NETLIST)
	scripts/check_gating.sh $(SYNTH_NETLIST)

# the same checks on the routed layout at each corner, then the check's own planted fault
gating-routed: $(RESULTS)/final.def $(RESULTS)/final.spef
	BUILD_DIR=build/gating_routed scripts/check_gating.sh $(RESULTS)/final.def $(RESULTS)/final.spef
	BUILD_DIR=build/gating_routed_fault scripts/check_gating.sh --self-test $(RESULTS)/final.def $(RESULTS)/final.spef

# back end: scan chains, clock trees, routing and the final layout
# the clock trees take SLVT buffers, and setup and hold are repaired at the slow and fast corners together
corner_libs = $(subst _SS_,_$(1)_,$(STD_LIBS)) \
  $(LIB_DIR)/$(basename $(notdir $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_$(1)_nldm_*.lib.gz))) \
  $(MACROS:%=$(PLATFORM_DIR)/lib/NLDM/%.lib)
SLOW_LIB_FILES := $(call corner_libs,SS)
FAST_LIB_FILES := $(call corner_libs,FF)
TYPICAL_LIB_FILES := $(call corner_libs,TT)
CORNER_LIBS := $(filter $(LIB_DIR)/%,$(SLOW_LIB_FILES) $(FAST_LIB_FILES) $(TYPICAL_LIB_FILES))
export SLOW_LIB_FILES FAST_LIB_FILES TYPICAL_LIB_FILES

SHIFT_SDC ?= constraints/weft_tc_shift.sdc
SCAN_NETLIST ?= $(RESULTS)/final.v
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

scan-shift: $(SCAN_NETLIST) $(REPORTS)/scan_chains.txt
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
check-final-floorplan: $(RESULTS)/final.def $(SYNTH_NETLIST)
	python3 scripts/check_floorplan.py --routed --def $(RESULTS)/final.def --netlist $(SYNTH_NETLIST)
	python3 scripts/check_floorplan.py --routed --self-test --def $(RESULTS)/final.def --netlist $(SYNTH_NETLIST)

# the project's own checks of what the sign-off command does not measure; every one runs, and any failure fails
OWN_CHECKS := check-final-floorplan check-vt check-scan scan-shift pulse-count pulse-count-sdf clock-report gating \
  gating-routed check-feed-points check-taps check-route views xcheck unit-tests
own-checks:
	@mkdir -p build/own_checks
	@failed=0; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check > build/own_checks/$$check.log 2>&1; status=$$?; \
	  tail -n 3 build/own_checks/$$check.log; \
	  if [ $$status -eq 0 ]; then echo "PASS $$check"; else echo "FAIL $$check"; failed=$$((failed + 1)); fi; \
	done; echo "own checks: $$failed failed"; [ $$failed -eq 0 ]

# everything from a clean checkout: the layout to GDS, the hand-off views, which the sign-off command holds equal to
# the committed ones, the sign-off command, then the own checks
# SIGNOFF_ARGS=--record writes the run's main figures to runs/signoff.csv, for later runs to be held to
SIGNOFF_OUT ?= build/signoff/weft_tc
SIGNOFF_ARGS ?=
signoff:
	$(MAKE) backend
	$(MAKE) $(VIEWS)
	signoff run $(SIGNOFF_CONFIG) -j 4 $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT); echo "sign-off exit $$?" > build/signoff_status.txt
	$(MAKE) own-checks
	@cat build/signoff_status.txt; grep -q "exit 0" build/signoff_status.txt

# the release bars of the sign-off command on the same build, with nothing open
.PHONY: release test-mode-mutants
release:
	$(MAKE) backend
	$(MAKE) $(VIEWS)
	signoff run $(SIGNOFF_CONFIG) -j 4 --release --out build/signoff/release

# the test-mode simulation on the two mutant check survivors that only the test-mode rules can show
test-mode-mutants: build/mutant_proof/signoff/mutants/mutants.csv
	tools/test_modes/run.sh --mutant 19
	tools/test_modes/run.sh --mutant 21
