GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
THREADS ?= 4

# synthesis
# DFFHQx4 and DFFLQx4 have no scan twin, and scan flops come in only with the swap after the floorplan
export SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
export SYNTH_LIBS = $(LIB_FILES)
export SYNTH_THREADS := $(THREADS)
export SYNTH_DIR := $(FLOW_DIR)/synth
export SYNTH_SDC = $(FUNC_SDC)
export SYNTH_SDC_HELPERS := /opt/signoff
export REPORTS_DIR := $(FLOW_DIR)/reports

$(SYNTH_NETLIST): $(RTL_FILES) $(CONSTRAINT_FILES) $(CONFIG) tools/synth.tcl | $(STD_LIBS)
	@mkdir -p $(SYNTH_DIR)
	sha256sum $(RTL_FILES) > $(SYNTH_DIR)/rtl.sha256
	$(call run_stage,synth,$(GATESYN) tools/synth.tcl flat)

$(UNIT_REPORT): $(RTL_FILES) $(CONSTRAINT_FILES) $(CONFIG) tools/synth.tcl | $(STD_LIBS)
	$(call run_stage,synth_units,$(GATESYN) tools/synth.tcl units)

# layout
LAYOUT = $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS)

$(RESULTS)/1_floorplan.odb: $(SYNTH_NETLIST) $(UNIT_REPORT) flow/floorplan.tcl flow/settings.tcl
	$(call run_stage,floorplan,$(LAYOUT) flow/floorplan.tcl)

$(RESULTS)/2_pdn.odb: $(RESULTS)/1_floorplan.odb flow/pdn.tcl
	$(call run_stage,pdn,$(LAYOUT) flow/pdn.tcl)

$(RESULTS)/3_scan.odb: $(RESULTS)/2_pdn.odb flow/scan_swap.tcl
	$(call run_stage,scan,$(LAYOUT) flow/scan_swap.tcl)

$(RESULTS)/4_place.odb: $(RESULTS)/3_scan.odb flow/place.tcl
	$(call run_stage,place,$(LAYOUT) flow/place.tcl)

$(REPORTS)/timing_%.txt: $(RESULTS)/4_place.odb flow/report_place.tcl
	$(call run_stage,report_$*,MODE=$* $(LAYOUT) flow/report_place.tcl)

# equivalence of the placed netlist with the rtl
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder
EQ_DIR = $(FLOW_DIR)/eqcheck
EQ_CLOCKS := lclk fclk pclk sclk
EQ_SCAN_OUTPUTS := scan_out
comma := ,
yaml_list = [$(subst $(space),$(comma) ,$(foreach word,$(1),'$(word)'))]

.PHONY: equivalence

# the reference is written from the rtl as it is now, so it must be the rtl that was synthesized
equivalence: $(RESULTS)/4_place.v
	@sha256sum --quiet -c $(SYNTH_DIR)/rtl.sha256 || { echo "error: the rtl changed after synthesis"; exit 1; }
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top $(TOP) -G ROUND_UNITS=$(ROUND_UNITS) $(addprefix --lib ,$(LIB_FILES)) \
	  --remove-port $(EQ_SCAN_OUTPUTS) --all-boxes --findings $(EQ_DIR)/in/findings.txt \
	  -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1
	python3 tools/eqcheck/drop_ports.py $(RESULTS)/4_place.v $(EQ_DIR)/in/net.v $(EQ_SCAN_OUTPUTS)
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	sed -e 's|@TOP@|$(TOP)|g' -e "s|@LIBS@|$(call yaml_list,$(abspath $(LIB_FILES)))|" \
	  -e "s|@CLOCKS@|$(call yaml_list,$(EQ_CLOCKS))|" tools/eqcheck/job.yaml > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  rc=$$?; tail -5 eqcheck.log; echo "eqcheck exit $$rc"; exit $$rc

