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

.PHONY: eqcheck

# the reference is written from the rtl as it is now, so it must be the rtl that was synthesized
eqcheck: $(RESULTS)/4_place.v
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
