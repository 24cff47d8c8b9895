# ---------------------------------------------------------------------------
# Makefile : Antthrush-ACE build, flow and checks
# ---------------------------------------------------------------------------

SHELL       := /bin/bash
ROOT        := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR   ?= $(ROOT)/build/flow
DESIGN_JSON ?= $(ROOT)/design.json
SDC_FILES   ?= $(ROOT)/constraints/antthrush_flow.sdc
MODE_SDC    ?= func=$(ROOT)/constraints/antthrush_func.sdc shift=$(ROOT)/constraints/antthrush_shift.sdc
CHECK_SDC   ?= $(foreach mode,$(MODE_SDC),$(lastword $(subst =, ,$(mode)))) $(SDC_FILES)
LANES       ?= 4
THREADS     ?= 8
OVERRIDES   ?=

.DEFAULT_GOAL := help
.PHONY: help FORCE

help:
	@echo "make ci             what continuous integration runs"
	@echo "make model          reference model self-checks"
	@echo "make cases          regenerate the bench vectors in tests/cases"
	@echo "make bench          sign-off of the sources, the bench and its goals"
	@echo "make mutants        sign-off mutants and coverage"
	@echo "make unit           spectrum unit test, and its catch of a width mutant"
	@echo "make early          sign-off early checks on the placed database"
	@echo "make place          flow through global placement, scan and repair"
	@echo "make STAGE          one stage and what it needs: $(FLOW_STAGES)"
	@echo "make check-place    checks of the placed design (CI)"
	@echo "make pictures       layout pictures of the placed design"
	@echo "make final          clock trees, routing and the final database"
	@echo "make gds            streamed layout with seal ring and fill"
	@echo "make signoff        the chip to GDS, sign-off and the project's own checks"
	@echo "make check-route, clock-report, four-state, scan-shift, current-density, route-pictures"
	@echo "                    the project's own checks of the routed chip, one at a time"
	@echo "make congestion     global routing estimate of the placed design"
	@echo "make cell-audit     cells and area by class and stage, and by unit"
	@echo "make digests        the digest of each stage's database and netlist in the build folder"
	@echo "make check-digests  those digests against DIGESTS (default: release 1.0.3's list)"
	@echo "make eco            second-peak ECO on the frozen database (draft, see README)"
	@echo "make eco-check-route"
	@echo "                    checks of the routed ECO database, and its floorplan against the frozen one"
	@echo "make handoff        GDS, LEF, Liberty, netlists, SPEF and SDC of the routed database"
	@echo "make pinout         doc/pinout.rst from the routed database"
	@echo "make redo-STAGE     run STAGE again, and everything after it"
	@echo "BUILD_DIR, DESIGN_JSON, SDC_FILES, LANES, THREADS and OVERRIDES (a settings file) may be set."
	@echo "HANDOFF_FROM (folder of the routed database) and HANDOFF_DIR choose the hand-off's input and output."

# ===========================================================================
# Implementation flow
# ===========================================================================

FLOW_STAGES := synth scan floorplan macros blockages pdn gplace stitch place cts grt route closure sizing final
B           := $(BUILD_DIR)
KEY         := cd $(ROOT) && python3 scripts/stage_key.py
TOOLS       := $(shell (yosys -V; openroad -version) 2>/dev/null | md5sum | cut -c1-16)
COMMON      := flow/common.tcl flow/settings.tcl $(OVERRIDES) TOOLS=$(TOOLS) FLOW_HOME=$(FLOW_HOME)
PLATFORM    := $(FLOW_HOME)/platforms/ihp-sg13g2
SLOW_LIBS   := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
               $(PLATFORM)/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib \
               $(PLATFORM)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib

FLOW_ENV := FLOW_DIR=$(ROOT)/flow STAGE_DIR=$(B) THREADS=$(THREADS) LANES=$(LANES) \
            DESIGN_JSON=$(abspath $(DESIGN_JSON)) SDC_FILES="$(abspath $(SDC_FILES))" TMPDIR=/tmp \
            FLOW_OVERRIDES=$(abspath $(OVERRIDES))

.PHONY: flow $(FLOW_STAGES) $(addprefix redo-,$(FLOW_STAGES)) clean-flow
flow: place

$(B)/logs:
	@mkdir -p $@

# Synthesis
$(B)/synth.key: FORCE | $(B)/logs
	@$(KEY) $@ --design $(abspath $(DESIGN_JSON)) flow/synth.tcl flow/abc.script flow/settings.tcl \
	    scripts/synth_figures.py $(OVERRIDES) LANES=$(LANES) TOOLS=$(TOOLS) FLOW_HOME=$(FLOW_HOME)

$(B)/synth.v: $(B)/synth.key
	@echo "== synth (LANES=$(LANES))"
	@rm -f $(B)/synth.figures
	@cd $(B) && $(FLOW_ENV) yosys -q -l logs/synth.log -c $(ROOT)/flow/synth.tcl >/dev/null \
	    || { rm -f $(B)/synth.v; tail -20 $(B)/logs/synth.log; exit 1; }
	@python3 scripts/synth_figures.py $(B)/synth.stat.json $(B)/synth.figures $(SLOW_LIBS) \
	    || { rm -f $(B)/synth.v; exit 1; }
	@printf '%-28s %s\n' netlist_digest $$(md5sum < $(B)/synth.v | cut -c1-32) >> $(B)/synth.figures

synth: $(B)/synth.v

