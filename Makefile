# Chaozhou-NCM implementation flow

BUILD ?= build
THREADS = 8
include tools/tools.mk

# Revision
# The base revision builds from rtl/ into build/. The final revision,
# ncm_sinr, builds from a copy of rtl/ and tb/ with the patches in eco/,
# into build/ncm_sinr/, on the base revision's floorplan.
REVISION ?= base
FINAL_REVISION = ncm_sinr
ifeq ($(REVISION),base)
REVISION_BUILD = $(BUILD)
SOURCES ?= $(sort $(wildcard rtl/*.sv))
else
REVISION_BUILD = $(BUILD)/$(REVISION)
SOURCES ?= $(sort $(wildcard $(REVISION_BUILD)/rtl/*.sv))
endif

# The revision's name in its hand-off files, sign-off and pictures
# The base revision keeps the block's own name, as in release 1.0.
REVISION_NAME = $(if $(filter base,$(REVISION)),ncm,$(REVISION))

SDC = constraints/ncm.sdc

# Constraint variables
# Clock periods and transition limits that differ from the SDC's own come
# from the func mode of the revision's sign-off configuration, and every
# stage reads the SDC with them in its environment.
SIGNOFF_CONFIG = signoff/$(REVISION_NAME).toml
SDC_VARS := $(shell python3 scripts/sdc_vars.py $(SIGNOFF_CONFIG) func)
ifneq ($(.SHELLSTATUS),0)
$(error $(SIGNOFF_CONFIG): its constraint variables can't be read)
endif
$(foreach setting,$(SDC_VARS),$(eval export $(setting)))
STAMPS = $(REVISION_BUILD)/stamps
NETLIST = $(REVISION_BUILD)/synth/ncm.v
OUTLINE = flow/outline.mk
WORK = $(abspath $(BUILD))/flow
RESULTS = $(WORK)/results/ihp-sg13g2/ncm/$(REVISION)
REPORTS = $(WORK)/reports/ihp-sg13g2/ncm/$(REVISION)
LOGS = $(WORK)/logs/ihp-sg13g2/ncm/$(REVISION)
BASE_RESULTS = $(WORK)/results/ihp-sg13g2/ncm/base
DEFS = $(REVISION_BUILD)/def
PICTURE_FILE = runs/$(REVISION_NAME)_layout.png

# The stock flow's stages, with the netlist in place of its synthesis
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk NCM_BUILD=$(abspath $(BUILD)) WORK_HOME=$(WORK) $(FLOW_TOOLS) \
	FLOW_VARIANT=$(REVISION) NCM_REVISION=$(REVISION) NCM_NETLIST=$(abspath $(NETLIST)) \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# Stage inputs
# A stage runs again when the content of its inputs changes, not their dates:
# its stamp holds their hash and is rewritten only when that differs.
STAMP = python3 scripts/stamp.py

# Make variables that a stage's output depends on, as settings of its stamp
stamp_settings = $(foreach name,$(1),--set '$(name)=$($(name))')

# The stamps of the views and of the metal change carry a +, so that make -n,
# -q and -t run them too: a dry run then names only the stages whose inputs'
# content changed.

SYNTH_INPUTS = $(SOURCES) $(SDC) tools/synth.tcl tools/tools.mk
FLOORPLAN_COMMON = $(NETLIST) $(SDC) flow/config.mk flow/parasitics.tcl flow/make_tracks.tcl flow/fastroute.tcl \
	flow/supply.tcl flow/scan_swap.tcl
ifeq ($(REVISION),base)
FLOORPLAN_INPUTS = $(FLOORPLAN_COMMON) $(OUTLINE) flow/layout.tcl flow/floorplan.tcl flow/tapcell.tcl flow/pdn.tcl
else
FROZEN = $(REVISION_BUILD)/frozen/2_floorplan.def
FLOORPLAN_INPUTS = $(FLOORPLAN_COMMON) $(FROZEN) flow/frozen_supply.tcl flow/frozen_rows.tcl
endif
PLACE_INPUTS = $(STAMPS)/floorplan.sha flow/scan_stitch.tcl flow/place_report.tcl flow/place_guidance.tcl \
	flow/pre_detail_place.tcl
CTS_INPUTS = $(STAMPS)/place.sha flow/post_cts.tcl flow/spares.tcl
ROUTE_INPUTS = $(STAMPS)/cts.sha
FINAL_INPUTS = $(STAMPS)/route.sha

.PHONY: all outline synth floorplan place cts route final flow def picture check-floorplan clean FORCE
all: place

# Final revision sources
# A copy of rtl/ and tb/ with the patches in eco/, made again whenever they
# change.
FINAL_SOURCES = $(BUILD)/$(FINAL_REVISION)
FINAL_PATCHES = eco/rtl.patch eco/tb.patch

.PHONY: final-sources
final-sources: $(FINAL_SOURCES)/patched

$(BUILD)/stamps/final_sources.sha: FORCE
	@$(STAMP) $@ rtl/*.sv tb/*.sv $(FINAL_PATCHES)

$(FINAL_SOURCES)/patched: $(BUILD)/stamps/final_sources.sha
	@echo "final-sources: rtl/ and tb/ with $(FINAL_PATCHES) into $(@D)"
	@rm -rf $(@D)/rtl $(@D)/tb
	@mkdir -p $(@D)
	@cp -r rtl tb $(@D)/
	@for patch in $(FINAL_PATCHES); do patch -s -p1 -d $(@D) < $$patch || exit 1; done
	@touch $@

# Any target of the final revision: final-TARGET, such as final-flow
final-%: final-sources
	@$(MAKE) --no-print-directory REVISION=$(FINAL_REVISION) $*

# Metal revision sources
# The final revision's copy with the patches in eco/m1/, made again whenever
# any of the three patch sets or the sources change.
M1_REVISION = ncm_sinr_m1
M1_SOURCES = $(BUILD)/$(M1_REVISION)
M1_PATCHES = eco/m1/rtl.patch eco/m1/tb.patch

.PHONY: m1-sources
m1-sources: $(M1_SOURCES)/patched

$(BUILD)/stamps/m1_sources.sha: FORCE
	@$(STAMP) $@ rtl/*.sv tb/*.sv $(FINAL_PATCHES) $(M1_PATCHES)

$(M1_SOURCES)/patched: $(BUILD)/stamps/m1_sources.sha | $(FINAL_SOURCES)/patched
	@echo "m1-sources: $(FINAL_SOURCES) with $(M1_PATCHES) into $(@D)"
	@rm -rf $(@D)/rtl $(@D)/tb
	@mkdir -p $(@D)
	@cp -r $(FINAL_SOURCES)/rtl $(FINAL_SOURCES)/tb $(@D)/
	@for patch in $(M1_PATCHES); do patch -s -p1 -d $(@D) < $$patch || exit 1; done
	@touch $@

# The clamp module must pass its unit bench and fail it with each of a few
# mutants, and the metal revision's clamp cases must pass with its RTL and
# fail with no clamp or with a clamp on the table word or the read path.
.PHONY: m1-clamp-tests
m1-clamp-tests: m1-sources
	@MAKE="$(MAKE)" tests/clamp/run.sh $(M1_SOURCES)/clamp $(FINAL_SOURCES) $(M1_SOURCES)

# Low-power revision sources
# The metal revision's copy with the patch in eco/lp/, made again whenever
# any of the patch sets or the sources change. Its bench is the metal
# revision's, unchanged.
LP_REVISION = ncm_sinr_lp
LP_SOURCES = $(BUILD)/$(LP_REVISION)
LP_PATCHES = eco/lp/rtl.patch

.PHONY: lp-sources
lp-sources: $(LP_SOURCES)/patched

$(BUILD)/stamps/lp_sources.sha: FORCE
	@$(STAMP) $@ rtl/*.sv tb/*.sv $(FINAL_PATCHES) $(M1_PATCHES) $(LP_PATCHES)

$(LP_SOURCES)/patched: $(BUILD)/stamps/lp_sources.sha | $(M1_SOURCES)/patched
	@echo "lp-sources: $(M1_SOURCES) with $(LP_PATCHES) into $(@D)"
	@rm -rf $(@D)/rtl $(@D)/tb
	@mkdir -p $(@D)
	@cp -r $(M1_SOURCES)/rtl $(M1_SOURCES)/tb $(@D)/
	@for patch in $(LP_PATCHES); do patch -s -p1 -d $(@D) < $$patch || exit 1; done
	@touch $@

# Any target of the low-power revision: lp-TARGET, such as lp-synth
lp-%: lp-sources
	@$(MAKE) --no-print-directory REVISION=$(LP_REVISION) $*

# Speed grade sources
# The low-power revision's copy with the patch in eco/184/. Its bench is the
# metal revision's, unchanged, run at the grade's period.
GRADE_REVISION = ncm_sinr_184
GRADE_SOURCES = $(BUILD)/$(GRADE_REVISION)
GRADE_PATCHES = eco/184/rtl.patch

.PHONY: grade-sources
grade-sources: $(GRADE_SOURCES)/patched

$(BUILD)/stamps/grade_sources.sha: FORCE
	@$(STAMP) $@ rtl/*.sv tb/*.sv $(FINAL_PATCHES) $(M1_PATCHES) $(LP_PATCHES) $(GRADE_PATCHES)

$(GRADE_SOURCES)/patched: $(BUILD)/stamps/grade_sources.sha | $(LP_SOURCES)/patched
	@echo "grade-sources: $(LP_SOURCES) with $(GRADE_PATCHES) into $(@D)"
	@rm -rf $(@D)/rtl $(@D)/tb
	@mkdir -p $(@D)
	@cp -r $(LP_SOURCES)/rtl $(LP_SOURCES)/tb $(@D)/
	@for patch in $(GRADE_PATCHES); do patch -s -p1 -d $(@D) < $$patch || exit 1; done
	@touch $@

# Any target of the speed grade: grade-TARGET, such as grade-place
grade-%: grade-sources
	@$(MAKE) --no-print-directory REVISION=$(GRADE_REVISION) $*

# The metal revision is no run of the flow: its netlist and layout come from
# the change on the final revision's routed layout (eco-flow below).
ifneq ($(REVISION),ncm_sinr_m1)
# Synthesis
synth: $(NETLIST)

$(STAMPS)/synth.sha: FORCE
	@$(STAMP) $@ $(SYNTH_INPUTS) $(if $(SDC_VARS),--set 'SDC_VARS=$(SDC_VARS)')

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

$(STAMPS)/floorplan.sha: $(NETLIST) $(FROZEN) FORCE
	@$(STAMP) $@ $(FLOORPLAN_INPUTS) $(if $(SDC_VARS),--set 'SDC_VARS=$(SDC_VARS)')

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	@echo "floorplan: log in $(LOGS)"
	@mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth do-floorplan

# The final revision's floorplan: the base's, without its cells and nets
ifneq ($(REVISION),base)
$(BASE_RESULTS)/2_floorplan.odb: FORCE
	@$(MAKE) --no-print-directory REVISION=base floorplan

$(FROZEN): $(BASE_RESULTS)/2_floorplan.odb scripts/frozen_floorplan.py flow/write_def.tcl
	@mkdir -p $(@D)
	@NCM_DB=$< NCM_DEF=$(abspath $(@D))/base_2_floorplan.def $(LAYOUT_SCRIPT) flow/write_def.tcl > $(@D)/write_def.log
	python3 scripts/frozen_floorplan.py $(@D)/base_2_floorplan.def $@
endif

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
endif

# DEF of the placed layout, for the checks and the picture
def: $(DEFS)/3_place.def

$(DEFS)/3_place.def: $(RESULTS)/3_place.odb flow/write_def.tcl
	@mkdir -p $(@D)
	NCM_DB=$< NCM_DEF=$(abspath $@) $(LAYOUT_SCRIPT) flow/write_def.tcl

check-floorplan: $(DEFS)/3_place.def
	python3 scripts/check_floorplan.py $< $(REVISION)

# Spare cells of the final layout, and the scan and floorplan checks on
# copies with faults
# The spares are built after the clock tree, so their places are read from
# the layout of that stage. The metal revision has a check of its own.
.PHONY: spares-test
ifneq ($(REVISION),$(M1_REVISION))
spares-test: $(DEFS)/3_place.def $(RESULTS)/6_final.def $(RESULTS)/6_final.v $(DEFS)/4_cts.def
	tests/spares/run.sh $(DEFS)/3_place.def $(RESULTS)/6_final.def $(RESULTS)/6_final.v $(REVISION_BUILD)/spares \
		$(DEFS)/4_cts.def $(REVISION)
endif

$(DEFS)/4_cts.def: $(RESULTS)/4_cts.odb flow/write_def.tcl
	@mkdir -p $(@D)
	NCM_DB=$< NCM_DEF=$(abspath $@) $(LAYOUT_SCRIPT) flow/write_def.tcl

picture: $(DEFS)/3_place.def
	@mkdir -p $(dir $(PICTURE_FILE))
	NCM_DEF=$(abspath $<) NCM_PICTURE=$(abspath $(PICTURE_FILE)) $(PICTURE) flow/picture.tcl

clean:
	rm -rf $(BUILD)/synth $(BUILD)/flow $(BUILD)/def $(BUILD)/stamps $(BUILD)/outline.mk $(BUILD)/outline.txt \
		$(BUILD)/scan $(BUILD)/reset $(BUILD)/equiv $(BUILD)/views $(BUILD)/lockstep $(BUILD)/axi_reset

# Programs that the targets run
PROGRAMS = $(TOOL_PROGRAMS) signoff verilator klayout python3 patch

.PHONY: programs
programs:
	@for program in $(PROGRAMS); do \
	  command -v $$program > /dev/null || { echo "programs: $$program is missing"; exit 1; }; \
	done
	@echo "programs: $(PROGRAMS)"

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
SCAN_DIR = $(REVISION_BUILD)/scan
RESET_DIR = $(REVISION_BUILD)/reset
EQUIV_DIR = $(REVISION_BUILD)/equiv
EQUIV_STAGES = $(dir $(NETLIST))stages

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
	@$(EQUIVALENCE) $(EQUIV_DIR) $(FINAL_NETLIST) $(NETLIST) $(EQUIV_STAGES) $(SOURCES)

# AXI port and RE link around resets, on the revision's RTL
# axi-handshake-test resets the AXI side between the slave's ready and the
# handshake, and no register may change. core-reset-sweep resets the core at
# every clk offset from an address handshake, in both axi_clk phases, while
# reads or writes and REs stream, and no port may take a transfer while the
# core is in reset.
AXI_RESET_DIR = $(REVISION_BUILD)/axi_reset
AXI_RESET_TESTS = axi-handshake-test core-reset-sweep

.PHONY: $(AXI_RESET_TESTS)
$(AXI_RESET_TESTS): $(SOURCES)
	@mkdir -p $(AXI_RESET_DIR)
	@printf '%s\n' +define+FUNCTIONAL $(GATE_MODELS) $(abspath $(SOURCES)) \
		$(CURDIR)/tests/axi_reset/ncm_axi_reset_tb.sv > $(AXI_RESET_DIR)/$@.f
	@echo "$@: $(words $(SOURCES)) sources of revision $(REVISION)"
	$(call simulate,$(AXI_RESET_DIR)/$@.f,ncm_axi_reset_tb) +test=$(if $(filter axi-handshake-test,$@),handshake,sweep)

# Both tests on copies of the RTL with planted faults, each of which must
# fail. CI runs them on the speed grade, whose register responses take
# longest, so that a late SLVERR also shows at the ports.
.PHONY: axi-reset-faults
axi-reset-faults:
	@MODELS="$(GATE_MODELS)" MAKE="$(MAKE)" tests/axi_reset/run.sh $(AXI_RESET_DIR)/faults $(dir $(firstword $(SOURCES)))

# Unit checks for the mutants that the top-level bench cannot see
# Each bench runs on the revision's RTL and on a copy with its mutant.
MUTANT_DIR = $(REVISION_BUILD)/mutants
MUTANT_RTL = $(dir $(firstword $(SOURCES)))

.PHONY: mutant-tests unit-sim
mutant-tests:
	@MODELS="$(GATE_MODELS)" MAKE="$(MAKE)" tests/unit/mutants/run.sh $(MUTANT_DIR) $(MUTANT_RTL)

# One unit bench: UNIT_FILES names its file list, UNIT_TOP its top and
# UNIT_ARGS its plusargs
unit-sim:
	$(call simulate,$(UNIT_FILES),$(UNIT_TOP)) $(UNIT_ARGS)

# Lockstep test of two RTL versions
# The design's RTL runs beside the reference's, whose modules are renamed, on
# the same random stimulus, and every output is compared in every clk cycle.
# lockstep-faults runs the reference unchanged, which must pass, and copies of
# it with planted differences, each of which must fail. Both run every seed,
# several at once.
LOCKSTEP_REF ?= $(M1_SOURCES)/rtl
LOCKSTEP_DUT ?= $(BUILD)/ncm_sinr_lp/rtl
LOCKSTEP_SEEDS ?= 1 2 3 4 5
LOCKSTEP_DIR = $(BUILD)/lockstep

# Each simulation takes two threads
LOCKSTEP_JOBS = $(shell expr $(THREADS) / 2 \| 1)

.PHONY: lockstep lockstep-faults
lockstep: m1-sources lp-sources
	@MODELS="$(GATE_MODELS)" MAKE="$(MAKE)" JOBS=$(LOCKSTEP_JOBS) tests/lockstep/run.sh test $(LOCKSTEP_DIR) \
		$(LOCKSTEP_REF) $(LOCKSTEP_DUT) "$(LOCKSTEP_SEEDS)"

lockstep-faults: m1-sources
	@MODELS="$(GATE_MODELS)" MAKE="$(MAKE)" JOBS=$(LOCKSTEP_JOBS) tests/lockstep/run.sh faults $(LOCKSTEP_DIR) \
		$(LOCKSTEP_REF) "$(LOCKSTEP_SEEDS)"

# Comparison test of the speed grade against the low-power revision
# Each design runs from its own stimulus thread on the same random program,
# and their AXI responses, results, status polls and irq_done rises are
# compared in program order. Each completed occasion of the grade must take
# COMPARE_EXTRA more cycles (a base and a count per candidate, as the
# interface specification states), and no OCCASION_CYCLES read more than
# COMPARE_DELTA_MAX, the most with 32 candidates. compare-faults runs the
# reference beside copies of itself: slower copies within its own bound pass,
# and each planted difference must fail on every seed.
COMPARE_REF ?= $(LP_SOURCES)/rtl
COMPARE_DUT ?= $(GRADE_SOURCES)/rtl
COMPARE_SEEDS ?= 1 2 3 4 5
COMPARE_EXTRA = 508 3
COMPARE_DELTA_MAX = 604
COMPARE_DIR = $(BUILD)/compare
COMPARE_JOBS = $(shell expr $(THREADS) / 2 \| 1)

.PHONY: compare compare-faults
compare: lp-sources grade-sources
	@MODELS="$(GATE_MODELS)" MAKE="$(MAKE)" JOBS=$(COMPARE_JOBS) DELTA_MAX=$(COMPARE_DELTA_MAX) \
		EXTRA="$(COMPARE_EXTRA)" tests/compare/run.sh test $(COMPARE_DIR) $(COMPARE_REF) $(COMPARE_DUT) "$(COMPARE_SEEDS)"

compare-faults: lp-sources
	@MODELS="$(GATE_MODELS)" MAKE="$(MAKE)" JOBS=$(COMPARE_JOBS) \
		tests/compare/run.sh faults $(COMPARE_DIR)/faults $(COMPARE_REF) "$(COMPARE_SEEDS)"

# The low-power revision's gates and holds
# Each bench runs on the revision's RTL, where it must pass, and with each of
# its planted mutants, where it must fail: a gate left open, not opened by
# reset or scan_en, a data pin or squarer input not held.
.PHONY: lp-unit-tests
lp-unit-tests: lp-sources
	@MODELS="$(GATE_MODELS)" MAKE="$(MAKE)" tests/unit/lp/run.sh $(LP_SOURCES)/unit $(LP_SOURCES)/rtl

# The speed grade's butterfly loop, peak search update and new gates
# Each bench runs on the grade's RTL, where it must pass, and with each of its
# planted mutants, where it must fail: a butterfly stage added, a result lost,
# the peak compare registered, a gate left open or not opened by reset or
# scan_en.
.PHONY: grade-unit-tests
grade-unit-tests: grade-sources
	@MODELS="$(GATE_MODELS)" MAKE="$(MAKE)" tests/unit/grade/run.sh $(GRADE_SOURCES)/unit $(GRADE_SOURCES)/rtl

# Static IR drop of the final layout
# The larger drop of the two activities is the block's bound on each rail,
# and it must lie within the share of the rails that the integration notes
# claim for the block.
IR_CORNER = slow
IR_SUPPLY = 1.08
IR_SHARE_PCT = 1.25

.PHONY: ir-report ir-bound ir-faults
ir-report: $(RESULTS)/6_final.odb
	@echo "ir-report: $(IR_CORNER) corner at $(IR_SUPPLY) V, log in $(LOGS)"
	@$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/ir_report.tcl RUN_LOG_NAME_STEM=ir_report \
		NCM_IR_CORNER=$(IR_CORNER) NCM_IR_SUPPLY=$(IR_SUPPLY) \
		> /dev/null || (tail -20 $(LOGS)/ir_report.log; exit 1)
	@cat $(REPORTS)/ir_report.rpt
	python3 scripts/ir_share.py $(REPORTS)/ir_report.rpt --share $(IR_SHARE_PCT) \
		--pending signoff/pending --key $(REVISION_NAME)_ir_share

# The bound's instance powers against the workload's, tile by tile, from the
# revision's sign-off run
IR_WORKLOAD ?= $(BUILD)/signoff/$(REVISION_NAME)/power/instances.tsv

ir-bound:
	@test -f $(REPORTS)/ir_instances.tsv || { echo "ir-bound: no $(REPORTS)/ir_instances.tsv, run make ir-report"; exit 1; }
	@test -f $(IR_WORKLOAD) || { echo "ir-bound: no $(IR_WORKLOAD), the sign-off's power run"; exit 1; }
	python3 scripts/ir_bound.py $(REPORTS)/ir_instances.tsv $(IR_WORKLOAD)

# Both scripts on faulty copies of the report and on workloads made from the
# bound's own instance powers
ir-faults:
	tests/ir/run.sh $(REPORTS)/ir_report.rpt $(REPORTS)/ir_instances.tsv $(REVISION_BUILD)/ir_faults $(IR_SHARE_PCT)

# Floorplan identity of the four revisions
FINAL_RESULTS = $(WORK)/results/ihp-sg13g2/ncm/$(FINAL_REVISION)
M1_RESULTS = $(WORK)/results/ihp-sg13g2/ncm/ncm_sinr_m1
LP_RESULTS = $(WORK)/results/ihp-sg13g2/ncm/ncm_sinr_lp
GRADE_RESULTS = $(WORK)/results/ihp-sg13g2/ncm/$(GRADE_REVISION)

.PHONY: identity
identity:
	@$(MAKE) --no-print-directory REVISION=base final
	@$(MAKE) --no-print-directory final-final
	@$(MAKE) --no-print-directory m1-flow
	@$(MAKE) --no-print-directory lp-final
	@$(MAKE) --no-print-directory grade-final
	python3 scripts/check_identity.py $(BASE_RESULTS)/6_final.def $(FINAL_RESULTS)/6_final.def
	python3 scripts/check_identity.py $(FINAL_RESULTS)/6_final.def $(M1_RESULTS)/6_final.def
	python3 scripts/check_identity.py $(BASE_RESULTS)/6_final.def $(LP_RESULTS)/6_final.def
	python3 scripts/check_identity.py $(BASE_RESULTS)/6_final.def $(GRADE_RESULTS)/6_final.def

# Whole sign-off of the five revisions from a clean build, with the
# project's own checks
# Each sign-off run takes four threads and needs up to about 15 GB in its
# first half hour and 17 GB in its DRC, so no more than two run at once on
# 48 GB: the final revision's starts once the base's is past its busiest
# part, the metal revision's when the base's ends, the low-power revision's
# when the final revision's ends and the speed grade's when the metal
# revision's ends.
# SIGNOFF_FLAGS=--release runs all five against the release bars. Every own
# check runs, whatever the ones before it gave, and the run fails at the end
# if any of them failed.
OWN_CHECKS = check-floorplan scan-test reset-test equiv ir-report clock-report views
FINAL_CHECKS = $(addprefix final-,$(OWN_CHECKS)) final-spares-test
M1_CHECKS = frontend-xor spares-test scan-test reset-test equiv ir-report clock-report views
LP_CHECKS = $(addprefix lp-,$(OWN_CHECKS)) lp-spares-test
GRADE_CHECKS = $(addprefix grade-,$(OWN_CHECKS)) grade-spares-test
# The tile comparison of each revision's IR bound needs its sign-off's power
# run, so it follows the sign-off runs.
IR_BOUNDS = ir-bound final-ir-bound m1-ir-bound lp-ir-bound grade-ir-bound
SIGNOFF_THREADS = 4
OWN_RESULTS = $(BUILD)/signoff/own_checks.txt
SIGNOFF_STAGGER_S = 900
SIGNOFF_FLAGS ?=
SIGNOFF_RUN = signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

.PHONY: signoff clean-all $(M1_CHECKS:%=m1-%)
clean-all: clean
	rm -rf $(BUILD)/$(FINAL_REVISION) $(BUILD)/ncm_sinr_m1 $(BUILD)/$(LP_REVISION) $(BUILD)/$(GRADE_REVISION) \
		$(BUILD)/stamps/final_sources.sha $(BUILD)/stamps/m1_sources.sha $(BUILD)/stamps/lp_sources.sha \
		$(BUILD)/stamps/grade_sources.sha

$(M1_CHECKS:%=m1-%) m1-ir-bound: m1-%: m1-sources
	@$(MAKE) --no-print-directory REVISION=ncm_sinr_m1 $*

signoff: clean-all
	$(MAKE) BUILD=$(BUILD) flow
	$(MAKE) BUILD=$(BUILD) final-flow
	$(MAKE) BUILD=$(BUILD) m1-flow
	$(MAKE) BUILD=$(BUILD) lp-flow
	$(MAKE) BUILD=$(BUILD) grade-flow
	@mkdir -p $(BUILD)/signoff
	@rm -f $(OWN_RESULTS)
	@for check in $(OWN_CHECKS) $(FINAL_CHECKS) $(M1_CHECKS:%=m1-%) $(LP_CHECKS) $(GRADE_CHECKS) identity release-record; do \
	  echo "signoff: own check $$check"; \
	  if $(MAKE) BUILD=$(BUILD) $$check; then echo "passed $$check" >> $(OWN_RESULTS); \
	  else echo "FAILED $$check" >> $(OWN_RESULTS); echo "signoff: own check $$check FAILED"; fi; \
	done
	@echo "signoff: five revisions, logs in $(BUILD)/signoff/"
	@$(SIGNOFF_RUN) signoff/ncm.toml > $(BUILD)/signoff/ncm.log 2>&1 & base=$$!; \
	  sleep $(SIGNOFF_STAGGER_S); \
	  $(SIGNOFF_RUN) signoff/$(FINAL_REVISION).toml > $(BUILD)/signoff/$(FINAL_REVISION).log 2>&1 & final=$$!; \
	  wait $$base; base=$$?; \
	  $(SIGNOFF_RUN) signoff/ncm_sinr_m1.toml > $(BUILD)/signoff/ncm_sinr_m1.log 2>&1 & m1=$$!; \
	  wait $$final; final=$$?; \
	  $(SIGNOFF_RUN) signoff/$(LP_REVISION).toml > $(BUILD)/signoff/$(LP_REVISION).log 2>&1 & lp=$$!; \
	  wait $$m1; m1=$$?; \
	  $(SIGNOFF_RUN) signoff/$(GRADE_REVISION).toml > $(BUILD)/signoff/$(GRADE_REVISION).log 2>&1; grade=$$?; \
	  wait $$lp; lp=$$?; \
	  tail -n 1 $(BUILD)/signoff/ncm.log $(BUILD)/signoff/$(FINAL_REVISION).log $(BUILD)/signoff/ncm_sinr_m1.log \
	    $(BUILD)/signoff/$(LP_REVISION).log $(BUILD)/signoff/$(GRADE_REVISION).log; \
	  $(MAKE) BUILD=$(BUILD) -k $(IR_BOUNDS); bounds=$$?; \
	  echo "signoff: own checks: $$(grep -c '^passed ' $(OWN_RESULTS)) passed, failed: $$(grep '^FAILED ' $(OWN_RESULTS) | cut -d' ' -f2 | tr '\n' ' ')"; \
	  [ $$base -eq 0 ] && [ $$final -eq 0 ] && [ $$m1 -eq 0 ] && [ $$lp -eq 0 ] && [ $$grade -eq 0 ] && [ $$bounds -eq 0 ] \
	    && ! grep -q '^FAILED ' $(OWN_RESULTS)

# Clock insertion report of the final layout, one corner at a time
CLOCK_CORNERS = slow typ fast
CTS_INPUTS += flow/pre_cts.tcl flow/clock_balance.tcl flow/macro_lead.tcl flow/parasitics.tcl
ROUTE_INPUTS += flow/post_global_route.tcl flow/post_detail_route.tcl flow/scaled_rules.tcl flow/clock_balance.tcl tools/routed_repair.tcl tools/tools.mk

# Each corner reads parasitics extracted at that corner, as sign-off does.
CLOCK_DIR = $(REVISION_BUILD)/clock

.PHONY: clock-report
clock-report: $(RESULTS)/6_final.odb
	@mkdir -p $(CLOCK_DIR)
	@status=0; for corner in $(CLOCK_CORNERS); do \
	  spef=$(abspath $(CLOCK_DIR))/ncm_$$corner.spef; \
	  echo "clock-report: $$corner corner parasitics, log in $(LOGS)/clock_report_$${corner}_spef.log"; \
	  rm -f $$spef; \
	  $(FLOW) run NUM_CORES=$(THREADS) RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=clock_report_$${corner}_spef \
	    NCM_VIEW_RESULTS=$(RESULTS) NCM_VIEW_CORNER=$$corner NCM_VIEW_FILE=$$spef > /dev/null \
	    && test -s $$spef || { tail -20 $(LOGS)/clock_report_$${corner}_spef.log; exit 1; }; \
	  echo "clock-report: $$corner corner, log in $(LOGS)/clock_report_$$corner.log"; \
	  $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$$corner \
	    NCM_CLOCK_CORNER=$$corner NCM_CLOCK_SPEF=$$spef > /dev/null 2>&1 || status=1; \
	  grep "^clock:" $(LOGS)/clock_report_$$corner.log | tee $(CLOCK_DIR)/clock_$$corner.txt \
	    || { tail -5 $(LOGS)/clock_report_$$corner.log; status=1; }; \
	  grep -q "^clock: $$corner corner passed" $(CLOCK_DIR)/clock_$$corner.txt || status=1; \
	  rm -f $$spef; \
	done; exit $$status

# Worst data and clock transitions of the final layout at the slow corner,
# against the Liberty and against the speed grade's limits (the largest cell
# table points within an eighth and a sixteenth of its 5.425 ns period)
TRANSITION_DIR = $(REVISION_BUILD)/transition
TRANSITION_DATA_LIMIT = 0.6408
TRANSITION_CLOCK_LIMIT = 0.3294

.PHONY: transition-report
transition-report: $(RESULTS)/6_final.odb
	@mkdir -p $(TRANSITION_DIR)
	@spef=$(abspath $(TRANSITION_DIR))/ncm_slow.spef; \
	  echo "transition-report: slow corner parasitics, log in $(LOGS)/transition_spef.log"; \
	  rm -f $$spef; \
	  $(FLOW) run NUM_CORES=$(THREADS) RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=transition_spef \
	    NCM_VIEW_RESULTS=$(RESULTS) NCM_VIEW_CORNER=slow NCM_VIEW_FILE=$$spef > /dev/null \
	    && test -s $$spef || { tail -20 $(LOGS)/transition_spef.log; exit 1; }; \
	  echo "transition-report: slow corner, log in $(LOGS)/transition_report.log"; \
	  $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/transition_report.tcl RUN_LOG_NAME_STEM=transition_report \
	    NCM_TRANSITION_CORNER=slow NCM_TRANSITION_SPEF=$$spef \
	    NCM_TRANSITION_DATA_LIMIT=$(TRANSITION_DATA_LIMIT) NCM_TRANSITION_CLOCK_LIMIT=$(TRANSITION_CLOCK_LIMIT) \
	    NCM_TRANSITION_VIOLATORS=$(abspath $(TRANSITION_DIR))/violators.txt > /dev/null 2>&1; status=$$?; \
	  rm -f $$spef; \
	  grep "^transition:" $(LOGS)/transition_report.log | tee $(TRANSITION_DIR)/transitions.txt; \
	  [ $$status -eq 0 ] && grep -q "^transition: slow corner done" $(TRANSITION_DIR)/transitions.txt \
	    || { tail -5 $(LOGS)/transition_report.log; exit 1; }

# Hand-off views for the chip
# Each corner's timing view is written in a session of its own: with several
# corners loaded, the fast view carries the slow corner's minimum period.
# VIEW_RESULTS, VIEWS, VIEW_LOGS and VIEW_STAMPS name the revision: they
# follow REVISION, and another layout's views come from the same rules given
# its results and folders of its own.
# Every file and Liberty library carries the revision's name, so that a chip
# can't mix revisions. The cell in them is always ncm.
VIEW_RESULTS ?= $(RESULTS)
VIEWS ?= $(REVISION_BUILD)/views
VIEW_LOGS ?= $(LOGS)
VIEW_STAMPS ?= $(STAMPS)/views
VIEW_NAME = $(REVISION_NAME)
VIEW_CORNERS = slow typ fast
VIEW_MODES = func shift
VIEW_MODE_CORNERS = slow fast
VIEW_FILES = $(VIEWS)/$(VIEW_NAME).gds $(VIEWS)/$(VIEW_NAME).lef $(VIEWS)/$(VIEW_NAME).v \
	$(VIEW_CORNERS:%=$(VIEWS)/$(VIEW_NAME)_%.spef) $(VIEW_CORNERS:%=$(VIEWS)/$(VIEW_NAME)_%_func.lib) \
	$(VIEW_MODE_CORNERS:%=$(VIEWS)/$(VIEW_NAME)_%_shift.lib) $(VIEW_MODES:%=$(VIEWS)/$(VIEW_NAME)_%.sdc) \
	$(VIEWS)/$(VIEW_NAME)_pins.csv $(VIEWS)/$(VIEW_NAME)_pins.rst
VIEW_RUN = $(FLOW) run NUM_CORES=$(THREADS) LOG_DIR=$(VIEW_LOGS) NCM_VIEW_RESULTS=$(abspath $(VIEW_RESULTS))
VIEW_PARASITICS = $(foreach corner,$(1),$(corner) $(abspath $(VIEWS)/$(VIEW_NAME)_$(corner).spef))

# View inputs
# The routed database is hashed once, into a stamp of its own that the views
# list. A view that reads parasitics lists their stamp in place of the SPEF.
VIEW_DATABASE = $(VIEW_STAMPS)/database.sha
VIEW_FLOW = flow/config.mk tools/tools.mk
VIEW_LEF_INPUTS = $(VIEW_DATABASE) flow/views.tcl $(VIEW_FLOW)
VIEW_SPEF_INPUTS = $(VIEW_DATABASE) flow/extract.tcl flow/scaled_rules.tcl flow/parasitics.tcl $(VIEW_FLOW)
VIEW_FUNC_INPUTS = $(VIEW_DATABASE) $(VIEW_STAMPS)/$(VIEW_NAME)_$*.spef.sha constraints/func.sdc $(SDC) flow/views.tcl \
	$(VIEW_FLOW)
VIEW_SHIFT_INPUTS = $(VIEW_DATABASE) $(VIEW_STAMPS)/$(VIEW_NAME)_$*.spef.sha constraints/shift.sdc $(SDC) flow/views.tcl \
	$(VIEW_FLOW)
VIEW_SDC_INPUTS = $(VIEW_DATABASE) $(VIEW_MODE_CORNERS:%=$(VIEW_STAMPS)/$(VIEW_NAME)_%.spef.sha) constraints/$*.sdc \
	$(SDC) flow/views.tcl $(VIEW_FLOW)
VIEW_PIN_INPUTS = $(VIEW_RESULTS)/6_final.def scripts/pin_table.py
VIEW_GDS_INPUTS = $(VIEW_RESULTS)/6_final.gds
VIEW_NETLIST_INPUTS = $(VIEW_RESULTS)/6_final.v

# Remove files of earlier names from the folder, so that it holds this
# revision's views alone
.PHONY: views view-files
.NOTPARALLEL: views
views: $(VIEW_FILES)
	@for file in $(VIEWS)/*; do \
	  case " $(VIEW_FILES) " in *" $$file "*) ;; *) echo "views: removed $$file, not a view"; rm -f $$file;; esac; \
	done
	@ls -l $(VIEW_FILES)

# The revision's name, views folder and view files, for the release record
view-files:
	@echo $(VIEW_NAME) $(VIEWS) $(notdir $(VIEW_FILES))

$(VIEW_RESULTS)/6_final.gds $(VIEW_RESULTS)/6_final.def: $(VIEW_RESULTS)/6_final.odb ;

# Stamps of the views
# Each stamp's rule names the files that must be made before it as
# prerequisites, and a view depends on its stamp alone.
VIEW_SPEF_STAMPS = $(VIEW_CORNERS:%=$(VIEW_STAMPS)/$(VIEW_NAME)_%.spef.sha)
VIEW_FUNC_STAMPS = $(VIEW_CORNERS:%=$(VIEW_STAMPS)/$(VIEW_NAME)_%_func.lib.sha)
VIEW_SHIFT_STAMPS = $(VIEW_MODE_CORNERS:%=$(VIEW_STAMPS)/$(VIEW_NAME)_%_shift.lib.sha)
VIEW_SDC_STAMPS = $(VIEW_MODES:%=$(VIEW_STAMPS)/$(VIEW_NAME)_%.sdc.sha)

$(VIEW_DATABASE): $(VIEW_RESULTS)/6_final.odb FORCE
	+@$(STAMP) $@ $(VIEW_RESULTS)/6_final.odb

$(VIEW_STAMPS)/$(VIEW_NAME).lef.sha: $(VIEW_DATABASE) FORCE
	+@$(STAMP) $@ $(VIEW_LEF_INPUTS)

$(VIEW_SPEF_STAMPS): $(VIEW_STAMPS)/$(VIEW_NAME)_%.spef.sha: $(VIEW_DATABASE) FORCE
	+@$(STAMP) $@ $(VIEW_SPEF_INPUTS)

$(VIEW_FUNC_STAMPS): $(VIEW_STAMPS)/$(VIEW_NAME)_%_func.lib.sha: $(VIEWS)/$(VIEW_NAME)_%.spef FORCE
	+@$(STAMP) $@ $(VIEW_FUNC_INPUTS)

$(VIEW_SHIFT_STAMPS): $(VIEW_STAMPS)/$(VIEW_NAME)_%_shift.lib.sha: $(VIEWS)/$(VIEW_NAME)_%.spef FORCE
	+@$(STAMP) $@ $(VIEW_SHIFT_INPUTS)

$(VIEW_SDC_STAMPS): $(VIEW_STAMPS)/$(VIEW_NAME)_%.sdc.sha: $(VIEW_MODE_CORNERS:%=$(VIEWS)/$(VIEW_NAME)_%.spef) FORCE
	+@$(STAMP) $@ $(VIEW_SDC_INPUTS)

$(VIEW_STAMPS)/$(VIEW_NAME)_pins.sha: $(VIEW_RESULTS)/6_final.def FORCE
	+@$(STAMP) $@ $(VIEW_PIN_INPUTS)

$(VIEW_STAMPS)/$(VIEW_NAME).gds.sha: $(VIEW_RESULTS)/6_final.gds FORCE
	+@$(STAMP) $@ $(VIEW_GDS_INPUTS)

$(VIEW_STAMPS)/$(VIEW_NAME).v.sha: $(VIEW_RESULTS)/6_final.v FORCE
	+@$(STAMP) $@ $(VIEW_NETLIST_INPUTS)

$(VIEWS)/$(VIEW_NAME).lef: $(VIEW_STAMPS)/$(VIEW_NAME).lef.sha
	@mkdir -p $(@D)
	@rm -f $@
	@echo "views: abstract, log in $(VIEW_LOGS)/views_lef.log"
	@$(VIEW_RUN) RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_lef \
		NCM_VIEW=lef NCM_VIEW_FILE=$(abspath $@) > /dev/null \
		&& test -s $@ || (tail -20 $(VIEW_LOGS)/views_lef.log; exit 1)

$(VIEWS)/$(VIEW_NAME)_%.spef: $(VIEW_STAMPS)/$(VIEW_NAME)_%.spef.sha
	@mkdir -p $(@D)
	@rm -f $@
	@echo "views: $* corner parasitics, log in $(VIEW_LOGS)/views_$*_spef.log"
	@$(VIEW_RUN) RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=views_$*_spef \
		NCM_VIEW_CORNER=$* NCM_VIEW_FILE=$(abspath $@) > /dev/null \
		&& test -s $@ || (tail -20 $(VIEW_LOGS)/views_$*_spef.log; exit 1)

# The functional views, NAME_CORNER_func.lib, are the chip's timing models.
# The shift views, NAME_CORNER_shift.lib, time the chip's scan connections at
# the tester's clock, with test_mode and scan_en at 1.
$(VIEWS)/$(VIEW_NAME)_%_func.lib: $(VIEW_STAMPS)/$(VIEW_NAME)_%_func.lib.sha
	@mkdir -p $(@D)
	@rm -f $@
	@echo "views: $* corner, func mode, log in $(VIEW_LOGS)/views_$*.log"
	@$(VIEW_RUN) RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$* \
		NCM_VIEW=lib NCM_VIEW_FILE=$(abspath $@) NCM_VIEW_LIBRARY=$(basename $(@F)) \
		NCM_MODE_SDC=$(CURDIR)/constraints/func.sdc \
		CORNERS=$* NCM_VIEW_PARASITICS="$(call VIEW_PARASITICS,$*)" > /dev/null \
		&& test -s $@ || (tail -20 $(VIEW_LOGS)/views_$*.log; exit 1)

$(VIEWS)/$(VIEW_NAME)_%_shift.lib: $(VIEW_STAMPS)/$(VIEW_NAME)_%_shift.lib.sha
	@mkdir -p $(@D)
	@rm -f $@
	@echo "views: $* corner, shift mode, log in $(VIEW_LOGS)/views_shift_$*.log"
	@$(VIEW_RUN) RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_shift_$* \
		NCM_VIEW=lib NCM_VIEW_FILE=$(abspath $@) NCM_VIEW_LIBRARY=$(basename $(@F)) \
		NCM_MODE_SDC=$(CURDIR)/constraints/shift.sdc \
		CORNERS=$* NCM_VIEW_PARASITICS="$(call VIEW_PARASITICS,$*)" > /dev/null \
		&& test -s $@ || (tail -20 $(VIEW_LOGS)/views_shift_$*.log; exit 1)

# A mode's constraints are written with the flow's corners loaded, each with
# its own parasitics.
$(VIEWS)/$(VIEW_NAME)_%.sdc: $(VIEW_STAMPS)/$(VIEW_NAME)_%.sdc.sha
	@mkdir -p $(@D)
	@rm -f $@
	@echo "views: $* mode constraints, log in $(VIEW_LOGS)/views_$*.log"
	@$(VIEW_RUN) RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$* \
		NCM_VIEW=sdc NCM_VIEW_FILE=$(abspath $@) NCM_MODE_SDC=$(CURDIR)/constraints/$*.sdc \
		NCM_VIEW_PARASITICS="$(call VIEW_PARASITICS,$(VIEW_MODE_CORNERS))" > /dev/null \
		&& test -s $@ || (tail -20 $(VIEW_LOGS)/views_$*.log; exit 1)

# The tables name their DEF relative to the repository, so that they don't
# change with the clone's place.
$(VIEWS)/$(VIEW_NAME)_pins.csv $(VIEWS)/$(VIEW_NAME)_pins.rst &: $(VIEW_STAMPS)/$(VIEW_NAME)_pins.sha
	@mkdir -p $(@D)
	python3 scripts/pin_table.py $(patsubst $(CURDIR)/%,%,$(VIEW_RESULTS)/6_final.def) $(VIEWS)/$(VIEW_NAME)_pins.csv \
		$(VIEWS)/$(VIEW_NAME)_pins.rst

$(VIEWS)/$(VIEW_NAME).gds: $(VIEW_STAMPS)/$(VIEW_NAME).gds.sha
	@mkdir -p $(@D)
	cp $(VIEW_RESULTS)/6_final.gds $@

$(VIEWS)/$(VIEW_NAME).v: $(VIEW_STAMPS)/$(VIEW_NAME).v.sha
	@mkdir -p $(@D)
	cp $(VIEW_RESULTS)/6_final.v $@

# Release record: the SHA-256 of every revision's hand-off views
# The record is read from the views as built, and fails if any is missing.
# It is written again when the list of views, their content or the script
# changes, and not for a new commit alone, whose hash it would carry.
RELEASE_REVISIONS = base $(FINAL_REVISION) $(M1_REVISION) $(LP_REVISION) $(GRADE_REVISION)
RELEASE_RECORD = runs/release_views.txt
RELEASE_LIST = $(BUILD)/release_views.list

.PHONY: release-record
release-record: $(RELEASE_RECORD)

$(BUILD)/stamps/release_record.sha: FORCE
	@mkdir -p $(BUILD)
	@for revision in $(RELEASE_REVISIONS); do \
	  $(MAKE) --no-print-directory -s REVISION=$$revision view-files || exit 1; \
	done > $(RELEASE_LIST)
	@$(STAMP) $@ $(RELEASE_LIST) $$(awk '{ for (i = 3; i <= NF; i++) print $$2 "/" $$i }' $(RELEASE_LIST)) \
		scripts/release_digest.py

$(RELEASE_RECORD): $(BUILD)/stamps/release_record.sha
	python3 scripts/release_digest.py $(RELEASE_LIST) $@

# The views', the release record's and the metal change's stamps on a small
# copy of the tree with fake layouts, by make's dry run: a touch remakes
# nothing, a byte changed in any input remakes the stages that read it, and
# planted faults are found
.PHONY: stamps-test
stamps-test:
	tests/stamps/run.sh $(BUILD)/stamps_test

# Extraction rule sets compared on the revision's routed layout
# flow/extract.tcl runs at the typical corner, once with the flow's rules and
# once with each of the kit's OpenRCX sets, and the SPEFs are compared net by
# net (runs/x01_extraction_rules.rst).
EXTRACTION_DIR = $(REVISION_BUILD)/extraction
KIT_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/ihp-sg13g2
KIT_RULE_SETS = nom min max
EXTRACTION_SAMPLES = clocks=(clk|axi_clk|clknet_.*) \
	table_bus=u_seq\.u_table\.read_data\[\d+\] \
	broadcast_bus=u_bcast\.shared_word\[\d\]\[\d+\] \
	multiplier_registers=g_lane\[0\]\.u_lane\.u_butterfly\.g_multiply\[\d\]\.u_multiply\.low_\w\w\[\d+\]
EXTRACTION_RUN = $(FLOW) run NUM_CORES=$(THREADS) RUN_SCRIPT=$(CURDIR)/flow/extract.tcl \
	NCM_VIEW_RESULTS=$(RESULTS) NCM_VIEW_CORNER=typ

.PHONY: extraction-rules
extraction-rules: $(EXTRACTION_DIR)/flow.spef $(KIT_RULE_SETS:%=$(EXTRACTION_DIR)/kit_%.spef) scripts/spef_compare.py
	python3 scripts/spef_compare.py $(EXTRACTION_DIR)/flow.spef $(KIT_RULE_SETS:%=$(EXTRACTION_DIR)/kit_%.spef) \
		$(foreach sample,$(EXTRACTION_SAMPLES),--sample '$(sample)') > $(EXTRACTION_DIR)/comparison.txt \
		|| { cat $(EXTRACTION_DIR)/comparison.txt; exit 1; }
	@cat $(EXTRACTION_DIR)/comparison.txt

$(EXTRACTION_DIR)/flow.spef: $(RESULTS)/6_final.odb flow/extract.tcl flow/scaled_rules.tcl flow/parasitics.tcl
	@mkdir -p $(@D)
	@rm -f $@
	@echo "extraction-rules: flow's rules, log in $(LOGS)/extraction_flow.log"
	@$(EXTRACTION_RUN) RUN_LOG_NAME_STEM=extraction_flow NCM_VIEW_FILE=$(abspath $@) > /dev/null \
		&& test -s $@ || { tail -20 $(LOGS)/extraction_flow.log; exit 1; }

$(EXTRACTION_DIR)/kit_%.spef: $(RESULTS)/6_final.odb flow/extract.tcl flow/scaled_rules.tcl flow/parasitics.tcl
	@mkdir -p $(@D)
	@rm -f $@
	@echo "extraction-rules: kit's $* rules, log in $(LOGS)/extraction_kit_$*.log"
	@$(EXTRACTION_RUN) RUN_LOG_NAME_STEM=extraction_kit_$* RCX_RULES=$(KIT_RULES).$*.magic.rules \
		NCM_VIEW_FILE=$(abspath $@) > /dev/null \
		&& test -s $@ || { tail -20 $(LOGS)/extraction_kit_$*.log; exit 1; }

# Mutant proofs
# Property proofs on one lane that mutants 95 and 102 change no value that
# the design reads, with a control each that has to fail (doc/verification.rst).
PROGRAMS += sby

.PHONY: mutant-proofs
mutant-proofs:
	tests/formal/run.sh $(BUILD)

# Metal revision ncm_sinr_m1
# A change in metal alone on the final revision's routed layout: the change's
# RTL is synthesized onto the spare cells' types, its gates are mapped onto
# the nearest free spares, and only its nets are routed while every other net
# keeps its wires. No cell is added, removed, moved or resized.
M1_REVISION = ncm_sinr_m1
M1_STAGES = start before synth map route splice final netlist after flow
CELL_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

.PHONY: $(M1_STAGES:%=m1-%)
$(M1_STAGES:%=m1-%): m1-%:
	@$(MAKE) --no-print-directory REVISION=$(M1_REVISION) eco-$*

# The change: a module with a bus in and a bus out, put in front of a
# register's D pins
ECO_RTL ?= $(BUILD)/$(M1_REVISION)/rtl/ncm_averager_clamp.sv
ECO_TOP ?= ncm_averager_clamp
ECO_IN_PORT = code
ECO_OUT_PORT = clamped
ECO_REGISTER ?= u_est.u_averager.sinr_code
ECO_START ?= $(FINAL_RESULTS)/6_final.def
ECO_START_GDS ?= $(FINAL_RESULTS)/6_final.gds
ECO_START_DIGESTS = eco/m1/start.sha256
ECO_START_NETLIST ?= $(BUILD)/$(FINAL_REVISION)/synth/ncm.v
ECO_SPARES = spare_*
ECO_REGION_UM = 200
ECO_NOT_LOGIC = sg13g2_tie* sg13g2_antenna* sg13g2_dlygate* sg13g2_sdf* sg13g2_df*
ECO_CORNERS = slow typ fast
# Least slack at the register's D pins after the change, in ns, at every
# corner, for setup and for hold
ECO_MIN_SLACK = 0
ECO_DIR ?= $(REVISION_BUILD)/eco
ECO_RUN = $(FLOW) run NUM_CORES=$(THREADS)

.PHONY: eco-start eco-before eco-synth eco-map eco-route eco-splice eco-final eco-after eco-flow

# Stage inputs of the change
# Each stamp sits in ECO_DIR and lists the make settings that its stage's
# output depends on. A stage lists the stamp of the stage before it in place
# of the large layouts that stage writes, and the start's stamp stands for the
# start layout. The stages that time a layout hash the layout itself: the
# final revision's comes from its own flow, and the metal revision's is timed
# as it is, with no rule to make it.
ECO_FLOW = flow/config.mk tools/tools.mk
ECO_START_INPUTS = $(ECO_START) $(ECO_START_GDS) $(ECO_START_DIGESTS) scripts/eco_start.py scripts/gds_digest.py
ECO_SPARE_INPUTS = $(ECO_DIR)/start.sha $(CELL_LEF) scripts/eco_spares.py scripts/eco_def.py
ECO_TIMING_INPUTS = flow/extract.tcl flow/scaled_rules.tcl flow/parasitics.tcl flow/eco_timing.tcl flow/clock_report.tcl $(SDC) $(ECO_FLOW)
ECO_BEFORE_INPUTS = $(ECO_SPARE_INPUTS) $(FINAL_RESULTS)/6_final.odb $(ECO_TIMING_INPUTS)
ECO_BEFORE_SETTINGS = ECO_REGISTER ECO_SPARES ECO_CORNERS
ECO_SYNTH_INPUTS = $(ECO_SPARE_INPUTS) $(ECO_RTL) tools/eco_synth.tcl tools/tools.mk
ECO_SYNTH_SETTINGS = ECO_TOP ECO_REGISTER ECO_SPARES ECO_NOT_LOGIC
ECO_ROUTE_INPUTS = $(ECO_SPARE_INPUTS) $(ECO_DIR)/synth.sha scripts/eco_map.py scripts/eco_antennas.py \
	flow/eco_route.tcl flow/fastroute.tcl flow/parasitics.tcl $(SDC) $(ECO_BLOCKED_PINS) $(TECH_LEF) $(ECO_FLOW)
ECO_ROUTE_SETTINGS = ECO_REGISTER ECO_IN_PORT ECO_OUT_PORT ECO_SPARES ECO_REGION_UM ECO_ROUTE_TRIES ECO_ROUTE_ARGS
ECO_SPLICE_INPUTS = $(ECO_DIR)/start.sha $(ECO_DIR)/route.sha $(ECO_DIR)/change.json scripts/eco_splice.py \
	scripts/eco_def.py
ECO_FINAL_INPUTS = $(ECO_DIR)/splice.sha $(FINAL_RESULTS)/6_1_fill.sdc $(FINAL_RESULTS)/6_final.sdc flow/eco_load.tcl \
	scripts/eco_same_def.py $(ECO_FLOW)
ECO_NETLIST_INPUTS = $(ECO_START_NETLIST) $(ECO_DIR)/synth.sha scripts/eco_netlist.py scripts/eco_map.py \
	scripts/eco_spares.py scripts/eco_def.py
ECO_NETLIST_SETTINGS = ECO_REGISTER ECO_IN_PORT ECO_OUT_PORT
ECO_AFTER_INPUTS = $(RESULTS)/6_final.odb $(ECO_CORNERS:%=$(ECO_DIR)/before/clock_%.txt) scripts/eco_clock_compare.py \
	$(ECO_TIMING_INPUTS)
ECO_AFTER_SETTINGS = ECO_REGISTER ECO_CORNERS ECO_MIN_SLACK
FRONTEND_XOR_INPUTS = $(ECO_START_GDS) $(RESULTS)/6_final.gds scripts/frontend_xor.py

# The start: the released final layout and no other
# A change mapped onto another layout of the final revision would no longer
# fit the base masks that the metal revision reuses. The check runs again
# whenever the content of the start or of the digests changes.
eco-start: $(ECO_DIR)/start.txt
	@cat $<

$(ECO_DIR)/start.sha: FORCE
	+@$(STAMP) $@ $(ECO_START_INPUTS)

$(ECO_DIR)/start.txt: $(ECO_DIR)/start.sha
	@echo "eco-start: $(ECO_START) and its GDS against $(ECO_START_DIGESTS)"
	@rm -f $@
	@python3 scripts/eco_start.py $(ECO_START_DIGESTS) $(ECO_START) $(ECO_START_GDS) > $@.log \
		|| { cat $@.log; exit 1; }
	@mv $@.log $@

# A new start
# When the final revision's layout changes in a release, its DEF and GDS are
# recorded as the start before the change is made again: give the release
# and the run that built the layout, commit eco/m1/start.sha256 and run
# make m1-flow. The layout is built first, so the digests are those of the
# tree's own sources.
ECO_START_RELEASE ?=
ECO_START_RUN ?=

.PHONY: m1-start-record
m1-start-record:
	@test -n "$(ECO_START_RELEASE)" \
		|| { echo "m1-start-record: give ECO_START_RELEASE, the release whose final layout becomes the start"; exit 1; }
	@$(MAKE) --no-print-directory final-flow
	python3 scripts/eco_start.py --write --release '$(ECO_START_RELEASE)' $(if $(ECO_START_RUN),--run '$(ECO_START_RUN)') \
		$(ECO_START_DIGESTS) $(ECO_START) $(ECO_START_GDS)
	@$(MAKE) --no-print-directory m1-start

# Slack, clock balance and the nearest spares before the change
eco-before: $(ECO_DIR)/before.done

$(ECO_DIR)/before.sha: $(ECO_DIR)/start.txt FORCE
	+@$(STAMP) $@ $(ECO_BEFORE_INPUTS) $(call stamp_settings,$(ECO_BEFORE_SETTINGS))

$(ECO_DIR)/before.done: $(ECO_DIR)/before.sha
	@rm -f $@
	@mkdir -p $(ECO_DIR)/before
	python3 scripts/eco_spares.py $(ECO_START) $(CELL_LEF) $(ECO_REGISTER) --spares '$(ECO_SPARES)' \
		> $(ECO_DIR)/before/spares.txt || { cat $(ECO_DIR)/before/spares.txt; exit 1; }
	@cat $(ECO_DIR)/before/spares.txt
	@$(MAKE) --no-print-directory eco-timing ECO_STAGE=before ECO_RESULTS=$(FINAL_RESULTS)
	@touch $@

# The faulty copies of the change's checks are timed in place, so the layout
# after the change has no rule here.
eco-after: $(ECO_DIR)/after.done

$(ECO_DIR)/after.sha: FORCE
	+@$(STAMP) $@ $(ECO_AFTER_INPUTS) $(call stamp_settings,$(ECO_AFTER_SETTINGS))

$(ECO_DIR)/after.done: $(ECO_DIR)/after.sha
	@rm -f $@
	@$(MAKE) --no-print-directory eco-timing ECO_STAGE=after ECO_RESULTS=$(RESULTS)
	@touch $@

# Each corner in a session of its own, on its own parasitics
# Before the change the stage reports alone. After it, setup or hold below
# ECO_MIN_SLACK at a D pin of the register fails it, and so does a clock
# check that fails where it passed before the change: the change leaves the
# tree as it is, so a check that failed before is reported and no more.
.PHONY: eco-timing
eco-timing: ECO_JUDGE = $(filter after,$(ECO_STAGE))
eco-timing:
	@mkdir -p $(ECO_DIR)/$(ECO_STAGE)
	@status=0; for corner in $(ECO_CORNERS); do \
	  spef=$(abspath $(ECO_DIR)/$(ECO_STAGE))/ncm_$$corner.spef; \
	  echo "eco-$(ECO_STAGE): $$corner corner parasitics, log in $(LOGS)/eco_$(ECO_STAGE)_$${corner}_spef.log"; \
	  $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=eco_$(ECO_STAGE)_$${corner}_spef \
	    NCM_VIEW_RESULTS=$(ECO_RESULTS) NCM_VIEW_CORNER=$$corner NCM_VIEW_FILE=$$spef > /dev/null \
	    && test -s $$spef || { tail -20 $(LOGS)/eco_$(ECO_STAGE)_$${corner}_spef.log; exit 1; }; \
	  $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=eco_$(ECO_STAGE)_$${corner}_timing \
	    NCM_ECO_CORNER=$$corner NCM_ECO_REGISTER=$(ECO_REGISTER) NCM_ECO_DB=$(ECO_RESULTS)/6_final.odb \
	    NCM_ECO_SPEF=$$spef NCM_ECO_MIN_SLACK=$(if $(ECO_JUDGE),$(ECO_MIN_SLACK)) > /dev/null 2>&1 || status=1; \
	  grep "^eco timing:" $(LOGS)/eco_$(ECO_STAGE)_$${corner}_timing.log \
	    | tee $(ECO_DIR)/$(ECO_STAGE)/timing_$$corner.txt || status=1; \
	  $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl RUN_LOG_NAME_STEM=eco_$(ECO_STAGE)_$${corner}_clock \
	    NCM_CLOCK_CORNER=$$corner NCM_CLOCK_DB=$(ECO_RESULTS)/6_final.odb NCM_CLOCK_SPEF=$$spef \
	    NCM_CLOCK_REGISTER=$(ECO_REGISTER) > /dev/null 2>&1; \
	  grep "^clock:" $(LOGS)/eco_$(ECO_STAGE)_$${corner}_clock.log | tee $(ECO_DIR)/$(ECO_STAGE)/clock_$$corner.txt; \
	  grep -Eq "^clock: $$corner corner (passed|FAILED)" $(ECO_DIR)/$(ECO_STAGE)/clock_$$corner.txt || status=1; \
	  if [ -n "$(ECO_JUDGE)" ]; then \
	    python3 scripts/eco_clock_compare.py $(ECO_DIR)/before/clock_$$corner.txt \
	      $(ECO_DIR)/after/clock_$$corner.txt || status=1; \
	  fi; \
	  rm -f $$spef; \
	done; exit $$status

# Synthesis of the change onto the free spares' gate types
eco-synth: $(ECO_DIR)/change.v

$(ECO_RTL):
	@$(MAKE) --no-print-directory m1-sources

$(ECO_DIR)/synth.sha: $(ECO_DIR)/start.txt $(ECO_RTL) FORCE
	+@$(STAMP) $@ $(ECO_SYNTH_INPUTS) $(call stamp_settings,$(ECO_SYNTH_SETTINGS))

$(ECO_DIR)/change.v: $(ECO_DIR)/synth.sha
	@mkdir -p $(@D)
	@types="$$(python3 scripts/eco_spares.py $(ECO_START) $(CELL_LEF) $(ECO_REGISTER) --spares '$(ECO_SPARES)' \
	  --types --except $(ECO_NOT_LOGIC))" || exit 1; \
	echo "eco-synth: $(ECO_TOP) onto $$types, log in $(@D)/synth.log"; \
	$(SYNTHESIZE_SPARES) $(abspath $@) $(ECO_TOP) "$$types" $(abspath $(ECO_RTL)) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E "^ +[0-9]+ .*(cells|sg13g2_)" $(@D)/synth.log

# Gates onto spares, the register's D pins onto the change
ECO_MAP = python3 scripts/eco_map.py $(ECO_START) $(CELL_LEF) $(ECO_DIR)/change.v $(ECO_REGISTER) \
	--input $(ECO_IN_PORT) --output $(ECO_OUT_PORT) --spares '$(ECO_SPARES)' --region $(ECO_REGION_UM) \
	--patched $(ECO_DIR)/patched.def --scratch $(ECO_DIR)/scratch.def --record $(ECO_DIR)/change.json \
	--avoid $(ECO_DIR)/avoid.txt --diode-file $(ECO_DIR)/diode_nets.txt

eco-map: $(ECO_DIR)/change.v
	@touch $(ECO_DIR)/avoid.txt $(ECO_DIR)/diode_nets.txt
	$(ECO_MAP)

# The change's nets routed, every other net held
# A spare's open output may lie under another net's wires, which the router
# must not move. Such a spare is left out and the change mapped again. A net
# of the change that the antenna check finds over the ratios gets the nearest
# free spare diode, and the change is mapped and routed again; a net still
# over the ratios with its diode fails the route.
ECO_ROUTE_TRIES = 4

eco-route: $(ECO_DIR)/routed.def

$(ECO_DIR)/route.sha: $(ECO_DIR)/change.v FORCE
	+@$(STAMP) $@ $(ECO_ROUTE_INPUTS) $(call stamp_settings,$(ECO_ROUTE_SETTINGS))

$(ECO_DIR)/routed.def: $(ECO_DIR)/route.sha
	@rm -f $@ $(ECO_DIR)/avoid.txt $(ECO_DIR)/diode_nets.txt
	@touch $(ECO_DIR)/avoid.txt $(ECO_DIR)/diode_nets.txt
	@for try in $$(seq $(ECO_ROUTE_TRIES)); do \
	  echo "eco-route: mapping, try $$try, log in $(ECO_DIR)/map.txt"; \
	  $(ECO_MAP) > $(ECO_DIR)/map.txt || { cat $(ECO_DIR)/map.txt; exit 1; }; \
	  echo "eco-route: routing, log in $(LOGS)/eco_route.log"; \
	  if $(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=eco_route \
	      NCM_ECO_SCRATCH_DEF=$(abspath $(ECO_DIR)/scratch.def) NCM_ECO_ROUTED_DEF=$(abspath $@) \
	      NCM_ECO_ROUTE_ARGS="$(ECO_ROUTE_ARGS)" > /dev/null 2>&1 && test -s $@; then \
	    python3 scripts/eco_antennas.py $(REPORTS)/eco_antennas.log $(LOGS)/eco_route.log $(ECO_DIR)/change.json \
	      $(ECO_DIR)/diode_nets.txt > $(ECO_DIR)/antennas.txt; status=$$?; \
	    if [ $$status -eq 0 ]; then \
	      cat $(ECO_DIR)/map.txt; \
	      grep -E "^eco route:|Number of violations" $(LOGS)/eco_route.log | tail -8; \
	      cat $(ECO_DIR)/antennas.txt; \
	      exit 0; \
	    fi; \
	    cat $(ECO_DIR)/antennas.txt; \
	    rm -f $@; \
	    [ $$status -eq 3 ] || { echo "eco-route: FAIL  antenna violations on the change"; exit 1; }; \
	    continue; \
	  fi; \
	  $(ECO_BLOCKED_PINS) $(LOGS)/eco_route.log > $(ECO_DIR)/blocked.txt; \
	  test -s $(ECO_DIR)/blocked.txt || { tail -30 $(LOGS)/eco_route.log; exit 1; }; \
	  sed 's/^/eco-route: shut in: /' $(ECO_DIR)/blocked.txt; \
	  cat $(ECO_DIR)/blocked.txt >> $(ECO_DIR)/avoid.txt; \
	done; rm -f $@; echo "eco-route: FAIL  no route after $(ECO_ROUTE_TRIES) tries"; exit 1

# Wiring of the change into the patched layout
eco-splice: $(ECO_DIR)/spliced.def

$(ECO_DIR)/splice.sha: $(ECO_DIR)/routed.def FORCE
	+@$(STAMP) $@ $(ECO_SPLICE_INPUTS)

$(ECO_DIR)/spliced.def: $(ECO_DIR)/splice.sha
	python3 scripts/eco_splice.py $(ECO_START) $(ECO_DIR)/patched.def $(ECO_DIR)/routed.def $(ECO_DIR)/change.json $@ \
		> $(ECO_DIR)/splice.txt || { cat $(ECO_DIR)/splice.txt; rm -f $@; exit 1; }
	@cat $(ECO_DIR)/splice.txt

# The spliced layout as the fill stage of its own flow variant, then the
# flow's final report and GDS merge
eco-final: $(ECO_DIR)/final.done

$(ECO_DIR)/final.sha: $(ECO_DIR)/spliced.def FORCE
	+@$(STAMP) $@ $(ECO_FINAL_INPUTS)

$(ECO_DIR)/final.done: $(ECO_DIR)/final.sha
	@mkdir -p $(RESULTS)
	cp $(FINAL_RESULTS)/6_1_fill.sdc $(RESULTS)/6_1_fill.sdc
	cp $(FINAL_RESULTS)/6_final.sdc $(RESULTS)/6_final.sdc
	@$(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco_load.tcl RUN_LOG_NAME_STEM=eco_load \
		NCM_ECO_DEF=$(abspath $(ECO_DIR)/spliced.def) NCM_ECO_DB=$(RESULTS)/6_1_fill.odb > /dev/null \
		|| { tail -20 $(LOGS)/eco_load.log; exit 1; }
	$(FLOW) do-6_report do-gds
	python3 scripts/eco_same_def.py $(ECO_DIR)/spliced.def $(RESULTS)/6_final.def
	@touch $@

# The metal change's checks, each seen to fail on a faulty copy of its input:
# start, front-end XOR, antennas, slack, clock checks and spare cells
.PHONY: m1-faults-test
m1-faults-test:
	@MAKE="$(MAKE)" THREADS=$(THREADS) tests/eco/run.sh $(FINAL_RESULTS) $(M1_RESULTS) $(BUILD)/$(M1_REVISION)/eco \
		$(BUILD)/$(M1_REVISION)/faults

eco-flow:
	@$(MAKE) --no-print-directory eco-start
	@$(MAKE) --no-print-directory eco-before
	@$(MAKE) --no-print-directory eco-final eco-netlist
	@$(MAKE) --no-print-directory eco-after
	@$(MAKE) --no-print-directory frontend-xor

# The metal revision's netlist and layout, for its checks and views
ifeq ($(REVISION),$(M1_REVISION))
$(RESULTS)/6_final.odb: $(ECO_DIR)/final.done ;

# Comparison netlist: the final revision's synthesized netlist with the change
# The file is the metal revision's synthesized netlist, which its checks read.
.PHONY: eco-netlist
eco-netlist: $(NETLIST)

$(ECO_DIR)/netlist.sha: $(ECO_DIR)/change.v FORCE
	+@$(STAMP) $@ $(ECO_NETLIST_INPUTS) $(call stamp_settings,$(ECO_NETLIST_SETTINGS))

$(NETLIST): $(ECO_DIR)/netlist.sha
	@mkdir -p $(@D)
	python3 scripts/eco_netlist.py $(ECO_START_NETLIST) $(ECO_DIR)/change.v $(ECO_REGISTER) $@ --input $(ECO_IN_PORT) \
		--output-port $(ECO_OUT_PORT)

# Front-end layers of the final and the metal revision, flat over the die
# The check runs again whenever the content of either GDS changes.
FRONTEND_XOR = $(ECO_DIR)/frontend_xor.txt

.PHONY: frontend-xor
frontend-xor: $(FRONTEND_XOR)
	@cat $<

$(ECO_DIR)/frontend_xor.sha: FORCE
	+@$(STAMP) $@ $(FRONTEND_XOR_INPUTS)

$(FRONTEND_XOR): $(ECO_DIR)/frontend_xor.sha
	@echo "frontend-xor: $(ECO_START_GDS) against $(RESULTS)/6_final.gds, log in $@.log"
	@rm -f $@
	@test -n "$(PYTHON_EXE)" || { echo "frontend-xor: PYTHON_EXE names no Python with KLayout"; exit 1; }
	@$(PYTHON_EXE) scripts/frontend_xor.py $(ECO_START_GDS) $(RESULTS)/6_final.gds --threads $(THREADS) \
		--markers $(ECO_DIR)/frontend_xor.gds > $@.log || { cat $@.log; exit 1; }
	@mv $@.log $@

# Spare cells of the metal layout against the final one: the spares that the
# change's record lists are in use and wired as it says, and every other
# spare is as the final revision left it
spares-test: $(ECO_START) $(RESULTS)/6_final.def $(ECO_DIR)/change.json
	python3 scripts/check_spares.py $(ECO_START) $(RESULTS)/6_final.def --change $(ECO_DIR)/change.json

# The layout's netlist is proved against the comparison netlist alone. The
# comparison netlist against the RTL, guided by the final revision's stages,
# stayed undecided in 600 s (2,579 points); sign-off's rtl and equiv checks
# compare the layout with the RTL and with this netlist.
EQUIV_STAGES = $(BUILD)/$(FINAL_REVISION)/synth/stages
equiv: export EQUIV_JOBS = layout
endif

# Power breakdown of a sign-off power run
# POWER_DIR names the sign-off folder of a power run of this revision's
# layout, whose routed netlist POWER_NETLIST gives the cells' nets.
POWER_DIR ?=
POWER_NETLIST ?= $(RESULTS)/6_final.v
POWER_OUT = $(REVISION_BUILD)/power
CELL_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
MACRO_LIBERTY = $(SRAM_LIBERTY)/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(SRAM_LIBERTY)/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: power-breakdown macro-accesses power-faults
power-breakdown:
	@test -n "$(POWER_DIR)" || { echo "power-breakdown: give POWER_DIR, the sign-off folder of a power run"; exit 1; }
	@mkdir -p $(POWER_OUT)
	python3 scripts/power_breakdown.py $(POWER_DIR) $(POWER_NETLIST) $(addprefix --liberty ,$(CELL_LIBERTY) $(MACRO_LIBERTY)) \
		--json $(POWER_OUT)/breakdown.json

# SRAM accesses of the bench's workload run, counted by monitors bound to the
# wrappers, against the macro power of the sign-off run
ACCESS_TEST = workload
BENCH = $(if $(filter base,$(REVISION)),tb/ncm_tb.sv,$(REVISION_BUILD)/tb/ncm_tb.sv)
MONITORS = tests/power/ncm_macro_monitor.sv tests/power/ncm_macro_binds.sv

macro-accesses: $(if $(filter base,$(REVISION)),,$(REVISION_BUILD)/patched)
	@test -n "$(POWER_DIR)" || { echo "macro-accesses: give POWER_DIR, the sign-off folder of a power run"; exit 1; }
	@$(MAKE) --no-print-directory macro-accesses-run

.PHONY: macro-accesses-run
macro-accesses-run:
	@test -n "$(SOURCES)" || { echo "macro-accesses: no sources for $(REVISION)"; exit 1; }
	@mkdir -p $(POWER_OUT)
	@printf '%s\n' +define+FUNCTIONAL $(GATE_MODELS) $(SOURCES) $(BENCH) $(MONITORS) > $(POWER_OUT)/accesses.f
	@echo "macro-accesses: $(ACCESS_TEST) run with the SRAM monitors, log in $(POWER_OUT)/accesses.log"
	@$(SIMULATE) -f $(POWER_OUT)/accesses.f --top ncm_tb +test=$(ACCESS_TEST) > $(POWER_OUT)/accesses.log 2>&1 \
		|| { tail -20 $(POWER_OUT)/accesses.log; exit 1; }
	@grep "^BENCH PASS" $(POWER_OUT)/accesses.log || { echo "macro-accesses: the bench did not pass"; exit 1; }
	python3 scripts/macro_power.py $(POWER_OUT)/accesses.log $(POWER_DIR) $(addprefix --liberty ,$(MACRO_LIBERTY)) \
		--json $(POWER_OUT)/macros.json

# The two scripts on faulty copies of the run
power-faults: macro-accesses
	tests/power/run.sh $(POWER_DIR) $(POWER_NETLIST) $(POWER_OUT)/accesses.log $(POWER_OUT)/faults \
		$(CELL_LIBERTY) $(MACRO_LIBERTY)

# Placement estimates of the low-power changes
# Each revision's placed database is read at the slow corner with the
# activity of its sign-off power run, on the placement's wire estimates. The
# metal revision changed metal alone, so its placement is the final
# revision's. The script groups both revisions' cells by change and prints
# each change's power in both.
ESTIMATE_M1_DB ?= $(FINAL_RESULTS)/3_place.odb
ESTIMATE_LP_DB ?= $(LP_RESULTS)/3_place.odb
ESTIMATE_M1_POWER ?= $(BUILD)/signoff/$(M1_REVISION)
ESTIMATE_LP_POWER ?= $(BUILD)/signoff/$(LP_REVISION)
ESTIMATE_DIR ?= $(BUILD)/estimate
# The ideal clocks take the slew of the built tree at the slow corner, in ns.
ESTIMATE_CLOCK_SLEW = 0.1
ESTIMATE_INPUTS = $(ESTIMATE_DIR)/$(M1_REVISION) $(ESTIMATE_M1_POWER) $(ESTIMATE_DIR)/$(LP_REVISION) $(ESTIMATE_LP_POWER) \
	$(addprefix --liberty ,$(CELL_LIBERTY) $(MACRO_LIBERTY))

# A run passes when the tool ends well and its log ends with the closing line.
estimate_run = echo "power-estimate: $(1) from $(2), log in $(LOGS)/power_estimate_$(1).log"; \
	rm -f $(LOGS)/power_estimate_$(1).log; \
	rm -rf $(ESTIMATE_DIR)/$(1); \
	$(FLOW) run NUM_CORES=$(THREADS) RUN_SCRIPT=$(CURDIR)/flow/power_estimate.tcl RUN_LOG_NAME_STEM=power_estimate_$(1) \
	  NCM_MODE_SDC=$(CURDIR)/constraints/func.sdc NCM_ESTIMATE_CLOCK_SLEW=$(ESTIMATE_CLOCK_SLEW) NCM_ESTIMATE_DB=$(abspath $(2)) \
	  NCM_ESTIMATE_ACTIVITY=$(abspath $(3))/activity/activity.tcl NCM_ESTIMATE_DIR=$(abspath $(ESTIMATE_DIR)/$(1)) \
	  > /dev/null; status=$$?; \
	grep "^power estimate:" $(LOGS)/power_estimate_$(1).log; \
	[ $$status -eq 0 ] && grep -q "^power estimate: done" $(LOGS)/power_estimate_$(1).log \
	  || { tail -5 $(LOGS)/power_estimate_$(1).log; exit 1; }

.PHONY: power-estimate power-estimate-runs power-estimate-table power-estimate-faults
power-estimate: power-estimate-runs
	@$(MAKE) --no-print-directory power-estimate-table

power-estimate-runs:
	@$(call estimate_run,$(M1_REVISION),$(ESTIMATE_M1_DB),$(ESTIMATE_M1_POWER))
	@$(call estimate_run,$(LP_REVISION),$(ESTIMATE_LP_DB),$(ESTIMATE_LP_POWER))

# The table alone, from the runs' files
power-estimate-table:
	python3 scripts/power_estimate.py $(ESTIMATE_INPUTS) --json $(ESTIMATE_DIR)/estimate.json

# The estimate's script on faulty copies of its inputs, then the placement
# run on the copy of the activity with a line that does not parse
ESTIMATE_FAULT_LOG = $(LOGS)/power_estimate_fault.log

power-estimate-faults:
	tests/power/estimate_faults.sh $(ESTIMATE_DIR)/faults $(ESTIMATE_INPUTS)
	@echo "power-estimate-faults: placement run on a garbled activity, log in $(ESTIMATE_FAULT_LOG)"
	@rm -f $(ESTIMATE_FAULT_LOG)
	@$(FLOW) run NUM_CORES=$(THREADS) RUN_SCRIPT=$(CURDIR)/flow/power_estimate.tcl RUN_LOG_NAME_STEM=power_estimate_fault \
	  NCM_MODE_SDC=$(CURDIR)/constraints/func.sdc NCM_ESTIMATE_CLOCK_SLEW=$(ESTIMATE_CLOCK_SLEW) \
	  NCM_ESTIMATE_DB=$(abspath $(ESTIMATE_LP_DB)) \
	  NCM_ESTIMATE_ACTIVITY=$(abspath $(ESTIMATE_DIR))/faults/garbled/activity/activity.tcl \
	  NCM_ESTIMATE_DIR=$(abspath $(ESTIMATE_DIR))/faults/run > /dev/null 2>&1 \
	  && { echo "power-estimate-faults: the placement run PASSED on the garbled line"; exit 1; }; \
	grep -m 1 "^power estimate: FAIL.*unparsed line" $(ESTIMATE_FAULT_LOG) \
	  || { echo "power-estimate-faults: the placement run did not fail on the garbled line"; exit 1; }
	@echo "power-estimate-faults: placement run failed as it should"
