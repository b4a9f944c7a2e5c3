include flow/config.mk
export

SHELL := bash
.SHELLFLAGS := -euo pipefail -c
.DELETE_ON_ERROR:

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

.PHONY: lm-utilization lm-utilization-fault lm-four-state lm-sram-activity
.PHONY: spare-clock port-clock check-spares check-spares-fault lm-check-spares lm-check-spares-fault spare-list openroad-script all synth floorplan pdn place cts grt route eco eco2 eco3 finish gds views signoff \
    utilization utilization-fault clock-report clock-report-fault four-state four-state-fault \
    scan-shift scan-shift-fault sram-activity sram-activity-fault check-floorplan check-floorplan-fault lm-check-frozen lm-check-frozen-fault lm-signoff-intake lm-source signoff-intake signoff-early model-test cases ci clean FORCE
all: place

# A stage reruns when the content of its inputs or the value of its settings
# changes: its stamp is rewritten only then, so file dates alone do nothing.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1); $(foreach name,$(2),echo '$(name)=$($(name))';) } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run
@echo "$(notdir $(@D)): $(1)"
@start=$$(date +%s); $(1) > $(2) 2>&1 || { tail -n 40 $(2); echo "failed, see $(2)"; exit 1; }; \
echo "$(notdir $(@D)): $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/times.txt
endef

