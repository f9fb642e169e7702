include flow/config.mk

SHELL    := /bin/bash
B        := $(BUILD_DIR)
STAMPS   := $(B)/stamps
LOGS     := $(B)/logs
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
NLDM     := $(PLATFORM_DIR)/lib/NLDM

export TMPDIR = /tmp

.PHONY: synth floorplan place stitch cts groute route eco gds pictures views signoff early test-checks check test-flow test-model test-units signoff-bench signoff-bench-eco1 signoff-early ci clean openroad FORCE

synth: $(B)/synth.v
floorplan: $(B)/scan.odb
place: $(B)/place.odb
stitch: $(B)/stitch.odb
cts: $(B)/cts.odb
groute: $(B)/groute.odb
route: $(B)/droute.odb
eco: $(B)/eco.odb
gds: $(B)/final.gds

# inputs of signoff's early check, and the floorplan check on them
early: $(B)/place.odb $(B)/synth.v check

check: $(B)/place.odb
	python3 scripts/check_floorplan.py --reports $(REPORT_DIR) --config flow/config.mk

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
	signoff run signoff/lfr.toml --only lock,design,bench,mutants,coverage

# the same on release 2.1's patched copies, with the deliberate faults of its change
signoff-bench-eco1: eco-src
	signoff run signoff/lfr_eco1.toml --only lock,design,bench,mutants,coverage,faults

# constraints and taps on the placed database
signoff-early: $(B)/place.odb
	signoff run signoff/lfr.toml --early $(B)/place.odb

# the project's own checks on the RTL and on their small inputs, each with its bad input
test-checks: $(B)/lib/done
	bash scripts/four_state.sh $(B)/checks/four_state
	bash tests/four_state/run_bad.sh $(B)/checks/four_state_bad
	LIB_DIR=$(LIB_DIR)/slow OUT=$(B)/checks/measure bash tests/measure/run.sh
	bash tests/scan_shift/run_bad.sh $(B)/checks/scan_shift_bad
	bash tests/power/run.sh

ci: test-model test-units test-checks signoff-bench signoff-bench-eco1 test-flow place check signoff-early

# the whole level from a clean checkout: GDS, views, sign-off and the project's own checks, for
# release 2.0 and then for release 2.1, the ECO on its database
signoff: views pictures
	DATABASE=$(B)/final.odb OUTPUT=signoff/power_sources.toml $(OPENROAD) scripts/power_sources.tcl > $(LOGS)/power_sources.log 2>&1
	signoff run signoff/lfr.toml --record > $(LOGS)/signoff.log 2>&1; echo "signoff exit $$?" >> $(LOGS)/signoff.log
	tail -3 $(LOGS)/signoff.log
	bash scripts/project_checks.sh $(B)
	grep -q '^SIGNOFF PASS' $(LOGS)/signoff.log
	$(MAKE) eco1-signoff

clean:
	rm -rf $(B) $(E)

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
$(STAMPS)/floorplan.md5: $(B)/synth.v flow/setup.tcl flow/floorplan.tcl $(STAMPS)/libs.md5 FORCE
	$(call stamp,$(CORE_UTILIZATION) $(CORE_ASPECT) $(CORE_MARGIN) $(CORE_SIZE) $(SCAN_FLOP) $(PLAIN_FLOP) \
	    $(ROUTING_LAYERS) $(CLOCK_LAYERS))

$(STAMPS)/macros.md5: $(B)/floorplan.odb flow/macros.tcl FORCE
	$(call stamp,$(REFERENCE_WIDTH) $(REFERENCE_HEIGHT) $(ZONE_WEST) $(ZONE_CENTRE) $(ZONE_EAST) \
	    $(MACRO_HALO) $(PIN_CHANNEL))

$(STAMPS)/pins.md5: $(B)/macros.odb flow/pins.tcl flow/pin_order.txt FORCE
	$(call stamp,$(ZONE_NORTH) $(PIN_LAYER_HOR) $(PIN_LAYER_VER))

$(STAMPS)/pdn.md5: $(B)/pins.odb flow/pdn.tcl FORCE
	$(call stamp,$(TAP_CELL) $(TAP_DISTANCE) $(TOP_SUPPLY_LAYER))

$(STAMPS)/scan.md5: $(B)/pdn.odb flow/scan_swap.tcl flow/report.tcl FORCE
	$(call stamp,$(SCAN_FLOP) $(PLAIN_FLOP))

