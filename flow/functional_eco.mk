# =============================================================================
# functional_eco.mk : release 1.2 functional ECO on release 1.1's layout
# =============================================================================

FE_START   = $(CURDIR)/build/kendang_emt_eco/results
FE_SYNTH   = $(CURDIR)/build/kendang_emt_fe_synth/results
FE_BUILD   = $(CURDIR)/build/kendang_emt_fe
FE_THREADS = 8

FE_NLDM      = $(FLOW_HOME)/platforms/asap7/lib/NLDM
FE_LIBERTY   = $(wildcard $(foreach part,AO OA SIMPLE INVBUF,$(FE_NLDM)/asap7sc7p5t_$(part)_*LVT_SS_nldm_*.lib.gz))
FE_RESULTS   = $(FE_BUILD)/results
FE_MAKE      = $(MAKE) -f flow/Makefile.flow FLOW_BUILD=$(FE_BUILD) FLOW_THREADS=$(FE_THREADS)

.PHONY: fe-eco fe-patch fe-layout fe-final

fe-eco: fe-final

# Inputs and the cone comparison
fe-patch:
	mkdir -p $(FE_RESULTS) $(FE_BUILD)/objects $(FE_BUILD)/reports $(FE_BUILD)/logs
	cp $(FE_START)/6_final.odb $(FE_RESULTS)/6_0_fe_input.odb
	cp $(FE_START)/6_final.sdc $(FE_RESULTS)/6_0_fe_input.sdc
	cp $(FE_START)/6_final.spef $(FE_RESULTS)/6_0_fe_input.spef
	cp $(FE_START)/scan_chains.txt $(FE_RESULTS)/scan_chains_input.txt
	cp $(FE_SYNTH)/1_2_yosys.v $(FE_RESULTS)/1_2_yosys.v
	python3 flow/functional_eco.py --old $(FE_START)/1_2_yosys.v --new $(FE_RESULTS)/1_2_yosys.v \
	  --patch $(FE_BUILD)/objects/fe_patch.tcl --report $(FE_BUILD)/reports/fe_cones.txt \
	  --work $(FE_BUILD)/objects/cones --liberty $(FE_LIBERTY) --jobs $(FE_THREADS) \
	  --rtl $(CURDIR)/build/release_1_2/rtl

# Patch, spares, repair and routing in one session
fe-layout: fe-patch
	rm -f $(FE_RESULTS)/6_1_fill.odb
	$(FE_MAKE) orfs-run RUN_SCRIPT=$(CURDIR)/flow/functional_eco.tcl RUN_LOG_NAME_STEM=6_fe
	test -f $(FE_RESULTS)/6_1_fill.odb

# The flow's final report and GDS on 6_1_fill
fe-final: fe-layout
	cp $(FE_RESULTS)/6_1_fill.sdc $(FE_RESULTS)/6_final.sdc
	$(FE_MAKE) orfs-do-6_report orfs-do-gds
