# Kolda-IPR build

include tools/tools.mk
include tests/formal/formal.mk
include tests/power/power.mk

DESIGN = kolda_ipr
KLAYOUT = klayout

# Speed grade
# GRADE selects the block's clock: 1050 (the default) builds the 1.05 GHz block in build/ and signs
# it off as level kolda_ipr, 1200 builds the 1.2 GHz grade in build/1200 and signs it off as level
# kolda_ipr_1200. Both come from the same RTL, scripts and constraints, whose one parameter is the
# period in ps (PERIOD_PS, which every tool reads from the environment).
GRADE ?= 1050
ifeq ($(GRADE),1050)
LEVEL = $(DESIGN)
PERIOD_PS = 952
BUILD ?= build
GRADE_SUFFIX =
else ifeq ($(GRADE),1200)
LEVEL = $(DESIGN)_1200
PERIOD_PS = 833
BUILD ?= build/1200
GRADE_SUFFIX = _1200
else
$(error GRADE is 1050 or 1200, not $(GRADE))
endif
export PERIOD_PS
# The flow's scripts read the build folder from the environment.
export BUILD
FILE_LIST ?= rtl/files.f
SDC_FUNC = constraints/$(DESIGN)_func.sdc
SDC_SHIFT = constraints/$(DESIGN)_shift.sdc
SDC_CAPTURE = constraints/$(DESIGN)_capture.sdc

NETLIST = $(BUILD)/synth/$(DESIGN).v
PLACED_DEF = $(BUILD)/place/$(DESIGN).def

.PHONY: all synth cell_counts floorplan taps grid scan_swap spares global_place scan_chains repair place picture check_floorplan FORCE
.PHONY: cts scan_order hold global_route route eco fill final metal_eco gds routed_picture spares_picture congestion_picture clock_report
.PHONY: hold_classes cell_classes
.PHONY: views signoff signoff_run signoff_scripts final_floorplan scan_shift scan_capture reset_x vt_mix
.PHONY: check check_model check_units check_four_state check_power_up check_signoff check_grade check_flow check_layout check_equivalence check_early check_placed check_scan_order
.DEFAULT_GOAL := all
all: place

# Stamps
# A stage reruns only when the hash of its inputs changes. The stamp is rewritten only then,
# so an unchanged stamp keeps its old date and make leaves the stage alone.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
RTL_FILES = $(shell sed -e 's,//.*,,' -e 's,#.*,,' $(FILE_LIST) 2>/dev/null)

$(BUILD)/synth/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@echo "PERIOD_PS=$(PERIOD_PS)" > $(@D)/grade.txt
	$(call stamp,$(FILE_LIST) $(RTL_FILES) tools/synth.tcl $(SDC_FUNC) $(@D)/grade.txt)

$(NETLIST): $(BUILD)/synth/inputs.sha256
	$(SYNTH) $(FILE_LIST) $(SDC_FUNC) $@ $(THREADS) > $(BUILD)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/synth/synth.log; false)
	@tail -12 $(BUILD)/synth/synth.log

synth: $(NETLIST)

# Cells per unit, from a second synthesis with the top's units kept apart
$(BUILD)/synth/cell_counts.txt: $(BUILD)/synth/inputs.sha256
	$(SYNTH) $(FILE_LIST) $(SDC_FUNC) $(BUILD)/synth/units.v $(THREADS) $@ > $(BUILD)/synth/units.log 2>&1 || (tail -20 $(BUILD)/synth/units.log; false)

cell_counts: $(BUILD)/synth/cell_counts.txt

