include tools/tools.mk
SYNTH_SCRIPT ?= tools/synth.tcl

FLOW_HOME ?= /opt/orfs/flow

# release 1.0 is built from the frozen sources; release 1.1 is the ECO on its routed database;
# the 1.25 GHz grade (RELEASE=1.2, release 1.2.1 since the mends in grade/rtl.patch) is 1.1's
# RTL with those mends, placed and routed anew in 1.0's floorplan
RELEASE ?= 1.0
BASE_RESULTS := build/flow/results
ECO := build/eco
ECO_SOURCE := $(ECO)/source
GRADE := build/grade
GRADE_SOURCE := $(GRADE)/source
ifeq ($(RELEASE),1.1)
BUILD := $(ECO)/flow
VERIFY := $(ECO)/verify
CHECKS := $(ECO)/checks
else ifeq ($(RELEASE),1.2)
BUILD := $(GRADE)/flow
VERIFY := $(GRADE)/verify
CHECKS := $(GRADE)/checks
else
BUILD := build/flow
VERIFY := build/verify
CHECKS := build/checks
endif
RESULTS := $(BUILD)/results
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps

FROZEN_RTL := $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
ifeq ($(RELEASE),1.1)
RTL := $(addprefix $(ECO_SOURCE)/,$(FROZEN_RTL))
else ifeq ($(RELEASE),1.2)
RTL := $(addprefix $(GRADE_SOURCE)/,$(FROZEN_RTL))
else
RTL := $(FROZEN_RTL)
endif
ifeq ($(RELEASE),1.2)
SDC := constraints/catalpa_1250_func.sdc
LAYOUT_SDC := constraints/catalpa_1250_layout.sdc
else
SDC := constraints/catalpa_func.sdc
LAYOUT_SDC := constraints/catalpa_layout.sdc
endif
# every release exports its own, because the grade builds release 1.0 in a sub-make that would
# otherwise inherit the grade's
export SDC_FILE := $(LAYOUT_SDC)
SETUP := flow/catalpa/setup.tcl flow/lib/stage.tcl $(SDC) constraints/catalpa_layout.sdc
FLOORPLAN := flow/catalpa/floorplan.tcl flow/catalpa/macros.tcl flow/catalpa/pins.tcl flow/catalpa/pdn.tcl flow/catalpa/bumps.tcl \
  flow/catalpa/scan_swap.tcl
PLACE := flow/catalpa/place.tcl flow/catalpa/pins.tcl flow/catalpa/scan_stitch.tcl flow/catalpa/scan_chains.tcl
CLOCK := flow/catalpa/clock.tcl flow/catalpa/memory_clocks.tcl flow/catalpa/scan_chains.tcl flow/catalpa/scan_order.tcl
ROUTE := flow/catalpa/route.tcl flow/catalpa/scan_chains.tcl
GDS := flow/catalpa/gds.py

export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export RESULTS_DIR := $(RESULTS)
export REPORTS_DIR := $(REPORTS)
export NUM_CORES := $(THREADS)
export SYNTH_NETLIST := $(RESULTS)/catalpa.v
# the functional constraints that the own checks time with
export FUNC_SDC := $(SDC)

.PHONY: synth floorplan place cts route gds paths analysis image tree check bumps clean FORCE check-stage ci
.DELETE_ON_ERROR:

synth: $(RESULTS)/catalpa.v
floorplan: $(RESULTS)/floorplan.odb
place: $(RESULTS)/place.odb
cts: $(RESULTS)/clock.odb
route: $(RESULTS)/route.odb
gds: $(RESULTS)/catalpa.gds

# A stage is redone when the content of its inputs changes, not their dates, since the
# checkout is laid anew while build/ stays: each stamp holds a hash of the inputs and is
# rewritten only when that hash changes.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(TOOL_VERSIONS) $(1)'; cat tools/tools.mk $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run a stage with its log and run time
define run
	@mkdir -p $(LOGS)
	@echo "$(1): $(2)"
	@start=$$(date +%s); $(2) > $(LOGS)/$(1).log 2>&1 || { tail -20 $(LOGS)/$(1).log; exit 1; }; \
	  echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/$(1).log
endef

