TOP = ntd
BUILD = build/ntd
PLATFORM = $(FLOW_HOME)/platforms/asap7
SDC = flow/constraints/ntd.sdc
PYTHON ?= python3

# Runs repeat exactly only at a fixed thread count.
THREADS := 8

ROWS := $(shell sed -n 's/^.*parameter[^=]*\<ROWS[[:space:]]*=[[:space:]]*\([0-9][0-9]*\).*$$/\1/p' rtl/ntd.sv 2>/dev/null | head -n 1)

empty :=
space := $(empty) $(empty)

.DELETE_ON_ERROR:
.PHONY: all bench early signoff ci ci-model ci-function ci-flow clean FORCE

all: gds

include flow/synth.mk
include flow/pnr.mk
include check/check.mk

bench:
	signoff run signoff/ntd.toml --only lock,design,bench --out build/signoff/bench

early: $(SYNTH_DIR)/$(TOP).v
	signoff run signoff/ntd.toml --early $< --out build/signoff/early

# sign-off: the layout and views from a clean checkout, the command, the
# clock report with its goals, the project's own checks and the hand-off
# reports, each run whatever the others gave
signoff: gds views picture $(BUILD)/pdn/bumps.toml
	@status=0; \
	signoff run signoff/ntd.toml -j 8 --record --out build/signoff/ntd || status=1; \
	$(MAKE) --no-print-directory clock_report || status=1; \
	$(MAKE) --no-print-directory own_checks || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

# continuous integration: the model's own tests, the bench and its mutants,
# and the flow through placement with its checks, the function and the flow
# side by side
CI_DIR = build/ci
CI_STEPS = model function flow

ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory -k -j3 $(addprefix ci-,$(CI_STEPS)) || true
	@passed=$$(ls $(CI_DIR)/*.pass 2>/dev/null | wc -l); failed=$$(( $(words $(CI_STEPS)) - passed )); \
	  for step in $(CI_STEPS); do test -e $(CI_DIR)/$$step.pass || echo "ci: $$step failed, see $(CI_DIR)/$$step.log"; done; \
	  echo "ci: $$passed passed, $$failed failed"; test $$failed -eq 0

ci-model:
	@$(PYTHON) -m unittest discover -s model > $(CI_DIR)/model.log 2>&1 && touch $(CI_DIR)/model.pass; tail -n 3 $(CI_DIR)/model.log

ci-function:
	@signoff run signoff/ntd.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/ci > $(CI_DIR)/function.log 2>&1 \
	  && touch $(CI_DIR)/function.pass; cat $(CI_DIR)/function.log

ci-flow:
	@$(MAKE) --no-print-directory place flow_checks flow_checks_fails check_floorplan check_floorplan_fails early_place \
	  > $(CI_DIR)/flow.log 2>&1 && touch $(CI_DIR)/flow.pass; tail -n 60 $(CI_DIR)/flow.log

clean:
	rm -rf $(BUILD) build/signoff