# Layout stages
# Each stage reads the checkpoint of the one before and writes its own odb and DEF.
STAGES = floorplan taps grid scan_swap spares global_place scan_chains scan_enable repair place cts scan_order hold global_route route eco fill final
floorplan_INPUT = $(NETLIST)
taps_INPUT = $(BUILD)/floorplan/$(DESIGN).odb
grid_INPUT = $(BUILD)/taps/$(DESIGN).odb
scan_swap_INPUT = $(BUILD)/grid/$(DESIGN).odb
spares_INPUT = $(BUILD)/scan_swap/$(DESIGN).odb
global_place_INPUT = $(BUILD)/spares/$(DESIGN).odb
scan_chains_INPUT = $(BUILD)/global_place/$(DESIGN).odb
scan_enable_INPUT = $(BUILD)/scan_chains/$(DESIGN).odb
repair_INPUT = $(BUILD)/scan_enable/$(DESIGN).odb
place_INPUT = $(BUILD)/repair/$(DESIGN).odb
cts_INPUT = $(BUILD)/place/$(DESIGN).odb
scan_order_INPUT = $(BUILD)/cts/$(DESIGN).odb
hold_INPUT = $(BUILD)/scan_order/$(DESIGN).odb
global_route_INPUT = $(BUILD)/hold/$(DESIGN).odb
route_INPUT = $(BUILD)/global_route/$(DESIGN).odb
eco_INPUT = $(BUILD)/route/$(DESIGN).odb
eco_HOOKS = tools/eco_repair.tcl
fill_INPUT = $(BUILD)/eco/$(DESIGN).odb
final_INPUT = $(BUILD)/fill/$(DESIGN).odb

# A stage runs flow/STAGE.tcl unless STAGE_SCRIPT names another, with the settings in STAGE_SETTINGS.
define layout_stage
$(1)_SCRIPT ?= flow/$(1).tcl
$(BUILD)/$(1)/inputs.sha256: FORCE | $($(1)_INPUT) $($(1)_HOOKS)
	@mkdir -p $$(@D)
	@echo "$($(1)_SETTINGS)" > $$(@D)/settings.txt
	$$(call stamp,flow/setup.tcl $$($(1)_SCRIPT) $($(1)_HOOKS) $(SDC_CAPTURE) $($(1)_INPUT) $(if $($(1)_SETTINGS),$$(@D)/settings.txt))

$(BUILD)/$(1)/$(DESIGN).odb: $(BUILD)/$(1)/inputs.sha256
	@echo "stage $(1)"
	@$($(1)_SETTINGS) /usr/bin/time -f "stage $(1): %e s, %M kB" $(PNR) -log $(BUILD)/$(1)/$(1).log $$($(1)_SCRIPT) > /dev/null 2> $(BUILD)/$(1)/time.txt \
		|| (tail -30 $(BUILD)/$(1)/$(1).log; false)
	@cat $(BUILD)/$(1)/time.txt

$(1): $(BUILD)/$(1)/$(DESIGN).odb
endef
$(foreach stage,$(STAGES),$(eval $(call layout_stage,$(stage))))

# Metal-only ECO: a gate-level patch mapped onto the spare cells of the final layout and routed on M1
# to M7, with no cell placed, moved or resized. The trial patch is not released.
METAL_ECO_PATCH ?= tests/eco/metal_trial.v
metal_eco_INPUT = $(BUILD)/final/$(DESIGN).odb
metal_eco_HOOKS = flow/metal_eco.py $(METAL_ECO_PATCH)
metal_eco_SETTINGS = ECO_PATCH=$(METAL_ECO_PATCH)
$(eval $(call layout_stage,metal_eco))

RELEASE_STAGE = final
RELEASE = $(BUILD)/$(RELEASE_STAGE)
RELEASE_DB = $(RELEASE)/$(DESIGN).odb
RELEASE_DEF = $(RELEASE)/$(DESIGN).def

# GDS: the kit's cell layouts merged into the final DEF
GDS = $(BUILD)/gds/$(DESIGN).gds

$(GDS): $(RELEASE_DB) flow/gds.py
	@mkdir -p $(@D)
	$(KLAYOUT) -zz -rd def_file=$(RELEASE_DEF) -rd gds_file=$@ -r flow/gds.py > $(BUILD)/gds/gds.log 2>&1 \
		|| (tail -20 $(BUILD)/gds/gds.log; false)
	@tail -3 $(BUILD)/gds/gds.log