$(STAMPS)/synth: $(if $(filter 1.1,$(RELEASE)),$(ECO_SOURCE)/stamp) $(if $(filter 1.2,$(RELEASE)),$(GRADE_SOURCE)/stamp) FORCE
	$(call stamp,$(RTL) $(SDC) $(SYNTH_SCRIPT))

$(RESULTS)/catalpa.v: $(STAMPS)/synth
	@mkdir -p $(RESULTS)
	$(call run,synth,$(SYNTH_RUN) $@ $(REPORTS)/synth $(SDC) $(RTL))

ifeq ($(RELEASE),1.1)
# the ECO stage on release 1.0's routed database, which the frozen flow builds first; the
# grid, the bump map and the scan chains are those of release 1.0
ECO_STAGE := flow/catalpa/eco.tcl flow/catalpa/scan_chains.tcl

$(BASE_RESULTS)/route.odb: FORCE
	$(MAKE) RELEASE=1.0 route

$(STAMPS)/route: $(STAMPS)/synth $(BASE_RESULTS)/route.odb FORCE
	$(call stamp,$(STAMPS)/synth $(SETUP) $(ECO_STAGE) $(BASE_RESULTS)/route.def)

$(RESULTS)/route.odb: $(STAMPS)/route $(RESULTS)/catalpa.v
	@mkdir -p $(RESULTS)
	cp $(BASE_RESULTS)/bumps.toml $(RESULTS)/bumps.toml
	$(call run,eco,ECO_START=$(BASE_RESULTS)/route.odb $(PNR_RUN) flow/catalpa/eco.tcl)

else ifeq ($(RELEASE),1.2)
# the grade's own stage scripts, with 1.0's outline, memories, channels and pins read from its
# routed DEF, and 1.0's grid, bumps and scan scripts
GRADE_FLOW := flow/catalpa_1250
GRADE_SETUP := flow/catalpa/setup.tcl flow/lib/stage.tcl $(SDC) $(LAYOUT_SDC)
GRADE_FLOORPLAN := $(GRADE_FLOW)/floorplan.tcl flow/catalpa/pdn.tcl flow/catalpa/bumps.tcl flow/catalpa/scan_swap.tcl \
  $(BASE_RESULTS)/route.def
GRADE_PLACE := $(GRADE_FLOW)/place.tcl flow/catalpa/scan_stitch.tcl flow/catalpa/scan_chains.tcl
GRADE_CLOCK := $(GRADE_FLOW)/clock.tcl flow/catalpa/memory_clocks.tcl flow/catalpa/scan_chains.tcl \
  flow/catalpa/scan_order.tcl
GRADE_ROUTE := $(GRADE_FLOW)/route.tcl flow/catalpa/scan_chains.tcl

$(BASE_RESULTS)/route.odb: FORCE
	$(MAKE) RELEASE=1.0 route

$(STAMPS)/floorplan: $(STAMPS)/synth $(BASE_RESULTS)/route.odb FORCE
	$(call stamp,$(STAMPS)/synth $(GRADE_SETUP) $(GRADE_FLOORPLAN))

$(RESULTS)/floorplan.odb: $(STAMPS)/floorplan $(RESULTS)/catalpa.v
	$(call run,floorplan,FLOORPLAN_REFERENCE=$(BASE_RESULTS)/route.def $(PNR_RUN) $(GRADE_FLOW)/floorplan.tcl)

$(STAMPS)/place: $(STAMPS)/floorplan FORCE
	$(call stamp,$(STAMPS)/floorplan $(GRADE_SETUP) $(GRADE_PLACE))

$(RESULTS)/place.odb: $(STAMPS)/place $(RESULTS)/floorplan.odb
	$(call run,place,$(PNR_RUN) $(GRADE_FLOW)/place.tcl)

$(STAMPS)/clock: $(STAMPS)/place FORCE
	$(call stamp,$(STAMPS)/place $(GRADE_SETUP) $(GRADE_CLOCK))

$(RESULTS)/clock.odb: $(STAMPS)/clock $(RESULTS)/place.odb
	$(call run,clock,$(PNR_RUN) $(GRADE_FLOW)/clock.tcl)

$(STAMPS)/route: $(STAMPS)/clock FORCE
	$(call stamp,$(STAMPS)/clock $(GRADE_SETUP) $(GRADE_ROUTE))