$(STAMPS)/place.md5: $(B)/scan.odb flow/place.tcl flow/report.tcl constraints/func.sdc FORCE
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

$(STAMPS)/final.md5: $(B)/eco.odb flow/final.tcl flow/report.tcl FORCE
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

$(B)/final.odb: $(STAMPS)/final.md5
	$(call run_stage,final,$(OPENROAD) flow/final.tcl)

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

# Release 2.1: the smoothing skip, as an ECO on release 2.0's final database. The RTL,
# model and bench change is eco/*.patch, applied to a copy of release 2.0's sources, which
# stay as they are.
E           := build/lfr_eco1
ECO_STAMPS  := $(E)/stamps
ECO_LOGS    := $(E)/logs
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED  := $(RTL_FILES) $(wildcard rtl/models/*.sv) $(wildcard model/*.py) tb/lfr_tb.sv \
               $(wildcard tests/cases/*/*)

.PHONY: eco-src eco-synth

eco-src: $(E)/src/done
eco-synth: $(E)/synth.v

$(ECO_STAMPS)/src.md5: $(ECO_PATCHES) $(ECO_COPIED) FORCE
	$(call stamp,)

# every patch is tried first, so that a patch that does not apply leaves no partial copy; the
# patched generator then writes every case again, release 2.0's with their SMOOTH word and the new
# ones beside them
$(E)/src/done: $(ECO_STAMPS)/src.md5
	@rm -rf $(E)/src && mkdir -p $(E)/src/tests
	@cp -r rtl model tb $(E)/src/
	@cp -r tests/cases $(E)/src/tests/
	@for patch in $(ECO_PATCHES); do \
	    patch -p1 --dry-run --fuzz=0 --batch --quiet -d $(E)/src < $$patch > /dev/null \
	        || { echo "$$patch does not apply to release 2.0's sources"; rm -rf $(E)/src; exit 1; }; \
	done
	@for patch in $(ECO_PATCHES); do patch -p1 --fuzz=0 --batch --quiet -d $(E)/src < $$patch || exit 1; done
	@/usr/bin/python3 $(E)/src/model/gen_cases.py --out $(E)/src/tests/cases --quiet
	@touch $@