gds: $(GDS)

# Hand-off views
# The abstract, parasitics, netlist and GDS of the final layout, a timing view for each corner from a
# session that loads that corner alone, and each mode's constraints as the timer writes them, read
# back on the final netlist, the views timed flat at each corner against the final database, and
# the timing views' port slack against flat timing, the scan chains' order and the test protocol.
VIEWS = $(BUILD)/views
VIEW_CORNERS = slow typical fast
VIEW_MODES = func shift capture
VIEW_FILES = $(addprefix $(VIEWS)/$(DESIGN),.lef .spef .v .gds $(VIEW_CORNERS:%=_%.lib) $(VIEW_MODES:%=_%.sdc) _vt_mix.rpt \
	_timing.rpt _ports.rpt _scan.def .stil)

# One session for the views: $(1) names its log, $(2) is the script, $(3) its settings and $(4) what it
# writes, by default the target. A non-zero exit or an error in the log fails it and removes its output.
define view_session
	@mkdir -p $(VIEWS)
	@$(3) /usr/bin/time -f "views $(1): %e s, %M kB" $(PNR) -log $(VIEWS)/$(1).log $(2) > /dev/null 2> $(VIEWS)/$(1).time \
		&& ! grep -E '^(\[ERROR|Error)' $(VIEWS)/$(1).log \
		|| { tail -20 $(VIEWS)/$(1).log; rm -f $(or $(4),$@); false; }
	@cat $(VIEWS)/$(1).time
endef

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).spef &: $(RELEASE_DB) flow/setup.tcl flow/views.tcl
	$(call view_session,views,flow/views.tcl,STAGE=$(RELEASE_STAGE),$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).spef)

$(VIEWS)/$(DESIGN)_%.lib: $(RELEASE_DB) flow/setup.tcl flow/timing_view.tcl $(SDC_FUNC)
	$(call view_session,$*,flow/timing_view.tcl,STAGE=$(RELEASE_STAGE) CORNER=$*)

$(VIEWS)/$(DESIGN)_%.sdc: $(RELEASE_DB) flow/setup.tcl flow/views_sdc.tcl flow/views_check.tcl \
		constraints/$(DESIGN)_%.sdc $(VIEWS)/$(DESIGN).v
	$(call view_session,sdc_$*,flow/views_sdc.tcl,STAGE=$(RELEASE_STAGE) MODE=$*)
	$(call view_session,check_$*,flow/views_check.tcl,MODE=$*)

# Flat timing of the views at each corner in a session of its own, as a top reads them, which must
# give the final database's worst setup and hold slack on the same extraction. Both are timed in
# capture mode, the layout's own.
$(VIEWS)/$(DESIGN)_timing_%.rpt: flow/setup.tcl flow/views_timing.tcl $(VIEWS)/$(DESIGN).v \
		$(VIEWS)/$(DESIGN).spef $(VIEWS)/$(DESIGN)_capture.sdc
	$(call view_session,timing_$*,flow/views_timing.tcl,CORNER=$*)

$(VIEWS)/$(DESIGN)_timing.rpt: flow/views_compare.py $(RELEASE_DB) \
		$(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_timing_%.rpt)
	python3 flow/views_compare.py --database $(RELEASE)/timing.rpt --report $@ \
		$(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_timing_%.rpt) || { rm -f $@; false; }

# Every port's worst slack from each corner's Liberty view, with the block's plain derate on its cell,
# against flat timing of the views' netlist and SPEF under the same constraints, within 1 ps.
$(VIEWS)/ports_model_%.txt: flow/setup.tcl flow/views_ports.tcl $(VIEWS)/$(DESIGN)_%.lib $(VIEWS)/$(DESIGN).v \
		$(VIEWS)/$(DESIGN)_func.sdc
	$(call view_session,ports_model_$*,flow/views_ports.tcl,CORNER=$* SIDE=model)