# synthesis
SYNTH_SETTINGS := DESIGN SYNTH_PERIOD_PS ABC_DRIVER ABC_LOAD_FF TIE_HIGH TIE_LOW DONT_USE
$(BUILD)/synth/inputs.sha256: FORCE
	$(call stamp,$(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl $(ABC_SCRIPT) $(ADDER_MAP) $(SYNTH_LIBS),$(SYNTH_SETTINGS))

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha256
	$(call run,TMPDIR=/tmp yosys -c flow/synth.tcl,$(@D)/synth.log)

ifeq ($(FROZEN_FLOORPLAN),)
# floorplan, macros, pins and scan flops
FLOORPLAN_SETTINGS := DESIGN DONT_USE SCAN_CHAINS CORE_WIDTH CORE_HEIGHT CORE_UTILIZATION DIE_MARGIN_SITES \
    DIE_MARGIN_ROWS MACRO_HALO MACRO_PAIR_GAP FB_PATTERN MAP_PATTERN PIN_LAYERS_VERTICAL PIN_LAYERS_HORIZONTAL \
    PIN_SPACING_TRACKS RESERVE_CELLS RESERVE_OFFSET
$(BUILD)/floorplan/inputs.sha256: $(BUILD)/synth/$(DESIGN).v $(SLOW_LIBS) $(FAST_LIBS) FORCE
	$(call stamp,$< $(SLOW_LIBS) $(FAST_LIBS) $(LEF_FILES) $(FUNC_SDC) flow/setup.tcl flow/netlist.tcl flow/floorplan.tcl,$(FLOORPLAN_SETTINGS))

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/inputs.sha256
	$(call run,$(OPENROAD) flow/floorplan.tcl,$(@D)/floorplan.log)

# power grid
PDN_SETTINGS := RAIL_WIDTH TOP_STRAP_WIDTH TOP_STRAP_PITCH TOP_STRAP_OFFSET MACRO_STRAP_WIDTH \
    MACRO_STRAP_SPACING MACRO_STRAP_PITCH MACRO_BAND_OFFSET MACRO_ARRAY_OFFSET MACRO_HALO
$(BUILD)/pdn/inputs.sha256: $(BUILD)/floorplan/$(DESIGN).odb FORCE
	$(call stamp,$< flow/setup.tcl flow/pdn.tcl,$(PDN_SETTINGS))

$(BUILD)/pdn/$(DESIGN).odb: $(BUILD)/pdn/inputs.sha256
	$(call run,$(OPENROAD) flow/pdn.tcl,$(@D)/pdn.log)

else
# A later revision reads outline, rows, macros, pins, blockages and grid
# from the base revision's floorplan database by way of a DEF of it, and
# saves its pdn stage with the floorplan.
$(BUILD)/floorplan/frozen.def: $(FROZEN_FLOORPLAN) flow/frozen_def.tcl
	@mkdir -p $(@D)
	$(call run,FROZEN_DEF=$@ $(OPENROAD) flow/frozen_def.tcl,$(@D)/frozen_def.log)

$(BUILD)/floorplan/inputs.sha256: $(BUILD)/synth/$(DESIGN).v $(BUILD)/floorplan/frozen.def FORCE
	$(call stamp,$< $(BUILD)/floorplan/frozen.def $(SLOW_LIBS) $(FAST_LIBS) $(LEF_FILES) $(FUNC_SDC) flow/setup.tcl \
	    flow/netlist.tcl flow/floorplan_frozen.tcl,DESIGN DONT_USE SCAN_CHAINS RESERVE_OFFSET)

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/inputs.sha256
	$(call run,FROZEN_DEF=$(BUILD)/floorplan/frozen.def $(OPENROAD) flow/floorplan_frozen.tcl,$(@D)/floorplan.log)

$(BUILD)/pdn/$(DESIGN).odb: $(BUILD)/floorplan/$(DESIGN).odb
	@test -f $@
endif

# global placement, repair and detailed placement
PLACE_SETTINGS := WIRE_ESTIMATE_SCALE DONT_USE PLACE_DENSITY GPL_ROUTABILITY LANE_ANCHOR_WIDTH LANE_ANCHOR_PITCH MAX_FANOUT SETUP_MARGIN ELECTRICAL_MARGIN FLOW_MAX_TRANSITION ROUTING_LAYERS LAYER_ADJUSTMENTS \
    SCAN_CHAINS SCAN_COLUMN CLOCK_GATE_SPAN CLOCK_GATE_MIN RESET_TIE_SPAN
$(BUILD)/place/inputs.sha256: $(BUILD)/pdn/$(DESIGN).odb FORCE
	$(call stamp,$< $(SLOW_LIBS) $(FAST_LIBS) $(RC_SETTINGS) $(FUNC_SDC) flow/setup.tcl flow/place.tcl flow/spares.tcl flow/reset_ties.tcl $(SPARE_LIST),$(PLACE_SETTINGS))

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/place/inputs.sha256
	$(call run,$(OPENROAD) flow/place.tcl,$(@D)/place.log)

# clock tree, sram clock taps, setup and hold repair
CTS_SETTINGS := WIRE_ESTIMATE_SCALE ELECTRICAL_MARGIN FLOW_MAX_TRANSITION DONT_USE FB_PATTERN MAP_PATTERN CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE \
    CTS_CLUSTER_DIAMETER CTS_BUFFER_DISTANCE CTS_DELAY_CELL SRAM_CLOCK_LEAD SRAM_CLOCK_SPACING SRAM_NEIGHBOURHOOD SRAM_LEAD_TOLERANCE \
    SETUP_MARGIN HOLD_MARGIN REBUFFER_RUN ROUTING_LAYERS
$(BUILD)/cts/inputs.sha256: $(BUILD)/place/$(DESIGN).odb FORCE
	$(call stamp,$< $(SLOW_LIBS) $(FAST_LIBS) $(RC_SETTINGS) $(FUNC_SDC) flow/setup.tcl flow/cts.tcl,$(CTS_SETTINGS))

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/cts/inputs.sha256
	$(call run,$(OPENROAD) flow/cts.tcl,$(@D)/cts.log)

# sram antenna diodes, global route, electrical and hold repair, antenna
# repair and filler
GRT_SETTINGS := WIRE_ESTIMATE_SCALE ELECTRICAL_MARGIN FLOW_MAX_TRANSITION GRT_ITERATIONS DONT_USE FB_PATTERN MAP_PATTERN ANTENNA_CELL FILL_CELLS LAYER_ADJUSTMENTS \
    HOLD_MARGIN ROUTING_LAYERS
$(BUILD)/grt/inputs.sha256: $(BUILD)/cts/$(DESIGN).odb FORCE
	$(call stamp,$< $(SLOW_LIBS) $(FAST_LIBS) $(RC_SETTINGS) $(FUNC_SDC) flow/setup.tcl flow/grt.tcl,$(GRT_SETTINGS))

$(BUILD)/grt/$(DESIGN).odb: $(BUILD)/grt/inputs.sha256
	$(call run,$(OPENROAD) flow/grt.tcl,$(@D)/grt.log)

# detailed route, with more threads than the other stages
ROUTE_SETTINGS := WIRE_ESTIMATE_SCALE ROUTE_THREADS ANTENNA_CELL FILL_CELLS
$(BUILD)/route/inputs.sha256: $(BUILD)/grt/$(DESIGN).odb FORCE
	$(call stamp,$< $(SLOW_LIBS) $(FAST_LIBS) $(RC_SETTINGS) flow/setup.tcl flow/route.tcl,$(ROUTE_SETTINGS))

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/route/inputs.sha256
	$(call run,THREADS=$(ROUTE_THREADS) $(OPENROAD) flow/route.tcl,$(@D)/route.log)

# repair of what the extracted wires leave, rerouting only the nets it
# touches; a clean routed database passes through unchanged. Three rounds:
# eco starts from route, eco2 from eco and eco3 from eco2, each on its
# input's extraction. The third, and the final revision's second
# (ECO2_SCRIPT), run flow/eco_sizing.tcl: the global router in incremental
# mode around the edits, and setup repair by sizing, since repair crashed
# OpenROAD on databases that a round had edited. The finishing stage reads
# FINAL_FROM, the last round.
ECO_SETTINGS := WIRE_ESTIMATE_SCALE GRT_ITERATIONS ROUTE_THREADS DONT_USE SETUP_MARGIN SLOW_RC_SCALE FAST_RC_SCALE ANTENNA_CELL ECO_HOLD_MARGIN ECO_ELECTRICAL_MARGIN FLOW_MAX_TRANSITION MAX_FANOUT ECO_HOLD_ROUNDS ECO_SETUP_RESERVE ECO_DELAY_CELL ECO_BUFFER_RESERVE ECO_HOLD_BUFFER \
    CLOCK_SLEW_SLOW CTS_BUFFERS FILL_CELLS LAYER_ADJUSTMENTS SRAM_CLOCK_LEAD SRAM_LEAD_TOLERANCE SRAM_NEIGHBOURHOOD \
    ECO_LEAD_GUARD ECO_LEAD_RESERVE USEFUL_SKEW_TARGET USEFUL_SKEW_SETUP_RESERVE USEFUL_SKEW_HOLD_RESERVE USEFUL_SKEW_STAGES USEFUL_SKEW_MAX
# eco_round(from,to,script,more scripts that it sources,more settings)
define eco_round
$$(BUILD)/$(2)/inputs.sha256: $$(BUILD)/$(1)/$$(DESIGN).odb FORCE
	$$(call stamp,$$< $$(SLOW_LIBS) $$(FAST_LIBS) $$(RC_SETTINGS) $$(RCX_RULES) $$(FUNC_SDC) flow/setup.tcl flow/extract.tcl flow/scale_spef.py flow/eco.tcl $$(filter-out flow/eco.tcl,$(3)) $(4),$$(ECO_SETTINGS) $(5))

$$(BUILD)/$(2)/$$(DESIGN).odb: $$(BUILD)/$(2)/inputs.sha256
	@mkdir -p $$(@D)
	$$(call run,STAGE=$(1) $$(OPENROAD) flow/extract.tcl,$$(@D)/extract.log)
	python3 flow/scale_spef.py $$(BUILD)/$(1)/$$(DESIGN).spef $$(BUILD)/$(1)/$$(DESIGN)_slow.spef $$(SLOW_RC_SCALE)
	python3 flow/scale_spef.py $$(BUILD)/$(1)/$$(DESIGN).spef $$(BUILD)/$(1)/$$(DESIGN)_fast.spef $$(FAST_RC_SCALE)
	$$(call run,ECO_FROM=$(1) ECO_TO=$(2) THREADS=$$(ROUTE_THREADS) $$(OPENROAD) $(3),$$(@D)/eco.log)
endef
ECO2_SCRIPT ?= flow/eco.tcl
$(eval $(call eco_round,route,eco,flow/eco.tcl))
$(eval $(call eco_round,eco,eco2,$(ECO2_SCRIPT)))
$(eval $(call eco_round,eco2,eco3,flow/eco_sizing.tcl))
# a fourth round, which the final revision runs: flow/eco_drive.tcl buffers
# the slow stages that sizing cannot speed (run l06)
$(eval $(call eco_round,eco3,eco4,flow/eco_drive.tcl,flow/eco_sizing.tcl,DRIVE_STAGE_DELAY DRIVE_BUFFER DRIVE_MAX))
eco4: $(BUILD)/eco4/$(DESIGN).odb
# A closing stage on the last round (LAST_ECO): each spare flop whose clock
# pin is over CLOCK_SLEW_SLOW gets a clock buffer of its own beside it
# (flow/eco_spare_clock.tcl; runs r20 and l09, whose spare flops' leaf nets
# each spanned about 1,300 um).
LAST_ECO ?= eco3
$(eval $(call eco_round,$(LAST_ECO),spare_clock,flow/eco_spare_clock.tcl))
spare-clock: $(BUILD)/spare_clock/$(DESIGN).odb
# The final revision closes on one stage more (flow/eco_port_clock.tcl,
# FINAL_FROM=port_clock): its third round's useful skew put a register of
# the tile port 537 ps after the mean clock arrival, over sign-off's
# 500 ps, which this stage takes back (run l11).
$(eval $(call eco_round,spare_clock,port_clock,flow/eco_port_clock.tcl,,PORT_SKEW_TARGET))
port-clock: $(BUILD)/port_clock/$(DESIGN).odb

# hand-off views: database, DEF, netlists, SDC and SPEF, then the GDS
FINAL_FROM ?= spare_clock
$(BUILD)/final/inputs.sha256: $(BUILD)/$(FINAL_FROM)/$(DESIGN).odb FORCE
	$(call stamp,$< $(SLOW_LIBS) $(FAST_LIBS) $(FUNC_SDC) $(RCX_RULES) flow/setup.tcl flow/finish.tcl flow/scale_spef.py flow/report.tcl,SLOW_RC_SCALE FAST_RC_SCALE ANTENNA_CELL MAX_FANOUT FINAL_FROM)

$(BUILD)/final/$(DESIGN).odb: $(BUILD)/final/inputs.sha256
	$(call run,$(OPENROAD) flow/finish.tcl,$(@D)/finish.log)
	python3 flow/scale_spef.py $(@D)/$(DESIGN).spef $(@D)/$(DESIGN)_slow.spef $(SLOW_RC_SCALE)
	python3 flow/scale_spef.py $(@D)/$(DESIGN).spef $(@D)/$(DESIGN)_fast.spef $(FAST_RC_SCALE)
	$(call run,$(OPENROAD) flow/report.tcl,$(@D)/report.log)

$(BUILD)/final/klayout.lyt: $(KLAYOUT_TECH)
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(LEF_FILES) --map-files $(PLATFORM_DIR)/sg13g2.map --reference-dir $(@D)

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).odb $(BUILD)/final/klayout.lyt $(GDS_FILES)
	$(call run,klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(@D)/$(DESIGN).def \
	    -rd in_files="$(GDS_FILES)" -rd seal_file= -rd out_file=$@ \
	    -rd tech_file=$(@D)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py,$(@D)/gds.log)

