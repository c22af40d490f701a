FLOORPLAN_DIR = $(BUILD)/floorplan
PDN_DIR = $(BUILD)/pdn
SWAP_DIR = $(BUILD)/swap
PLACE_DIR = $(BUILD)/place
IR_DIR = $(BUILD)/ir
CTS_DIR = $(BUILD)/cts
GRT_DIR = $(BUILD)/grt
DRT_DIR = $(BUILD)/drt
ECO_DIR = $(BUILD)/eco
FINAL_DIR = $(BUILD)/final
VIEWS_DIR = $(BUILD)/views
CHECK_DIR = $(BUILD)/check

PNR_MACROS := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
PNR_OPENROAD := $(subst $(space),_,$(shell openroad -version))
PNR_SDC_FILES = $(sort $(wildcard flow/constraints/*.sdc))
PNR_SETTINGS = threads=$(THREADS) openroad=$(PNR_OPENROAD) macros=$(subst $(space),+,$(PNR_MACROS))

# Global placement spreads the logic to this density, below the array band's
# bound of 60%, so that repair and the clock tree find room.
PLACE_DENSITY = 0.55

export PLATFORM
export TOP
export THREADS
export SDC
export MACROS = $(PNR_MACROS)
export PYTHONPATH = flow

OPENROAD_TCL = openroad -no_splash -exit
OPENROAD_PYTHON = openroad -python -exit

# a tool run with its log: the command and its log are shown, and the end of
# the log with a line saying that it failed only when it fails
run = @echo 'run: $(1) > $(2)'; $(1) > $(2) 2>&1 || { tail -n 30 $(2); echo "failed, see $(2)"; exit 1; }

.PHONY: floorplan pdn swap place cts grt drt eco final gds picture ir check_floorplan check_floorplan_fails early_place

floorplan: $(FLOORPLAN_DIR)/floorplan.odb
pdn: $(PDN_DIR)/pdn.odb
swap: $(SWAP_DIR)/swap.odb
place: $(PLACE_DIR)/ntd.odb
cts: $(CTS_DIR)/ntd.odb
grt: $(GRT_DIR)/ntd.odb
drt: $(DRT_DIR)/ntd.odb
eco: $(ECO_DIR)/ntd.odb
final: $(FINAL_DIR)/ntd.odb
gds: $(FINAL_DIR)/ntd.gds
picture: $(PLACE_DIR)/ntd.png $(FINAL_DIR)/ntd.png
ir: $(IR_DIR)/ir.rpt

# floorplan
$(BUILD)/floorplan.inputs: FORCE $(SYNTH_DIR)/$(TOP).v $(SYNTH_DIR)/area.json
	@$(PYTHON) flow/stamp.py $@ $(SYNTH_DIR)/$(TOP).v $(SYNTH_DIR)/area.json design.json \
	  flow/floorplan.py flow/macros.py flow/pins.py flow/taps.py flow/plan.py flow/floorplan.toml flow/lefs.tcl flow/libraries.tcl \
	  -- $(PNR_SETTINGS)

$(FLOORPLAN_DIR)/floorplan.odb: $(BUILD)/floorplan.inputs
	@mkdir -p $(@D)
	$(call run,$(OPENROAD_PYTHON) flow/floorplan.py $(SYNTH_DIR)/$(TOP).v $(@D)/outline.odb,$(@D)/outline.log)
	$(call run,$(OPENROAD_PYTHON) flow/macros.py $(@D)/outline.odb $(SYNTH_DIR)/area.json $(@D)/macros.odb,$(@D)/macros.log)
	$(call run,$(OPENROAD_PYTHON) flow/pins.py $(@D)/macros.odb $(@D)/pins.odb,$(@D)/pins.log)
	$(call run,$(OPENROAD_PYTHON) flow/taps.py $(@D)/pins.odb $@,$(@D)/taps.log)
	@grep -h "^floorplan:\|^macros: band" $(@D)/outline.log $(@D)/macros.log

# power grid
$(BUILD)/pdn.inputs: FORCE $(FLOORPLAN_DIR)/floorplan.odb
	@$(PYTHON) flow/stamp.py $@ $(FLOORPLAN_DIR)/floorplan.odb flow/pdn.tcl -- $(PNR_SETTINGS)

$(PDN_DIR)/pdn.odb: $(BUILD)/pdn.inputs
	@mkdir -p $(@D)
	$(call run,SOURCE=$(FLOORPLAN_DIR)/floorplan.odb OUTPUT=$@ $(OPENROAD_TCL) flow/pdn.tcl,$(@D)/pdn.log)
	@grep -h "PSM-0040" $(@D)/pdn.log

# IR feed points at the chip's bumps, committed as signoff/bumps.toml
$(PDN_DIR)/bumps.toml: $(PDN_DIR)/pdn.odb flow/bumps.py
	$(call run,$(OPENROAD_PYTHON) flow/bumps.py $< $@,$(PDN_DIR)/bumps.log)
	@grep "^bumps:" $(PDN_DIR)/bumps.log

.PHONY: bumps
bumps: $(PDN_DIR)/bumps.toml
	cp $< signoff/bumps.toml

# scan swap
$(BUILD)/swap.inputs: FORCE $(PDN_DIR)/pdn.odb
	@$(PYTHON) flow/stamp.py $@ $(PDN_DIR)/pdn.odb flow/scan_swap.py flow/plan.py -- $(PNR_SETTINGS)

$(SWAP_DIR)/swap.odb: $(BUILD)/swap.inputs
	@mkdir -p $(@D)
	$(call run,$(OPENROAD_PYTHON) flow/scan_swap.py $(PDN_DIR)/pdn.odb $@,$(@D)/swap.log)
	@grep -h "^scan_swap:" $(@D)/swap.log

# placement, with the chains stitched and the spare cells set down between
# global and detailed placement
$(BUILD)/place.inputs: FORCE $(SWAP_DIR)/swap.odb
	@$(PYTHON) flow/stamp.py $@ $(SWAP_DIR)/swap.odb $(PNR_SDC_FILES) flow/libraries.tcl flow/corners.tcl flow/repair_limits.tcl flow/gpl.tcl \
	  flow/scan_stitch.py flow/spares.py flow/plan.py flow/floorplan.toml flow/place.tcl flow/scan_enable.tcl flow/report.tcl \
	  -- $(PNR_SETTINGS) density=$(PLACE_DENSITY)

$(PLACE_DIR)/ntd.odb: $(BUILD)/place.inputs
	@mkdir -p $(@D)
	$(call run,SOURCE=$(SWAP_DIR)/swap.odb OUTPUT=$(@D)/gpl.odb PLACE_DENSITY=$(PLACE_DENSITY) $(OPENROAD_TCL) flow/gpl.tcl,$(@D)/gpl.log)
	$(call run,$(OPENROAD_PYTHON) flow/scan_stitch.py $(@D)/gpl.odb $(@D)/stitch.odb $(@D)/chains.txt,$(@D)/stitch.log)
	$(call run,$(OPENROAD_PYTHON) flow/spares.py $(@D)/stitch.odb $(@D)/spares.odb $(@D)/spares.txt,$(@D)/spares.log)
	$(call run,SOURCE=$(@D)/spares.odb OUTPUT=$(@D)/place.odb REPORTS=$(@D) $(OPENROAD_TCL) flow/place.tcl,$(@D)/place.log)
	cp $(@D)/place.odb $@
	@grep -h "^scan_stitch: chain 0\|synchroniser" $(@D)/stitch.log
	@grep -h "^spares: [0-9e]" $(@D)/spares.log
	@head -n 2 $(@D)/timing.rpt

# clock trees, with the SRAM clock pins hung on the register tree, then
# setup and hold repair at both corners
$(BUILD)/cts.inputs: FORCE $(PLACE_DIR)/ntd.odb
	@$(PYTHON) flow/stamp.py $@ $(PLACE_DIR)/ntd.odb $(PNR_SDC_FILES) flow/corners.tcl flow/repair_limits.tcl flow/cts.tcl flow/clock_tree.tcl flow/clock_plan.tcl flow/clock_balance.tcl \
	  flow/scan_order.tcl flow/sram_clock.tcl flow/report.tcl \
	  -- $(PNR_SETTINGS)

$(CTS_DIR)/ntd.odb: $(BUILD)/cts.inputs
	@mkdir -p $(@D)
	$(call run,SOURCE=$(PLACE_DIR)/ntd.odb OUTPUT=$(@D)/cts.odb REPORTS=$(@D) $(OPENROAD_TCL) flow/cts.tcl,$(@D)/cts.log)
	cp $(@D)/cts.odb $@
	@grep -h "^cts:" $(@D)/cts.log
	@head -n 2 $(@D)/timing.rpt

# global route, with repair against its parasitics
$(BUILD)/grt.inputs: FORCE $(CTS_DIR)/ntd.odb
	@$(PYTHON) flow/stamp.py $@ $(CTS_DIR)/ntd.odb $(PNR_SDC_FILES) flow/corners.tcl flow/repair_limits.tcl flow/grt.tcl flow/report.tcl \
	  -- $(PNR_SETTINGS)

$(GRT_DIR)/ntd.odb: $(BUILD)/grt.inputs
	@mkdir -p $(@D)
	$(call run,SOURCE=$(CTS_DIR)/ntd.odb OUTPUT=$(@D)/grt.odb REPORTS=$(@D) $(OPENROAD_TCL) flow/grt.tcl,$(@D)/grt.log)
	cp $(@D)/grt.odb $@
	@grep -h "GRT-0096\|GRT-0119\|Total" $(@D)/grt.log | tail -n 4
	@head -n 2 $(@D)/timing.rpt

# fill and detailed route
$(BUILD)/drt.inputs: FORCE $(GRT_DIR)/ntd.odb
	@$(PYTHON) flow/stamp.py $@ $(GRT_DIR)/ntd.odb flow/drt.tcl -- $(PNR_SETTINGS)

$(DRT_DIR)/ntd.odb: $(BUILD)/drt.inputs
	@mkdir -p $(@D)
	$(call run,SOURCE=$(GRT_DIR)/ntd.odb OUTPUT=$(@D)/drt.odb REPORTS=$(@D) $(OPENROAD_TCL) flow/drt.tcl,$(@D)/drt.log)
	cp $(@D)/drt.odb $@
	@grep -h "DRT-0199\|Total number of violations" $(@D)/drt.log | tail -n 2

# the last violations, repaired after reading the routed database's own
# parasitics. The repair keeps to moves that leave every net's pins as they
# are, since a net that gains a pin has no routed parasitics there and is
# timed without wire (flow/eco.tcl); in run rel11b2, with every move allowed,
# the worst path read +20.4 ps in the repair and came out at +4.0 ps.
# Any change makes the router visit every tile again, which takes about as
# long as the first route's first iteration. The setup and hold margins are
# the sign-off goals' 10 and 5 ps, plus what sign-off read below the margins
# in run rel11b (margins 12 and 7 ps gave +6.5 ps of setup and +5.2 ps of
# hold), plus 2 ps to spare. A layout that meets them passes through
# unchanged.
ECO_SETTINGS = slew_margin=$(ECO_SLEW_MARGIN) cap_margin=$(ECO_CAP_MARGIN) setup_margin=$(ECO_SETUP_MARGIN) hold_margin=$(ECO_HOLD_MARGIN)
ECO_SLEW_MARGIN = 5
ECO_CAP_MARGIN = 5
ECO_SETUP_MARGIN = 20
ECO_HOLD_MARGIN = 9

$(BUILD)/eco.inputs: FORCE $(DRT_DIR)/ntd.odb
	@$(PYTHON) flow/stamp.py $@ $(DRT_DIR)/ntd.odb $(PNR_SDC_FILES) flow/corners.tcl flow/extract.tcl flow/eco.tcl \
	  -- $(PNR_SETTINGS) $(ECO_SETTINGS)

$(ECO_DIR)/ntd.odb: $(BUILD)/eco.inputs
	@mkdir -p $(@D)
	$(call run,SOURCE=$(DRT_DIR)/ntd.odb OUTPUT=$(@D)/eco.odb REPORTS=$(@D) PYTHON=$(PYTHON) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
	  ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  $(OPENROAD_TCL) flow/eco.tcl,$(@D)/eco.log)
	cp $(@D)/eco.odb $@
	@cat $(@D)/eco.rpt
	@grep -h "Total number of violations" $(@D)/eco.log | tail -n 1

# final database, netlist, DEF, SPEF and timing on extracted parasitics
# ECO=0 takes the routed database to final without the eco stage.
ECO ?= 1
FINAL_SOURCE = $(if $(filter 0,$(ECO)),$(DRT_DIR),$(ECO_DIR))/ntd.odb

$(BUILD)/final.inputs: FORCE $(FINAL_SOURCE)
	@$(PYTHON) flow/stamp.py $@ $(FINAL_SOURCE) $(PNR_SDC_FILES) flow/corners.tcl flow/final.tcl flow/report.tcl \
	  -- $(PNR_SETTINGS)

$(FINAL_DIR)/ntd.odb: $(BUILD)/final.inputs
	@mkdir -p $(@D)/reports
	$(call run,SOURCE=$(FINAL_SOURCE) FINAL=$(@D) REPORTS=$(@D)/reports $(OPENROAD_TCL) flow/final.tcl,$(@D)/final.log)
	@head -n 2 $(@D)/reports/timing.rpt

$(FINAL_DIR)/ntd.gds: $(FINAL_DIR)/ntd.odb flow/gds.py
	$(call run,$(PYTHON_EXE) flow/gds.py $(FINAL_DIR)/ntd.def $@ $(TOP),$(FINAL_DIR)/gds.log)
	@tail -n 1 $(FINAL_DIR)/gds.log

# clock arrival at port registers and SRAMs on the final layout
# The report is written whether or not its goals are met, and kept: the
# step prints it, then fails when a goal is missed. Its target is a mark
# that exists only after a report with every goal met, so that the step
# fails again on each make until the goals are met.
.PHONY: clock_report
clock_report: $(FINAL_DIR)/reports/clock.met

$(BUILD)/clock_report.inputs: FORCE $(FINAL_DIR)/ntd.odb
	@$(PYTHON) flow/stamp.py $@ $(FINAL_DIR)/ntd.odb $(FINAL_DIR)/ntd.spef $(PNR_SDC_FILES) flow/corners.tcl flow/clock_tree.tcl flow/clock_report.tcl \
	  -- $(PNR_SETTINGS)

# clock_report_run(SOURCE, SPEF, REPORTS, LOG, LINES): the report, then its
# lines that match LINES (every line with .), then the end of the log and a
# failure when the script failed
clock_report_run = @rm -f $(3)/clock.rpt; echo 'run: SOURCE=$(1) SPEF=$(2) REPORTS=$(3) $(OPENROAD_TCL) flow/clock_report.tcl > $(4)'; \
	SOURCE=$(1) SPEF=$(2) REPORTS=$(3) $(OPENROAD_TCL) flow/clock_report.tcl > $(4) 2>&1; status=$$?; \
	if test -f $(3)/clock.rpt; then grep "$(5)" $(3)/clock.rpt; fi; \
	test $$status -eq 0 || { tail -n 3 $(4); echo "clock_report failed, see $(4) and $(3)/clock.rpt"; exit 1; }

$(FINAL_DIR)/reports/clock.met: $(BUILD)/clock_report.inputs
	@mkdir -p $(@D)
	$(call clock_report_run,$(FINAL_DIR)/ntd.odb,$(FINAL_DIR)/ntd.spef,$(@D),$(FINAL_DIR)/clock_report.log,.)
	@touch $@

# the same report on the tree stage's database, on estimated parasitics
.PHONY: clock_report_cts clock_report_fails
clock_report_cts: $(CTS_DIR)/ntd.odb
	@mkdir -p $(CTS_DIR)/report
	$(call clock_report_run,$(CTS_DIR)/ntd.odb,,$(CTS_DIR)/report,$(CTS_DIR)/report/clock_report.log,^goal)

# hold endpoints of the tree stage by class before its hold repair, and the
# hold cells that the repair took for each class (flow/hold_classes.tcl)
.PHONY: hold_classes sram_paths
hold_classes: $(CTS_DIR)/ntd.odb
	@mkdir -p $(CTS_DIR)/report
	$(call run,PHASE=classes PRE=$(CTS_DIR)/pre_hold.odb POST=$(CTS_DIR)/cts.odb REPORTS=$(CTS_DIR)/report $(OPENROAD_TCL) flow/hold_classes.tcl,$(CTS_DIR)/report/hold_classes_1.log)
	$(call run,PHASE=cells PRE=$(CTS_DIR)/pre_hold.odb POST=$(CTS_DIR)/cts.odb REPORTS=$(CTS_DIR)/report $(OPENROAD_TCL) flow/hold_classes.tcl,$(CTS_DIR)/report/hold_classes_2.log)
	@cat $(CTS_DIR)/report/hold_classes.rpt

# SRAM paths and the clock lead that they allow, on the final layout with
# its extracted parasitics (flow/sram_paths.tcl)
sram_paths: $(FINAL_DIR)/ntd.odb
	@mkdir -p $(FINAL_DIR)/reports
	$(call run,SOURCE=$(FINAL_DIR)/ntd.odb SPEF=$(FINAL_DIR)/ntd.spef REPORTS=$(FINAL_DIR)/reports $(OPENROAD_TCL) flow/sram_paths.tcl,$(FINAL_DIR)/sram_paths.log)
	@cat $(FINAL_DIR)/reports/sram_paths.rpt

# The report must fail on a tree stage database whose first SRAM clock
# buffer is fed from a leaf net of the register tree.
clock_report_fails: $(CTS_DIR)/ntd.odb
	@mkdir -p $(CTS_DIR)/broken
	$(call run,$(OPENROAD_PYTHON) check/break_database.py sram_leaf $< $(CTS_DIR)/broken/ntd.odb,$(CTS_DIR)/broken/break.log)
	@grep "^break_database" $(CTS_DIR)/broken/break.log
	@if SOURCE=$(CTS_DIR)/broken/ntd.odb SPEF= REPORTS=$(CTS_DIR)/broken $(OPENROAD_TCL) flow/clock_report.tcl \
	  > $(CTS_DIR)/broken/clock_report.log 2>&1; then \
	  echo "clock_report.tcl passed a broken tree"; exit 1; \
	fi
	@grep "MISSED" $(CTS_DIR)/broken/clock.rpt
	@echo "clock_report_fails: clock_report.tcl rejected the tree with an SRAM clock buffer on a leaf net, as it must"

# hand-off views: layout, abstract, netlist, parasitics, constraints by mode
# and a timing model for each corner
VIEWS = abstract func shift scan_enable SS TT FF

.PHONY: views pinmap handoff
views: $(VIEWS_DIR)/views.done

$(BUILD)/views.inputs: FORCE $(FINAL_DIR)/ntd.odb $(FINAL_DIR)/ntd.gds
	@$(PYTHON) flow/stamp.py $@ $(FINAL_DIR)/ntd.odb $(FINAL_DIR)/ntd.gds $(FINAL_DIR)/ntd.v $(FINAL_DIR)/ntd.spef \
	  $(PNR_SDC_FILES) flow/libraries.tcl flow/corners.tcl flow/views.tcl flow/abstract.py -- $(PNR_SETTINGS) views=$(subst $(space),+,$(VIEWS))

$(VIEWS_DIR)/views.done: $(BUILD)/views.inputs
	@rm -rf $(VIEWS_DIR)
	@mkdir -p $(VIEWS_DIR)
	@for view in $(VIEWS); do \
	  VIEW=$$view VIEWS=$(VIEWS_DIR) SOURCE=$(FINAL_DIR)/ntd.odb SPEF=$(FINAL_DIR)/ntd.spef \
	    $(OPENROAD_TCL) flow/views.tcl > $(VIEWS_DIR)/$$view.log 2>&1 || { tail -n 20 $(VIEWS_DIR)/$$view.log; exit 1; }; \
	done
	$(PYTHON) flow/abstract.py $(VIEWS_DIR)/ntd.written.lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(VIEWS_DIR)/ntd.lef
	@rm $(VIEWS_DIR)/ntd.written.lef
	cp $(FINAL_DIR)/ntd.gds $(FINAL_DIR)/ntd.v $(FINAL_DIR)/ntd.spef $(VIEWS_DIR)/
	@ls $(VIEWS_DIR)
	@touch $@

# pin table of the abstract by edge and layer
pinmap: $(VIEWS_DIR)/pinmap.rst

$(VIEWS_DIR)/pinmap.rst: $(VIEWS_DIR)/views.done flow/pinmap.py flow/abstract.py
	$(PYTHON) flow/pinmap.py $(VIEWS_DIR)/ntd.lef $@

# The hand-off adds the report of the sign-off run and the bench's figures
# from that run's logs, so it fails until make signoff has run. The views are
# read back first.
SIGNOFF_DIR ?= build/signoff/ntd
BENCH_FIGURES = wave_cycles turnaround_cycles passthrough_cycles

handoff: $(VIEWS_DIR)/views.done $(VIEWS_DIR)/pinmap.rst
	@$(MAKE) --no-print-directory views_check
	@test -f $(SIGNOFF_DIR)/report.json || { echo "handoff: no sign-off report $(SIGNOFF_DIR)/report.json, make signoff writes it"; exit 1; }
	@echo "# run, figure and value from the bench logs in $(SIGNOFF_DIR)/bench" > $(VIEWS_DIR)/bench_figures.txt
	@grep -H "^FIGURE" $(SIGNOFF_DIR)/bench/run.*.log | sed 's|^.*/run\.\(.*\)\.log:FIGURE|\1|' >> $(VIEWS_DIR)/bench_figures.txt
	@for figure in $(BENCH_FIGURES); do \
	  grep -q "^[^#].* $$figure " $(VIEWS_DIR)/bench_figures.txt || \
	    { echo "handoff: no FIGURE $$figure in $(SIGNOFF_DIR)/bench"; rm $(VIEWS_DIR)/bench_figures.txt; exit 1; }; \
	done
	cp $(SIGNOFF_DIR)/report.json $(VIEWS_DIR)/signoff_report.json
	@cat $(VIEWS_DIR)/bench_figures.txt
	@grep -o '"verdict": *"[A-Z]*"' $(VIEWS_DIR)/signoff_report.json | sed 's/.*"\([A-Z]*\)"$$/handoff: sign-off verdict \1/'

# power by class: tree buffers, dummy loads, clock gates, registers by unit
# and by gated or ungated clock, logic and repair buffers, from the sign-off's
# power report on the final database
.PHONY: power_classes
power_classes:
	@test -f $(FINAL_DIR)/ntd.odb || { echo "power_classes: no $(FINAL_DIR)/ntd.odb"; exit 1; }
	@test -f $(SIGNOFF_DIR)/power/instances.tsv || { echo "power_classes: no $(SIGNOFF_DIR)/power/instances.tsv, make signoff writes it"; exit 1; }
	$(OPENROAD_PYTHON) flow/power_classes.py $(FINAL_DIR)/ntd.odb $(SIGNOFF_DIR)/power/instances.tsv $(SIGNOFF_DIR)/report.json \
	  $(FINAL_DIR)/reports/power_classes.rpt

$(FINAL_DIR)/ntd.png: $(FINAL_DIR)/ntd.odb flow/picture.py
	$(call run,$(OPENROAD_PYTHON) flow/picture.py $< $@,$(FINAL_DIR)/picture.log)

$(PLACE_DIR)/ntd.png: $(PLACE_DIR)/ntd.odb flow/picture.py
	$(call run,$(OPENROAD_PYTHON) flow/picture.py $< $@,$(PLACE_DIR)/picture.log)

# trial IR drop
$(BUILD)/ir.inputs: FORCE $(PLACE_DIR)/ntd.odb
	@$(PYTHON) flow/stamp.py $@ $(PLACE_DIR)/ntd.odb $(PNR_SDC_FILES) flow/libraries.tcl flow/ir.tcl -- $(PNR_SETTINGS)

$(IR_DIR)/ir.rpt: $(BUILD)/ir.inputs
	@mkdir -p $(@D)
	$(call run,SOURCE=$(PLACE_DIR)/ntd.odb REPORTS=$(@D) $(OPENROAD_TCL) flow/ir.tcl,$(@D)/ir.log)
	@cat $@

# floorplan and scan targets, held against the placed database
check_floorplan: $(PLACE_DIR)/ntd.odb
	$(OPENROAD_PYTHON) flow/check_floorplan.py $<

# The check must fail on a database with a macro turned to R90, a port moved
# to the wrong edge, a cell's ground pin off its net, a spare cell freed with
# an input untied and the die narrowed.
check_floorplan_fails: $(PLACE_DIR)/ntd.odb
	@mkdir -p $(CHECK_DIR)
	$(call run,$(OPENROAD_PYTHON) flow/break_floorplan.py $< $(CHECK_DIR)/broken.odb,$(CHECK_DIR)/break.log)
	@if $(OPENROAD_PYTHON) flow/check_floorplan.py $(CHECK_DIR)/broken.odb > $(CHECK_DIR)/broken.log 2>&1; then \
	  echo "check_floorplan.py passed a broken floorplan"; exit 1; \
	fi
	@grep -q "^FAIL macro orientation" $(CHECK_DIR)/broken.log && grep -q "^FAIL pin edge" $(CHECK_DIR)/broken.log && \
	  grep -q "^FAIL supply pins" $(CHECK_DIR)/broken.log && grep -q "^FAIL outline" $(CHECK_DIR)/broken.log && \
	  grep -q "^FAIL spare cells" $(CHECK_DIR)/broken.log || \
	  { cat $(CHECK_DIR)/broken.log; echo "check_floorplan.py failed on the broken floorplan for another reason"; exit 1; }
	@grep "^FAIL" $(CHECK_DIR)/broken.log
	@echo "check_floorplan_fails: check_floorplan.py rejected the broken floorplan on each of the five faults put into it, as it must"

early_place: $(PLACE_DIR)/ntd.odb
	signoff run signoff/ntd.toml --early $< --out build/signoff/early_place

# constraints that match nothing, unconstrained endpoints, illegal macros and
# nets named after instances
.PHONY: flow_checks flow_checks_fails

FLOW_CHECK_ENV = SOURCE=$(PLACE_DIR)/ntd.odb REPORTS=$(CHECK_DIR) SDC=$(SDC)

flow_checks: $(PLACE_DIR)/ntd.odb
	@mkdir -p $(CHECK_DIR)
	$(call run,$(FLOW_CHECK_ENV) $(OPENROAD_TCL) flow/flow_checks.tcl,$(CHECK_DIR)/flow_checks.log)
	@grep -h "^PASS\|^FAIL" $(CHECK_DIR)/flow_checks.log

# The checks must fail on a copy with an unfixed macro off its place, a net
# named after an instance, a constraint on a missing port and the
# pass-through's output delays dropped.
flow_checks_fails: $(PLACE_DIR)/ntd.odb
	@mkdir -p $(CHECK_DIR)/broken
	$(call run,SOURCE=$< OUTPUT=$(CHECK_DIR)/broken/broken.odb BROKEN_SDC=$(CHECK_DIR)/broken/broken.sdc SDC=$(SDC) \
	  $(OPENROAD_TCL) flow/break_flow.tcl,$(CHECK_DIR)/broken/break.log)
	@if SOURCE=$(CHECK_DIR)/broken/broken.odb REPORTS=$(CHECK_DIR)/broken SDC=$(CHECK_DIR)/broken/broken.sdc \
	  $(OPENROAD_TCL) flow/flow_checks.tcl > $(CHECK_DIR)/broken/flow_checks.log 2>&1; then \
	  echo "flow_checks.tcl passed a broken layout"; exit 1; \
	fi
	@for rule in "sdc func" unconstrained macros names; do \
	  grep -q "^FAIL $$rule" $(CHECK_DIR)/broken/flow_checks.log || \
	    { cat $(CHECK_DIR)/broken/flow_checks.log; echo "flow_checks.tcl did not fail $$rule on the broken layout"; exit 1; }; \
	done
	@grep "^FAIL" $(CHECK_DIR)/broken/flow_checks.log
	@echo "flow_checks_fails: flow_checks.tcl rejected the broken layout on each of the four faults put into it, as it must"

# error of the global route's estimate against the final layout's extracted
# parasitics: hold slack by endpoint and slew by pin, at SS and FF
# CORRELATION_ROUTED and CORRELATION_SPEF name another routed database and its
# parasitics for a corner (CORNER in the name), such as sign-off's extraction.
CORRELATION_DIR = $(BUILD)/correlation
CORRELATION_ROUTED ?= $(FINAL_DIR)/ntd.odb
CORRELATION_SPEF ?= $(FINAL_DIR)/ntd.spef

.PHONY: correlation
correlation: $(GRT_DIR)/ntd.odb $(CORRELATION_ROUTED)
	@mkdir -p $(CORRELATION_DIR)
	@for corner in SS FF; do \
	  CORNER=$$corner KIND=estimate SOURCE=$(GRT_DIR)/ntd.odb OUT=$(CORRELATION_DIR)/estimate_$$corner \
	    $(OPENROAD_TCL) flow/correlation.tcl > $(CORRELATION_DIR)/estimate_$$corner.log 2>&1 || { tail -n 20 $(CORRELATION_DIR)/estimate_$$corner.log; exit 1; }; \
	  CORNER=$$corner KIND=routed SOURCE=$(CORRELATION_ROUTED) SPEF=$$(echo $(CORRELATION_SPEF) | sed "s/CORNER/$$corner/") OUT=$(CORRELATION_DIR)/routed_$$corner \
	    $(OPENROAD_TCL) flow/correlation.tcl > $(CORRELATION_DIR)/routed_$$corner.log 2>&1 || { tail -n 20 $(CORRELATION_DIR)/routed_$$corner.log; exit 1; }; \
	done
	$(PYTHON) flow/correlation.py $(CORRELATION_DIR)/estimate $(CORRELATION_DIR)/routed | tee $(CORRELATION_DIR)/correlation.rpt