$(VIEWS)/ports_flat_%.txt: flow/setup.tcl flow/views_ports.tcl $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef \
		$(VIEWS)/$(DESIGN)_func.sdc
	$(call view_session,ports_flat_$*,flow/views_ports.tcl,CORNER=$* SIDE=flat)

$(VIEWS)/$(DESIGN)_ports.rpt: flow/views_ports.py $(VIEW_CORNERS:%=$(VIEWS)/ports_model_%.txt) \
		$(VIEW_CORNERS:%=$(VIEWS)/ports_flat_%.txt)
	python3 flow/views_ports.py --views $(VIEWS) --report $@ $(VIEW_CORNERS) || { rm -f $@; false; }

# The scan chains in shift order, as a DEF SCANCHAINS section, traced in the final netlist
$(VIEWS)/$(DESIGN)_scan.def: flow/scan_def.py tests/gates/scan_shift.py tests/gates/netlist.py $(VIEWS)/$(DESIGN).v
	python3 flow/scan_def.py --netlist $(VIEWS)/$(DESIGN).v --def $(RELEASE_DEF) --out $@ \
		--title "Generated by make views (flow/scan_def.py) from the layout of commit $$(git describe --always --dirty)" \
		|| { rm -f $@; false; }

# The test protocol in STIL, with the chains traced in the final netlist
$(VIEWS)/$(DESIGN).stil: flow/stil.py flow/scan_def.py tests/gates/scan_shift.py tests/gates/netlist.py \
		tb/models/fakeram_256x128.sv tb/models/fakeregfile_64x64.sv $(VIEWS)/$(DESIGN).v
	python3 flow/stil.py --netlist $(VIEWS)/$(DESIGN).v --def $(RELEASE_DEF) --period $(PERIOD_PS) --out $@ \
		--report $(VIEWS)/$(DESIGN)_stil.rpt \
		--title "Generated by make views (flow/stil.py) from the layout of commit $$(git describe --always --dirty)" \
		|| { rm -f $@; false; }

$(VIEWS)/$(DESIGN).v: $(RELEASE_DB)
	@mkdir -p $(@D)
	cp $(RELEASE)/$(DESIGN).v $@

$(VIEWS)/$(DESIGN).gds: $(GDS)
	@mkdir -p $(@D)
	cp $< $@

# Cells by threshold voltage and TT leakage at closure and after leakage recovery, led by setup and
# hold at each corner before and after recovery, from the ECO stage's report. runs/vt_mix.rpt is a
# copy of it.
$(VIEWS)/$(DESIGN)_vt_mix.rpt: $(RELEASE_DB) flow/vt_mix.py
	@mkdir -p $(@D)
	python3 flow/vt_mix.py --netlist $(FINAL_NETLIST) --closure $(BUILD)/eco/closure.v --timing $(BUILD)/eco/eco.rpt \
		--label "after recovery" --report $@ \
		--title "Generated by make views (flow/vt_mix.py) from the layout of commit $$(git describe --always --dirty)" \
		> /dev/null || { rm -f $@; false; }

views: $(VIEW_FILES)
	@for file in $^; do test -s $$file || { echo "missing or empty view $$file"; exit 1; }; done
	@ls -l $^

# Pictures, drawn large so that the cells show, then reduced
runs/placed.png: $(BUILD)/place/$(DESIGN).odb flow/picture.tcl
	STAGE=place QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl > $(BUILD)/place/picture.log 2>&1 || (tail $(BUILD)/place/picture.log; false)
	convert $(BUILD)/place/picture_full.png -resize 800x -colors 32 $@

picture: runs/placed.png

runs/routed$(GRADE_SUFFIX).png: $(RELEASE_DB) flow/picture.tcl
	STAGE=$(RELEASE_STAGE) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl > $(RELEASE)/picture.log 2>&1 || (tail $(RELEASE)/picture.log; false)
	convert $(RELEASE)/picture_full.png -resize 800x -colors 32 $@

routed_picture: runs/routed$(GRADE_SUFFIX).png