# the routed layout picture for runs/
$(BUILD)/final/layout.png: $(BUILD)/final/$(DESIGN).gds scripts/layout_picture.py
	klayout -zz -r scripts/layout_picture.py -rd gds_file=$< -rd lyp=$(PLATFORM_DIR)/sg13g2.lyp -rd png=$@

# abstract, timing views and constraints for the chip, one corner a session
$(BUILD)/handoff/inputs.sha256: $(BUILD)/final/$(DESIGN).odb FORCE
	$(call stamp,$< $(BUILD)/final/$(DESIGN).spef $(BUILD)/final/$(DESIGN)_slow.spef $(BUILD)/final/$(DESIGN)_fast.spef \
	    $(SLOW_LIBS) $(TYP_LIBS) $(FAST_LIBS) $(FUNC_SDC) $(SHIFT_SDC) flow/views.tcl,)

$(BUILD)/handoff/$(DESIGN)_%.lib: $(BUILD)/handoff/inputs.sha256
	$(call run,CORNER=$* MODE=func $(OPENROAD) flow/views.tcl,$(@D)/views_$*.log)

$(BUILD)/handoff/$(DESIGN)_shift.sdc: $(BUILD)/handoff/inputs.sha256
	$(call run,CORNER=slow MODE=shift $(OPENROAD) flow/views.tcl,$(@D)/views_shift.log)