# OpenROAD stages: name, previous checkpoint, extra inputs
define openroad_stage
$(B)/$(1).key: FORCE | $(B)/logs
	@$(KEY) $$@ flow/$(1).tcl $(COMMON) $(3)

$(B)/$(1).odb: $(B)/$(1).key $(B)/$(2)
	@echo "== $(1)"
	@rm -f $(B)/$(1).figures
	@cd $(B) && $(FLOW_ENV) openroad -no_init -exit $(ROOT)/flow/$(1).tcl > logs/$(1).log 2>&1 \
	    || { rm -f $(B)/$(1).odb; tail -20 $(B)/logs/$(1).log; exit 1; }

$(1): $(B)/$(1).odb

redo-$(1):
	@rm -f $(B)/$(1).key
	@$(MAKE) --no-print-directory $(1)
endef

$(eval $(call openroad_stage,scan,synth.v,$(abspath $(DESIGN_JSON))))
$(eval $(call openroad_stage,floorplan,scan.odb,))
$(eval $(call openroad_stage,macros,floorplan.odb,))
$(eval $(call openroad_stage,blockages,macros.odb,))
$(eval $(call openroad_stage,pdn,blockages.odb,))
$(eval $(call openroad_stage,gplace,pdn.odb,$(SDC_FILES)))
$(eval $(call openroad_stage,stitch,gplace.odb,))
$(eval $(call openroad_stage,place,stitch.odb,$(SDC_FILES)))

# Timing of the placed design in each mode, as sign-off sets them
$(B)/timing.key: FORCE | $(B)/logs
	@$(KEY) $@ flow/timing.tcl $(COMMON) $(foreach mode,$(MODE_SDC),$(lastword $(subst =, ,$(mode)))) MODES="$(subst $(ROOT)/,,$(MODE_SDC))"