# The final placement with the spare cells in red, drawn from the DEF and the kit's LEF sizes
runs/spares.png: $(RELEASE_DB) flow/spares_picture.py
	python3 flow/spares_picture.py --def $(RELEASE_DEF) --out $(RELEASE)/spares.svg \
		--lef '$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef' \
		$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
	convert $(RELEASE)/spares.svg -resize 800x -colors 32 $@

spares_picture: runs/spares.png

# Congestion map of the global route, or of a congested one that the stage kept apart
congestion_picture: $(BUILD)/global_route/$(DESIGN).odb
	DEF=$(BUILD)/global_route/$(DESIGN).def QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/congestion_picture.tcl \
		> $(BUILD)/global_route/congestion_picture.log 2>&1 || (tail $(BUILD)/global_route/congestion_picture.log; false)

# Clock insertion delay and skew of the built tree, and the scan enable tree's delay from its pin
# to the SE pins in capture mode, one session each for each corner
CLOCK_STAGE ?= $(RELEASE_STAGE)
clock_report: $(BUILD)/$(CLOCK_STAGE)/$(DESIGN).odb
	@mkdir -p $(BUILD)/clock_report $(REPORTS)
	@for corner in slow typical fast; do \
		STAGE=$(CLOCK_STAGE) CORNER=$$corner $(PNR) -log $(BUILD)/clock_report/$$corner.log flow/clock_report.tcl > /dev/null \
			|| { tail -20 $(BUILD)/clock_report/$$corner.log; exit 1; }; \
		STAGE=$(CLOCK_STAGE) CORNER=$$corner $(PNR) -log $(BUILD)/clock_report/$${corner}_scan_enable.log \
			flow/scan_enable_report.tcl > /dev/null \
			|| { tail -20 $(BUILD)/clock_report/$${corner}_scan_enable.log; exit 1; }; \
	done
	@for corner in slow typical fast; do \
		cat $(BUILD)/clock_report/$$corner.rpt $(BUILD)/clock_report/$${corner}_scan_enable.rpt || exit 1; \
	done > $(REPORTS)/clock.rpt
	@grep -h "^insertion\|^scan_en" $(REPORTS)/clock.rpt

# Hold buffers and fast-corner hold slack by class of endpoint, at a stage from the tree on
HOLD_STAGE ?= $(RELEASE_STAGE)
hold_classes: $(BUILD)/$(HOLD_STAGE)/$(DESIGN).odb
	@STAGE=$(HOLD_STAGE) $(PNR) -log $(BUILD)/$(HOLD_STAGE)/hold_classes.log flow/hold_classes.tcl > /dev/null \
		|| { tail -20 $(BUILD)/$(HOLD_STAGE)/hold_classes.log; false; }
	@cat $(BUILD)/$(HOLD_STAGE)/hold_classes.rpt

# Placed cells by class and flops by group
cell_classes: $(RELEASE_DB)
	@mkdir -p $(REPORTS)
	python3 flow/cell_classes.py $(RELEASE_DEF) > $(REPORTS)/cell_classes.rpt; status=$$?; \
		cat $(REPORTS)/cell_classes.rpt; exit $$status

# Floorplan and scan targets on the placed design
check_floorplan: $(BUILD)/place/$(DESIGN).odb
	python3 flow/check_floorplan.py --floorplan $(BUILD)/floorplan/$(DESIGN).def --placed $(PLACED_DEF)

# Sign-off
# The whole layout is rebuilt as far as needed, the sign-off command judges it, and the project's
# own scripts follow. Each script writes its report to $(BUILD)/reports and every one runs, so
# that one run shows every miss. The SDC sets no slew limit on clock paths, so no clock slew
# script of our own is needed.
FINAL_NETLIST = $(RELEASE)/$(DESIGN).v
GATE_MODELS = tb/models/fakeram_256x128.sv tb/models/fakeregfile_64x64.sv
REPORTS = $(BUILD)/reports
SIGNOFF_SCRIPTS = final_floorplan scan_shift scan_capture reset_x vt_mix clock_report power_parts macro_access_gates
SIGNOFF_CORES ?= 4
# SIGNOFF_ARGS=--record writes the run's main figures to runs/signoff.csv
SIGNOFF_ARGS ?=

