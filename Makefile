# =============================================================================
# Makefile : kendang_emt build entry points
# =============================================================================

include flow/Makefile.flow

FINAL_BUILD = $(CURDIR)/build/kendang_emt_eco
FE_BUILD    = $(CURDIR)/build/kendang_emt_fe

SIGNOFF_CONFIG    = signoff/kendang_emt.toml
SIGNOFF_CONFIG_12 = signoff/kendang_emt_release_1_2.toml

.PHONY: ci bench cases signoff own-checks own-checks-12

# =============================================================================
# Verification
# =============================================================================

# Test command of the repository, run by continuous integration
ci:
	bash scripts/ci.sh

bench: source
	signoff run $(SIGNOFF_CONFIG) --only design,bench --out build/signoff/bench

# The bench and its cases are locked, so the runs added since are patches in
# tests/bench, applied to a copy whose design.json names the copy's files.
# The sign-off configuration reads the copy.
BENCH_SOURCE  = build/source
BENCH_PATCHES = $(sort $(wildcard tests/bench/*.patch))
BENCH_COPIED  = rtl tb tests/cases model design.json

.PHONY: source
source:
	@if $(STAMP) check $(BENCH_SOURCE)/.stamp $(BENCH_COPIED) $(BENCH_PATCHES); then \
	  echo "source: up to date"; \
	else \
	  set -e; rm -rf $(BENCH_SOURCE); mkdir -p $(BENCH_SOURCE)/tests; \
	  cp -r rtl tb model design.json $(BENCH_SOURCE)/; cp -r tests/cases $(BENCH_SOURCE)/tests/; \
	  for patch in $(BENCH_PATCHES); do patch -s -p1 -d $(BENCH_SOURCE) < $$patch; done; \
	  python3 scripts/relocate_design.py $(BENCH_SOURCE)/design.json $(BENCH_SOURCE); \
	  $(STAMP) write $(BENCH_SOURCE)/.stamp $(BENCH_COPIED) $(BENCH_PATCHES); \
	  echo "source: $(BENCH_PATCHES) applied in $(BENCH_SOURCE)"; \
	fi

# Regenerates the bench cases from the reference model
cases:
	python3 model/make_cases.py

# =============================================================================
# Stages
# =============================================================================

# Each stage reruns only when the content of its inputs changed. A stage's
# stamp is written when it ends, so an interrupted run resumes at the stage
# that did not finish. A stamp is also an input of the stages after it.

define staged
	@if $(STAMP) check $(1) $(2); then \
	  echo "$(1): up to date"; \
	else \
	  rm -f $(1) && $(3) && $(STAMP) write $(1) $(2); \
	fi
endef

FLOW_STAMP  = build/kendang_emt/.stamp
ECO_STAMP   = build/kendang_emt_eco/.stamp
CLOCK_STAMP = build/kendang_emt_eco/.stamp_clock
VIEWS_STAMP = build/kendang_emt_eco/views/.stamp

FLOW_INPUTS  = rtl design.json constraints flow/config.mk flow/Makefile.flow flow/steps.mk \
               $(filter-out flow/eco% flow/functional_eco% flow/views%,$(wildcard flow/*.tcl flow/*.py))
ECO_INPUTS   = $(FLOW_STAMP) flow/eco.tcl flow/eco_hold.tcl flow/eco_route.tcl
CLOCK_INPUTS = $(ECO_STAMP) flow/eco_clock.tcl flow/eco_hold.tcl flow/eco_route.tcl flow/functional_eco_edit.tcl
VIEWS_INPUTS = $(CLOCK_STAMP) flow/views.mk flow/views_steps.mk flow/views_lef.tcl \
               $(wildcard scripts/views_* tests/cases/views_* tests/cases/abstract_*) scripts/check_abstract.py

.PHONY: release-1-1 release-1-2 flow-stage eco-stage views-stage

flow-stage:
	$(call staged,$(FLOW_STAMP),$(FLOW_INPUTS),$(MAKE) final && $(MAKE) gds)

eco-stage: flow-stage
	$(call staged,$(ECO_STAMP),$(ECO_INPUTS),rm -f $(CLOCK_STAMP) && $(MAKE) eco ECO_BUILD=$(FINAL_BUILD))

# Registers that the tree left on its trunk nets get a buffer of their own,
# in place on the ECO's database, and hold is repaired again on the moved
# tree, followed by the final report and GDS again
clock-stage: eco-stage
	$(call staged,$(CLOCK_STAMP),$(CLOCK_INPUTS),$(MAKE) eco-clock)

.PHONY: clock-stage eco-clock
eco-clock:
	$(MAKE) -f flow/Makefile.flow orfs-run RUN_SCRIPT=$(CURDIR)/flow/eco_clock.tcl \
	  RUN_LOG_NAME_STEM=6_clock FLOW_BUILD=$(FINAL_BUILD)
	cp $(FINAL_BUILD)/results/6_1_fill.sdc $(FINAL_BUILD)/results/6_final.sdc
	$(MAKE) -f flow/Makefile.flow orfs-do-6_report orfs-do-gds FLOW_BUILD=$(FINAL_BUILD)

views-stage: clock-stage
	$(call staged,$(VIEWS_STAMP),$(VIEWS_INPUTS),$(MAKE) views FLOW_BUILD=$(FINAL_BUILD))

release-1-1: views-stage

# Release 1.2: the functional ECO on release 1.1's final database, then its
# views. eco-source and eco-synth keep stamps of their own.
FE_STAMP       = build/kendang_emt_fe/.stamp
FE_VIEWS_STAMP = build/kendang_emt_fe/views/.stamp
FE_INPUTS      = $(ECO_STAMP) build/release_1_2/.stamp build/kendang_emt_fe_synth/.stamp \
                 $(wildcard flow/functional_eco*) flow/eco_route.tcl
FE_VIEWS_INPUTS = $(FE_STAMP) $(filter-out $(CLOCK_STAMP),$(VIEWS_INPUTS))

.PHONY: fe-stage fe-views-stage

fe-stage: eco-stage eco-synth
	$(call staged,$(FE_STAMP),$(FE_INPUTS),$(MAKE) fe-eco)

fe-views-stage: fe-stage
	$(call staged,$(FE_VIEWS_STAMP),$(FE_VIEWS_INPUTS),$(MAKE) views FLOW_BUILD=$(FE_BUILD))

release-1-2: fe-views-stage

# =============================================================================
# Sign-off
# =============================================================================

# From a clean checkout to the final report and GDS, the timing ECO on the
# routed database, the views of its result, then the sign-off command and the
# project's own checks. The flow's gds target leaves out 6_final.sdc, which
# the final report writes.
# The own checks run whatever the verdict, and either failing fails the target.
SIGNOFF_JOBS   = 8

signoff: release-1-1 source
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) || status=1; \
	bash scripts/own_checks.sh $(FINAL_BUILD) || status=1; \
	exit $$status

# The functional ECO kept release 1.1's tree step
FE_OWN_CHECKS = TREE_BUILD=$(CURDIR)/build/kendang_emt RTL_DESIGN=build/release_1_2/design.json SPARES=1 \
                SIGNOFF_PARASITICS=$(CURDIR)/build/signoff/kendang_emt-release_1_2/parasitics \
                bash scripts/own_checks.sh $(FE_BUILD)

own-checks:
	bash scripts/own_checks.sh $(FINAL_BUILD)

own-checks-12:
	$(FE_OWN_CHECKS)

print-%:
	@echo $($*)