# back end
# the router's thread count is pinned, so that its results repeat
ROUTE_THREADS := 8
ROUTE_LAYOUT = $(LAYPNR) -exit -no_init -no_splash -threads $(ROUTE_THREADS)
KLAYOUT ?= klayout
OPENROAD ?= openroad

$(RESULTS)/5_scan_stitch.odb: $(RESULTS)/4_place.odb flow/scan_stitch.tcl flow/clock_domains.tcl
	$(call run_stage,scan_stitch,$(LAYOUT) flow/scan_stitch.tcl)

# the tree builder spends skew on setup unless it is bounded, and aims its sink slew at the limit that
# the typical corner is judged by
export CTS_ARGS := -max_skew 50 -max_slew 50

$(RESULTS)/6_cts.odb: $(RESULTS)/5_scan_stitch.odb flow/cts.tcl flow/corners.tcl flow/clock_domains.tcl \
  flow/route_settings.tcl
	$(call run_stage,cts,$(LAYOUT) flow/cts.tcl)

$(RESULTS)/8_route.odb: $(RESULTS)/6_cts.odb flow/route.tcl flow/shift_hold.tcl flow/detail_route.tcl \
  flow/route_settings.tcl
	$(call run_stage,global_route,$(LAYOUT) flow/route.tcl)
	$(call run_stage,shift_hold,SHIFT_SDC=$(SHIFT_SDC) $(LAYOUT) flow/shift_hold.tcl)
	$(call run_stage,detail_route,$(ROUTE_LAYOUT) flow/detail_route.tcl)

$(REPORTS)/congestion_groute.png: $(RESULTS)/7_groute.def flow/congestion_image.tcl
	$(call run_stage,congestion_image,QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -no_splash \
	  -threads $(THREADS) flow/congestion_image.tcl)

$(RESULTS)/final.odb: $(RESULTS)/8_route.odb flow/finish.tcl
	$(call run_stage,finish,$(LAYOUT) flow/finish.tcl)

check-taps: $(RESULTS)/final.odb flow/check_taps.tcl
	$(call run_stage,check_taps,STAGE=final $(LAYOUT) flow/check_taps.tcl)

check-route: $(RESULTS)/final.def flow/check_route.tcl
	$(call run_stage,check_route,$(ROUTE_LAYOUT) flow/check_route.tcl)