signoff: $(GDS)
	@status=0; \
	$(MAKE) --no-print-directory signoff_run || status=1; \
	$(MAKE) --no-print-directory signoff_scripts || status=1; \
	exit $$status

signoff_run: $(GDS)
	@mkdir -p $(REPORTS)
	signoff run signoff/$(LEVEL).toml -D build=$(BUILD) --out $(BUILD)/signoff -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) \
		> $(REPORTS)/signoff.log 2>&1; status=$$?; cat $(REPORTS)/signoff.log; exit $$status

signoff_scripts:
	@passed=0; failed=0; \
	for script in $(SIGNOFF_SCRIPTS); do \
		if $(MAKE) --no-print-directory $$script; then result=PASS; passed=$$((passed + 1)); \
		else result=FAIL; failed=$$((failed + 1)); fi; \
		echo "$$result $$script"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

final_floorplan: $(RELEASE_DB)
	@mkdir -p $(REPORTS)
	python3 flow/check_floorplan.py --floorplan $(BUILD)/floorplan/$(DESIGN).def --placed $(RELEASE_DEF) \
		> $(REPORTS)/floorplan.rpt; status=$$?; tail -1 $(REPORTS)/floorplan.rpt; exit $$status

scan_shift: $(RELEASE_DB)
	@mkdir -p $(REPORTS)
	python3 tests/gates/scan_shift.py --netlist $(FINAL_NETLIST) --models $(GATE_MODELS) --simulator "$(SIM_GATES)" \
		--work $(BUILD)/gates/scan_shift --report $(REPORTS)/scan_shift.rpt > /dev/null; status=$$?; \
		tail -1 $(REPORTS)/scan_shift.rpt; exit $$status

# The at-speed capture procedure of the test protocol on the final netlist from 16 random states,
# each flop after capture against the RTL clocked twice from the same state, with the protocol's
# scan_en schedule asserted at the pins.
scan_capture: $(RELEASE_DB)
	@mkdir -p $(REPORTS)
	python3 tests/gates/scan_capture.py --netlist $(FINAL_NETLIST) --models $(GATE_MODELS) --simulator "$(SIM_GATES)" \
		--rtl $(FILE_LIST) --period $(PERIOD_PS) \
		--work $(BUILD)/gates/scan_capture --report $(REPORTS)/scan_capture.rpt > /dev/null; status=$$?; \
		tail -1 $(REPORTS)/scan_capture.rpt; exit $$status

# Every run of the top-level testbench from an unknown start, with no control output unknown after a
# reset and every transferred bit known and as expected: on the final netlist, and on the plain
# synthesis of the RTL (sign-off's files.synth), whose gates may hold another form of the same logic.
# The commands are not echoed, so that the failure message that sign-off's fault looks for appears
# only when it fails.
reset_x: $(RELEASE_DB) $(NETLIST)
	@mkdir -p $(REPORTS)
	@status=0; \
	python3 tests/gates/reset_x.py --netlist $(FINAL_NETLIST) --models $(GATE_MODELS) --simulator "$(SIM_GATES)" \
		--design design.json --jobs 2 --trace --work $(BUILD)/gates/reset_x --report $(REPORTS)/reset_x.rpt > /dev/null \
		|| status=1; \
	grep -E '^FAIL|RESET X MONITOR FAIL' $(REPORTS)/reset_x.rpt; tail -2 $(REPORTS)/reset_x.rpt; \
	python3 tests/gates/reset_x.py --netlist $(NETLIST) --models $(GATE_MODELS) --simulator "$(SIM_GATES)" \
		--design design.json --jobs 2 --trace --work $(BUILD)/gates/reset_x_synth --report $(REPORTS)/reset_x_synth.rpt \
		> /dev/null || status=1; \
	grep -E '^FAIL|RESET X MONITOR FAIL' $(REPORTS)/reset_x_synth.rpt; tail -2 $(REPORTS)/reset_x_synth.rpt; \
	exit $$status

