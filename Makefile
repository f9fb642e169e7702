include flow/config.mk

SHELL    := /bin/bash
B        := $(BUILD_DIR)
STAMPS   := $(B)/stamps
LOGS     := $(B)/logs
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
NLDM     := $(PLATFORM_DIR)/lib/NLDM

export TMPDIR = /tmp

.PHONY: synth floorplan place stitch check-spares cts groute route eco scan_hold gds pictures views signoff signoff-base revision-trial test-mask-diff early test-checks check test-flow test-model test-units signoff-bench signoff-bench-eco2 signoff-early ci clean openroad FORCE

synth: $(B)/synth.v
floorplan: $(B)/scan.odb
place: $(B)/place.odb
stitch: $(B)/stitch.odb
cts: $(B)/cts.odb
groute: $(B)/groute.odb
route: $(B)/droute.odb
eco: $(B)/eco.odb
scan_hold: $(B)/scan_hold.odb
gds: $(B)/final.gds

# spare cells on the stitched placement
check-spares: $(B)/stitch.odb
	python3 scripts/check_spares.py --def $(B)/stitch.def --chains $(B)/scan_chains.tsv

# inputs of signoff's early check, and the floorplan check on them
early: $(B)/place.odb $(B)/synth.v check

check: $(B)/place.odb
	python3 scripts/check_floorplan.py --reports $(REPORT_DIR) --config flow/config.mk
	python3 scripts/check_spares.py --def $(B)/place.def --stage placed

test-flow:
	bash tests/flow/run.sh

test-model:
	/usr/bin/python3 -m pytest -q -p no:cacheprovider model

test-units:
	bash tests/unit/control/run.sh
	bash tests/unit/front/run.sh
	bash tests/unit/upsample/run.sh

# function checks on the RTL: lock, design, bench and mutants
signoff-bench:
	signoff run signoff/lfr.toml --only lock,design,bench,mutants,coverage,faults

# the same on release 3.1's patched copies, with the deliberate faults of its change
signoff-bench-eco2: eco2-src
	signoff run signoff/lfr_eco2.toml --only lock,design,bench,mutants,coverage,faults

# constraints and taps on the placed database
signoff-early: $(B)/place.odb
	signoff run signoff/lfr.toml --early $(B)/place.odb

# the project's own checks on the RTL and on their small inputs, each with its bad input
test-checks: $(B)/lib/done eco2-src
	bash scripts/four_state.sh $(B)/checks/four_state
	bash tests/four_state/run_bad.sh $(B)/checks/four_state_bad
	LIB_DIR=$(LIB_DIR)/slow OUT=$(B)/checks/measure bash tests/measure/run.sh
	bash tests/scan_shift/run_bad.sh $(B)/checks/scan_shift_bad
	bash tests/spares/run_bad.sh $(B)/checks/spares_bad
	bash tests/base_check/run_bad.sh $(B)/checks/base_bad
	bash tests/power/run.sh
	bash tests/hold_buffers/run.sh

ci: test-model test-units test-checks signoff-bench signoff-bench-eco2 test-flow place check signoff-early

# The whole block from a clean checkout: release 3.0's GDS, views, sign-off and the project's
# own checks, then release 3.1's ECO on it and the same for the ECO. With RELEASE30 set, release
# 3.0 is taken from its release run's database after the sum check instead of being rebuilt.
signoff: $(if $(RELEASE30),,signoff-base) eco2-signoff

signoff-base: views pictures $(B)/synth_spares.v
	DATABASE=$(B)/final.odb OUTPUT=signoff/power_sources.toml $(OPENROAD) scripts/power_sources.tcl > $(LOGS)/power_sources.log 2>&1
	signoff run signoff/lfr.toml --record > $(LOGS)/signoff.log 2>&1; echo "signoff exit $$?" >> $(LOGS)/signoff.log
	tail -3 $(LOGS)/signoff.log
	bash scripts/project_checks.sh $(B)
	grep -q '^SIGNOFF PASS' $(LOGS)/signoff.log

