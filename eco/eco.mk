# FUNCTIONAL ECO
# The second customer's revision. The base's sources stay as they are; the
# patches below are applied to a copy in build/eco/src, which the ECO's
# sign-off configuration reads. The ECO stage adds the changed logic to the
# base's final database as new cells, and the finish stage writes its views.

ECO_SRC := build/eco/src
ECO_BUILD := build/$(DESIGN)_eco
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_LOGS := $(ECO_BUILD)/logs
ECO_PATCHES := eco/seq_overflow.patch eco/seq_overflow_bench.patch
ECO_COPIED := design.json $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh model/*.sv doc/*.rst))

ECO_SRC_IN := $(ECO_PATCHES) $(ECO_COPIED) eco/design_paths.py
ECO_SYNTH_IN := flow/synth.tcl flow/abc.script flow/settings.tcl $(ECO_STAMPS)/src.sha
ECO_SEQ_IN := flow/seq_overflow.tcl $(COMMON) $(SDC) $(STAMPS)/finish.sha
ECO_FINISH_IN := flow/finish.tcl flow/gds.py $(COMMON) $(SDC) $(ECO_STAMPS)/seq_overflow.sha

.PHONY: eco-src eco-synth eco-seq eco-finish eco-own-checks

eco-src: $(ECO_SRC)/design.json
eco-synth: $(ECO_BUILD)/1_synth.v
eco-seq: $(ECO_BUILD)/5_seq_overflow.odb
eco-finish: $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/1_synth.v

$(ECO_LOGS) $(ECO_STAMPS):
	mkdir -p $@

define eco_stamp
$(ECO_STAMPS)/$(1).sha: FORCE $(2) | $(ECO_STAMPS)
	@tmp=$$$$(mktemp $$@.new.XXXXXX) && { echo "$(2) $(POLICY_WAYS)"; cat $(2); } | sha256sum > $$$$tmp && \
	  if cmp -s $$$$tmp $$@; then rm $$$$tmp; else mv $$$$tmp $$@ && echo "eco $(1): inputs changed"; fi
endef
$(eval $(call eco_stamp,src,$(ECO_SRC_IN)))
$(eval $(call eco_stamp,synth,$(ECO_SYNTH_IN)))
$(eval $(call eco_stamp,seq_overflow,$(ECO_SEQ_IN)))
$(eval $(call eco_stamp,finish,$(ECO_FINISH_IN)))

eco_run = $(1) > $(ECO_LOGS)/$(2).log 2>&1 || { tail -40 $(ECO_LOGS)/$(2).log; echo "$(2) failed, see $(ECO_LOGS)/$(2).log"; exit 1; }

# SOURCES
$(ECO_SRC)/design.json: $(ECO_STAMPS)/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model doc design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	python3 eco/design_paths.py $@

# SYNTHESIS of the changed RTL, which equivalence compares with the ECO's layout
$(ECO_BUILD)/1_synth.v: $(ECO_STAMPS)/synth.sha $(ECO_SRC)/design.json | $(ECO_LOGS)
	$(call eco_run,env BUILD_DIR=$(abspath $(ECO_BUILD)) RTL_FILES="$$(ls $(ECO_SRC)/rtl/*.sv | sort | tr '\n' ' ')" yosys -c flow/synth.tcl,synth)

# ECO on the base's final database
$(ECO_BUILD)/5_seq_overflow.odb: $(ECO_STAMPS)/seq_overflow.sha $(BUILD)/6_final.odb | $(ECO_LOGS)
	$(call eco_run,env BUILD_DIR=$(abspath $(ECO_BUILD)) ECO_BASE_DB=$(abspath $(BUILD))/6_final.odb $(OPENROAD) flow/seq_overflow.tcl,seq_overflow)

$(ECO_BUILD)/6_final.odb: $(ECO_STAMPS)/finish.sha $(ECO_BUILD)/5_seq_overflow.odb | $(ECO_LOGS)
	$(call eco_run,env BUILD_DIR=$(abspath $(ECO_BUILD)) FINISH_IN_STAGE=5_seq_overflow $(OPENROAD) flow/finish.tcl,finish)

# OWN CHECKS on the ECO's final database and changed RTL
ECO_FINAL := $(ECO_BUILD)/6_final.odb

eco-own-checks: eco-finish
	@status=0; \
	OUT_DIR=build/eco/xcheck tb/run_xcheck.sh $(ECO_SRC)/rtl || { echo "OWN CHECK FAILED: eco xcheck"; status=1; }; \
	SCAN_DB=$(ECO_FINAL) SCAN_WORK=build/eco/scan_shift scripts/scan_shift.sh || { echo "OWN CHECK FAILED: eco scan-shift"; status=1; }; \
	SLVT_INPUT=$(ECO_FINAL) openroad -no_splash -exit scripts/slvt_share.tcl || { echo "OWN CHECK FAILED: eco slvt-share"; status=1; }; \
	BUILD_DIR=$(abspath $(ECO_BUILD)) CHECK_DB=$(ECO_FINAL) FLOORPLAN_DB=$(BUILD)/2_1_floorplan.odb \
	  CHECK_REPORT=$(ECO_BUILD)/reports/check_final.rpt openroad -no_splash -exit scripts/check_floorplan.tcl \
	  || { echo "OWN CHECK FAILED: eco check-final"; status=1; }; \
	BUILD_DIR=$(abspath $(ECO_BUILD)) CLOCK_DB=$(ECO_FINAL) CLOCK_SPEF_SLOW=$(SIGNOFF_OUT)/$(DESIGN)_eco/parasitics/SS.spef \
	  CLOCK_SPEF_FAST=$(SIGNOFF_OUT)/$(DESIGN)_eco/parasitics/FF.spef openroad -no_splash -exit scripts/clock_skew.tcl \
	  || { echo "OWN CHECK FAILED: eco clock-skew"; status=1; }; \
	exit $$status

# HAND-OFF VIEWS of the revision, by the base's rules
ECO_VIEWS_IN := flow/views.tcl $(COMMON) $(SDC) $(ECO_STAMPS)/finish.sha
$(eval $(call eco_stamp,views,$(ECO_VIEWS_IN)))
$(eval $(call view_rules,$(ECO_BUILD),$(ECO_STAMPS)/views.sha,$(ECO_LOGS)))

.PHONY: eco-views eco-views-check

eco-views: $(call view_files,$(ECO_BUILD))

eco-views-check: eco-views
	$(call views_check,$(ECO_BUILD))