$(RESULTS)/route.odb: $(STAMPS)/route $(RESULTS)/clock.odb
	$(call run,route,$(PNR_RUN) $(GRADE_FLOW)/route.tcl)

else
$(STAMPS)/floorplan: $(STAMPS)/synth FORCE
	$(call stamp,$(STAMPS)/synth $(SETUP) $(FLOORPLAN))

$(RESULTS)/floorplan.odb: $(STAMPS)/floorplan $(RESULTS)/catalpa.v
	$(call run,floorplan,$(PNR_RUN) flow/catalpa/floorplan.tcl)

$(STAMPS)/place: $(STAMPS)/floorplan FORCE
	$(call stamp,$(STAMPS)/floorplan $(SETUP) $(PLACE))

$(RESULTS)/place.odb: $(STAMPS)/place $(RESULTS)/floorplan.odb
	$(call run,place,$(PNR_RUN) flow/catalpa/place.tcl)

$(STAMPS)/clock: $(STAMPS)/place FORCE
	$(call stamp,$(STAMPS)/place $(SETUP) $(CLOCK))

$(RESULTS)/clock.odb: $(STAMPS)/clock $(RESULTS)/place.odb
	$(call run,clock,$(PNR_RUN) flow/catalpa/clock.tcl)

$(STAMPS)/route: $(STAMPS)/clock FORCE
	$(call stamp,$(STAMPS)/clock $(SETUP) $(ROUTE))

$(RESULTS)/route.odb: $(STAMPS)/route $(RESULTS)/clock.odb
	$(call run,route,$(PNR_RUN) flow/catalpa/route.tcl)

endif

$(STAMPS)/gds: $(STAMPS)/route FORCE
	$(call stamp,$(STAMPS)/route $(GDS))

# the memories have no cell layout and are merged empty
$(RESULTS)/catalpa.gds: $(STAMPS)/gds $(RESULTS)/route.odb
	$(call run,gds,klayout -zz -r flow/catalpa/gds.py -rd def_file=$(RESULTS)/route.def -rd gds_file=$@ -rd platform=$(PLATFORM_DIR))

# reports and checks on the placed block
paths: $(RESULTS)/place.odb
	$(call run,paths,$(PATHS_RUN))

IMAGE_PREFIX := $(if $(filter 1.2,$(RELEASE)),doc/catalpa_1250,doc/catalpa)
image: $(RESULTS)/place.odb $(RESULTS)/route.odb
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(RESULTS)/place.def IMAGE_PNG=$(REPORTS)/place.png \
	  openroad -no_init -exit flow/catalpa/image.tcl > $(LOGS)/image.log 2>&1
	python3 scripts/png_palette.py $(REPORTS)/place.png $(IMAGE_PREFIX)_placed.png
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(RESULTS)/route.def IMAGE_PNG=$(REPORTS)/route.png IMAGE_RESOLUTION=0.45 \
	  openroad -no_init -exit flow/catalpa/image.tcl >> $(LOGS)/image.log 2>&1
	python3 scripts/png_palette.py $(REPORTS)/route.png $(IMAGE_PREFIX)_routed.png

# skew and insertion delay of the tree at both corners
TREE_STAGE := $(if $(filter 1.1,$(RELEASE)),route,clock)
tree: $(RESULTS)/$(TREE_STAGE).odb
	for corner in ss ff; do \
	  TREE_DEF=$(RESULTS)/$(TREE_STAGE).def TREE_CORNER=$$corner openroad -no_init -exit scripts/clock_tree.tcl \
	    | sed -n '/^clock tree of/,$$p' > $(REPORTS)/tree_$$corner.txt; \
	done
	cat $(REPORTS)/tree_ss.txt $(REPORTS)/tree_ff.txt

CHECK_STAGE := $(if $(filter 1.1,$(RELEASE)),route,place)
check: $(RESULTS)/$(CHECK_STAGE).odb
	CHECK_DEF=$(RESULTS)/$(CHECK_STAGE).def openroad -no_init -exit scripts/check_floorplan.tcl
	@cmp -s flow/catalpa/bumps.toml $(RESULTS)/bumps.toml || \
	  { echo "FAIL bumps: flow/catalpa/bumps.toml is not the floorplan's, make bumps renews it"; exit 1; }

