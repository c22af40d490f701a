# The project's own checks run on this database. The routed one is the
# default, and the placed one (build/ntd/place/ntd.odb) has the same netlist
# up to buffers and the clock tree.
CHECK_ODB ?= $(BUILD)/final/ntd.odb
UTILIZATION_ODB ?= $(BUILD)/swap/swap.odb
OWN_CHECK_DIR = $(BUILD)/check
CHECK_NETLIST = $(OWN_CHECK_DIR)/ntd.v
CHECK_CELLS = $(OWN_CHECK_DIR)/cells.v
CHECK_THREADS = 4
SCAN_CHAINS = 8

# SLVT share of the product Vt mix
VT_SHARE_LIMIT = 0.28

CHECK_MACROS := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
CHECK_LIBERTY = $(sort $(foreach group,AO OA INVBUF SIMPLE SEQ,$(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_*VT_SS_nldm_*)))
CHECK_MODELS = $(CHECK_CELLS) check/models/ICGx1_ASAP7_75t_R.v $(foreach macro,$(CHECK_MACROS),rtl/models/$(macro).sv)
SCAN_SHIFT = $(PYTHON) check/scan_shift.py --models $(CHECK_MODELS) --bench check/scan_shift_tb.sv \
  --chains $(SCAN_CHAINS) --threads $(CHECK_THREADS)
XPROP = $(PYTHON) check/xprop.py --design design.json --bench check/xprop_tb.sv --models check/models/ICGx1_ASAP7_75t_R.v

# release 1.1.1's RTL (the same as release 1.1's, whose outputs equal release
# 1.0's), which every output of the current RTL must match in every cycle
RELEASE_RTL = ee7c26b
OUTPUTS_EQUAL = $(PYTHON) check/outputs_equal.py --design design.json --release $(RELEASE_RTL) --bench tb/ntd_tb.sv --top ntd_tb \
  --models check/models/ICGx1_ASAP7_75t_R.v --threads $(CHECK_THREADS)

OWN_CHECKS = scan_shift xprop vt_share utilization views_check

.PHONY: own_checks $(OWN_CHECKS) $(addsuffix _fails,$(OWN_CHECKS)) outputs_equal outputs_equal_fails

# netlist and cell models
$(OWN_CHECK_DIR)/netlist.inputs: FORCE
	@$(PYTHON) flow/stamp.py $@ $(CHECK_ODB) check/netlist.tcl flow/lefs.tcl -- odb=$(CHECK_ODB) macros=$(subst $(space),+,$(CHECK_MACROS))

$(CHECK_NETLIST): $(OWN_CHECK_DIR)/netlist.inputs
	$(call run,CHECK_ODB=$(CHECK_ODB) NETLIST=$@ MACROS="$(CHECK_MACROS)" $(OPENROAD_TCL) check/netlist.tcl,$(OWN_CHECK_DIR)/netlist.log)

# Liberty gives no model of the clock gate, which check/models holds.
$(CHECK_CELLS): $(CHECK_LIBERTY)
	@mkdir -p $(@D)
	@test -n "$(firstword $(CHECK_LIBERTY))" || { echo "no ASAP7 SS Liberty under $(PLATFORM)/lib/NLDM"; exit 1; }
	@echo "cells: $(words $(CHECK_LIBERTY)) Liberty files to $@"
	@$(call run,yosys -q -p "$(foreach library,$^,read_liberty -ignore_miss_func $(library);) write_verilog -noattr $@",$(OWN_CHECK_DIR)/cells.log)

# scan shift through every chain
scan_shift: $(CHECK_NETLIST) $(CHECK_CELLS)
	$(SCAN_SHIFT) --netlist $(CHECK_NETLIST) --work $(OWN_CHECK_DIR)/scan_shift --report $(OWN_CHECK_DIR)/scan_shift.rpt