# a metal-only trial on the final database: the revision byte set to REVISION by moving
# each changed bit to the other tie of its pair, then the layout, decks and timing items
REVISION ?= 0x03
TRIAL    := build/lfr_revision
BASE_LAYERS = well fin Gate GCut Active Nselect Pselect LIG LISD V0 SDT SLVT LVT
revision-trial: $(B)/final.odb
	@rm -rf $(TRIAL) && mkdir -p $(TRIAL)/logs $(TRIAL)/reports
	BUILD_DIR=$(TRIAL) REPORT_DIR=$(TRIAL)/reports LIB_DIR=$(LIB_DIR) REVISION_BASE=$(B)/final.odb REVISION=$(REVISION) \
	    $(OPENROAD) flow/revision.tcl > $(TRIAL)/logs/revision.log 2>&1 || { tail -30 $(TRIAL)/logs/revision.log; exit 1; }
	klayout -zz -r flow/gds.py -rd def_path=$(TRIAL)/final.def -rd gds_path=$(TRIAL)/final.gds > $(TRIAL)/logs/gds.log 2>&1
	cat $(TRIAL)/reports/revision.txt
	signoff run signoff/lfr_revision.toml --only frozen,placement,routing,grid,drc,lvs,corners,parasitics,slack \
	    --out $(TRIAL)/signoff > $(TRIAL)/logs/signoff.log 2>&1; echo "signoff exit $$?" >> $(TRIAL)/logs/signoff.log
	tail -3 $(TRIAL)/logs/signoff.log
	$(PYTHON_EXE) scripts/mask_diff.py --base $(B)/final.gds --changed $(TRIAL)/final.gds --top $(DESIGN) \
	    --properties $(PLATFORM_DIR)/KLayout/asap7.lyp --frozen $(BASE_LAYERS) --threads $(THREADS) > $(TRIAL)/reports/mask_diff.txt 2>&1; \
	    echo "mask_diff exit $$?" >> $(TRIAL)/reports/mask_diff.txt
	tail -2 $(TRIAL)/reports/mask_diff.txt
	grep -q '^signoff exit 0$$' $(TRIAL)/logs/signoff.log
	grep -q '^mask_diff exit 0$$' $(TRIAL)/reports/mask_diff.txt

# the small cases of the mask comparison: a metal change that passes under both frozen lists, and four that fail
test-mask-diff:
	bash tests/mask_diff/run_bad.sh $(B)/checks/mask_diff_bad