# the bump map that sign-off reads is committed beside its generator
bumps: $(RESULTS)/floorplan.odb
	cp $(RESULTS)/bumps.toml flow/catalpa/bumps.toml

analysis: $(RESULTS)/place.odb
	$(call run,analysis,$(PNR_RUN) flow/catalpa/analysis.tcl)

clean:
	rm -rf $(BUILD)/results $(BUILD)/reports $(BUILD)/logs $(BUILD)/stamps

# layout targets that sign-off does not measure, on the newest stage
TARGETS_DEF ?= $(firstword $(shell ls -t $(wildcard $(RESULTS)/place.def $(RESULTS)/clock.def $(RESULTS)/route.def $(RESULTS)/final.def) 2>/dev/null))
TARGETS := utilization slvt_share slvt_share_netlist outline_aspect

# utilization at RTL freeze is that of the scanned netlist on the floorplan
FREEZE_UTILIZATION := 0.615 0.625

.PHONY: targets
targets: $(BASE_RESULTS)/floorplan.odb
	@test -n "$(TARGETS_DEF)" -a -f "$(TARGETS_DEF)" || { echo "FAIL targets: no layout DEF under $(RESULTS)"; exit 1; }
	@echo "targets: $(TARGETS_DEF) and $(NETLIST)"
	@mkdir -p $(LOGS)
	@CHECK_DEF=$(TARGETS_DEF) CHECK_NETLIST=$(NETLIST) CHECK_ONLY="$(TARGETS)" \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(LOGS)/targets.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|  |check_floorplan|Error)' $(LOGS)/targets.log; \
	  echo "targets: utilization at freeze, $(BASE_RESULTS)/floorplan.def"; \
	  CHECK_DEF=$(BASE_RESULTS)/floorplan.def CHECK_ONLY=utilization CHECK_UTILIZATION="$(FREEZE_UTILIZATION)" \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(LOGS)/targets_freeze.log 2>&1; \
	  freeze=$$?; grep -E '^(PASS|FAIL|  |check_floorplan|Error)' $(LOGS)/targets_freeze.log; \
	  [ $$status -eq 0 ] && [ $$freeze -eq 0 ]

# hand-off views: timing models a corner a session, abstract, netlists, constraints by mode,
# parasitics and GDS
VIEWS := $(RESULTS)/views
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift

views: $(VIEWS)/stamp

VIEWS_SCRIPT := $(if $(filter 1.2,$(RELEASE)),flow/catalpa_1250/views.tcl,flow/catalpa/views.tcl)

