# ============================================================================
# Makefile    Implementation stages and sign-off entry points
# ============================================================================

# Each stage runs OpenROAD-flow-scripts in build/wcb and records a hash of
# the content of its inputs, the previous stage's record among them. A stage
# whose inputs hash as recorded, and whose database exists, is not run again,
# so an intact build/ is reused.

DESIGN    := wcb
WORK      := build/$(DESIGN)
STAMPS    := $(WORK)/stamps
RESULTS   := $(WORK)/results/asap7/$(DESIGN)/base
NUM_CORES := 8
FLOW_HOME ?= /opt/orfs/flow

include flow/sources.mk

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin. Synthesis must not map to scan flops, but
# after the scan swap the repair may size them (an SDFHx1 output drives the
# merge compare of ten entries).
DONT_USE_SYNTH := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

ORFS_BASE  := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
              WORK_HOME=$(CURDIR)/$(WORK) \
              NUM_CORES=$(NUM_CORES)
ORFS       := $(ORFS_BASE) DONT_USE_CELLS="$(DONT_USE_CELLS)"
ORFS_SYNTH := $(ORFS_BASE) DONT_USE_CELLS="$(DONT_USE_SYNTH)"

SETTINGS := flow/config.mk flow/sources.mk flow/parasitics.tcl
SDC      := $(wildcard constraints/*.sdc)

# Run $(3) unless the inputs $(2) hash as in the stamp of stage $(1) and
# the result $(4) exists; the stamp is written only after success
define stage
	@mkdir -p $(STAMPS)
	@hash=$$( { sha256sum $(sort $(2)); echo "$(DONT_USE_SYNTH) $(DONT_USE_CELLS) $(NUM_CORES)"; } \
	          | sha256sum | cut -c1-64 ); \
	if [ -f $(4) ] && [ "$$(cat $(STAMPS)/$(1) 2>/dev/null)" = "$$hash" ]; then \
	    echo "$(1): inputs unchanged, kept"; \
	else \
	    rm -f $(STAMPS)/$(1) && $(3) && echo "$$hash" > $(STAMPS)/$(1); \
	fi
endef

.PHONY: all synth floorplan globalplace place cts route final image image-final timing \
        clock-report views eco sources macro-libs signoff release own-checks model bench ci clean

all: final

# ----------------------------------------------------------------------------
# Implementation
# ----------------------------------------------------------------------------

SYNTH_INPUTS := $(RTL_FILES) $(wildcard design.json) $(SETTINGS) $(SDC) \
                flow/synth_post.tcl
SYNTH_RUN    := $(ORFS_SYNTH) do-yosys-canonicalize do-yosys do-1_synth \
                && ln -sfn results/asap7/$(DESIGN)/base/1_2_yosys.v $(WORK)/synth.v
synth:
	$(call stage,synth,$(SYNTH_INPUTS),$(SYNTH_RUN),$(RESULTS)/1_synth.odb)

FLOORPLAN_INPUTS := $(STAMPS)/synth $(SETTINGS) flow/outline.tcl \
                    flow/floorplan_post.tcl $(wildcard flow/scan_replace.tcl) \
                    flow/macro_place.tcl flow/pdn.tcl
FLOORPLAN_RUN    := $(ORFS) do-floorplan
floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),$(FLOORPLAN_RUN),$(RESULTS)/2_floorplan.odb)

PLACE_INPUTS := $(STAMPS)/floorplan $(SETTINGS) flow/place_skip_io_post.tcl \
                $(wildcard flow/scan_stitch.tcl) flow/io_place.tcl
PLACE_RUN    := $(ORFS) do-place \
                && ln -sfn results/asap7/$(DESIGN)/base/3_place.odb $(WORK)/placed.odb
place: floorplan
	$(call stage,place,$(PLACE_INPUTS),$(PLACE_RUN),$(RESULTS)/3_place.odb)

CTS_INPUTS := $(STAMPS)/place $(SETTINGS) $(SDC) flow/cts_pre.tcl flow/cts_post.tcl \
              flow/scan_reorder.tcl
CTS_RUN    := $(ORFS) do-cts
cts: place
	$(call stage,cts,$(CTS_INPUTS),$(CTS_RUN),$(RESULTS)/4_cts.odb)

ROUTE_INPUTS := $(STAMPS)/cts $(SETTINGS) flow/grt_pre.tcl flow/leaf_slew.tcl flow/port_balance.tcl flow/port_registers.tcl
ROUTE_RUN    := $(ORFS) do-route
route: cts
	$(call stage,route,$(ROUTE_INPUTS),$(ROUTE_RUN),$(RESULTS)/5_route.odb)

FINAL_INPUTS := $(STAMPS)/route $(SETTINGS)
FINAL_RUN    := $(ORFS) do-finish do-gds \
                && ln -sfn results/asap7/$(DESIGN)/base/6_final.odb $(WORK)/final.odb \
                && ln -sfn results/asap7/$(DESIGN)/base/6_final.gds $(WORK)/final.gds
final: route
	$(call stage,final,$(FINAL_INPUTS),$(FINAL_RUN),$(RESULTS)/6_final.odb)

# Timing and slew repair on the routed database, whose changed nets are
# routed again (flow/eco.tcl); the flow's final report and GDS steps then
# run again on the repaired database
ECO_INPUTS := $(STAMPS)/final $(SETTINGS) $(SDC) flow/eco.tcl flow/eco_extract.tcl flow/port_registers.tcl
ECO_RUN    := $(ORFS) do-6_1_fill do-6_1_fill.sdc \
              && $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl run \
              && $(ORFS) do-6_final.sdc do-6_report do-gds
eco: final
	$(call stage,eco,$(ECO_INPUTS),$(ECO_RUN),$(RESULTS)/6_final.gds)

# ----------------------------------------------------------------------------
# Layout pictures of the placed and the routed design
# ----------------------------------------------------------------------------

PLATFORM_LEF := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/, \
                asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
                asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
                fakeregfile_64x64.lef fakeregfile_32x46.lef)

image: place
	LAYOUT_DB=$(RESULTS)/3_place.odb LAYOUT_DEF=$(WORK)/placed.def \
	    openroad -no_splash -exit flow/export_def.tcl > $(WORK)/image.log 2>&1
	klayout -b -r flow/layout_image.py -rd layout=$(WORK)/placed.def \
	    -rd lefs="$(PLATFORM_LEF)" -rd image=$(WORK)/placed.png >> $(WORK)/image.log 2>&1
	@echo "image: $(WORK)/placed.png"

image-final: final
	klayout -b -r flow/layout_image.py -rd layout=$(RESULTS)/6_final.def \
	    -rd lefs="$(PLATFORM_LEF)" -rd image=$(WORK)/final.png > $(WORK)/image_final.log 2>&1
	@echo "image: $(WORK)/final.png"

# ----------------------------------------------------------------------------
# Slow-corner timing of the placed design with the functional constraints
# ----------------------------------------------------------------------------

SLOW_LIBS := $(wildcard $(foreach family,AO INVBUF OA SEQ SIMPLE, \
             $(foreach vt,LVT RVT SLVT, \
             $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*))) \
             $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/, \
             fakeregfile_64x64.lib fakeregfile_32x46.lib)

timing: place
	TIMING_DB=$(RESULTS)/3_place.odb TIMING_SDC=constraints/wcb_func.sdc \
	TIMING_LIBS="$(SLOW_LIBS)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    openroad -no_splash -exit flow/report_timing.tcl > $(WORK)/placed_timing.rpt 2>&1
	@grep -E "^(tns|wns|worst slack)" $(WORK)/placed_timing.rpt

# ----------------------------------------------------------------------------
# Final design at each corner
# ----------------------------------------------------------------------------

FAST_LIBS := $(subst _SS_nldm_,_FF_nldm_,$(SLOW_LIBS))

TYPICAL_LIBS := $(subst _SS_nldm_,_TT_nldm_,$(SLOW_LIBS))

CORNER_LIBS_slow    := $(SLOW_LIBS)
CORNER_LIBS_typical := $(TYPICAL_LIBS)
CORNER_LIBS_fast    := $(FAST_LIBS)

# The flow extracts one SPEF, which serves both corners
FINAL_DB      ?= $(RESULTS)/6_final.odb
FINAL_SPEF    ?= $(RESULTS)/6_final.spef
FINAL_GDS     ?= $(RESULTS)/6_final.gds
FINAL_NETLIST ?= $(RESULTS)/6_final.v

# The sign-off modes hold the test controls, which the flow leaves free
OPENROAD_ENV := env -u TEST_CONTROLS_FREE PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

# $(call openroad_log,SCRIPT,LOG[,OUTPUT]) shows the end of the log if the
# script fails, and removes its output so that make runs it again
openroad_log = openroad -no_splash -exit $(1) > $(2) 2>&1 || { tail -5 $(2); $(if $(3),rm -f $(3);) exit 1; }

# ----------------------------------------------------------------------------
# Clock tree report, one session a corner
# ----------------------------------------------------------------------------

CLOCK_REPORTS ?= $(WORK)/reports

# Every corner runs even if an earlier one misses a target
define clock_report
echo "clock-report: $(CLOCK_REPORTS)/clock_$(1).rpt"; \
$(OPENROAD_ENV) CLOCK_DB=$(FINAL_DB) CLOCK_SPEF=$(FINAL_SPEF) \
    CLOCK_SDC=constraints/wcb_func.sdc CLOCK_CORNER=$(1) CLOCK_LIBS="$(CORNER_LIBS_$(1))" \
    CLOCK_REPORT=$(CLOCK_REPORTS)/clock_$(1).rpt \
    openroad -no_splash -exit flow/clock_report.tcl > $(CLOCK_REPORTS)/clock_$(1).log 2>&1 \
    || { grep -h "^MISS\|FAIL" $(CLOCK_REPORTS)/clock_$(1).log $(CLOCK_REPORTS)/clock_$(1).rpt | head -20; status=1; };
endef

clock-report: final
	@mkdir -p $(CLOCK_REPORTS); status=0; \
	$(foreach corner,slow typical fast,$(call clock_report,$(corner))) \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEWS_DIR ?= $(WORK)/views
VIEWS_RUN ?= $(WORK)/views_run
VIEWS     := $(addprefix $(VIEWS_DIR)/$(DESIGN),.gds .lef .v .spef _func.sdc _shift.sdc _slow.lib _fast.lib)

# A second make builds the views, so that it sees the final stage's results
views: final
	@$(MAKE) --no-print-directory $(VIEWS)

$(VIEWS_DIR)/$(DESIGN).gds:  $(FINAL_GDS)
$(VIEWS_DIR)/$(DESIGN).v:    $(FINAL_NETLIST)
$(VIEWS_DIR)/$(DESIGN).spef: $(FINAL_SPEF)
$(addprefix $(VIEWS_DIR)/$(DESIGN),.gds .v .spef):
	@mkdir -p $(@D)
	cp $< $@

VIEWS_ENV = $(OPENROAD_ENV) VIEWS_DB=$(FINAL_DB) VIEWS_SPEF=$(FINAL_SPEF) VIEWS_OUT=$@

$(VIEWS_DIR)/$(DESIGN).lef: $(FINAL_DB) flow/views.tcl
	@mkdir -p $(@D) $(VIEWS_RUN)
	@echo "views: $@"
	@$(VIEWS_ENV) $(call openroad_log,flow/views.tcl,$(VIEWS_RUN)/$(@F).log,$@)

# The hand-off constraints, one file a mode, hold the port budgets against
# the slow tree
$(addprefix $(VIEWS_DIR)/$(DESIGN),_func.sdc _shift.sdc): $(VIEWS_DIR)/$(DESIGN)_%.sdc: \
        $(FINAL_DB) $(FINAL_SPEF) $(SDC) flow/views.tcl
	@mkdir -p $(@D) $(VIEWS_RUN)
	@echo "views: $@"
	@$(VIEWS_ENV) VIEWS_CORNER=slow VIEWS_LIBS="$(SLOW_LIBS)" VIEWS_SDC=constraints/wcb_$*.sdc \
	    $(call openroad_log,flow/views.tcl,$(VIEWS_RUN)/$(@F).log,$@)

# write_timing_model counts the clock port's driving cell into every arc,
# which hides that much hold at the top, so the models take a copy of the SDC
# without it
$(VIEWS_RUN)/wcb_func_model.sdc: constraints/wcb_func.sdc
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(FINAL_DB) $(FINAL_SPEF) $(VIEWS_RUN)/wcb_func_model.sdc $(SDC) flow/views.tcl
	@mkdir -p $(@D)
	@echo "views: $@"
	@$(VIEWS_ENV) VIEWS_CORNER=$* VIEWS_LIBS="$(CORNER_LIBS_$*)" VIEWS_SDC=$(VIEWS_RUN)/wcb_func_model.sdc \
	    $(call openroad_log,flow/views.tcl,$(VIEWS_RUN)/$(@F).log,$@)

# Outline, pins, models and constraints of the views against the plan and
# the netlist; it builds missing views but never the flow
.PHONY: views-check
views-check: $(VIEWS) $(VIEWS_RUN)/wcb_func_model.sdc
	@SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    bash tests/views/run.sh $(VIEWS_DIR) $(VIEWS_RUN)/wcb_func_model.sdc $(VIEWS_RUN)/check

# The view checks against their bad inputs, on views written from the
# placed database, for CI
VIEWS_CASES_DB ?= $(RESULTS)/3_3_place_gp.odb

.PHONY: views-check-fails
views-check-fails:
	@SLOW_LIBS="$(SLOW_LIBS)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    bash tests/views/cases/run.sh --placed $(VIEWS_CASES_DB)

# ----------------------------------------------------------------------------
# Global placement alone, for CI
# ----------------------------------------------------------------------------

GLOBAL_RUN := $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
              && ln -sfn results/asap7/$(DESIGN)/base/3_3_place_gp.odb $(WORK)/global_placed.odb
globalplace: floorplan
	$(call stage,globalplace,$(PLACE_INPUTS),$(GLOBAL_RUN),$(RESULTS)/3_3_place_gp.odb)

# ----------------------------------------------------------------------------
# Protocol models (outside CI)
# ----------------------------------------------------------------------------

MODELS := wcb_messages wcb_pipeline

model:
	@mkdir -p build/model
	@for m in $(MODELS); do \
	    rumur --threads 4 --deadlock-detection $$( [ $$m = wcb_messages ] && echo stuck || echo stuttering ) \
	        model/$$m.m --output build/model/$$m.c || exit 1; \
	    cc -std=c11 -O2 -mcx16 build/model/$$m.c -o build/model/$$m -lpthread || exit 1; \
	    timeout 300 build/model/$$m > build/model/$$m.log 2>&1 || { tail -20 build/model/$$m.log; exit 1; }; \
	    tail -4 build/model/$$m.log; \
	done

# ----------------------------------------------------------------------------
# Bench and sign-off
# ----------------------------------------------------------------------------

CONFIG := signoff/wcb.toml

# Register-file Liberty without the kit's placeholder power tables, for the
# sign-off configuration
MACRO_LIBS := build/macros/fakeregfile_64x64.lib build/macros/fakeregfile_32x46.lib

macro-libs: $(MACRO_LIBS)

build/macros/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib flow/macro_liberty.py
	@mkdir -p $(@D)
	python3 flow/macro_liberty.py $< $@

bench: macro-libs
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

# The floorplan check reads the flow's settings, so it runs in the flow's
# environment
FLOORPLAN_CHECK := $(ORFS) FLOORPLAN_CHECK_DB=$(CURDIR)/$(RESULTS)/3_3_place_gp.odb \
                   RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl run

# Bump feed points for the IR check, from the floorplan's die and M9 stripes
sources: floorplan
	BUMP_DB=$(RESULTS)/2_floorplan.odb openroad -exit -no_splash flow/bump_sources.tcl \
	    > $(WORK)/sources.log 2>&1 || { tail -5 $(WORK)/sources.log; exit 1; }
	@tail -3 $(WORK)/sources.log

SIGNOFF_OUT := build/signoff/$(DESIGN)

# The project's own checks beside the sign-off command; each runs even if an
# earlier one failed, and the last line counts them
own-checks: final
	@pass=0; fail=0; \
	step() { echo "== own: $$1"; shift; if "$$@"; then pass=$$((pass+1)); else echo "own check failed: $$*"; fail=$$((fail+1)); fi; }; \
	step clock-report $(MAKE) --no-print-directory clock-report; \
	step xprop bash tests/xprop/run.sh; \
	step vt-share env VT_CHECK_DB=$(RESULTS)/6_final.odb openroad -exit -no_splash flow/check_vt_share.tcl; \
	step floorplan-check $(FLOORPLAN_CHECK); \
	step scan-shift bash tests/scan/run_scan_shift.sh $(RESULTS)/6_final.v $(WORK)/reports/asap7/$(DESIGN)/base/scan_chains.rpt; \
	step ir-report python3 tests/ir/ir_report.py $(SIGNOFF_OUT); \
	step views-check $(MAKE) --no-print-directory views-check; \
	echo "own checks: $$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]

signoff: eco sources views macro-libs
	signoff run $(CONFIG) --out $(SIGNOFF_OUT); status=$$?; \
	$(MAKE) --no-print-directory own-checks; own=$$?; \
	[ $$status -eq 0 ] && [ $$own -eq 0 ]

# The release bars on the same database and views: nothing may be open. It
# builds nothing that make signoff has not built, and runs after it
release: eco sources views macro-libs
	signoff run $(CONFIG) --release --out build/signoff/release

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Each step runs even if an earlier one failed; the last line counts them.
CI_FUNCTION := lock,design,bench,coverage,mutants

ci: macro-libs
	@pass=0; fail=0; \
	step() { echo "== ci: $$1"; shift; if "$$@"; then pass=$$((pass+1)); else echo "ci step failed: $$*"; fail=$$((fail+1)); fi; }; \
	step function signoff run $(CONFIG) --only $(CI_FUNCTION) --out build/signoff/ci-function; \
	step globalplace $(MAKE) --no-print-directory globalplace; \
	step early signoff run $(CONFIG) --early $(RESULTS)/3_3_place_gp.odb --out build/signoff/ci-early; \
	step floorplan-check $(FLOORPLAN_CHECK); \
	step floorplan-check-fails bash tests/cases/pin_wrong_edge/run.sh $(CURDIR)/$(RESULTS)/3_3_place_gp.odb; \
	step vt-share env VT_CHECK_DB=$(CURDIR)/$(RESULTS)/3_3_place_gp.odb openroad -exit -no_splash flow/check_vt_share.tcl; \
	step vt-share-fails bash tests/cases/slvt_heavy/run.sh $(CURDIR)/$(RESULTS)/3_3_place_gp.odb; \
	step xprop bash tests/xprop/run.sh; \
	step ir-report-fails bash tests/ir/run_fails.sh; \
	step views-check-fails $(MAKE) --no-print-directory views-check-fails; \
	echo "ci: $$pass passed, $$fail failed"; \
	[ $$fail -eq 0 ]

clean:
	rm -rf $(WORK)