$(B)/place.timing: $(B)/timing.key $(B)/place.odb
	@for pair in $(MODE_SDC); do \
	    mode=$${pair%%=*}; sdc=$${pair#*=}; echo "== timing $$mode"; \
	    rm -f $(B)/place.$$mode.figures; \
	    (cd $(B) && $(FLOW_ENV) TIMING_STAGE=place TIMING_MODE=$$mode TIMING_SDC=$$sdc \
	        openroad -no_init -exit $(ROOT)/flow/timing.tcl > logs/timing.$$mode.log 2>&1) \
	        || { tail -20 $(B)/logs/timing.$$mode.log; exit 1; }; \
	done
	@touch $@

place: $(B)/place.timing

# Timing of the routed design in each mode, on its extracted parasitics
$(B)/final.timing: $(B)/timing.key $(B)/final.odb
	@for pair in $(MODE_SDC); do \
	    mode=$${pair%%=*}; sdc=$${pair#*=}; echo "== timing $$mode"; \
	    rm -f $(B)/final.$$mode.figures; \
	    (cd $(B) && $(FLOW_ENV) TIMING_STAGE=final TIMING_MODE=$$mode TIMING_SDC=$$sdc TIMING_SPEF=$(B)/final/antthrush.spef \
	        openroad -no_init -exit $(ROOT)/flow/timing.tcl > logs/timing.final.$$mode.log 2>&1) \
	        || { tail -20 $(B)/logs/timing.final.$$mode.log; exit 1; }; \
	done
	@touch $@

final: $(B)/final.timing

$(eval $(call openroad_stage,cts,place.odb,flow/settings_route.tcl flow/clock_balance.tcl $(SDC_FILES)))
$(eval $(call openroad_stage,grt,cts.odb,flow/settings_route.tcl $(SDC_FILES)))
$(eval $(call openroad_stage,route,grt.odb,flow/settings_route.tcl))
$(eval $(call openroad_stage,closure,route.odb,flow/settings_route.tcl flow/settings_closure.tcl flow/repair.tcl flow/clock_pins.tcl flow/extract.tcl $(SDC_FILES)))
$(eval $(call openroad_stage,sizing,closure.odb,flow/settings_route.tcl flow/settings_closure.tcl flow/settings_sizing.tcl flow/repair.tcl flow/clock_pins.tcl flow/extract.tcl $(SDC_FILES)))
$(eval $(call openroad_stage,final,sizing.odb,flow/settings_route.tcl $(SDC_FILES)))

# Parasitics of the routed database, for the closure stage, and of the
# closure database, for the sizing stage
$(B)/closure.odb: $(B)/route.spef
$(B)/sizing.odb: $(B)/closure.spef

define extract_stage
$(B)/$(1).spef: $(B)/$(1).odb
	@echo "== extract $(1)"
	@cd $(B) && $(FLOW_ENV) EXTRACT_STAGE=$(1) openroad -no_init -exit $(ROOT)/flow/extract.tcl > logs/extract.$(1).log 2>&1 \
	    || { rm -f $$@; tail -20 $(B)/logs/extract.$(1).log; exit 1; }
endef
$(eval $(call extract_stage,route))
$(eval $(call extract_stage,closure))

redo-synth:
	@rm -f $(B)/synth.key
	@$(MAKE) --no-print-directory synth

clean-flow:
	rm -rf $(B)

# ===========================================================================
# Checks and pictures of the placed design
# ===========================================================================

.PHONY: check-place pictures congestion

# Global routing estimate, outside CI
congestion: $(B)/place.odb
	@rm -f $(B)/congestion.figures
	@cd $(B) && $(FLOW_ENV) openroad -no_init -exit $(ROOT)/flow/congestion.tcl > logs/congestion.log 2>&1 \
	    || { tail -20 $(B)/logs/congestion.log; exit 1; }
	@grep -h "^FIGURE\|GRT-0096\|Total" $(B)/logs/congestion.log | tail -12

# Constraints, macros and supplies in every mode, then the floorplan and
# scan targets, on the database of one stage: stage, folder, environment,
# extra arguments of the floorplan check
define check_stage
	@status=0; layout=1; \
	for sdc in $(abspath $(CHECK_SDC)); do \
	    log=$(2)/logs/check_$(1).$$(basename $$sdc .sdc).log; \
	    (cd $(2) && $(3) CHECK_STAGE=$(1) CHECK_SDC=$$sdc CHECK_LAYOUT=$$layout openroad -no_init -exit $(ROOT)/flow/check_place.tcl > $$log 2>&1) \
	        || status=1; \
	    grep -h "^CHECK\|FLOW-ERROR\|^Error" $$log || { echo "CHECK no verdict, see $$log"; status=1; }; \
	    layout=0; \
	done; \
	openroad -python -no_init -exit scripts/check_floorplan.py $(2) $(1) $(4) > $(2)/logs/check_floorplan.$(1).log 2>&1 || status=1; \
	grep -h "^CHECK\|Error\|Traceback" $(2)/logs/check_floorplan.$(1).log || { echo "CHECK no verdict from check_floorplan.py"; status=1; }; \
	exit $$status
endef

check-place: $(B)/place.odb
	$(call check_stage,place,$(B),$(FLOW_ENV))

pictures: $(B)/place.odb
	@mkdir -p runs
	@klayout -zz -r scripts/layout_picture.py -rd def=$(B)/place.def -rd png=$(ROOT)/runs/placement.png -rd width=2000
	@klayout -zz -r scripts/layout_picture.py -rd def=$(B)/place.def -rd png=$(ROOT)/runs/placement_small.png -rd width=480

# ===========================================================================
# Routed chip, its own checks and sign-off (outside CI)
# ===========================================================================

.PHONY: gds check-route clock-report four-state scan-shift current-density route-pictures signoff cell-audit

FINAL := $(B)/final

check-route: $(B)/final.odb
	$(call check_stage,final,$(B),$(FLOW_ENV))

# Insertion delay, skew and SRAM clock lead, one corner a session
clock-report: $(B)/final.timing
	@status=0; \
	for corner in slow typ fast; do \
	    (cd $(B) && $(FLOW_ENV) CLOCK_CORNER=$$corner CLOCK_DB=$(FINAL)/antthrush.odb \
	        CLOCK_SDC=$(ROOT)/constraints/antthrush_func.sdc CLOCK_SPEF=$(FINAL)/antthrush.spef \
	        CLOCK_REPORT=$(B)/clock.$$corner.rpt \
	        openroad -no_init -exit $(ROOT)/flow/clock_report.tcl > logs/clock.$$corner.log 2>&1) || status=1; \
	    grep -h "^CLOCK\|^SRAM\|^CHECK" $(B)/logs/clock.$$corner.log \
	        || { echo "CHECK no verdict from clock_report.tcl at $$corner"; status=1; }; \
	done; \
	exit $$status

four-state: $(B)/final.odb
	@python3 scripts/four_state.py $(FINAL)/antthrush.v --out $(B)/four_state

scan-shift: $(B)/final.odb
	@python3 scripts/scan_shift.py $(FINAL)/antthrush.v $(B)/stitch.chains $(B)/scan_shift

# Current density of the grid from the sign-off run's IR-drop solution
current-density:
	@openroad -python -no_init -exit scripts/current_density.py --ir $(SIGNOFF_OUT)/antthrush/ir \
	    --lef $(PLATFORM)/lef/sg13g2_tech.lef --odb $(FINAL)/antthrush.odb

# Streamed layout with the kit's cells, seal ring and fill
gds: $(FINAL)/antthrush.gds

$(FINAL)/antthrush.gds: $(B)/final.odb scripts/gds.py flow/gds_fill.toml
	@echo "== gds"
	@$(PYTHON_EXE) scripts/gds.py --def $(FINAL)/antthrush.def --fill flow/gds_fill.toml \
	    --out $(FINAL)/partial.gds > $(B)/logs/gds.log 2>&1 || { tail -20 $(B)/logs/gds.log; rm -f $(FINAL)/partial.gds; exit 1; }
	@mv $(FINAL)/partial.gds $@

route-pictures: $(B)/final.odb
	@mkdir -p runs
	@klayout -zz -r scripts/layout_picture.py -rd def=$(FINAL)/antthrush.def -rd png=$(ROOT)/runs/routed.png -rd width=2000
	@klayout -zz -r scripts/layout_picture.py -rd def=$(FINAL)/antthrush.def -rd png=$(ROOT)/runs/routed_small.png -rd width=480

# Cells and area by class from synthesis to the routed database, and by
# unit of the core from a synthesis that keeps the units
AUDIT := $(B)/audit

cell-audit: $(B)/final.odb
	@rm -rf $(AUDIT) && mkdir -p $(AUDIT)
	@cd $(AUDIT) && FLOW_DIR=$(ROOT)/flow STAGE_DIR=$(AUDIT) LANES=$(LANES) DESIGN_JSON=$(abspath $(DESIGN_JSON)) \
	    FLOW_HOME=$(FLOW_HOME) TMPDIR=/tmp yosys -q -l synth_units.log -c $(ROOT)/flow/synth_units.tcl > /dev/null
	@for stage in place cts final; do \
	    AUDIT_DB=$(B)/$$stage.odb AUDIT_OUT=$(AUDIT)/$$stage.csv AUDIT_PINS=$(AUDIT)/$$stage.pins.csv \
	        openroad -no_init -exit flow/cell_audit.tcl > $(AUDIT)/$$stage.log 2>&1 \
	        || { tail -5 $(AUDIT)/$$stage.log; exit 1; }; \
	done
	@python3 scripts/cell_audit.py stages --netlist $(B)/synth.v --stat $(B)/synth.stat.json --liberty $(SLOW_LIBS) \
	    --table $(AUDIT)/stages.rst place=$(AUDIT)/place.csv cts=$(AUDIT)/cts.csv final=$(AUDIT)/final.csv
	@python3 scripts/cell_audit.py units --stat $(AUDIT)/synth_units.stat.json --netlist $(AUDIT)/synth_units.v \
	    --flat $(B)/synth.stat.json --liberty $(SLOW_LIBS) --table $(AUDIT)/units.rst
	@python3 scripts/cell_audit.py unused --instances $(AUDIT)/final.csv --pins $(AUDIT)/final.pins.csv \
	    --report $(AUDIT)/final.unused.txt

# The whole chip from the checkout to GDS, sign-off and the project's own
# checks, then the ECO database on it. Once the frozen chip is streamed,
# its checks and sign-off run beside the ECO's build, which reads only
# the frozen final database; the ECO's sign-off follows both, so that
# the two --record runs never write runs/signoff.csv together. The timing
# of the final database, which both sides need, is made before they part:
# made by both at once, one side read the other's half-written corner
# SPEF (run T52), which each reading process now also writes under a name
# of its own. Every step runs even when an earlier one fails, and the
# verdict of each is printed at the end.
.PHONY: signoff signoff-frozen signoff-eco
signoff:
	@$(MAKE) --no-print-directory gds final
	@mkdir -p $(SIGNOFF_OUT)
	@$(MAKE) --no-print-directory signoff-frozen > $(SIGNOFF_OUT)/frozen.log 2>&1 & frozen=$$!; \
	if $(MAKE) --no-print-directory eco; then eco=PASS; else eco=FAIL; fi; \
	wait $$frozen; status=$$?; \
	cat $(SIGNOFF_OUT)/frozen.log; \
	if [ $$eco = PASS ]; then $(MAKE) --no-print-directory signoff-eco || status=1; \
	else echo -e "ECO database:\n  eco build FAIL" > $(SIGNOFF_OUT)/eco.summary; status=1; fi; \
	echo "Summary:"; cat $(SIGNOFF_OUT)/frozen.summary $(SIGNOFF_OUT)/eco.summary; \
	exit $$status

signoff-frozen:
	@status=0; summary="frozen database:"; \
	for check in check-route clock-report four-state scan-shift; do \
	    if $(MAKE) --no-print-directory $$check; then summary="$$summary\n  $$check PASS"; \
	    else summary="$$summary\n  $$check FAIL"; status=1; fi; \
	done; \
	if $(SIGNOFF) -j $(SIGNOFF_J) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/antthrush; then \
	    summary="$$summary\n  signoff SIGNOFF $$($(VERDICT) $(SIGNOFF_OUT)/antthrush/report.json)"; \
	else summary="$$summary\n  signoff FAIL"; status=1; fi; \
	if $(MAKE) --no-print-directory current-density; then summary="$$summary\n  current-density PASS"; \
	else summary="$$summary\n  current-density FAIL"; status=1; fi; \
	echo -e "$$summary" > $(SIGNOFF_OUT)/frozen.summary; \
	exit $$status

signoff-eco:
	@status=0; summary="ECO database:\n  eco build PASS"; \
	for check in eco-check-route eco-clock-report eco-four-state eco-scan-shift; do \
	    if $(MAKE) --no-print-directory $$check; then summary="$$summary\n  $$check PASS"; \
	    else summary="$$summary\n  $$check FAIL"; status=1; fi; \
	done; \
	if $(SIGNOFF_ECO) -j $(SIGNOFF_ECO_J) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/antthrush_eco; then \
	    summary="$$summary\n  signoff SIGNOFF $$($(VERDICT) $(SIGNOFF_OUT)/antthrush_eco/report.json)"; \
	else summary="$$summary\n  signoff FAIL"; status=1; fi; \
	if $(MAKE) --no-print-directory eco-current-density; then summary="$$summary\n  eco-current-density PASS"; \
	else summary="$$summary\n  eco-current-density FAIL"; status=1; fi; \
	echo -e "$$summary" > $(SIGNOFF_OUT)/eco.summary; \
	exit $$status

# ===========================================================================
# Reference model, bench vectors and sign-off of the function
# ===========================================================================

.PHONY: model cases check-cases check-eco-proof bench mutants unit early ci ci-function ci-layout

SIGNOFF     := signoff run signoff/antthrush.toml -D flow=$(B)
SIGNOFF_OUT ?= $(ROOT)/build/signoff
SIGNOFF_J   ?= 4
# The ECO's sign-off runs alone, the frozen one beside the ECO's build
SIGNOFF_ECO_J ?= $(SIGNOFF_J)
# The full run writes its figures to runs/signoff.csv, which later runs
# are held to
SIGNOFF_RECORD ?= --record

model:
	@for check in check_lag_grid check_spectrum check_frontend check_lanes check_second_peak; do \
	    echo "== model/$$check.py"; python3 model/$$check.py || exit 1; \
	done

cases:
	python3 tests/cases/generate.py

# The committed vectors must be what the generator writes from the model
check-cases:
	@rm -rf $(SIGNOFF_OUT)/cases && mkdir -p $(SIGNOFF_OUT)/cases
	@python3 tests/cases/generate.py --out $(SIGNOFF_OUT)/cases > /dev/null
	@for file in tests/cases/*.hex; do \
	    cmp -s $$file $(SIGNOFF_OUT)/cases/$$(basename $$file) \
	        || { echo "CHECK FAIL $$file differs from the generator's output"; exit 1; }; \
	done
	@echo "CHECK PASS vectors equal the generator's output"

# The goals are judged in the full run, since the die area needs the layout
bench:
	$(SIGNOFF) --only lock,design,bench -j $(SIGNOFF_J) --out $(SIGNOFF_OUT)/bench

mutants:
	$(SIGNOFF) --only mutants,coverage -j $(SIGNOFF_J) --out $(SIGNOFF_OUT)/mutants

early: $(B)/place.timing
	$(SIGNOFF) --early $(B)/place.odb -j $(SIGNOFF_J) --out $(SIGNOFF_OUT)/early

# The timing summary must stop on a sign-off folder whose report is cut
check-timing-summary:
	@mkdir -p $(SIGNOFF_OUT)
	@if python3 scripts/timing_summary.py --signoff tests/fixtures/timing_summary_bad --label bad \
	        --out $(SIGNOFF_OUT)/timing_summary_bad.rst > $(SIGNOFF_OUT)/timing_summary_bad.log 2>&1; then \
	    echo "CHECK FAIL timing_summary.py passed a cut report"; exit 1; fi
	@grep -qF -f tests/fixtures/timing_summary_bad/expected.txt $(SIGNOFF_OUT)/timing_summary_bad.log \
	    || { echo "CHECK FAIL timing_summary.py stopped for another reason:"; cat $(SIGNOFF_OUT)/timing_summary_bad.log; exit 1; }
	@echo "CHECK PASS timing_summary.py stops on a cut report"

# The ECO netlist patch's proof on a bad input: a comparator that differs
# from the frozen one only at equal operands, on 32 register bits, has the
# frozen net's random words; it must get new logic, while an adder's carry
# built another way must be proven by the SAT sweep and keep its frozen net
PROOF_CASE := $(ROOT)/tests/cases/eco_proof
PROOF_OUT  := $(SIGNOFF_OUT)/eco_proof
check-eco-proof:
	@mkdir -p $(PROOF_OUT)
	@for side in frozen new; do \
	    SOURCE=$(PROOF_CASE)/$$side.sv LIBERTY=$(firstword $(SLOW_LIBS)) OUT=$(PROOF_OUT)/$$side.v TMPDIR=/tmp \
	        yosys -q -l $(PROOF_OUT)/synth.$$side.log -c $(PROOF_CASE)/synth.tcl > /dev/null \
	        || { echo "CHECK FAIL eco proof case: synthesis of $$side failed"; exit 1; }; \
	done
	@python3 scripts/eco_netlist.py --frozen $(PROOF_OUT)/frozen.v --new $(PROOF_OUT)/new.v \
	    --liberty $(firstword $(SLOW_LIBS)) --out $(PROOF_OUT)/patch.txt > $(PROOF_OUT)/patch.log 2>&1 \
	    || { echo "CHECK FAIL eco_netlist.py stopped:"; cat $(PROOF_OUT)/patch.log; exit 1; }
	@grep -q "^ECO changed input greater" $(PROOF_OUT)/patch.log \
	    || { echo "CHECK FAIL eco_netlist.py reused a comparator that differs at equal operands"; exit 1; }
	@! grep -q "^ECO changed input carry" $(PROOF_OUT)/patch.log \
	    || { echo "CHECK FAIL eco_netlist.py did not prove the equal carry"; exit 1; }
	@grep -Eq "[1-9][0-9]* of [0-9]+ wider ones by SAT sweeping" $(PROOF_OUT)/patch.log \
	    || { echo "CHECK FAIL eco_netlist.py proved nothing by SAT sweeping"; exit 1; }
	@echo "CHECK PASS eco_netlist.py refuses the unequal comparator and proves the equal carry"

# Stage digests of the build folder (def_digest and netlist_digest of each
# stage's figures), and their comparison with a committed list, such as
# release 1.0.3's: make check-digests DIGESTS=runs/release_1_0_3.digests
DIGESTS ?= runs/release_1_0_3.digests
.PHONY: digests check-digests check-digests-cases
digests:
	@python3 scripts/digests.py $(B)

check-digests:
	@python3 scripts/digests.py $(B) --check $(DIGESTS)

# The digest comparison on its cases: an equal list passes, a changed
# digest and a stage without a digest or without figures fail
DIGEST_CASE := tests/cases/digests
check-digests-cases:
	@python3 scripts/digests.py $(DIGEST_CASE)/stages --check $(DIGEST_CASE)/equal.digests > /dev/null \
	    || { echo "CHECK FAIL digests.py refuses the equal list"; exit 1; }
	@for list in differs missing; do \
	    if python3 scripts/digests.py $(DIGEST_CASE)/stages --check $(DIGEST_CASE)/$$list.digests > /dev/null 2>&1; then \
	        echo "CHECK FAIL digests.py passes $(DIGEST_CASE)/$$list.digests"; exit 1; fi; \
	done
	@echo "CHECK PASS digests.py passes the equal list and fails a changed and a missing digest"

# The keep-out wiring check of scripts/check_floorplan.py on small blocks:
# a clean one passes, and a wire, a via, a patch, a branch and a special
# wire of a signal net in the square are each found
.PHONY: check-keepout-cases
check-keepout-cases:
	@openroad -python -no_init -exit tests/unit/keepout/run.py 2>&1 | grep "^CHECK"; exit $${PIPESTATUS[0]}

# The spectrum unit test on its cases, and its sparse case seen to fail on
# the narrowest-width mutant of the block exponent logic
unit:
	tests/unit/spectrum/run.sh $(SIGNOFF_OUT)/unit/spectrum
	tests/unit/spectrum/mutant.sh $(SIGNOFF_OUT)/unit/spectrum_mutant

ci-function: model check-cases check-timing-summary check-eco-proof check-digests-cases check-keepout-cases \
             bench mutants unit

ci-layout: place check-place early

ci:
	@$(MAKE) --no-print-directory -j2 ci-function ci-layout

# ===========================================================================
# Second-peak ECO on the frozen chip (outside CI)
# ===========================================================================

.PHONY: eco eco-netlist eco-timing eco-check-route eco-scan-shift eco-signoff

ECO         := $(B)/eco
ECO_THREADS ?= 4
ECO_ENV     := FLOW_DIR=$(ROOT)/flow STAGE_DIR=$(ECO) THREADS=$(ECO_THREADS) LANES=$(LANES) \
               DESIGN_JSON=$(ECO)/design.json SDC_FILES="$(abspath $(SDC_FILES))" TMPDIR=/tmp \
               FLOW_OVERRIDES=$(abspath $(OVERRIDES))

# Patched sources, their design description and their netlist, by the
# frozen flow's own synthesis script
$(ECO)/synth.v: $(wildcard rtl/*.sv tb/*.sv eco/*.patch) $(DESIGN_JSON) flow/synth.tcl flow/settings.tcl \
                scripts/apply_eco.sh scripts/eco_design.py
	@echo "== eco netlist (LANES=$(LANES))"
	@mkdir -p $(ECO)/logs
	@scripts/apply_eco.sh $(ECO) > $(ECO)/logs/apply_eco.log
	@python3 scripts/eco_design.py $(abspath $(DESIGN_JSON)) $(ECO)
	@cd $(ECO) && $(ECO_ENV) yosys -q -l logs/synth.log -c $(ROOT)/flow/synth.tcl >/dev/null \
	    || { rm -f $(ECO)/synth.v; tail -20 $(ECO)/logs/synth.log; exit 1; }

eco-netlist: $(ECO)/synth.v

# Cell count and area of the patched netlist, for the floorplan check
$(ECO)/synth.figures: $(ECO)/synth.v scripts/synth_figures.py
	@python3 scripts/synth_figures.py $(ECO)/synth.stat.json $@ $(SLOW_LIBS) > /dev/null
	@printf '%-28s %s\n' netlist_digest $$(md5sum < $(ECO)/synth.v | cut -c1-32) >> $@

# The frozen chip, its parasitics and its chains as the ECO's start
$(ECO)/frozen.odb: $(B)/final.timing
	@mkdir -p $(ECO)/logs
	@cp $(FINAL)/antthrush.spef $(ECO)/frozen.spef
	@cp $(B)/stitch.chains $(ECO)/frozen.chains
	@cp $(FINAL)/antthrush.odb $(ECO)/frozen.partial.odb && mv $(ECO)/frozen.partial.odb $@

# ECO stages: name, previous checkpoint, extra inputs
define eco_stage
$(ECO)/$(1).odb: $(ECO)/$(2) flow/$(1).tcl flow/common.tcl flow/settings.tcl flow/settings_route.tcl $(3)
	@echo "== $(1)"
	@rm -f $(ECO)/$(1).figures
	@cd $(ECO) && $(ECO_ENV) openroad -no_init -exit $(ROOT)/flow/$(1).tcl > logs/$(1).log 2>&1 \
	    || { rm -f $(ECO)/$(1).odb; tail -20 $(ECO)/logs/$(1).log; exit 1; }
endef

$(eval $(call eco_stage,eco_patch,frozen.odb,$(ECO)/synth.v scripts/eco_netlist.py flow/settings_closure.tcl flow/settings_eco.tcl flow/repair.tcl $(SDC_FILES)))
$(eval $(call eco_stage,eco_route,eco_patch.odb,))
$(eval $(call eco_stage,eco_clock_pins,eco_route.odb,$(ECO)/eco_route.spef flow/settings_closure.tcl \
    flow/repair.tcl flow/clock_pins.tcl $(SDC_FILES)))
$(eval $(call eco_stage,eco_sizing,eco_clock_pins.odb,$(ECO)/eco_clock_pins.spef flow/sizing.tcl flow/settings_closure.tcl \
    flow/settings_sizing.tcl flow/repair.tcl flow/clock_pins.tcl $(SDC_FILES)))
$(eval $(call eco_stage,eco_fix,eco_sizing.odb,$(ECO)/eco_sizing.spef flow/settings_closure.tcl flow/settings_eco.tcl \
    flow/repair.tcl $(SDC_FILES)))
$(eval $(call eco_stage,eco_final,eco_fix.odb,$(SDC_FILES)))

# Parasitics of the ECO's routed database, for its clock pin stage, and of
# that stage's database, for the sizing stage, and of the sizing stage's
# database, for the fix stage
define eco_extract
$(ECO)/$(1).spef: $(ECO)/$(1).odb flow/extract.tcl
	@echo "== extract $(1)"
	@cd $(ECO) && $(ECO_ENV) EXTRACT_STAGE=$(1) openroad -no_init -exit $(ROOT)/flow/extract.tcl \
	    > logs/extract.$(1).log 2>&1 || { rm -f $$@; tail -20 $(ECO)/logs/extract.$(1).log; exit 1; }
endef
$(eval $(call eco_extract,eco_route))
$(eval $(call eco_extract,eco_clock_pins))
$(eval $(call eco_extract,eco_sizing))

# Streamed layout of the ECO database, as for the frozen chip
$(ECO)/final/antthrush.gds: $(ECO)/eco_final.odb scripts/gds.py flow/gds_fill.toml
	@echo "== eco gds"
	@$(PYTHON_EXE) scripts/gds.py --def $(ECO)/final/antthrush.def --fill flow/gds_fill.toml \
	    --out $(ECO)/final/partial.gds > $(ECO)/logs/gds.log 2>&1 \
	    || { tail -20 $(ECO)/logs/gds.log; rm -f $(ECO)/final/partial.gds; exit 1; }
	@mv $(ECO)/final/partial.gds $@

eco: $(ECO)/final/antthrush.gds

eco-pictures: $(ECO)/eco_final.odb
	@mkdir -p runs
	@klayout -zz -r scripts/layout_picture.py -rd def=$(ECO)/final/antthrush.def -rd png=$(ROOT)/runs/eco_routed.png -rd width=2000
	@klayout -zz -r scripts/layout_picture.py -rd def=$(ECO)/final/antthrush.def -rd png=$(ROOT)/runs/eco_routed_small.png -rd width=480

# Timing of the ECO database in each mode, on its extracted parasitics
eco-timing: $(ECO)/eco_final.odb
	@for pair in $(MODE_SDC); do \
	    mode=$${pair%%=*}; sdc=$${pair#*=}; echo "== eco timing $$mode"; \
	    rm -f $(ECO)/eco_final.$$mode.figures; \
	    (cd $(ECO) && $(ECO_ENV) TIMING_STAGE=eco_final TIMING_MODE=$$mode TIMING_SDC=$$sdc \
	        TIMING_SPEF=$(ECO)/final/antthrush.spef \
	        openroad -no_init -exit $(ROOT)/flow/timing.tcl > logs/timing.$$mode.log 2>&1) \
	        || { tail -20 $(ECO)/logs/timing.$$mode.log; exit 1; }; \
	done

# The routed checks on the ECO database. Its macros, pad ring, ports, die
# and core must equal the frozen database's.
eco-check-route: $(ECO)/eco_final.odb $(ECO)/synth.figures
	$(call check_stage,eco_final,$(ECO),$(ECO_ENV),--frozen $(ECO)/frozen.odb)

eco-scan-shift: $(ECO)/eco_final.odb
	@python3 scripts/scan_shift.py $(ECO)/final/antthrush.v $(ECO)/eco.chains $(ECO)/scan_shift

eco-four-state: $(ECO)/eco_final.odb
	@python3 scripts/four_state.py $(ECO)/final/antthrush.v --out $(ECO)/four_state

eco-clock-report: $(ECO)/eco_final.odb
	@status=0; \
	for corner in slow typ fast; do \
	    (cd $(ECO) && $(ECO_ENV) CLOCK_CORNER=$$corner CLOCK_DB=$(ECO)/final/antthrush.odb \
	        CLOCK_SDC=$(ROOT)/constraints/antthrush_func.sdc CLOCK_SPEF=$(ECO)/final/antthrush.spef \
	        CLOCK_REPORT=$(ECO)/clock.$$corner.rpt \
	        openroad -no_init -exit $(ROOT)/flow/clock_report.tcl > logs/clock.$$corner.log 2>&1) || status=1; \
	    grep -h "^CLOCK\|^SRAM\|^CHECK" $(ECO)/logs/clock.$$corner.log \
	        || { echo "CHECK no verdict from clock_report.tcl at $$corner"; status=1; }; \
	done; \
	exit $$status

# Current density of the ECO database's grid from its sign-off run
eco-current-density:
	@openroad -python -no_init -exit scripts/current_density.py --ir $(SIGNOFF_OUT)/antthrush_eco/ir \
	    --lef $(PLATFORM)/lef/sg13g2_tech.lef --odb $(ECO)/final/antthrush.odb

# The verdict of a sign-off run, from its report
VERDICT := python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])'

SIGNOFF_ECO := signoff run signoff/antthrush_eco.toml -D flow=$(B) -D eco=$(ECO)

eco-signoff: eco
	$(SIGNOFF_ECO) -j $(SIGNOFF_J) --out $(SIGNOFF_OUT)/antthrush_eco

# Timing summaries of the last sign-off runs of both databases, committed
# with the run's name (make timing-summary RUN=T43)
RUN ?= unnamed run
timing-summary:
	python3 scripts/timing_summary.py --signoff $(SIGNOFF_OUT)/antthrush --label "frozen database (run $(RUN))" \
	    --out doc/timing_frozen.rst
	python3 scripts/timing_summary.py --signoff $(SIGNOFF_OUT)/antthrush_eco --label "ECO database (run $(RUN))" \
	    --out doc/timing_eco.rst

# ===========================================================================
# Hand-off views of a routed database (outside CI)
# ===========================================================================

.PHONY: handoff pinout

# The frozen chip by default. The ECO database is handed off with
# HANDOFF_FROM=$(ECO)/final HANDOFF_DIR=$(ECO)/handoff. Neither target
# builds or streams the database; both take it as it stands.
HANDOFF_FROM    ?= $(FINAL)
HANDOFF_DIR     ?= $(B)/handoff
HANDOFF_DB      := $(HANDOFF_FROM)/antthrush.odb
HANDOFF_MODES   := $(foreach pair,$(MODE_SDC),$(firstword $(subst =, ,$(pair))))
HANDOFF_VIEWS   := antthrush.gds antthrush.lef antthrush.v antthrush_pg.v \
                   antthrush.slow.spef antthrush.typ.spef antthrush.fast.spef \
                   $(foreach mode,$(HANDOFF_MODES),antthrush_$(mode).sdc antthrush_$(mode)_slow.lib antthrush_$(mode)_fast.lib)
HANDOFF_INPUTS  := $(HANDOFF_DB) flow/handoff.tcl flow/common.tcl flow/settings.tcl flow/settings_route.tcl $(OVERRIDES)
HANDOFF_ENV     := FLOW_DIR=$(ROOT)/flow STAGE_DIR=$(HANDOFF_DIR) THREADS=$(THREADS) TMPDIR=/tmp \
                   FLOW_OVERRIDES=$(abspath $(OVERRIDES)) HANDOFF_DB=$(HANDOFF_DB)

$(HANDOFF_DIR)/logs:
	@mkdir -p $@

# One OpenROAD session: the view's variables, the log name
define handoff_session
	@echo "== handoff $(2)"
	@cd $(HANDOFF_DIR) && $(HANDOFF_ENV) $(1) openroad -no_init -exit $(ROOT)/flow/handoff.tcl > logs/$(2).log 2>&1 \
	    || { rm -f $@; tail -20 $(HANDOFF_DIR)/logs/$(2).log; exit 1; }
endef

# The streamed layout is copied as it is, and only when it is younger than
# the database, so that a stale GDS is never handed off.
$(HANDOFF_DIR)/antthrush.gds: $(HANDOFF_DB) FORCE | $(HANDOFF_DIR)/logs
	@test -s $(HANDOFF_FROM)/antthrush.gds -a $(HANDOFF_FROM)/antthrush.gds -nt $(HANDOFF_DB) \
	    || { echo "HANDOFF-ERROR: $(HANDOFF_FROM)/antthrush.gds is missing, empty or older than the database"; exit 1; }
	@cp -p -u $(HANDOFF_FROM)/antthrush.gds $@

$(HANDOFF_DIR)/antthrush.lef: $(HANDOFF_INPUTS) | $(HANDOFF_DIR)/logs
	$(call handoff_session,HANDOFF_KIND=lef,lef)

$(HANDOFF_DIR)/antthrush.v $(HANDOFF_DIR)/antthrush_pg.v &: $(HANDOFF_INPUTS) | $(HANDOFF_DIR)/logs
	$(call handoff_session,HANDOFF_KIND=verilog,verilog)

$(HANDOFF_DIR)/antthrush.%.spef: $(HANDOFF_FROM)/antthrush.spef $(HANDOFF_INPUTS) | $(HANDOFF_DIR)/logs
	$(call handoff_session,HANDOFF_KIND=spef HANDOFF_CORNER=$* HANDOFF_SPEF=$<,spef.$*)

# Constraints and timing models of one mode: name, SDC
define handoff_mode
$(HANDOFF_DIR)/antthrush_$(1).sdc: $(2) $(HANDOFF_INPUTS) | $(HANDOFF_DIR)/logs
	$$(call handoff_session,HANDOFF_KIND=sdc HANDOFF_MODE=$(1) HANDOFF_SDC=$(2),sdc.$(1))

$(HANDOFF_DIR)/antthrush_$(1)_%.lib: $(HANDOFF_DIR)/antthrush.%.spef $(2) $(HANDOFF_INPUTS) | $(HANDOFF_DIR)/logs
	$$(call handoff_session,HANDOFF_KIND=liberty HANDOFF_CORNER=$$* HANDOFF_MODE=$(1) HANDOFF_SDC=$(2),liberty.$(1).$$*)
endef

$(foreach pair,$(MODE_SDC),$(eval $(call handoff_mode,$(firstword $(subst =, ,$(pair))),$(abspath $(lastword $(subst =, ,$(pair)))))))

handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))
	@status=0; \
	for view in $(HANDOFF_VIEWS); do \
	    test -s $(HANDOFF_DIR)/$$view || { echo "HANDOFF-ERROR: $$view is missing or empty"; status=1; }; \
	done; \
	exit $$status
	@cd $(HANDOFF_DIR) && { \
	    echo "Generated by make handoff (flow/handoff.tcl) from $(HANDOFF_DB)"; \
	    echo; \
	    for view in $(HANDOFF_VIEWS); do \
	        printf "%-28s %12s  %s\n" $$view $$(stat -L -c %s $$view) $$(sha256sum $$view | cut -c1-64); \
	    done; \
	} > MANIFEST.partial && mv MANIFEST.partial MANIFEST
	@cat $(HANDOFF_DIR)/MANIFEST

PINOUT ?= doc/pinout.rst

pinout: $(HANDOFF_DB) | $(HANDOFF_DIR)/logs
	@openroad -python -no_init -exit scripts/pinout.py $(HANDOFF_DB) $(PINOUT) > $(HANDOFF_DIR)/logs/pinout.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/logs/pinout.log; exit 1; }
	@grep -h "^PINOUT" $(HANDOFF_DIR)/logs/pinout.log