$(VIEWS)/stamp: $(RESULTS)/route.odb $(RESULTS)/catalpa.gds $(VIEWS_SCRIPT) $(SDC) constraints/catalpa_shift.sdc
	@mkdir -p $(VIEWS) $(LOGS)
	@for corner in $(VIEW_CORNERS); do \
	  for mode in $(VIEW_MODES); do \
	    echo "views: $$mode at $$corner"; \
	    VIEW_CORNER=$$corner VIEW_MODE=$$mode $(PNR_RUN) $(VIEWS_SCRIPT) > $(LOGS)/views_$${mode}_$$corner.log 2>&1 || \
	      { tail -20 $(LOGS)/views_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	@for mode in $(VIEW_MODES); do \
	  echo "views: constraints of $$mode"; \
	  VIEW_CORNER=SS VIEW_MODE=$$mode VIEW_SDC=1 $(PNR_RUN) $(VIEWS_SCRIPT) > $(LOGS)/views_$$mode.log 2>&1 || \
	    { tail -20 $(LOGS)/views_$$mode.log; exit 1; }; \
	done
	cp $(RESULTS)/catalpa.gds $(VIEWS)/catalpa.gds
	@touch $@

# the timing models against the routed block, port by port at every corner
# The models read 2 to 4 ps pessimistic wherever the late clock tree counts (output setup and
# input hold), so ports may differ by 5 ps, half the hold uncertainty. A lost derate or a lost
# insertion delay moves a port by 25 ps or more.
VIEW_TOLERANCE := 5
# rst_n is bounded by set_max_delay -ignore_clock_latency, which a model's check arc cannot
# carry, so its setup is shown and not judged; the integration notes give its own delay
VIEW_ASYNCHRONOUS := rst_n
.PHONY: check-views
check-views: $(VIEWS)/stamp
	python3 scripts/check_views.py $(VIEWS) --corners $(VIEW_CORNERS) --tolerance $(VIEW_TOLERANCE) --threads 4 \
	  --asynchronous $(VIEW_ASYNCHRONOUS) --work $(REPORTS)/check_views

# the whole sign-off of the release from the committed files under the release bars (nothing
# may be pending), and the project's own checks on its routed block. Release 1.0's routed DEF,
# which gives the grade its floorplan and its frozen start, must stay byte for byte that of its
# sign-off. Releases 1.0 to 1.2 carry the defects that 1.2.1 mends and were last signed off at
# commit e2392cf; make RELEASE=1.1 still builds the ECO, but neither this target nor CI does.
SIGNOFF_JOBS := 4
# the own checks run beside the sign-off run, and never two sign-off runs together, because
# side by side with the own checks two of them needed more than the machine's 48 GB
SIGNOFF_OUT := build/signoff/full
ROUTED_NETLIST := $(VERIFY)/layout/route.v
RELEASES := 1.2
config_1.0 := signoff/catalpa.toml
config_1.1 := signoff/catalpa_eco.toml
config_1.2 := signoff/catalpa_1250.toml
md5_1.0 := 93a62ac236751af7c7587611cc1260b7
def_1.0 := $(BASE_RESULTS)/route.def

.PHONY: signoff views own-checks
signoff:
	$(foreach release,$(RELEASES),$(MAKE) RELEASE=$(release) gds views &&) true
	$(MAKE) grade-source
	@mkdir -p $(dir $(SIGNOFF_OUT))
	@failed=""; \
	  md5=missing; [ -f $(def_1.0) ] && md5=$$(md5sum < $(def_1.0) | cut -d' ' -f1); \
	  if [ "$$md5" = "$(md5_1.0)" ]; then echo "PASS release 1.0 routed DEF: MD5 $$md5"; \
	  else echo "FAIL release 1.0 routed DEF: MD5 $$md5, signed off as $(md5_1.0)"; failed="$$failed def-1.0"; fi; \
	  ( for release in $(RELEASES); do \
	      case $$release in 1.0) config=$(config_1.0);; 1.1) config=$(config_1.1);; 1.2) config=$(config_1.2);; esac; \
	      echo "signoff run $$config --release -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)-$$release"; \
	      signoff run $$config --release -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)-$$release > $(SIGNOFF_OUT)-$$release.log 2>&1; \
	    done ) & \
	  runs=$$!; \
	  for release in $(RELEASES); do \
	    $(MAKE) RELEASE=$$release own-checks || failed="$$failed own-checks-$$release"; \
	  done; \
	  wait $$runs; \
	  for release in $(RELEASES); do \
	    echo "release $$release: sign-off"; cat $(SIGNOFF_OUT)-$$release.log; \
	    tail -1 $(SIGNOFF_OUT)-$$release.log | grep -q '^SIGNOFF PASS' || failed="$$failed signoff-$$release"; \
	  done; \
	  if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	  echo "make signoff: every step passed"

# the project's own checks on the routed block of RELEASE
own-checks:
	@failed=""; \
	  echo "own checks of release $(RELEASE)"; \
	  $(MAKE) check-stage STAGE=route || failed="$$failed check-stage"; \
	  $(MAKE) check || failed="$$failed check"; \
	  $(MAKE) targets || failed="$$failed targets"; \
	  $(MAKE) scanshift || failed="$$failed scanshift"; \
	  $(MAKE) xcheck NETLIST=$(ROUTED_NETLIST) || failed="$$failed xcheck"; \
	  $(MAKE) equiv NETLIST=$(ROUTED_NETLIST) || failed="$$failed equiv"; \
	  $(MAKE) tree || failed="$$failed tree"; \
	  $(MAKE) check-views || failed="$$failed check-views"; \
	  $(if $(filter 1.2,$(RELEASE)),$(MAKE) RELEASE=1.2 special || failed="$$failed special";) \
	  if [ -n "$$failed" ]; then echo "own checks of release $(RELEASE): failed:$$failed"; exit 1; fi; \
	  echo "own checks of release $(RELEASE): every check passed"

# the grade's special wiring, every layer of VDD and VSS, against release 1.0's
.PHONY: special
special: $(RESULTS)/route.odb
	python3 scripts/check_special.py $(RESULTS)/route.def $(BASE_RESULTS)/route.def