# the macros have no layout and stay black boxes
GDS_ALLOW_EMPTY := fakeram.*|fakeregfile.*
$(RESULTS)/final.gds: $(RESULTS)/final.def flow/merge_gds.py
	$(call run_stage,gds,$(KLAYOUT) -zz -rd def=$(RESULTS)/final.def -rd out=$@ \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(LAYOUT_LEFS)" -rd gds="$(KIT_GDS)" \
	  -rd allow_empty="$(GDS_ALLOW_EMPTY)" -r flow/merge_gds.py)

# the shift through every chain, then the same on a copy with a chain cut, which must fail
scan-shift:
	BUILD_DIR=$(FLOW_DIR)/scan_shift tools/scan_shift/run.sh $(SCAN_NETLIST) $(SCAN_CHAINS)
	BUILD_DIR=$(FLOW_DIR)/scan_shift tools/scan_shift/run.sh $(SCAN_NETLIST) $(SCAN_CHAINS) --broken

# the clock edges on every clock net through load, capture and unload, then the same on a copy with the
# two capture selects swapped, which must fail. the layout files are read as they are and never rebuilt
.PHONY: pulse-count pulse-count-sdf
PULSE_DIR = $(FLOW_DIR)/pulse_count
STA ?= sta

pulse-count:
	BUILD_DIR=$(PULSE_DIR) tools/pulse_count/run.sh $(SCAN_NETLIST) $(SCAN_CHAINS)
	BUILD_DIR=$(PULSE_DIR) tools/pulse_count/run.sh $(SCAN_NETLIST) $(SCAN_CHAINS) --swapped

# the same with the extracted delays of the slow and the fast corner, about five minutes each
pulse-count-sdf:
	@mkdir -p $(PULSE_DIR)/sdf
	@for corner in ss ff; do \
	  rm -f $(PULSE_DIR)/sdf/$$corner.sdf; \
	  libs="$(SLOW_LIB_FILES)"; [ $$corner = ff ] && libs="$(FAST_LIB_FILES)"; \
	  LIBS="$$libs" NETLIST=$(RESULTS)/final.v TOP=$(TOP) SPEF=$(RESULTS)/final.spef SDF_OUT=$(PULSE_DIR)/sdf/$$corner.sdf \
	    $(STA) -no_splash -threads $(THREADS) -exit scripts/write_sdf.tcl > $(PULSE_DIR)/sdf/$$corner.log 2>&1 \
	    || { tail -n 20 $(PULSE_DIR)/sdf/$$corner.log; exit 1; }; \
	done
	@failed=0; for corner in ss ff; do \
	  SDF=$(PULSE_DIR)/sdf/$$corner.sdf BUILD_DIR=$(PULSE_DIR) tools/pulse_count/run.sh $(RESULTS)/final.v \
	    $(SCAN_CHAINS) > $(PULSE_DIR)/sdf/run_$$corner.log 2>&1 || failed=1; \
	  echo "$$corner: $$(tail -n 1 $(PULSE_DIR)/sdf/run_$$corner.log)"; \
	done; exit $$failed

# insertion and skew of every tree in every mode, from the extracted layout or the clock tree stage,
# one session a mode and corner. then the functional trees at the slow corner with the early clock
# derate lowered to 0.70, which must fail on skew
CLOCK_CORNERS := slow typical fast
clock_session = STAGE=$(CLOCK_STAGE) MODE=$(1) CORNER=$(2) SPEF=$(if $(filter final,$(CLOCK_STAGE)),$(RESULTS)/final.spef) \
  $(LAYOUT) scripts/clock_report.tcl
clock-report: scripts/clock_report.tcl
	@failed=0; for mode in $(BACKEND_MODES); do for corner in $(CLOCK_CORNERS); do \
	  $(call clock_session,$$mode,$$corner) > $(LOGS)/clock_$(CLOCK_STAGE)_$${mode}_$$corner.log 2>&1 || failed=1; \
	  tail -n 1 $(LOGS)/clock_$(CLOCK_STAGE)_$${mode}_$$corner.log; \
	done; done; \
	if PLANTED_EARLY_DERATE=0.70 $(call clock_session,func,slow) \
	    > $(LOGS)/clock_$(CLOCK_STAGE)_planted.log 2>&1; then \
	  echo "planted early derate: the clock report passed, so it cannot fail"; failed=1; \
	elif grep -q "skew over" $(REPORTS)/planted/clock_$(CLOCK_STAGE)_func_slow.txt; then \
	  echo "planted early derate: failed on skew, as it must"; \
	else \
	  echo "planted early derate: failed without a skew fault"; tail -n 5 $(LOGS)/clock_$(CLOCK_STAGE)_planted.log; failed=1; \
	fi; exit $$failed

# setup at the slow corner and hold at the fast one, one session each
final-timing: flow/report_final.tcl
	@for mode in $(BACKEND_MODES); do for corner in slow fast; do \
	  MODE=$$mode CORNER=$$corner $(LAYOUT) flow/report_final.tcl > $(LOGS)/final_timing_$${mode}_$$corner.log 2>&1 \
	    || { tail -n 20 $(LOGS)/final_timing_$${mode}_$$corner.log; exit 1; }; \
	  tail -n 1 $(REPORTS)/final_timing_$${mode}_$$corner.txt | sed "s/^/$$mode $$corner: /"; \
	done; done; \
	for corner in slow fast; do tail -n 1 $(REPORTS)/scan_enable_$$corner.txt | sed "s/^/capture $$corner: /"; done

# hand-off views of the routed block
VIEWS_DIR ?= build/views
VIEW_WORK := $(VIEWS_DIR)/work
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift capture
TEST_MODES := shift capture
TEST_MODELS := $(foreach mode,$(TEST_MODES),$(VIEW_CORNERS:%=_$(mode)_%.lib))
VIEWS := $(addprefix $(VIEWS_DIR)/$(TOP),.gds .odb .lef .v _physical.v .spef _scan.txt $(VIEW_CORNERS:%=_%.lib) \
  $(TEST_MODELS) $(VIEW_MODES:%=_%.sdc))
VIEW_SCRIPTS := flow/views.tcl flow/settings.tcl

COMPARE_MODES := $(VIEW_MODES:%=compare-model-%)

.PHONY: compare-model $(COMPARE_MODES) update-views

# one session of the view script, logged under work
view_session = mkdir -p $(VIEW_WORK) && VIEWS_DIR=$(VIEWS_DIR) $(1) $(LAYOUT) flow/views.tcl > $(VIEW_WORK)/$(2).log 2>&1 \
  || { tail -n 20 $(VIEW_WORK)/$(2).log; exit 1; }

# the comparison runs in a make of its own, which gets the files that the calling make was told to keep old
KEEP_OLD ?=
views: $(VIEWS) $(RESULTS)/final.def
	python3 scripts/check_views.py --views $(VIEWS_DIR) --def $(RESULTS)/final.def
	python3 scripts/check_views.py --self-test --views $(VIEWS_DIR) --def $(RESULTS)/final.def
	$(MAKE) -k -j 3 --no-print-directory $(addprefix -o ,$(KEEP_OLD)) compare-model

# the timing models against the routed netlist, port by port at SS and FF, then the same with one
# arc of the SS model made 5% slower, which must fail. the self-test runs even where the comparison
# fails, and either failure fails the target. each mode has a target of its own, and the functional
# one keeps its results at the top of the folder
COMPARE_DIR ?= build/compare_model
COMPARED_MODELS := $(addprefix $(VIEWS_DIR)/$(TOP),_ss.lib _ff.lib $(foreach mode,$(TEST_MODES),_$(mode)_ss.lib _$(mode)_ff.lib))
compare_args = --views $(VIEWS_DIR) --netlist $(RESULTS)/final.v --spef $(RESULTS)/final.spef --mode $(1) \
  --sdc $(VIEW_WORK)/$(TOP)_$(1)_model.sdc --out $(COMPARE_DIR)$(if $(filter-out func,$(1)),/$(1))

compare-model: $(COMPARE_MODES)

$(COMPARE_MODES): compare-model-%: $(VIEW_WORK)/$(TOP)_%_model.sdc $(COMPARED_MODELS) $(RESULTS)/final.v \
  $(RESULTS)/final.spef
	python3 scripts/compare_model.py $(call compare_args,$*); status=$$?; \
	  python3 scripts/compare_model.py --self-test $(call compare_args,$*) && exit $$status

# the committed abstract and timing models in all three modes, which the sign-off check holds equal to
# the built ones. each release's views stay in its own commit
COMMITTED_VIEWS ?= $(addprefix $(TOP),.lef $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _shift_$(corner).lib _capture_$(corner).lib))
COMMITTED_VIEWS_DIR ?= views