# Power on the workload by part from the sign-off run's power check, and each macro's own power against
# the figure that the IR analysis gives it
power_parts:
	@mkdir -p $(REPORTS)
	python3 flow/power_parts.py --signoff $(BUILD)/signoff --limits signoff/$(LEVEL).limits.toml --period-ps $(PERIOD_PS) \
		--title "Generated by make power_parts (flow/power_parts.py): power on the workload by part, level $(LEVEL), commit $$(git describe --always --dirty)" \
		--report $(REPORTS)/power_parts.rpt > /dev/null; status=$$?; tail -1 $(REPORTS)/power_parts.rpt; exit $$status

# The same run against figures of 2.0 and 1.0 mW, which every macro of release 2.1 was over, must fail
power_parts_bad:
	@mkdir -p $(REPORTS)
	python3 flow/power_parts.py --signoff $(BUILD)/signoff --limits tests/power/bad_macro_mw.toml --period-ps $(PERIOD_PS) \
		--report $(REPORTS)/power_parts_bad.rpt > /dev/null; status=$$?; tail -1 $(REPORTS)/power_parts_bad.rpt; \
		test $$status -eq 1 && tail -1 $(REPORTS)/power_parts_bad.rpt | grep -q '^power parts FAIL$$'

vt_mix: $(RELEASE_DB)
	@mkdir -p $(REPORTS)
	python3 flow/vt_mix.py --netlist $(FINAL_NETLIST) --closure $(BUILD)/eco/closure.v --report $(REPORTS)/vt_mix.rpt \
		> /dev/null; status=$$?; \
		tail -1 $(REPORTS)/vt_mix.rpt; exit $$status

# Continuous integration
# Each step runs to its end even after another has failed, and the last line counts them.
CHECK_STEPS = check_model check_units check_four_state check_power_up check_signoff check_grade check_flow macro_access macro_access_bad check_equivalence check_early check_placed check_scan_order

check:
	@passed=0; failed=0; \
	for step in $(CHECK_STEPS); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step; then result=PASS; passed=$$((passed + 1)); \
		else result=FAIL; failed=$$((failed + 1)); fi; \
		echo "$$result $$step ($$(( $$(date +%s) - start )) s)"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

check_model:
	python3 -m model.test_model

# Unit benches and the four-state bench runs
check_units:
	UNIT_BUILD=$(CURDIR)/$(BUILD)/unit RTL_DIR=rtl tests/unit/run.sh

FOUR_STATE_DESIGN ?= design.json
FOUR_STATE_MODELS = $(GATE_MODELS) tb/cells/ICGx1_ASAP7_75t_R.v

check_four_state: $(FOUR_STATE_DESIGN)
	python3 tests/four_state.py --design $(FOUR_STATE_DESIGN) --simulator "$(SIM_RTL)" --models $(FOUR_STATE_MODELS) \
		--work $(BUILD)/four_state --report $(BUILD)/four_state/four_state.rpt

# Every run of the bench from SRAM contents drawn from a seed, as at power-up, with every register
# starting at 0
check_power_up:
	python3 tests/power_up.py --design design.json --simulator "$(SIM_RTL_ZERO)" --models $(FOUR_STATE_MODELS) \
		--work $(BUILD)/power_up --report $(BUILD)/power_up/power_up.rpt --seeds 1 2 3

# A run of some checks ends PARTIAL at best. It passes only with no check failed, so that every
# failure is an open row of tb/pending.
check_signoff:
	signoff run signoff/$(LEVEL).toml -D build=$(BUILD) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci -j $(THREADS) \
		> $(BUILD)/signoff_ci.log 2>&1; status=$$?; cat $(BUILD)/signoff_ci.log; \
		test $$status -eq 0 && tail -1 $(BUILD)/signoff_ci.log | grep -E '^SIGNOFF (PASS|OPEN|PARTIAL) ' | grep -qvE 'failed:|error'