# the flow's rules on a stage's database, apart from what signoff/pending lists
STAGE ?= place
STAGE_CLOCKS = $(if $(filter place floorplan,$(STAGE)),ideal,propagated)
check-stage: $(RESULTS)/$(STAGE).odb
	@mkdir -p $(CHECKS)
	STAGE_DEF=$(RESULTS)/$(STAGE).def STAGE_CLOCKS=$(STAGE_CLOCKS) STAGE_ROUTED=$(if $(filter route,$(STAGE)),1,0) \
	  openroad -no_init -exit scripts/check_stage.tcl > $(CHECKS)/$(STAGE).log 2>&1
	python3 scripts/check_stage.py $(CHECKS)/$(STAGE).log $(if $(filter route,$(STAGE)),$(REPORTS)/route_drc.rpt)

# continuous integration: function, the flow as far as it goes, and the checks on its database
SIGNOFF_CORES := 6
ci:
	signoff run signoff/catalpa.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci-function
	$(MAKE) route
	$(MAKE) check-stage STAGE=place
	$(MAKE) check-stage STAGE=route
	$(MAKE) check
	$(MAKE) targets
	$(MAKE) scanshift
	$(MAKE) equiv NETLIST=$(ROUTED_NETLIST)
	signoff run signoff/catalpa.toml --early $(RESULTS)/place.def -j $(SIGNOFF_CORES) --out build/signoff/ci-early
	$(MAKE) grade-source
	signoff run signoff/catalpa_1250.toml --only design,bench,coverage -j $(SIGNOFF_CORES) --out build/signoff/ci-grade-function
	$(MAKE) RELEASE=1.2 route
	$(MAKE) RELEASE=1.2 check-stage STAGE=place
	$(MAKE) RELEASE=1.2 check-stage STAGE=route
	$(MAKE) RELEASE=1.2 special
	$(MAKE) RELEASE=1.2 equiv NETLIST=$(GRADE)/verify/layout/route.v
	signoff run signoff/catalpa_1250.toml --early $(GRADE)/flow/results/place.def -j $(SIGNOFF_CORES) --out build/signoff/ci-grade-early

# the netlist that a layout stage holds, for the checks below
LAYOUT_NETLIST := $(VERIFY)/layout/$(if $(TARGETS_DEF),$(basename $(notdir $(TARGETS_DEF))),none).v

$(VERIFY)/layout/%.v: $(RESULTS)/%.def
	@mkdir -p $(@D)
	@NETLIST_DEF=$< NETLIST_OUT=$@ openroad -no_init -exit scripts/write_netlist.tcl > $(@D)/$*.log 2>&1 || \
	  { tail -5 $(@D)/$*.log; rm -f $@; exit 1; }

$(VERIFY)/layout/none.v:
	@echo "FAIL: no layout DEF under $(RESULTS)"
	@exit 1

# release 1.1: the 64-bit immediate load, an ECO on release 1.0's routed database
# The frozen sources stay as they are. The patches in eco/ are applied to a copy of them.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-source
eco-source: $(ECO_SOURCE)/stamp

$(ECO_SOURCE)/stamp: $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv tests/cases/* model/*.py)
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)/tests
	@cp -r rtl tb model $(ECO_SOURCE)/
	@cp -r tests/cases $(ECO_SOURCE)/tests/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-source: $$patch"; \
	  patch -s -p1 -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	@touch $@

include tools/verify.mk

# the grade: 1.1's sources with the patches in grade/, which add tests and mend the RTL
GRADE_PATCHES := $(sort $(wildcard grade/*.patch))

.PHONY: grade-source
grade-source: $(GRADE_SOURCE)/stamp

$(GRADE_SOURCE)/stamp: $(ECO_SOURCE)/stamp $(GRADE_PATCHES)
	@rm -rf $(GRADE_SOURCE)
	@mkdir -p $(GRADE_SOURCE)
	@cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/model $(ECO_SOURCE)/tests $(GRADE_SOURCE)/
	@for patch in $(GRADE_PATCHES); do \
	  echo "grade-source: $$patch"; \
	  patch -s -p1 -d $(GRADE_SOURCE) < $$patch || exit 1; \
	done
	@touch $@