# The check must fail on a copy with one flop's SI tied low in chain 2 and
# another's scan enable tied low in chain 5.
scan_shift_fails: $(CHECK_NETLIST) $(CHECK_CELLS)
	@mkdir -p $(OWN_CHECK_DIR)/scan_shift_broken
	$(call run,$(PYTHON) check/break_scan.py $(CHECK_NETLIST) $(OWN_CHECK_DIR)/scan_shift_broken/ntd.v --models $(CHECK_MODELS) \
	  --tie-chain 2 --enable-chain 5,$(OWN_CHECK_DIR)/scan_shift_broken/break.log)
	@cat $(OWN_CHECK_DIR)/scan_shift_broken/break.log
	@if $(SCAN_SHIFT) --netlist $(OWN_CHECK_DIR)/scan_shift_broken/ntd.v --work $(OWN_CHECK_DIR)/scan_shift_broken \
	  --report $(OWN_CHECK_DIR)/scan_shift_broken.rpt > $(OWN_CHECK_DIR)/scan_shift_broken/check.log 2>&1; then \
	  echo "scan_shift.py passed a broken netlist"; exit 1; \
	fi
	@grep -q "^failure: chain 2 breaks after" $(OWN_CHECK_DIR)/scan_shift_broken.rpt && \
	  grep -q "^failure: chain 5 gave [1-9]" $(OWN_CHECK_DIR)/scan_shift_broken.rpt || \
	  { cat $(OWN_CHECK_DIR)/scan_shift_broken/check.log; echo "scan_shift.py failed on the broken netlist for another reason"; exit 1; }
	@grep "^failure: chain [25]" $(OWN_CHECK_DIR)/scan_shift_broken.rpt
	@echo "scan_shift_fails: scan_shift.py rejected the broken netlist in the trace (chain 2) and in the shift (chain 5), as it must"

# four-state simulation of the RTL after both resets
xprop:
	@mkdir -p $(OWN_CHECK_DIR)
	$(XPROP) --work $(OWN_CHECK_DIR)/xprop --report $(OWN_CHECK_DIR)/xprop.rpt

# The check must fail on a copy whose apb_pslverr flop has lost its reset.
xprop_fails:
	@rm -rf $(OWN_CHECK_DIR)/xprop_broken
	@mkdir -p $(OWN_CHECK_DIR)/xprop_broken
	$(call run,$(PYTHON) check/break_rtl.py design.json $(OWN_CHECK_DIR)/xprop_broken/source,$(OWN_CHECK_DIR)/xprop_broken/break.log)
	@cat $(OWN_CHECK_DIR)/xprop_broken/break.log
	@if $(XPROP) --root $(OWN_CHECK_DIR)/xprop_broken/source --work $(OWN_CHECK_DIR)/xprop_broken \
	  --report $(OWN_CHECK_DIR)/xprop_broken.rpt > $(OWN_CHECK_DIR)/xprop_broken/check.log 2>&1; then \
	  echo "xprop.py passed an unreset apb_pslverr"; exit 1; \
	fi
	@grep -q "^FAIL xprop: apb_pslverr is X or Z" $(OWN_CHECK_DIR)/xprop_broken.rpt || \
	  { cat $(OWN_CHECK_DIR)/xprop_broken/check.log; echo "xprop.py failed on the broken RTL for another reason"; exit 1; }
	@tail -n 1 $(OWN_CHECK_DIR)/xprop_broken.rpt
	@echo "xprop_fails: xprop.py rejected the RTL with an unreset apb_pslverr, as it must"

# the current RTL and the release's side by side under the bench, every output compared at every clock edge
outputs_equal:
	@mkdir -p $(OWN_CHECK_DIR)
	$(OUTPUTS_EQUAL) --work $(OWN_CHECK_DIR)/outputs_equal --report $(OWN_CHECK_DIR)/outputs_equal.rpt

# The check must fail on a copy whose res_data[0] is inverted while res_valid
# is low after a transfer, which the bench itself does not read.
outputs_equal_fails:
	@rm -rf $(OWN_CHECK_DIR)/outputs_equal_broken
	@mkdir -p $(OWN_CHECK_DIR)/outputs_equal_broken
	$(call run,$(PYTHON) check/break_outputs.py design.json $(OWN_CHECK_DIR)/outputs_equal_broken/source,$(OWN_CHECK_DIR)/outputs_equal_broken/break.log)
	@cat $(OWN_CHECK_DIR)/outputs_equal_broken/break.log
	@if $(OUTPUTS_EQUAL) --root $(OWN_CHECK_DIR)/outputs_equal_broken/source --work $(OWN_CHECK_DIR)/outputs_equal_broken \
	  --report $(OWN_CHECK_DIR)/outputs_equal_broken.rpt > $(OWN_CHECK_DIR)/outputs_equal_broken/check.log 2>&1; then \
	  echo "outputs_equal.py passed an inverted res_data bit"; exit 1; \
	fi
	@grep -q "^FAIL outputs_equal: run .*: res_data is [0-9a-f]* in the current RTL and [0-9a-f]* in the release" $(OWN_CHECK_DIR)/outputs_equal_broken.rpt && \
	  grep -q "^| test=.* | pass | differ |" $(OWN_CHECK_DIR)/outputs_equal_broken.rpt || \
	  { cat $(OWN_CHECK_DIR)/outputs_equal_broken/check.log; echo "outputs_equal.py failed on the broken RTL for another reason"; exit 1; }
	@tail -n 1 $(OWN_CHECK_DIR)/outputs_equal_broken.rpt
	@echo "outputs_equal_fails: outputs_equal.py rejected the RTL with res_data[0] inverted after a transfer, as it must"