views: $(BUILD)/final/$(DESIGN).gds $(BUILD)/final/layout.png \
    $(foreach corner,slow typ fast,$(BUILD)/handoff/$(DESIGN)_$(corner).lib) $(BUILD)/handoff/$(DESIGN)_shift.sdc

synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan/$(DESIGN).odb
pdn: $(BUILD)/pdn/$(DESIGN).odb
place: $(BUILD)/place/$(DESIGN).odb
cts: $(BUILD)/cts/$(DESIGN).odb
grt: $(BUILD)/grt/$(DESIGN).odb
route: $(BUILD)/route/$(DESIGN).odb
eco: $(BUILD)/eco/$(DESIGN).odb
eco2: $(BUILD)/eco2/$(DESIGN).odb
eco3: $(BUILD)/eco3/$(DESIGN).odb
finish: $(BUILD)/final/$(DESIGN).odb
gds: $(BUILD)/final/$(DESIGN).gds

# the spare-cell list, from the base's grid stage
spare-list: $(BUILD)/pdn/$(DESIGN).odb
	$(OPENROAD) scripts/spare_list.tcl

# checks
check-floorplan: $(BUILD)/place/$(DESIGN).odb
	$(OPENROAD) scripts/check_floorplan.tcl

# the check must reject a database with a flipped bank, a shifted macro and
# a pin on the east edge, built here from the placed one, and a pending
# utilization row whose figure the build does not give
check-floorplan-fault: $(BUILD)/place/$(DESIGN).odb
	$(OPENROAD) scripts/break_floorplan.tcl
	if CHECK_DB=$(BUILD)/fault/$(DESIGN).odb $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/fault/check.log 2>&1; then \
	    cat $(BUILD)/fault/check.log; echo "the floorplan check passed a broken floorplan"; exit 1; \
	fi
	grep '^FAIL' $(BUILD)/fault/check.log
	echo 'utilization   99.99% a figure that no build gives' > $(BUILD)/fault/pending
	if PENDING_FILE=$(BUILD)/fault/pending $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/fault/pending.log 2>&1; then \
	    cat $(BUILD)/fault/pending.log; echo "the floorplan check took a pending row of another figure"; exit 1; \
	fi
	grep '^FAIL utilization of the netlist .*99.99%' $(BUILD)/fault/pending.log