# Release 3.1: STATUS.REFUSED, CTRL.CLEAR and ID revision 0x03, as a metal-only ECO on
# release 3.0's final database. The RTL and bench change is eco/*.patch, applied to a copy
# of release 3.0's sources, which stay as they are.
E2           := build/lfr_eco2
ECO2_STAMPS  := $(E2)/stamps
ECO2_LOGS    := $(E2)/logs
ECO2_PATCHES := $(sort $(wildcard eco/*.patch))
ECO2_COPIED  := $(RTL_FILES) $(wildcard rtl/models/*.sv) $(wildcard model/*.py) tb/lfr_tb.sv \
                $(wildcard tests/cases/*/*)

.PHONY: eco2-src eco2-synth

eco2-src: $(E2)/src/done
eco2-synth: $(E2)/synth.v

$(ECO2_STAMPS)/src.md5: $(ECO2_PATCHES) $(ECO2_COPIED) FORCE
	$(call stamp,)

# every patch is tried first, so that a patch that does not apply leaves no partial copy
$(E2)/src/done: $(ECO2_STAMPS)/src.md5
	@rm -rf $(E2)/src && mkdir -p $(E2)/src/tests
	@cp -r rtl model tb $(E2)/src/
	@cp -r tests/cases $(E2)/src/tests/
	@for patch in $(ECO2_PATCHES); do \
	    patch -p1 --dry-run --fuzz=0 --batch --quiet -d $(E2)/src < $$patch > /dev/null \
	        || { echo "$$patch does not apply to release 3.0's sources"; rm -rf $(E2)/src; exit 1; }; \
	done
	@for patch in $(ECO2_PATCHES); do patch -p1 --fuzz=0 --batch --quiet -d $(E2)/src < $$patch || exit 1; done
	@touch $@

define run_eco2_stage
	@mkdir -p $(ECO2_LOGS) $(E2)/reports
	@start=$$(date +%s); \
	$(2) > $(ECO2_LOGS)/$(1).log 2>&1 || { tail -30 $(ECO2_LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(E2)/reports/stage_times.txt
endef

# the patched RTL, synthesized as release 3.0's was
$(ECO2_STAMPS)/synth.md5: $(E2)/src/done flow/synth.tcl flow/constant_inputs.py $(STAMPS)/libs.md5 $(B)/lib/done FORCE
	@{ md5sum flow/synth.tcl flow/constant_inputs.py $(STAMPS)/libs.md5 $(E2)/src/rtl/*.sv; \
	    echo '$(strip $(SYNTH_DONT_USE) $(FLOP_DONT_USE) $(ABC_DELAY_PS) $(TIE_CELLS) $(BUFFER_CELL))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(E2)/synth.v: $(ECO2_STAMPS)/synth.md5
	$(call run_eco2_stage,synth,BUILD_DIR=$(E2) REPORT_DIR=$(E2)/reports \
	    RTL_FILES="$$(ls $(E2)/src/rtl/*.sv | LC_ALL=C sort | tr '\n' ' ')" yosys -c flow/synth.tcl)

# Release 3.0's final database as released, the ECO's base. RELEASE30 names the build folder
# of release 3.0's release run, which must match the sums in eco/release-3.0.sha256. Without
# it the base is this build's rebuild of release 3.0, whose base layers need not be release
# 3.0's masks, so that a result made on it is not a metal-only change of the chip's masks.
RELEASE30   ?=
BASE30      := $(E2)/base
BASE_COPIED := final.odb final.def final.v final.gds final.spef scan_chains.tsv

$(ECO2_STAMPS)/base.md5: eco/release-3.0.sha256 scripts/check_base.sh $(if $(RELEASE30),,$(B)/final.gds $(B)/final.spef) FORCE
	$(call stamp,$(RELEASE30))

$(BASE30)/done: $(ECO2_STAMPS)/base.md5
	@rm -rf $(BASE30) && mkdir -p $(BASE30)
	@source=$(or $(RELEASE30),$(B)); \
	    for file in $(BASE_COPIED); do cp $$source/$$file $(BASE30)/ || exit 1; done; \
	    cp -r $$source/reports $(BASE30)/reports
ifneq ($(RELEASE30),)
	bash scripts/check_base.sh $(BASE30) eco/release-3.0.sha256
	@echo "base: release 3.0's final database as released, from $(RELEASE30), sums checked" | tee $(BASE30)/origin.txt
else
	@echo "base: a rebuild of release 3.0 in $(B), not release 3.0's database as released;" \
	    "its base layers need not be release 3.0's masks, so the ECO's result is not a metal-only change" \
	    | tee $(BASE30)/origin.txt
endif
	@touch $@

# the ECO on release 3.0's final database: spares rewired, the changed nets routed on M2 to M5
ECO2_ROUTE_LAYERS = M2-M5
ECO2_ENV = BUILD_DIR=$(E2) REPORT_DIR=$(E2)/reports ECO_BASE=$(BASE30)/final.odb ECO2_ROUTE_LAYERS=$(ECO2_ROUTE_LAYERS)

$(ECO2_STAMPS)/eco.md5: $(ECO2_STAMPS)/base.md5 $(BASE30)/done $(B)/lib/done flow/eco2.tcl flow/eco_common.tcl flow/eco_session.tcl \
    flow/hold_buffers.tcl flow/setup.tcl flow/report.tcl constraints/func.sdc FORCE
	$(call stamp,$(ECO2_ROUTE_LAYERS) $(CLOCK_LAYERS) $(ROUTING_ADJUSTMENT))

$(E2)/final.odb: $(ECO2_STAMPS)/eco.md5
	@if [[ -n "$(RELEASE30)" ]]; then bash scripts/check_base.sh $(BASE30) eco/release-3.0.sha256 > /dev/null || exit 1; fi
	@mkdir -p $(E2)/reports
	@cp $(BASE30)/reports/floorplan.json $(BASE30)/reports/outline.json $(E2)/reports/
	@cp $(BASE30)/scan_chains.tsv $(E2)/
	$(call run_eco2_stage,eco2,$(ECO2_ENV) $(OPENROAD) flow/eco2.tcl)

$(ECO2_STAMPS)/gds.md5: $(E2)/final.odb flow/gds.py FORCE
	$(call stamp,$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(CELL_GDS))

$(E2)/final.gds: $(ECO2_STAMPS)/gds.md5
	$(call run_eco2_stage,gds,klayout -zz -r flow/gds.py -rd def_path=$(E2)/final.def -rd gds_path=$@)

# reference of the equivalence check: the patched RTL's synthesis with the unused spares
$(ECO2_STAMPS)/reference.md5: $(E2)/synth.v $(E2)/final.odb scripts/spare_reference.py FORCE
	$(call stamp,)

$(E2)/synth_spares.v: $(ECO2_STAMPS)/reference.md5
	$(call run_eco2_stage,reference,python3 scripts/spare_reference.py --synth $(E2)/synth.v --netlist $(E2)/final.v \
	    --out $@ --skip-used)

.PHONY: eco2 eco2-views eco2-pictures eco2-masks eco2-sign eco2-checks eco2-signoff check-base test-base-check
eco2: $(E2)/final.gds

check-base: $(BASE30)/done
	cat $(BASE30)/origin.txt

# the sum check on a changed copy of the kept database's netlist, which must fail
test-base-check:
	bash tests/base_check/run_bad.sh $(B)/checks/base_bad $(RELEASE30)

# release 3.1's views, pictures, mask comparison, sign-off and the project's checks
eco2-views: $(E2)/final.gds
	@mkdir -p $(E2)/views
	$(ECO2_ENV) VIEW_CORNER=slow $(OPENROAD) flow/views.tcl > $(ECO2_LOGS)/views_slow.log 2>&1
	$(ECO2_ENV) VIEW_CORNER=fast $(OPENROAD) flow/views.tcl > $(ECO2_LOGS)/views_fast.log 2>&1
	cp $(E2)/final.gds $(E2)/final.v $(E2)/final.spef $(E2)/views/
	cp constraints/func.sdc constraints/shift.sdc $(E2)/views/
	python3 scripts/check_views.py --views $(E2)/views --netlist $(E2)/final.v --spef $(E2)/final.spef \
	    --lib-dir $(LIB_DIR) --sram-libs $(SRAM_LIBS) --threads $(THREADS) --work $(E2)/checks/views \
	    > $(ECO2_LOGS)/check_views.log 2>&1 || { tail -20 $(ECO2_LOGS)/check_views.log; exit 1; }
	tail -1 $(ECO2_LOGS)/check_views.log

eco2-pictures: $(E2)/final.gds
	$(call run_eco2_stage,picture_routed,klayout -zz -r flow/picture.py -rd def_path=$(E2)/final.def -rd style=routed \
	    -rd picture_path=runs/$(DESIGN)_eco2_routed.png)
	$(call run_eco2_stage,picture_overview,klayout -zz -r flow/picture.py -rd def_path=$(E2)/final.def -rd style=overview \
	    -rd picture_path=runs/$(DESIGN)_eco2_overview.png)

# Every layer below M1 holds the cells, and V5 to M7 the supply straps and the clock trunk.
ECO2_FROZEN_LAYERS = $(BASE_LAYERS) V5 M6 V6 M7
eco2-masks: $(E2)/final.gds
	$(PYTHON_EXE) scripts/mask_diff.py --base $(BASE30)/final.gds --changed $(E2)/final.gds --top $(DESIGN) \
	    --properties $(PLATFORM_DIR)/KLayout/asap7.lyp --frozen $(ECO2_FROZEN_LAYERS) --threads $(THREADS) \
	    > $(E2)/reports/mask_diff.txt 2>&1; echo "mask_diff exit $$?" >> $(E2)/reports/mask_diff.txt
	tail -2 $(E2)/reports/mask_diff.txt
	grep -q '^mask_diff exit 0$$' $(E2)/reports/mask_diff.txt

# Sign-off and the project's checks are independent, so make -j runs them side by side.
eco2-signoff: eco2-views eco2-pictures eco2-masks eco2-sign eco2-checks
	@cat $(BASE30)/origin.txt
	@tail -3 $(ECO2_LOGS)/signoff.log
	@cat $(E2)/checks/summary.txt
	grep -q '^SIGNOFF PASS' $(ECO2_LOGS)/signoff.log
	! grep -q ' FAIL ' $(E2)/checks/summary.txt

eco2-sign: $(E2)/final.gds $(E2)/synth_spares.v eco2-src
	@mkdir -p $(ECO2_LOGS)
	signoff run signoff/lfr_eco2.toml --record > $(ECO2_LOGS)/signoff.log 2>&1; echo "signoff exit $$?" >> $(ECO2_LOGS)/signoff.log

eco2-checks: $(E2)/final.gds eco2-src
	-SPARE_OPTIONS='--after-eco --revision 0x03' bash scripts/project_checks.sh $(E2) $(E2)/src

clean:
	rm -rf $(B) $(E2)

# a session with the flow's settings, for example: make openroad SCRIPT=debug.tcl
openroad:
	openroad -no_init -no_splash -threads $(THREADS) $(SCRIPT)

FORCE:

# A stage reruns when the content of its inputs changes. Each stamp holds the md5 of the
# stage's files and its settings, and is rewritten only when that content differs.
define stamp
	@mkdir -p $(@D)
	@{ md5sum /dev/null $(filter-out FORCE %/done,$^); echo '$(strip $(1))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	@mkdir -p $(LOGS) $(REPORT_DIR)
	@start=$$(date +%s); \
	$(2) > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(REPORT_DIR)/stage_times.txt
endef

# libraries, copied from the kit at run time
LIB_SOURCES = $(filter-out %FAKE.lib,$(wildcard \
    $(foreach vt,$(VT_MAIN) $(VT_FAST),$(foreach corner,SS FF,$(NLDM)/asap7sc7p5t_*_$(vt)_$(corner)_nldm_*.lib*))))

$(STAMPS)/libs.md5: $(LIB_SOURCES) FORCE
	$(call stamp,$(VT_MAIN) $(VT_FAST))

$(B)/lib/done: $(STAMPS)/libs.md5
	@rm -rf $(B)/lib && mkdir -p $(B)/lib/synth $(B)/lib/slow $(B)/lib/fast
	@for source in $(LIB_SOURCES); do \
	    name=$$(basename $$source .gz); \
	    case $$name in *_SS_*) corner=slow;; *) corner=fast;; esac; \
	    if [[ $$source == *.gz ]]; then zcat $$source > $(B)/lib/$$corner/$$name; else cp $$source $(B)/lib/$$corner/$$name; fi; \
	    if [[ $$corner == slow && $$name == *_$(VT_MAIN)_* ]]; then cp $(B)/lib/$$corner/$$name $(B)/lib/synth/; fi; \
	done
	@touch $@

# synthesis
$(STAMPS)/synth.md5: $(RTL_FILES) flow/synth.tcl flow/constant_inputs.py $(STAMPS)/libs.md5 $(B)/lib/done FORCE
	$(call stamp,$(RTL_FILES) $(SYNTH_DONT_USE) $(FLOP_DONT_USE) $(ABC_DELAY_PS) $(TIE_CELLS) $(BUFFER_CELL))

$(B)/synth.v: $(STAMPS)/synth.md5
	$(call run_stage,synth,yosys -c flow/synth.tcl)

# physical stages, each from the database of the one before
$(STAMPS)/floorplan.md5: $(B)/synth.v flow/setup.tcl flow/floorplan.tcl $(wildcard flow/spare_plan.tcl) $(STAMPS)/libs.md5 FORCE
	$(call stamp,$(CORE_UTILIZATION) $(CORE_UTILIZATION_MAX) $(DIE_ASPECT) $(DIE_ASPECT_TOLERANCE) $(CORE_MARGIN) \
	    $(CORE_SIZE) $(SCAN_FLOP) $(PLAIN_FLOP) $(ROUTING_LAYERS) $(CLOCK_LAYERS))

$(STAMPS)/macros.md5: $(B)/floorplan.odb flow/macros.tcl FORCE
	$(call stamp,$(REFERENCE_WIDTH) $(REFERENCE_HEIGHT) $(ZONE_WEST) $(ZONE_CENTRE) $(ZONE_EAST) \
	    $(MACRO_HALO) $(PIN_CHANNEL))

$(STAMPS)/pins.md5: $(B)/macros.odb flow/pins.tcl flow/pin_order.txt FORCE
	$(call stamp,$(ZONE_NORTH) $(PIN_LAYER_HOR) $(PIN_LAYER_VER))

$(STAMPS)/pdn.md5: $(B)/pins.odb flow/pdn.tcl FORCE
	$(call stamp,$(TAP_CELL) $(TAP_DISTANCE) $(TOP_SUPPLY_LAYER))

$(STAMPS)/scan.md5: $(B)/pdn.odb flow/scan_swap.tcl flow/report.tcl FORCE
	$(call stamp,$(SCAN_FLOP) $(PLAIN_FLOP))

$(STAMPS)/spares.md5: $(B)/scan.odb flow/spares.tcl flow/spare_plan.tcl FORCE
	$(call stamp,$(SCAN_FLOP) $(SPARE_BANK_AT) $(REFERENCE_WIDTH) $(REFERENCE_HEIGHT) $(MACRO_HALO))

$(STAMPS)/place.md5: $(B)/spares.odb flow/place.tcl flow/report.tcl constraints/func.sdc FORCE
	$(call stamp,$(PLACE_DENSITY) $(PLACE_PAD) $(FLOW_DONT_USE) $(NORTH_DEPTH))

$(B)/floorplan.odb: $(STAMPS)/floorplan.md5
	$(call run_stage,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(B)/macros.odb: $(STAMPS)/macros.md5
	$(call run_stage,macros,$(OPENROAD) flow/macros.tcl)

$(B)/pins.odb: $(STAMPS)/pins.md5
	$(call run_stage,pins,$(OPENROAD) flow/pins.tcl)

$(B)/pdn.odb: $(STAMPS)/pdn.md5
	$(call run_stage,pdn,$(OPENROAD) flow/pdn.tcl)

$(B)/scan.odb: $(STAMPS)/scan.md5
	$(call run_stage,scan,$(OPENROAD) flow/scan_swap.tcl)

$(B)/spares.odb: $(STAMPS)/spares.md5
	$(call run_stage,spares,$(OPENROAD) flow/spares.tcl)

$(B)/place.odb: $(STAMPS)/place.md5
	$(call run_stage,place,$(OPENROAD) flow/place.tcl)

# clock tree, scan chains by clock leaf, timing repair, routing and the final views
$(STAMPS)/stitch.md5: $(B)/tree.odb flow/stitch.tcl flow/report.tcl constraints/func.sdc FORCE
	$(call stamp,$(SCAN_CHAINS) $(SCAN_ENABLE_FANOUT))

$(STAMPS)/gates.md5: $(B)/place.odb flow/clone_gates.tcl constraints/func.sdc FORCE
	$(call stamp,$(GATE_CLUSTER_SIZE) $(GATE_CLUSTER_LOAD) $(GATE_CLUSTER_SPAN) $(CLOCK_CELL_VT))

$(STAMPS)/tree.md5: $(B)/gates.odb flow/cts.tcl constraints/func.sdc FORCE
	$(call stamp,$(CLOCK_PORT_CELL) $(CLOCK_ROOT_CELL) $(CLOCK_TOP_CELL) $(CLOCK_TAP_CELL) $(CLOCK_BUFFERS) $(CLOCK_LEAF_CELL) \
	    $(CLOCK_LEAF_SINKS) $(CLOCK_LEAF_SPAN) $(CLOCK_BRANCH_CELL) $(CLOCK_TAP_FANOUT) $(CLOCK_MAX_FANOUT) \
	    $(ZONE_GATES) $(ZONE_GATE_CELL) $(ISLAND_TAP_SINKS) $(ISLAND_PAD_CELL) $(ISLAND_PAD_PS))

$(STAMPS)/cts.md5: $(B)/stitch.odb flow/cts_repair.tcl flow/report.tcl constraints/func.sdc FORCE
	$(call stamp,$(SETUP_MARGIN) $(HOLD_MARGIN) $(FLOW_DONT_USE) $(CLOCK_SRAM_CELL))

$(STAMPS)/groute.md5: $(B)/cts.odb flow/groute.tcl flow/report.tcl constraints/func.sdc FORCE
	$(call stamp,$(SIGNAL_ROUTE_LAYERS) $(CLOCK_LAYERS) $(ROUTING_ADJUSTMENT) $(SETUP_MARGIN) $(HOLD_MARGIN))

$(STAMPS)/droute.md5: $(B)/groute.odb flow/droute.tcl FORCE
	$(call stamp,$(SIGNAL_ROUTE_LAYERS) $(CLOCK_LAYERS))

# repair on extracted parasitics, and the changed nets routed again
$(STAMPS)/eco.md5: $(B)/droute.odb flow/eco.tcl flow/eco_finish.tcl flow/eco_common.tcl flow/eco_session.tcl flow/report.tcl constraints/func.sdc FORCE
	$(call stamp,$(SIGNAL_ROUTE_LAYERS) $(CLOCK_LAYERS) $(ROUTING_ADJUSTMENT) $(FLOW_DONT_USE) $(ECO_HOLD_MARGIN) $(ECO_SLEW_MARGIN) $(ECO_SLEW_BUFFER))

# scan_in paths repaired on the ECO's extraction, the last routing of the flow
$(STAMPS)/scan_hold.md5: $(B)/eco.odb flow/scan_hold.tcl flow/eco_common.tcl flow/eco_session.tcl constraints/func.sdc FORCE
	$(call stamp,$(SIGNAL_ROUTE_LAYERS) $(CLOCK_LAYERS) $(ROUTING_ADJUSTMENT) $(SCAN_CHAINS) $(SCAN_HOLD_MARGIN) \
	    $(SCAN_HOLD_FLOOR) $(SCAN_HOLD_BUFFER))

$(STAMPS)/final.md5: $(B)/scan_hold.odb flow/final.tcl flow/hold_buffers.tcl flow/report.tcl FORCE
	$(call stamp,$(FILL_CELLS))

$(STAMPS)/gds.md5: $(B)/final.odb flow/gds.py FORCE
	$(call stamp,$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(CELL_GDS))

$(B)/stitch.odb: $(STAMPS)/stitch.md5
	$(call run_stage,stitch,$(OPENROAD) flow/stitch.tcl)

$(B)/gates.odb: $(STAMPS)/gates.md5
	$(call run_stage,gates,$(OPENROAD) flow/clone_gates.tcl)

$(B)/tree.odb: $(STAMPS)/tree.md5
	$(call run_stage,tree,$(OPENROAD) flow/cts.tcl)

$(B)/cts.odb: $(STAMPS)/cts.md5
	$(call run_stage,cts,$(OPENROAD) flow/cts_repair.tcl)

$(B)/groute.odb: $(STAMPS)/groute.md5
	$(call run_stage,groute,$(OPENROAD) flow/groute.tcl)

$(B)/droute.odb: $(STAMPS)/droute.md5
	$(call run_stage,droute,$(OPENROAD) flow/droute.tcl)

$(B)/eco.odb: $(STAMPS)/eco.md5
	$(call run_stage,eco,$(OPENROAD) flow/eco.tcl)
	$(call run_stage,eco_finish,$(OPENROAD) flow/eco_finish.tcl)

$(B)/scan_hold.odb: $(STAMPS)/scan_hold.md5
	$(call run_stage,scan_hold,$(OPENROAD) flow/scan_hold.tcl)

$(B)/final.odb: $(STAMPS)/final.md5
	$(call run_stage,final,$(OPENROAD) flow/final.tcl)

# reference of sign-off's equivalence check: the synthesized netlist with the spare cells
# added as the spares and clock gates stages add them
$(STAMPS)/reference.md5: $(B)/synth.v $(B)/final.odb scripts/spare_reference.py FORCE
	$(call stamp,)

$(B)/synth_spares.v: $(STAMPS)/reference.md5
	$(call run_stage,reference,python3 scripts/spare_reference.py --synth $(B)/synth.v --netlist $(B)/final.v --out $@)

$(B)/final.gds: $(STAMPS)/gds.md5
	$(call run_stage,gds,klayout -zz -r flow/gds.py -rd def_path=$(B)/final.def -rd gds_path=$@)

# pictures of the placed and final layouts, drawn after the stages and read by none
pictures: $(B)/place.odb $(B)/final.gds
	@mkdir -p $(dir $(PICTURE))
	$(call run_stage,picture_placed,klayout -zz -r flow/picture.py -rd def_path=$(B)/place.def \
	    -rd picture_path=$(PICTURE))
	$(call run_stage,picture_routed,klayout -zz -r flow/picture.py -rd def_path=$(B)/final.def -rd style=routed \
	    -rd picture_path=$(ROUTED_PICTURE))
	$(call run_stage,picture_overview,klayout -zz -r flow/picture.py -rd def_path=$(B)/final.def -rd style=overview \
	    -rd picture_path=$(OVERVIEW_PICTURE))

# hand-off views: LEF, Liberty at SS and FF, netlist, parasitics and constraints
views: $(B)/final.gds
	@mkdir -p $(B)/views
	VIEW_CORNER=slow $(OPENROAD) flow/views.tcl > $(LOGS)/views_slow.log 2>&1
	VIEW_CORNER=fast $(OPENROAD) flow/views.tcl > $(LOGS)/views_fast.log 2>&1
	cp $(B)/final.gds $(B)/final.v $(B)/final.spef $(B)/views/
	cp constraints/func.sdc constraints/shift.sdc $(B)/views/
	python3 scripts/check_views.py --views $(B)/views --netlist $(B)/final.v --spef $(B)/final.spef \
	    --lib-dir $(LIB_DIR) --sram-libs $(SRAM_LIBS) --threads $(THREADS) --work $(B)/checks/views \
	    > $(LOGS)/check_views.log 2>&1 || { tail -20 $(LOGS)/check_views.log; exit 1; }
	tail -1 $(LOGS)/check_views.log
	bash tests/views/run_bad.sh $(B) $(B)/checks/views_bad