# k-induction over the sequencer and the gather that no gather start finds a
# second queued wave
PROVE_SEQ_DIR = $(OWN_CHECK_DIR)/prove_seq

prove_seq:
	@rm -rf $(PROVE_SEQ_DIR)
	@mkdir -p $(OWN_CHECK_DIR)
	$(call run,sby -f -d $(PROVE_SEQ_DIR) check/formal/seq.sby prove,$(OWN_CHECK_DIR)/prove_seq.log)
	@grep -q "successful proof by k-induction" $(OWN_CHECK_DIR)/prove_seq.log || { echo "prove_seq: no completed induction"; exit 1; }
	@grep -E "summary: (engine_0|Elapsed clock)" $(OWN_CHECK_DIR)/prove_seq.log
	@echo "prove_seq: proved by k-induction"

# The proof must fail on a copy whose gather start waits while a command is
# accepted, and the start property must be among the failed assertions.
prove_seq_fails:
	@rm -rf $(PROVE_SEQ_DIR)_broken
	@mkdir -p $(PROVE_SEQ_DIR)_broken
	$(call run,$(PYTHON) check/break_start.py $(PROVE_SEQ_DIR)_broken/source,$(PROVE_SEQ_DIR)_broken/break.log)
	@cat $(PROVE_SEQ_DIR)_broken/break.log
	@if (cd $(PROVE_SEQ_DIR)_broken/source && sby -f -d ../prove check/formal/seq.sby prove) > $(PROVE_SEQ_DIR)_broken/prove.log 2>&1; then \
	  echo "prove_seq passed a gather start that waits for a command"; exit 1; \
	fi
	@(cd $(PROVE_SEQ_DIR)_broken/source && sby -f -d ../reach check/formal/seq.sby reach) > $(PROVE_SEQ_DIR)_broken/reach.log 2>&1 || true
	@grep -q "DONE (FAIL" $(PROVE_SEQ_DIR)_broken/prove.log && \
	  grep -q "failed assertion ntd_seq_cone.start_alone" $(PROVE_SEQ_DIR)_broken/reach.log || \
	  { tail -n 20 $(PROVE_SEQ_DIR)_broken/prove.log; echo "prove_seq failed on the broken RTL for another reason"; exit 1; }
	@grep -E "summary: +failed assertion" $(PROVE_SEQ_DIR)_broken/prove.log
	@grep "failed assertion ntd_seq_cone.start_alone" $(PROVE_SEQ_DIR)_broken/reach.log
	@echo "prove_seq_fails: the proof rejected the RTL with a gather start held back by an accepted command, as it must"

# SLVT share of the standard cells
vt_share:
	@mkdir -p $(OWN_CHECK_DIR)
	$(call run,$(OPENROAD_PYTHON) check/vt_share.py $(CHECK_ODB) $(VT_SHARE_LIMIT) $(OWN_CHECK_DIR)/vt_share.rpt,$(OWN_CHECK_DIR)/vt_share.log)
	@cat $(OWN_CHECK_DIR)/vt_share.rpt

# The check must fail on a copy with 40% of its cells swapped to SLVT.
vt_share_fails:
	@mkdir -p $(OWN_CHECK_DIR)
	$(call run,$(OPENROAD_PYTHON) check/break_database.py slvt $(CHECK_ODB) $(OWN_CHECK_DIR)/vt_share_broken.odb,$(OWN_CHECK_DIR)/vt_share_break.log)
	@grep "^break_database" $(OWN_CHECK_DIR)/vt_share_break.log
	@if $(OPENROAD_PYTHON) check/vt_share.py $(OWN_CHECK_DIR)/vt_share_broken.odb $(VT_SHARE_LIMIT) $(OWN_CHECK_DIR)/vt_share_broken.rpt \
	  > $(OWN_CHECK_DIR)/vt_share_broken.log 2>&1; then \
	  echo "vt_share.py passed a database at 40% SLVT"; exit 1; \
	fi
	@grep -q "^FAIL vt_share: SLVT is" $(OWN_CHECK_DIR)/vt_share_broken.rpt || \
	  { cat $(OWN_CHECK_DIR)/vt_share_broken.log; echo "vt_share.py failed on the broken database for another reason"; exit 1; }
	@tail -n 1 $(OWN_CHECK_DIR)/vt_share_broken.rpt
	@echo "vt_share_fails: vt_share.py rejected the database at 40% SLVT, as it must"