# spare cells against their list, and the groups' reach over the band;
# the fault run removes a group, which the check must reject
SPARE_STAGE ?= final
SPARE_DB = $(BUILD)/$(SPARE_STAGE)/$(DESIGN).odb
check-spares: $(BUILD)/$(SPARE_STAGE)/$(DESIGN).odb
	CHECK_DB=$(SPARE_DB) SPARE_DUMP=$(BUILD)/$(SPARE_STAGE)/spares.txt $(OPENROAD) scripts/check_spares.tcl

check-spares-fault: $(BUILD)/$(SPARE_STAGE)/$(DESIGN).odb
	CHECK_DB=$(SPARE_DB) FAULT_DB=$(BUILD)/fault/spares.odb SPARE_FAULT=remove SPARE_FAULT_GROUP=g05 $(OPENROAD) scripts/break_spares.tcl
	if CHECK_DB=$(BUILD)/fault/spares.odb $(OPENROAD) scripts/check_spares.tcl > $(BUILD)/fault/spares.log 2>&1; then \
	    cat $(BUILD)/fault/spares.log; echo "the spare check passed a layout without group g05"; exit 1; \
	fi
	grep '^FAIL 39 groups, every band point within' $(BUILD)/fault/spares.log

SIGNOFF_JOBS ?= 8
# --record writes the run's figures to runs/signoff.csv, for the record check
SIGNOFF_ARGS ?=
# the final revision's bench, coverage and mutants on its own configuration
lm-signoff-intake: lm-source
	signoff run signoff/mosaicker_lm.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff-ci-lm

signoff-intake:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff-ci