# The 1.2 GHz grade's configuration, its locked limits and its design file, which the bench, coverage
# and mutants of check_signoff serve unchanged
check_grade:
	@mkdir -p $(BUILD)
	signoff run signoff/$(DESIGN)_1200.toml -D build=build/1200 --only lock,design --out $(BUILD)/signoff_grade -j $(THREADS) \
		> $(BUILD)/signoff_grade.log 2>&1; status=$$?; cat $(BUILD)/signoff_grade.log; \
		test $$status -eq 0 && tail -1 $(BUILD)/signoff_grade.log | grep -E '^SIGNOFF (PASS|PARTIAL) ' | grep -qvE 'failed:|error'

# Layout gates
# Every stage reads its SDC strictly. The stitched design is then checked in all three modes for
# unconstrained endpoints, macros and supplies, and the functional run writes its netlist.
check_layout: $(BUILD)/scan_chains/$(DESIGN).odb
	@mkdir -p $(BUILD)/check_layout
	STAGE=scan_chains MODE=shift $(PNR) -log $(BUILD)/check_layout/scan_chains_shift.log flow/check_layout.tcl > /dev/null \
		|| (grep -E '^(FAIL|Error)' $(BUILD)/check_layout/scan_chains_shift.log; false)
	STAGE=scan_chains MODE=capture $(PNR) -log $(BUILD)/check_layout/scan_chains_capture.log flow/check_layout.tcl > /dev/null \
		|| (grep -E '^(FAIL|Error)' $(BUILD)/check_layout/scan_chains_capture.log; false)
	STAGE=scan_chains MODE=func $(PNR) -log $(BUILD)/check_layout/scan_chains_func.log flow/check_layout.tcl > /dev/null \
		|| (grep -E '^(FAIL|Error)' $(BUILD)/check_layout/scan_chains_func.log; false)
	@grep -c '^PASS' $(BUILD)/check_layout/scan_chains_func.log $(BUILD)/check_layout/scan_chains_shift.log \
		$(BUILD)/check_layout/scan_chains_capture.log

check_flow: check_layout

check_equivalence: check_layout
	$(EQUIV) $(FILE_LIST) $(BUILD)/scan_chains/$(DESIGN).v $(BUILD)/synth/stages $(BUILD)/equivalence $(THREADS)

# The chains stitched again on the clock tree, with the repair of their nets, proved equal to the RTL
check_scan_order: $(BUILD)/scan_order/$(DESIGN).odb
	@mkdir -p $(BUILD)/check_layout
	STAGE=scan_order MODE=func $(PNR) -log $(BUILD)/check_layout/scan_order_func.log flow/check_layout.tcl > /dev/null \
		|| (grep -E '^(FAIL|Error)' $(BUILD)/check_layout/scan_order_func.log; false)
	$(EQUIV) $(FILE_LIST) $(BUILD)/scan_order/$(DESIGN).v $(BUILD)/synth/stages $(BUILD)/equivalence_scan_order $(THREADS)

check_early: $(BUILD)/scan_chains/$(DESIGN).odb
	signoff run signoff/$(LEVEL).toml -D build=$(BUILD) --early $(BUILD)/scan_chains/$(DESIGN).def --out $(BUILD)/signoff_early -j $(THREADS) \
		> $(BUILD)/signoff_early.log 2>&1; status=$$?; cat $(BUILD)/signoff_early.log; test $$status -eq 0

# The placed design's supply grid, with the cells on their rows, and the floorplan targets
check_placed: $(BUILD)/place/$(DESIGN).odb
	STAGE=place MODE=func $(PNR) -log $(BUILD)/check_layout/place_func.log flow/check_layout.tcl > /dev/null \
		|| (grep -E '^(FAIL|Error)' $(BUILD)/check_layout/place_func.log; false)
	$(MAKE) --no-print-directory check_floorplan