# core utilization against the floorplan's target
utilization:
	@mkdir -p $(OWN_CHECK_DIR)
	$(call run,$(OPENROAD_PYTHON) check/utilization.py $(UTILIZATION_ODB) flow/floorplan.toml $(OWN_CHECK_DIR)/utilization.rpt $(CHECK_ODB),$(OWN_CHECK_DIR)/utilization.log)
	@cat $(OWN_CHECK_DIR)/utilization.rpt

# The check must fail on a copy whose core is cut to 80% of its width.
utilization_fails:
	@mkdir -p $(OWN_CHECK_DIR)
	$(call run,$(OPENROAD_PYTHON) check/break_database.py core $(UTILIZATION_ODB) $(OWN_CHECK_DIR)/utilization_broken.odb,$(OWN_CHECK_DIR)/utilization_break.log)
	@grep "^break_database" $(OWN_CHECK_DIR)/utilization_break.log
	@if $(OPENROAD_PYTHON) check/utilization.py $(OWN_CHECK_DIR)/utilization_broken.odb flow/floorplan.toml $(OWN_CHECK_DIR)/utilization_broken.rpt \
	  > $(OWN_CHECK_DIR)/utilization_broken.log 2>&1; then \
	  echo "utilization.py passed a core cut to 80% of its width"; exit 1; \
	fi
	@grep -q "^FAIL utilization:" $(OWN_CHECK_DIR)/utilization_broken.rpt || \
	  { cat $(OWN_CHECK_DIR)/utilization_broken.log; echo "utilization.py failed on the broken database for another reason"; exit 1; }
	@tail -n 1 $(OWN_CHECK_DIR)/utilization_broken.rpt
	@echo "utilization_fails: utilization.py rejected the database with a narrower core, as it must"

# hand-off views read back: the abstract and netlist into OpenROAD, each
# timing model into OpenSTA as a black box under the functional constraints
# The views are read as they stand, so a missing one fails and is not built.
VIEWS_CHECK_DIR ?= $(BUILD)/views
VIEWS_CHECK = $(PYTHON) check/views_check.py --platform $(PLATFORM) --macros "$(CHECK_MACROS)" --floorplan flow/floorplan.toml

views_check:
	@mkdir -p $(OWN_CHECK_DIR)
	$(VIEWS_CHECK) --views $(VIEWS_CHECK_DIR) --work $(OWN_CHECK_DIR)/views_check

# The check must fail on a copy whose abstract has lost its VDD pin and whose
# slow timing model has lost the apb_pslverr pin.
views_check_fails:
	@rm -rf $(OWN_CHECK_DIR)/views_broken
	@mkdir -p $(OWN_CHECK_DIR)
	$(call run,$(PYTHON) check/break_views.py $(VIEWS_CHECK_DIR) $(OWN_CHECK_DIR)/views_broken,$(OWN_CHECK_DIR)/views_break.log)
	@cat $(OWN_CHECK_DIR)/views_break.log
	@if $(VIEWS_CHECK) --views $(OWN_CHECK_DIR)/views_broken --work $(OWN_CHECK_DIR)/views_check_broken \
	  > $(OWN_CHECK_DIR)/views_check_broken.log 2>&1; then \
	  echo "views_check.py passed broken views"; exit 1; \
	fi
	@grep -q "^FAIL supply pins: no VDD pin" $(OWN_CHECK_DIR)/views_broken/views_check.rpt && \
	  grep -q "^FAIL ports: .*ntd_ss.lib has .*lacks apb_pslverr" $(OWN_CHECK_DIR)/views_broken/views_check.rpt || \
	  { cat $(OWN_CHECK_DIR)/views_check_broken.log; echo "views_check.py failed on the broken views for another reason"; exit 1; }
	@grep "^FAIL" $(OWN_CHECK_DIR)/views_broken/views_check.rpt
	@echo "views_check_fails: views_check.py rejected the views without VDD in the abstract and apb_pslverr in the slow model, as it must"

# every check and its twin, one after the other, with one line each
own_checks:
	@mkdir -p $(OWN_CHECK_DIR)
	@failed=0; \
	for target in $(foreach check,$(OWN_CHECKS),$(check) $(check)_fails); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$target > $(OWN_CHECK_DIR)/$$target.log 2>&1; then verdict=passed; \
	  else verdict=failed; failed=$$((failed + 1)); fi; \
	  line=$$(grep -E "^(PASS|FAIL) |^[a-z_]+_fails: " $(OWN_CHECK_DIR)/$$target.log | tail -n 1); \
	  line=$${line#$$target: }; \
	  echo "own_checks: $$target $$verdict in $$(( $$(date +%s) - start )) s: $${line:-$$(tail -n 1 $(OWN_CHECK_DIR)/$$target.log)}"; \
	done; \
	test $$failed -eq 0 || { echo "own_checks: $$failed failed, logs in $(OWN_CHECK_DIR)"; exit 1; }
