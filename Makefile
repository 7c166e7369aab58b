# Chaozhou-NCM implementation flow

BUILD ?= build
THREADS = 8
include tools/tools.mk

SOURCES ?= $(sort $(wildcard rtl/*.sv))
SDC = constraints/ncm.sdc
STAMPS = $(BUILD)/stamps
NETLIST = $(BUILD)/synth/ncm.v
OUTLINE = flow/outline.mk
WORK = $(abspath $(BUILD))/flow
RESULTS = $(WORK)/results/ihp-sg13g2/ncm/base
REPORTS = $(WORK)/reports/ihp-sg13g2/ncm/base
LOGS = $(WORK)/logs/ihp-sg13g2/ncm/base
DEFS = $(BUILD)/def
PICTURE_FILE = runs/ncm_layout.png

# The stock flow's stages, with the netlist in place of its synthesis
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk NCM_BUILD=$(abspath $(BUILD)) WORK_HOME=$(WORK) $(FLOW_TOOLS) \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# Stage inputs
# A stage runs again when the content of its inputs changes, not their dates:
# its stamp holds their hash and is rewritten only when that differs.
STAMP = python3 scripts/stamp.py

SYNTH_INPUTS = $(SOURCES) $(SDC) tools/synth.tcl tools/tools.mk
FLOORPLAN_INPUTS = $(NETLIST) $(OUTLINE) $(SDC) flow/config.mk flow/parasitics.tcl flow/layout.tcl flow/floorplan.tcl \
	flow/make_tracks.tcl flow/fastroute.tcl flow/tapcell.tcl flow/pdn.tcl flow/scan_swap.tcl
PLACE_INPUTS = $(STAMPS)/floorplan.sha flow/scan_stitch.tcl flow/place_report.tcl flow/place_guidance.tcl \
	flow/pre_detail_place.tcl
CTS_INPUTS = $(STAMPS)/place.sha flow/post_cts.tcl
ROUTE_INPUTS = $(STAMPS)/cts.sha
FINAL_INPUTS = $(STAMPS)/route.sha

.PHONY: all outline synth floorplan place cts route final flow def picture check-floorplan clean FORCE
all: place

# Synthesis
synth: $(NETLIST)

$(STAMPS)/synth.sha: FORCE
	@$(STAMP) $@ $(SYNTH_INPUTS)

$(NETLIST): $(STAMPS)/synth.sha
	@echo "synth: $(words $(SOURCES)) sources, log in $(@D)/synth.log"
	@mkdir -p $(@D)
	@NUM_CORES=$(THREADS) $(SYNTHESIZE) $(@D) $(SDC) $(SOURCES) > $(@D)/synth.log 2>&1 \
		|| (tail -30 $(@D)/synth.log; exit 1)
	@grep -E "^(cells|registers|area|worst slack|total negative slack|cpu) " $(@D)/synth.log

# Outline
# The outline was frozen with the RTL and is committed in flow/outline.mk.
# make outline derives it again from the current netlist, for comparison.
outline: $(NETLIST)
	python3 scripts/utilization.py $(NETLIST) $(BUILD)/outline.mk | tee $(BUILD)/outline.txt

# Floorplan: macros, pins, keep-outs, power grid and scan flops
floorplan: $(RESULTS)/2_floorplan.odb

$(STAMPS)/floorplan.sha: $(NETLIST) FORCE
	@$(STAMP) $@ $(FLOORPLAN_INPUTS)

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	@echo "floorplan: log in $(LOGS)"
	@mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth do-floorplan

# Placement, with the scan chains stitched after a first global placement
place: $(RESULTS)/3_place.odb

$(STAMPS)/place.sha: $(RESULTS)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(PLACE_INPUTS)

$(RESULTS)/3_place.odb: $(STAMPS)/place.sha
	@echo "place: log in $(LOGS)"
	$(FLOW) do-place
	@cat $(REPORTS)/3_place_timing.rpt

# Clock tree, routing and the final layout
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.odb
flow: final

$(STAMPS)/cts.sha: $(RESULTS)/3_place.odb FORCE
	@$(STAMP) $@ $(CTS_INPUTS)

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha
	$(FLOW) do-cts

$(STAMPS)/route.sha: $(RESULTS)/4_cts.odb FORCE
	@$(STAMP) $@ $(ROUTE_INPUTS)

$(RESULTS)/5_route.odb: $(STAMPS)/route.sha
	$(FLOW) do-route

$(STAMPS)/final.sha: $(RESULTS)/5_route.odb FORCE
	@$(STAMP) $@ $(FINAL_INPUTS)

$(RESULTS)/6_final.odb: $(STAMPS)/final.sha
	$(FLOW) do-final do-gds

# DEF of the placed layout, for the checks and the picture
def: $(DEFS)/3_place.def

$(DEFS)/3_place.def: $(RESULTS)/3_place.odb flow/write_def.tcl
	@mkdir -p $(@D)
	NCM_DB=$< NCM_DEF=$(abspath $@) $(LAYOUT_SCRIPT) flow/write_def.tcl

check-floorplan: $(DEFS)/3_place.def
	python3 scripts/check_floorplan.py $<

picture: $(DEFS)/3_place.def
	@mkdir -p $(dir $(PICTURE_FILE))
	NCM_DEF=$(abspath $<) NCM_PICTURE=$(abspath $(PICTURE_FILE)) $(PICTURE) flow/picture.tcl

clean:
	rm -rf $(BUILD)/synth $(BUILD)/flow $(BUILD)/def $(BUILD)/stamps $(BUILD)/outline.mk $(BUILD)/outline.txt \
		$(BUILD)/scan $(BUILD)/reset $(BUILD)/equiv $(BUILD)/views

# Continuous integration checks
.PHONY: check
check:
	BUILD=$(BUILD) scripts/ci_check.sh

# Scan shift, reset from unknown state, and equivalence with the RTL
CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
GATE_MODELS = $(CELL_MODELS)/sg13g2_stdcell.v $(CELL_MODELS)/sg13g2_udp.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
FINAL_NETLIST ?= $(RESULTS)/6_final.v
RESET_NETLIST ?= $(NETLIST)
SCAN_DIR = $(BUILD)/scan
RESET_DIR = $(BUILD)/reset
EQUIV_DIR = $(BUILD)/equiv

.PHONY: scan-test reset-test equiv

$(RESULTS)/6_final.v: $(RESULTS)/6_final.odb ;

scan-test: $(FINAL_NETLIST)
	@mkdir -p $(SCAN_DIR)
	python3 tests/scan/scan_bench.py $< $(CELL_MODELS)/sg13g2_stdcell.v $(SCAN_DIR)
	@printf '%s\n' +define+FUNCTIONAL $(GATE_MODELS) $(abspath $<) $(abspath $(SCAN_DIR))/ncm_scan_tb.sv \
		> $(SCAN_DIR)/files.f
	$(call simulate,$(SCAN_DIR)/files.f,ncm_scan_tb)

reset-test: $(RESET_NETLIST)
	@mkdir -p $(RESET_DIR)
	@printf '%s\n' +define+FUNCTIONAL $(GATE_MODELS) $(abspath $<) $(CURDIR)/tests/reset/ncm_reset_tb.sv \
		> $(RESET_DIR)/files.f
	@echo "reset-test: $<"
	$(call simulate,$(RESET_DIR)/files.f,ncm_reset_tb)

equiv: $(FINAL_NETLIST) $(NETLIST)
	@$(EQUIVALENCE) $(EQUIV_DIR) $(FINAL_NETLIST) $(NETLIST) $(dir $(NETLIST))stages $(SOURCES)

# Static IR drop of the final layout
IR_CORNER = slow
IR_SUPPLY = 1.08

.PHONY: ir-report
ir-report: $(RESULTS)/6_final.odb
	@echo "ir-report: $(IR_CORNER) corner at $(IR_SUPPLY) V, log in $(LOGS)"
	@$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/ir_report.tcl RUN_LOG_NAME_STEM=ir_report \
		NCM_IR_CORNER=$(IR_CORNER) NCM_IR_SUPPLY=$(IR_SUPPLY) \
		> /dev/null || (tail -20 $(LOGS)/ir_report.log; exit 1)
	@cat $(REPORTS)/ir_report.rpt

# Whole sign-off from a clean build, with the project's own checks
.PHONY: signoff
signoff: clean
	$(MAKE) BUILD=$(BUILD) flow
	$(MAKE) BUILD=$(BUILD) check-floorplan scan-test reset-test equiv ir-report clock-report views
	signoff run signoff/ncm.toml -j $(THREADS)

# Clock insertion report of the final layout, one corner at a time
CLOCK_CORNERS = slow typ fast
CTS_INPUTS += flow/pre_cts.tcl flow/clock_balance.tcl flow/parasitics.tcl
ROUTE_INPUTS += flow/post_global_route.tcl flow/post_detail_route.tcl flow/clock_balance.tcl

.PHONY: clock-report
clock-report: $(RESULTS)/6_final.odb
	@status=0; for corner in $(CLOCK_CORNERS); do \
	  echo "clock-report: $$corner corner, log in $(LOGS)/clock_report_$$corner.log"; \
	  $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$$corner \
	    NCM_CLOCK_CORNER=$$corner > /dev/null 2>&1 || status=1; \
	  grep "^clock:" $(LOGS)/clock_report_$$corner.log || tail -5 $(LOGS)/clock_report_$$corner.log; \
	done; exit $$status

# Hand-off views for the chip
# Each corner's timing view is written in a session of its own: with several
# corners loaded, the fast view carries the slow corner's minimum period.
VIEWS = $(BUILD)/views
VIEW_CORNERS = slow typ fast
VIEW_MODES = func shift
VIEW_FILES = $(VIEWS)/ncm.lef $(VIEW_CORNERS:%=$(VIEWS)/ncm_%.lib) $(VIEW_MODES:%=$(VIEWS)/ncm_%.sdc) \
	$(VIEWS)/ncm.gds $(VIEWS)/ncm.v $(VIEWS)/ncm.spef
VIEW_RUN = $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl

.PHONY: views
.NOTPARALLEL: views
views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

$(RESULTS)/6_final.gds $(RESULTS)/6_final.spef: $(RESULTS)/6_final.odb ;

$(VIEWS)/ncm.lef: $(RESULTS)/6_final.odb flow/views.tcl
	@mkdir -p $(@D)
	@rm -f $@
	@echo "views: abstract, log in $(LOGS)/views_lef.log"
	@$(VIEW_RUN) RUN_LOG_NAME_STEM=views_lef NCM_VIEW=lef NCM_VIEW_FILE=$(abspath $@) > /dev/null
	@test -s $@ || (tail -20 $(LOGS)/views_lef.log; exit 1)

$(VIEWS)/ncm_%.lib: $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef $(SDC) flow/views.tcl
	@mkdir -p $(@D)
	@rm -f $@
	@echo "views: $* corner, log in $(LOGS)/views_$*.log"
	@$(VIEW_RUN) RUN_LOG_NAME_STEM=views_$* NCM_VIEW=lib NCM_VIEW_FILE=$(abspath $@) CORNERS=$* > /dev/null
	@test -s $@ || (tail -20 $(LOGS)/views_$*.log; exit 1)

$(VIEWS)/ncm_%.sdc: $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef constraints/%.sdc $(SDC) flow/views.tcl
	@mkdir -p $(@D)
	@rm -f $@
	@echo "views: $* mode constraints, log in $(LOGS)/views_$*.log"
	@$(VIEW_RUN) RUN_LOG_NAME_STEM=views_$* NCM_VIEW=sdc NCM_VIEW_FILE=$(abspath $@) \
		NCM_MODE_SDC=$(CURDIR)/constraints/$*.sdc > /dev/null
	@test -s $@ || (tail -20 $(LOGS)/views_$*.log; exit 1)

$(VIEWS)/ncm.%: $(RESULTS)/6_final.%
	@mkdir -p $(@D)
	cp $< $@