# the reference model's own check, and the generated cases it writes
model-test:
	python3 model/test_model.py
	python3 model/mosaicker_model.py tests/cases/*

cases:
	python3 model/make_cases.py

signoff-early: $(BUILD)/place/$(DESIGN).odb
	signoff run signoff/$(DESIGN).toml --early $<

# the targets that the sign-off command does not measure
utilization: $(BUILD)/final/$(DESIGN).odb
	$(OPENROAD) scripts/utilization.tcl

utilization-fault: $(BUILD)/final/$(DESIGN).odb
	if CHECK_TARGET=55 $(OPENROAD) scripts/utilization.tcl; then \
	    echo "the utilization check passed against the final revision's target"; exit 1; \
	fi

clock-report: $(BUILD)/final/$(DESIGN).odb
	CORNER=slow $(OPENROAD) scripts/clock_report.tcl
	CORNER=fast $(OPENROAD) scripts/clock_report.tcl

clock-report-fault: $(BUILD)/final/$(DESIGN).odb
	@mkdir -p $(BUILD)/final
	if CHECK_FAULT=1 CORNER=slow $(OPENROAD) scripts/clock_report.tcl > $(BUILD)/final/clock_fault.log 2>&1; then \
	    cat $(BUILD)/final/clock_fault.log; echo "the clock report passed an sram without its lead"; exit 1; \
	fi
	grep '^FAIL .*sram_0.u_macro/A_CLK' $(BUILD)/final/clock_fault.log

# no control output unknown after reset, on the RTL in Icarus
four-state:
	scripts/four_state.sh $(BUILD)/four-state

# enables and output-row clocks of every sram against the specification,
# over the bench's runs
sram-activity:
	scripts/sram_activity.sh $(BUILD)/sram-activity

# the check must reject a frame buffer whose output row is clocked on idle
# cycles, built here in a copy of the rtl
sram-activity-fault:
	@rm -rf $(BUILD)/fault/rtl && mkdir -p $(BUILD)/fault && cp -r rtl $(BUILD)/fault/rtl
	sed -i 's/\.enable    (|read_issued),/.enable    (1'"'"'b1),/' $(BUILD)/fault/rtl/frame_buffer.sv
	! cmp -s rtl/frame_buffer.sv $(BUILD)/fault/rtl/frame_buffer.sv
	if scripts/sram_activity.sh --rtl $(BUILD)/fault/rtl $(BUILD)/fault/sram-activity > $(BUILD)/fault/sram-activity.log 2>&1; then \
	    cat $(BUILD)/fault/sram-activity.log; echo "the sram activity check passed an always-clocked output row"; exit 1; \
	fi
	grep "^sram-activity: FAIL" $(BUILD)/fault/sram-activity.log

four-state-fault:
	@mkdir -p $(BUILD)/four-state
	for fault in noreset xinput; do \
	    if scripts/four_state.sh --fault $$fault $(BUILD)/four-state > $(BUILD)/four-state/$$fault.log 2>&1; then \
	        cat $(BUILD)/four-state/$$fault.log; echo "the four-state check passed a run with fault $$fault"; exit 1; \
	    fi; \
	    grep "^four-state: FAIL, fault $$fault" $(BUILD)/four-state/$$fault.log; \
	done

# every chain shifted on the layout netlist; the fault run breaks chains 1-6
SCAN_NETLIST = $(BUILD)/final/$(DESIGN).v
SCAN_CHAIN_FILE = $(BUILD)/place/scan_chains.txt
$(BUILD)/final/$(DESIGN).v: $(BUILD)/final/$(DESIGN).odb ;

scan-shift: $(SCAN_NETLIST) $(SCAN_CHAIN_FILE)
	scripts/scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAIN_FILE) $(BUILD)/scan-shift

scan-shift-fault: $(SCAN_NETLIST) $(SCAN_CHAIN_FILE)
	@mkdir -p $(BUILD)/scan-shift
	if scripts/scan_shift.sh --fault $(SCAN_NETLIST) $(SCAN_CHAIN_FILE) $(BUILD)/scan-shift > $(BUILD)/scan-shift/fault.log 2>&1; then \
	    cat $(BUILD)/scan-shift/fault.log; echo "the scan shift check passed broken chains"; exit 1; \
	fi
	grep '^chain [0-7]: [A-Z]*,' $(BUILD)/scan-shift/fault.log
	test "$$(grep -c '^chain [1-6]: FAIL' $(BUILD)/scan-shift/fault.log)" -eq 6
	test "$$(grep -c '^chain [07]: PASS' $(BUILD)/scan-shift/fault.log)" -eq 2

# Both revisions from a clean checkout: GDS and views of each, the sign-off
# command on each configuration, side by side, and the project's own scripts
# on each build, each run whatever the others gave. With make -j2 the final
# revision's stages run beside the base's once the base's grid is built.
SIGNOFF_SCRIPTS := utilization utilization-fault clock-report clock-report-fault \
    four-state four-state-fault scan-shift scan-shift-fault sram-activity sram-activity-fault check-spares check-spares-fault
LM_SIGNOFF_SCRIPTS := lm-utilization lm-utilization-fault lm-clock-report lm-clock-report-fault \
    lm-four-state lm-scan-shift lm-scan-shift-fault lm-sram-activity lm-check-spares lm-check-spares-fault
LM_SIGNOFF_JOBS ?= 7
signoff: views lm-views
	status=0; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(BUILD)/signoff.log 2>&1 & base=$$!; \
	signoff run signoff/$(DESIGN)_lm.toml -j $(LM_SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(LM_BUILD)/signoff.log 2>&1 & final=$$!; \
	wait $$base || status=1; cat $(BUILD)/signoff.log; \
	wait $$final || status=1; cat $(LM_BUILD)/signoff.log; \
	for script in $(SIGNOFF_SCRIPTS) $(LM_SIGNOFF_SCRIPTS); do \
	    $(MAKE) --no-print-directory $$script || { echo "$$script failed"; status=1; }; \
	done; \
	exit $$status

# what CI runs, in this order
CI_STEPS := model-test signoff-intake lm-signoff-intake four-state four-state-fault sram-activity sram-activity-fault place signoff-early \
    check-floorplan check-floorplan-fault lm-check-frozen lm-check-frozen-fault check-spares check-spares-fault \
    lm-place lm-check-spares lm-check-spares-fault
ci:
	for step in $(CI_STEPS); do $(MAKE) --no-print-directory SPARE_STAGE=place $$step; done

clean:
	rm -rf $(BUILD)

FORCE:

# a script of one's own in the flow's settings, for inspection
openroad-script:
	$(OPENROAD) $(SCRIPT)

# the final revision's sources: the tracked files with its patches applied,
# read through DESIGN_JSON=eco/design_lm.json
LM_BUILD := build/mosaicker_lm
LM_SOURCE := $(LM_BUILD)/src
LM_PATCHES := eco/mosaicker_lm.patch eco/mosaicker_lm_tb.patch

.PHONY: lm-source
lm-source:
	rm -rf $(LM_SOURCE)
	mkdir -p $(LM_SOURCE)
	git ls-files -z | xargs -0 cp --parents -t $(LM_SOURCE)
	for patch in $(LM_PATCHES); do patch -p1 -s -d $(LM_SOURCE) < $$patch; done

# the final revision, built beside the base from the base's floorplan stage:
# make lm-place, lm-views and so on
# The final revision's global routing left 35 gcells one track over (7 on
# Metal3, 28 on Metal5) in the gcell column of the VDD strap at x 1,341 um,
# where its via stack's pads take tracks mid-band (run l02), with the base's
# adjustments; it holds back 0.05 less on Metal3 and Metal5.
LM_LAYER_ADJUSTMENTS ?= Metal2 0.65 Metal3 0.40 Metal4 0.15 Metal5 0.05
# Its detailed routes run beside the base's, so they take one thread less
# (15 cores between them). Its second ECO round runs flow/eco_sizing.tcl
# (run l05's crashed in the pin swap on its first round's database), and
# it has a third as the base has (run l05, with two, ended at -0.026 ns),
# and a fourth, flow/eco_drive.tcl (run l06, with three, ended at -0.011 ns
# in the flow on two stages that no size could speed).
LM_ROUTE_THREADS ?= 7
LM_MAKE := $(MAKE) --no-print-directory BUILD=$(LM_BUILD) DESIGN_JSON=eco/design_lm.json \
    FROZEN_FLOORPLAN=$(BUILD)/pdn/$(DESIGN).odb LAYER_ADJUSTMENTS='$(LM_LAYER_ADJUSTMENTS)' \
    ROUTE_THREADS=$(LM_ROUTE_THREADS) ECO2_SCRIPT=flow/eco_sizing.tcl LAST_ECO=eco4 FINAL_FROM=port_clock RESET_TIE_SPAN=0
lm-%: lm-source $(BUILD)/pdn/$(DESIGN).odb
	$(LM_MAKE) $*

# The final revision's own checks. Its utilization is held to about 55%,
# the requirements' starting figure for it; judged against the base's 51%
# it must fail. Its four-state run uses its own copy of the bench, and its
# sram activity run its own bench files, defines and cases.
LM_UTILIZATION_RANGE ?= 52.5 57.5
lm-utilization: lm-finish
	CHECK_DB=$(LM_BUILD)/final/$(DESIGN).odb CHECK_RANGE="$(LM_UTILIZATION_RANGE)" $(OPENROAD) scripts/utilization.tcl

lm-utilization-fault: lm-finish
	if CHECK_DB=$(LM_BUILD)/final/$(DESIGN).odb $(OPENROAD) scripts/utilization.tcl; then \
	    echo "the utilization check passed the final revision against the base's target"; exit 1; \
	fi

lm-four-state: lm-source
	cd $(LM_SOURCE) && scripts/four_state.sh $(abspath $(LM_BUILD))/four-state

lm-sram-activity: lm-source
	DESIGN_JSON=eco/design_lm.json scripts/sram_activity.sh $(LM_BUILD)/sram-activity

# the final revision's spares are the base's, cell for cell: master, place
# and orientation; the fault run moves one of its groups
lm-check-spares: check-spares lm-source
	$(LM_MAKE) check-spares
	if ! diff $(BUILD)/$(SPARE_STAGE)/spares.txt $(LM_BUILD)/$(SPARE_STAGE)/spares.txt; then \
	    echo "FAIL the final revision's spares differ from the base's"; exit 1; \
	fi
	echo "PASS the final revision's $$(wc -l < $(LM_BUILD)/$(SPARE_STAGE)/spares.txt) spares equal the base's"

lm-check-spares-fault: check-spares lm-source
	@mkdir -p $(LM_BUILD)/fault
	CHECK_DB=$(LM_BUILD)/$(SPARE_STAGE)/$(DESIGN).odb FAULT_DB=$(LM_BUILD)/fault/spares.odb SPARE_FAULT=move SPARE_FAULT_GROUP=g21 \
	    $(OPENROAD) scripts/break_spares.tcl
	CHECK_DB=$(LM_BUILD)/fault/spares.odb SPARE_DUMP=$(LM_BUILD)/fault/spares.txt $(OPENROAD) scripts/check_spares.tcl \
	    > $(LM_BUILD)/fault/spares.log 2>&1 || true
	test -s $(LM_BUILD)/fault/spares.txt
	if diff $(BUILD)/$(SPARE_STAGE)/spares.txt $(LM_BUILD)/fault/spares.txt > $(LM_BUILD)/fault/spares.diff; then \
	    echo "the spare comparison passed a final revision with group g21 moved"; exit 1; \
	fi
	grep -c spare_g21_ $(LM_BUILD)/fault/spares.diff

# the final revision's floorplan is the base's: outline, rows, tracks, grid,
# pins, macros and blockages; it must reject the base floorplan before its grid
lm-check-frozen: lm-pdn
	CHECK_DB=build/mosaicker_lm/pdn/$(DESIGN).odb FROZEN_FLOORPLAN=$(BUILD)/pdn/$(DESIGN).odb \
	    $(OPENROAD) scripts/check_frozen.tcl

lm-check-frozen-fault: $(BUILD)/pdn/$(DESIGN).odb
	@mkdir -p $(BUILD)/fault
	if CHECK_DB=$(BUILD)/floorplan/$(DESIGN).odb FROZEN_FLOORPLAN=$(BUILD)/pdn/$(DESIGN).odb \
	    $(OPENROAD) scripts/check_frozen.tcl > $(BUILD)/fault/frozen.log 2>&1; then \
	    cat $(BUILD)/fault/frozen.log; echo "the frozen floorplan check passed a floorplan without its grid"; exit 1; \
	fi
	grep '^FAIL grid' $(BUILD)/fault/frozen.log
