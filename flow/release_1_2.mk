# =============================================================================
# release_1_2.mk : functional ECO of release 1.2 on release 1.1
# =============================================================================

STAMP = python3 $(CURDIR)/scripts/stamp.py

# =============================================================================
# Patched sources
# =============================================================================

# Release 1.1's sources stay as they are. The patches apply to a copy, whose
# design.json names the copy's files.
ECO_SOURCE  = build/release_1_2
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_COPIED  = rtl tb tests/cases model design.json

.PHONY: eco-source
eco-source:
	@if $(STAMP) check $(ECO_SOURCE)/.stamp $(ECO_COPIED) $(ECO_PATCHES) flow/release_1_2.mk; then \
	  echo "eco-source: up to date"; \
	else \
	  set -e; rm -rf $(ECO_SOURCE); mkdir -p $(ECO_SOURCE)/tests; \
	  cp -r rtl tb model design.json $(ECO_SOURCE)/; cp -r tests/cases $(ECO_SOURCE)/tests/; \
	  for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE) < $$patch; done; \
	  python3 scripts/relocate_design.py $(ECO_SOURCE)/design.json $(ECO_SOURCE); \
	  $(STAMP) write $(ECO_SOURCE)/.stamp $(ECO_COPIED) $(ECO_PATCHES) flow/release_1_2.mk; \
	  echo "eco-source: $(ECO_PATCHES) applied in $(ECO_SOURCE)"; \
	fi

# =============================================================================
# Synthesis of the patched sources
# =============================================================================

# The flow's own synthesis, settings unchanged, on the copy's RTL
ECO_SYNTH_BUILD = $(CURDIR)/build/kendang_emt_fe_synth
ECO_SYNTH_FILES = $(filter-out %/fakeregfile_32x46.v,$(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_SOURCE)/design.json'))['files']))" 2>/dev/null))
ECO_SYNTH_INPUTS = $(ECO_SOURCE)/.stamp flow/config.mk flow/Makefile.flow constraints

.PHONY: eco-synth
eco-synth: eco-source
	@if $(STAMP) check $(ECO_SYNTH_BUILD)/.stamp $(ECO_SYNTH_INPUTS); then \
	  echo "eco-synth: up to date"; \
	else \
	  set -e; rm -rf $(ECO_SYNTH_BUILD); \
	  $(MAKE) -f flow/Makefile.flow synth FLOW_BUILD=$(ECO_SYNTH_BUILD) \
	    VERILOG_FILES="$(addprefix $(CURDIR)/,$(ECO_SYNTH_FILES))"; \
	  $(STAMP) write $(ECO_SYNTH_BUILD)/.stamp $(ECO_SYNTH_INPUTS); \
	fi