define run_eco_stage
	@mkdir -p $(ECO_LOGS) $(E)/reports
	@start=$$(date +%s); \
	$(2) > $(ECO_LOGS)/$(1).log 2>&1 || { tail -30 $(ECO_LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(E)/reports/stage_times.txt
endef

# the patched RTL, synthesized as release 2.0's was
$(ECO_STAMPS)/synth.md5: $(E)/src/done flow/synth.tcl flow/constant_inputs.py $(STAMPS)/libs.md5 $(B)/lib/done FORCE
	@{ md5sum flow/synth.tcl flow/constant_inputs.py $(STAMPS)/libs.md5 $(E)/src/rtl/*.sv; \
	    echo '$(strip $(SYNTH_DONT_USE) $(FLOP_DONT_USE) $(ABC_DELAY_PS) $(TIE_CELLS) $(BUFFER_CELL))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(E)/synth.v: $(ECO_STAMPS)/synth.md5
	$(call run_eco_stage,synth,BUILD_DIR=$(E) REPORT_DIR=$(E)/reports \
	    RTL_FILES="$$(ls $(E)/src/rtl/*.sv | LC_ALL=C sort | tr '\n' ' ')" yosys -c flow/synth.tcl)

# files of release 2.0's build that the ECO reads, written beside the databases of their stages
$(B)/final.v: $(B)/final.odb ;
$(B)/scan_chains.tsv: $(B)/stitch.odb ;
$(REPORT_DIR)/floorplan.json: $(B)/scan.odb ;
$(REPORT_DIR)/eco_drc.rpt: $(B)/eco.odb ;

# the patch: changed flops and their cones, from release 2.0's final netlist and the new synthesis
$(ECO_STAMPS)/patch.md5: $(E)/synth.v $(B)/final.v scripts/eco_patch.py $(STAMPS)/libs.md5 FORCE
	$(call stamp,)

$(E)/edits.json: $(ECO_STAMPS)/patch.md5
	$(call run_eco_stage,patch,python3 scripts/eco_patch.py --base $(B)/final.v --patched $(E)/synth.v \
	    --liberty $(sort $(wildcard $(LIB_DIR)/slow/*.lib)) $(SRAM_LIBS) --out $@)

# the ECO on release 2.0's final database: edits, placement, scan, routing, then fill and views
ECO_ENV = BUILD_DIR=$(E) REPORT_DIR=$(E)/reports ECO_BASE=$(B)/final.odb ECO_EDITS=$(E)/edits.json \
          ECO_BASE_CHAINS=$(B)/scan_chains.tsv ECO_BASE_DRC=$(REPORT_DIR)/eco_drc.rpt

$(ECO_STAMPS)/eco.md5: $(E)/edits.json $(B)/final.odb $(B)/scan_chains.tsv $(REPORT_DIR)/eco_drc.rpt \
    $(REPORT_DIR)/floorplan.json flow/eco1.tcl flow/eco1_common.tcl \
    flow/eco1_finish.tcl flow/eco_common.tcl flow/eco_session.tcl flow/setup.tcl flow/report.tcl constraints/func.sdc FORCE
	$(call stamp,$(SIGNAL_ROUTE_LAYERS) $(CLOCK_LAYERS) $(ROUTING_ADJUSTMENT) $(FILL_CELLS) $(SCAN_FLOP) \
	    $(ECO1_HOLD_MARGIN) $(ECO1_HOLD_BUFFER))

$(E)/final.odb: $(ECO_STAMPS)/eco.md5
	@mkdir -p $(E)/reports && cp $(REPORT_DIR)/floorplan.json $(E)/reports/
	$(call run_eco_stage,eco1,$(ECO_ENV) $(OPENROAD) flow/eco1.tcl)
	$(call run_eco_stage,eco1_finish,$(ECO_ENV) $(OPENROAD) flow/eco1_finish.tcl)

$(ECO_STAMPS)/gds.md5: $(E)/final.odb flow/gds.py FORCE
	$(call stamp,$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(CELL_GDS))

$(E)/final.gds: $(ECO_STAMPS)/gds.md5
	$(call run_eco_stage,gds,klayout -zz -r flow/gds.py -rd def_path=$(E)/final.def -rd gds_path=$@)

.PHONY: eco1 eco1-patch eco1-views eco1-pictures eco1-signoff
eco1-patch: $(E)/edits.json
eco1: $(E)/final.gds

# release 2.1's views, pictures, sign-off and the project's checks on the ECO's database
eco1-views: $(E)/final.gds
	@mkdir -p $(E)/views
	$(ECO_ENV) VIEW_CORNER=slow $(OPENROAD) flow/views.tcl > $(ECO_LOGS)/views_slow.log 2>&1
	$(ECO_ENV) VIEW_CORNER=fast $(OPENROAD) flow/views.tcl > $(ECO_LOGS)/views_fast.log 2>&1
	cp $(E)/final.gds $(E)/final.v $(E)/final.spef $(E)/views/
	cp constraints/func.sdc constraints/shift.sdc $(E)/views/
	python3 scripts/check_views.py --views $(E)/views --netlist $(E)/final.v --spef $(E)/final.spef \
	    --lib-dir $(LIB_DIR) --sram-libs $(SRAM_LIBS) --threads $(THREADS) --work $(E)/checks/views \
	    > $(ECO_LOGS)/check_views.log 2>&1 || { tail -20 $(ECO_LOGS)/check_views.log; exit 1; }
	tail -1 $(ECO_LOGS)/check_views.log

eco1-pictures: $(E)/final.gds
	$(call run_eco_stage,picture_routed,klayout -zz -r flow/picture.py -rd def_path=$(E)/final.def -rd style=routed \
	    -rd picture_path=runs/$(DESIGN)_eco1_routed.png)
	$(call run_eco_stage,picture_overview,klayout -zz -r flow/picture.py -rd def_path=$(E)/final.def -rd style=overview \
	    -rd picture_path=runs/$(DESIGN)_eco1_overview.png)

eco1-signoff: eco1-views eco1-pictures
	signoff run signoff/lfr_eco1.toml --record > $(ECO_LOGS)/signoff.log 2>&1; echo "signoff exit $$?" >> $(ECO_LOGS)/signoff.log
	tail -3 $(ECO_LOGS)/signoff.log
	bash scripts/project_checks.sh $(E) $(E)/src
	grep -q '^SIGNOFF PASS' $(ECO_LOGS)/signoff.log