update-views: $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS))
	@mkdir -p $(COMMITTED_VIEWS_DIR)
	cp $^ $(COMMITTED_VIEWS_DIR)/

$(VIEWS_DIR)/$(TOP).gds: $(RESULTS)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP).v: $(RESULTS)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP).spef: $(RESULTS)/final.spef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP)_scan.txt: $(RESULTS)/final.v scripts/check_scan.py
	@mkdir -p $(VIEW_WORK)
	python3 scripts/check_scan.py --netlist $< $(addprefix --lef ,$(LAYOUT_LEFS)) --order $@ > $(VIEW_WORK)/scan.log

$(VIEWS_DIR)/$(TOP).odb: $(RESULTS)/final.odb
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP)_physical.v: $(RESULTS)/final.odb $(VIEW_SCRIPTS)
	$(call view_session,VIEW=physical,physical)

$(VIEWS_DIR)/$(TOP).lef: $(RESULTS)/final.odb $(VIEW_SCRIPTS)
	$(call view_session,VIEW=lef,lef)

# the timing models' constraints are each mode's own without the driving cell, which the model
# would otherwise count into every arc
$(VIEW_WORK)/$(TOP)_%_model.sdc: constraints/$(TOP)_%.sdc $(wildcard constraints/*.tcl)
	@mkdir -p $(@D)
	awk '/^source constraints\//{file = $$2; while ((getline line < file) > 0) if (line !~ /^set_driving_cell/) print line; \
	  close(file); next} {print}' $< > $@
	! grep -q set_driving_cell $@

# the rules name their targets, since a pattern for the functional models would also match the others
$(VIEW_CORNERS:%=$(VIEWS_DIR)/$(TOP)_%.lib): $(VIEWS_DIR)/$(TOP)_%.lib: $(RESULTS)/final.odb $(RESULTS)/final.spef \
  $(VIEW_WORK)/$(TOP)_func_model.sdc $(VIEW_SCRIPTS)
	$(call view_session,VIEW=liberty MODE=func CORNER=$* SDC=$(VIEW_WORK)/$(TOP)_func_model.sdc,liberty_$*)

# the test modes' models, one session for each mode and corner as for the functional ones
$(VIEW_CORNERS:%=$(VIEWS_DIR)/$(TOP)_shift_%.lib): $(VIEWS_DIR)/$(TOP)_shift_%.lib: $(RESULTS)/final.odb \
  $(RESULTS)/final.spef $(VIEW_WORK)/$(TOP)_shift_model.sdc $(VIEW_SCRIPTS)
	$(call view_session,VIEW=liberty MODE=shift CORNER=$* SDC=$(VIEW_WORK)/$(TOP)_shift_model.sdc,liberty_shift_$*)

$(VIEW_CORNERS:%=$(VIEWS_DIR)/$(TOP)_capture_%.lib): $(VIEWS_DIR)/$(TOP)_capture_%.lib: $(RESULTS)/final.odb \
  $(RESULTS)/final.spef $(VIEW_WORK)/$(TOP)_capture_model.sdc $(VIEW_SCRIPTS)
	$(call view_session,VIEW=liberty MODE=capture CORNER=$* SDC=$(VIEW_WORK)/$(TOP)_capture_model.sdc,liberty_capture_$*)

# each mode written as plain sdc, then read back in a new session, so that the check can compare
# every clock's worst slack with that from the project's constraints
$(VIEWS_DIR)/$(TOP)_%.sdc: $(RESULTS)/final.odb $(RESULTS)/final.spef constraints/$(TOP)_%.sdc \
  $(wildcard constraints/*.tcl) $(VIEW_SCRIPTS)
	$(call view_session,VIEW=sdc SDC=constraints/$(TOP)_$*.sdc SDC_OUT=$@ SLACK_OUT=$(VIEW_WORK)/slack_$*_project.txt,sdc_$*)
	$(call view_session,VIEW=sdc SDC=$@ SLACK_OUT=$(VIEW_WORK)/slack_$*_written.txt,sdc_$*_written)

# proofs that surviving mutants of the sign-off mutant check change no port, from reset
MUTANT_DIR := build/mutant_proof
MUTANTS ?= 96

$(MUTANT_DIR)/signoff/mutants/mutants.csv: $(RTL_FILES)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only mutants --out $(MUTANT_DIR)/signoff

.PHONY: mutant-proof
mutant-proof: $(MUTANT_DIR)/signoff/mutants/mutants.csv | $(STD_LIBS)
	@for number in $(MUTANTS); do \
	  PROOF_DIR=$(MUTANT_DIR) THREADS=$(THREADS) tools/eqcheck/mutant_proof.sh $$number top || exit 1; \
	done
