include flow/config.mk

SHELL    := /bin/bash
comma    := ,
B        := $(BUILD_DIR)
STAMPS   := $(B)/stamps
LOGS     := $(B)/logs
# Every build tool is held to exactly THREADS cores, because the tree stage's repair followed
# the cores that its threads got. CORES defaults to the first THREADS cores that make may use.
CORES    ?= $(shell python3 -c 'import os; print(",".join(map(str, sorted(os.sched_getaffinity(0))[:$(THREADS)])))')
ifneq ($(words $(subst $(comma), ,$(CORES))),$(THREADS))
$(error CORES ($(CORES)) does not name exactly THREADS ($(THREADS)) cores)
endif
PIN      := taskset -c $(CORES)
OPENROAD := $(PIN) openroad -no_init -no_splash -exit -threads $(THREADS)
NLDM     := $(PLATFORM_DIR)/lib/NLDM

export TMPDIR = /tmp

.PHONY: synth floorplan place stitch check-spares cts groute route eco scan_hold gds pictures views signoff cts-repeat revision-trial test-mask-diff early test-checks check test-flow test-model test-units signoff-bench signoff-early ci ci-function ci-flow clean openroad FORCE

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

# function checks on the RTL
signoff-bench:
	signoff run signoff/lfr.toml --only lock,design,bench,mutants,coverage,faults

# constraints and taps on the placed database
signoff-early: $(B)/place.odb
	signoff run signoff/lfr.toml --early $(B)/place.odb

# the project's own checks on the RTL and on their small inputs, each with its bad input
test-checks: $(B)/lib/done
	bash scripts/four_state.sh $(B)/checks/four_state
	bash tests/four_state/run_bad.sh $(B)/checks/four_state_bad
	LIB_DIR=$(LIB_DIR)/slow OUT=$(B)/checks/measure bash tests/measure/run.sh
	bash tests/scan_shift/run_bad.sh $(B)/checks/scan_shift_bad
	bash tests/spares/run_bad.sh $(B)/checks/spares_bad
	bash tests/power/run.sh
	bash tests/hold_buffers/run.sh

# the function checks and the flow to placement side by side
ci:
	$(MAKE) -j2 ci-function ci-flow

ci-function:
	$(MAKE) test-model test-units test-checks signoff-bench

ci-flow:
	$(MAKE) test-flow place check signoff-early

# the whole block from a clean checkout: GDS, views, sign-off and the project's own checks
signoff: views pictures $(B)/synth_spares.v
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
	$(PIN) klayout -zz -r flow/gds.py -rd def_path=$(TRIAL)/final.def -rd gds_path=$(TRIAL)/final.gds > $(TRIAL)/logs/gds.log 2>&1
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

clean:
	rm -rf $(B)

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
	echo "$(1) $$(( $$(date +%s) - start )) s on cores $(CORES)" | tee -a $(REPORT_DIR)/stage_times.txt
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
	$(call run_stage,synth,$(PIN) yosys -c flow/synth.tcl)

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
	$(call stamp,$(PLACE_DENSITY) $(PLACE_PAD) $(FLOW_DONT_USE) $(NORTH_DEPTH) $(PORT_FLOP_EXCLUDE))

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

# The cts stage again from the same stitch.odb, once on another set of THREADS cores and once
# on fewer cores at THREADS threads, each database compared with the flow's. The second set
# is the next THREADS cores that make may use, and the third the first REPEAT_CORE_COUNT.
REPEAT_CORE_COUNT ?= 4
REPEAT_MOVED := $(shell python3 -c 'import os; c = sorted(os.sched_getaffinity(0)); n = $(THREADS); print(",".join(map(str, (c[n:2 * n] if len(c) >= 2 * n else c[-n:]))))')
REPEAT_FEWER := $(shell python3 -c 'import os; print(",".join(map(str, sorted(os.sched_getaffinity(0))[:$(REPEAT_CORE_COUNT)])))')
cts-repeat: $(B)/cts.odb
	@rm -rf $(B)/repeat && mkdir -p $(B)/repeat
	@for variant in "moved $(REPEAT_MOVED)" "fewer $(REPEAT_FEWER)"; do \
	    set -- $$variant; folder=$(B)/repeat/$$1; \
	    mkdir -p $$folder/reports && cp $(B)/stitch.odb $(B)/sram_clocks.txt $$folder/; \
	    BUILD_DIR=$$folder REPORT_DIR=$$folder/reports LIB_DIR=$(LIB_DIR) taskset -c $$2 \
	        openroad -no_init -no_splash -exit -threads $(THREADS) flow/cts_repair.tcl > $$folder/cts.log 2>&1 || exit 1; \
	    if cmp -s $$folder/cts.odb $(B)/cts.odb; then same=identical; else same=different; fi; \
	    echo "cts on cores $$2 at $(THREADS) threads: $$same to the flow's cts.odb (cores $(CORES))" | tee -a $(B)/repeat/summary.txt; \
	done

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
	$(call run_stage,gds,$(PIN) klayout -zz -r flow/gds.py -rd def_path=$(B)/final.def -rd gds_path=$@)

# pictures of the placed and final layouts, drawn after the stages and read by none
pictures: $(B)/place.odb $(B)/final.gds
	@mkdir -p $(dir $(PICTURE))
	$(call run_stage,picture_placed,$(PIN) klayout -zz -r flow/picture.py -rd def_path=$(B)/place.def \
	    -rd picture_path=$(PICTURE))
	$(call run_stage,picture_routed,$(PIN) klayout -zz -r flow/picture.py -rd def_path=$(B)/final.def -rd style=routed \
	    -rd picture_path=$(ROUTED_PICTURE))
	$(call run_stage,picture_overview,$(PIN) klayout -zz -r flow/picture.py -rd def_path=$(B)/final.def -rd style=overview \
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
