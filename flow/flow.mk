# PHYSICAL FLOW
# Each stage reruns when the content of its inputs changes. A stage's stamp
# holds a hash of its scripts, constraints and the upstream stamp, and is
# rewritten only when that hash changes, so fresh checkouts with new file
# dates rebuild nothing.

FLOW_HOME ?= /opt/orfs/flow
DESIGN := ipse
BUILD := build/$(DESIGN)
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
POLICY_WAYS ?= 3
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

export FLOW_HOME POLICY_WAYS
export FLOW_ROOT := $(CURDIR)
export BUILD_DIR := $(abspath $(BUILD))
export RTL_FILES
export TMPDIR := /tmp

OPENROAD := stdbuf -oL openroad -no_splash -exit
COMMON := flow/settings.tcl flow/load.tcl flow/checks.tcl
SDC := constraints/func.sdc constraints/shift.sdc

SYNTH_IN := $(RTL_FILES) flow/synth.tcl flow/abc.script flow/settings.tcl
FLOORPLAN_IN := flow/floorplan.tcl flow/scan_replace.tcl $(COMMON) $(SDC) $(STAMPS)/synth.sha
PDN_IN := flow/pdn.tcl $(COMMON) $(STAMPS)/floorplan.sha
PLACE_IN := flow/place.tcl flow/scan_stitch.tcl flow/check_mode.tcl $(COMMON) $(SDC) $(STAMPS)/pdn.sha
CTS_IN := flow/cts.tcl flow/clock_edit.tcl flow/check_mode.tcl $(COMMON) $(SDC) $(STAMPS)/place.sha
ROUTE_IN := flow/route.tcl flow/keepout.tcl $(COMMON) $(SDC) $(STAMPS)/cts.sha
ECO_IN := flow/eco.tcl flow/extract.tcl flow/clock_edit.tcl flow/clock_restore.tcl flow/keepout.tcl flow/spef_merge.py $(COMMON) $(SDC) $(STAMPS)/route.sha
ECO4_IN := flow/eco4.tcl flow/extract.tcl flow/clock_edit.tcl flow/clock_restore.tcl flow/keepout.tcl flow/spef_merge.py $(COMMON) $(SDC) $(STAMPS)/eco.sha
ECO5_IN := $(ECO4_IN) $(STAMPS)/eco4.sha
SLEW_IN := flow/slew.tcl $(COMMON) $(SDC) $(STAMPS)/eco5.sha
FINISH_IN := flow/finish.tcl flow/gds.py $(COMMON) $(SDC) $(STAMPS)/slew.sha
VIEWS_IN := flow/views.tcl $(COMMON) $(SDC) $(STAMPS)/finish.sha

.PHONY: synth floorplan pdn place cts route eco eco4 eco5 slew finish views signoff-early check-floorplan flow-clean FORCE
FORCE:

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_1_floorplan.odb
pdn: $(BUILD)/2_2_pdn.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_eco.odb
eco4: $(BUILD)/5_eco4.odb
eco5: $(BUILD)/5_eco5.odb
slew: $(BUILD)/5_slew.odb
finish: $(BUILD)/6_final.odb

$(LOGS) $(STAMPS):
	mkdir -p $@

# Stamp of one stage: $(1) name, $(2) inputs. The hash goes to a file of its
# own first, so that two makes in one build folder do not share it.
define content_stamp
$(STAMPS)/$(1).sha: FORCE $(2) | $(STAMPS)
	@tmp=$$$$(mktemp $$@.new.XXXXXX) && { echo "$(2) $(POLICY_WAYS)"; cat $(2); } | sha256sum > $$$$tmp && \
	  if cmp -s $$$$tmp $$@; then rm $$$$tmp; else mv $$$$tmp $$@ && echo "$(1): inputs changed"; fi
endef
$(eval $(call content_stamp,synth,$(SYNTH_IN)))
$(eval $(call content_stamp,floorplan,$(FLOORPLAN_IN)))
$(eval $(call content_stamp,pdn,$(PDN_IN)))
$(eval $(call content_stamp,place,$(PLACE_IN)))
$(eval $(call content_stamp,cts,$(CTS_IN)))
$(eval $(call content_stamp,route,$(ROUTE_IN)))
$(eval $(call content_stamp,eco,$(ECO_IN)))
$(eval $(call content_stamp,eco4,$(ECO4_IN)))
$(eval $(call content_stamp,eco5,$(ECO5_IN)))
$(eval $(call content_stamp,slew,$(SLEW_IN)))
$(eval $(call content_stamp,finish,$(FINISH_IN)))
$(eval $(call content_stamp,views,$(VIEWS_IN)))

# Run one tool into a log and show the log's end when it fails; $(3) is run
# before giving up, to move a stage's database out of make's way. Each
# step's wall time goes to stage_times.txt beside the logs.
run = start=$$(date +%s); $(1) > $(LOGS)/$(2).log 2>&1 || { tail -40 $(LOGS)/$(2).log; echo "$(2) failed, see $(LOGS)/$(2).log"; $(3) exit 1; }; \
  echo "$(2) $$(( $$(date +%s) - start )) s $$(date -u +%FT%TZ)" >> $(LOGS)/stage_times.txt
set_aside = mv $(1) $(basename $(1))_failed.odb;

$(BUILD)/1_synth.v: $(STAMPS)/synth.sha | $(LOGS)
	$(call run,yosys -c flow/synth.tcl,synth)

$(BUILD)/2_1_floorplan.odb: $(STAMPS)/floorplan.sha $(BUILD)/1_synth.v | $(LOGS)
	$(call run,$(OPENROAD) flow/floorplan.tcl,floorplan)

$(BUILD)/2_2_pdn.odb: $(STAMPS)/pdn.sha $(BUILD)/2_1_floorplan.odb | $(LOGS)
	$(call run,$(OPENROAD) flow/pdn.tcl,pdn)

$(BUILD)/3_place.odb: $(STAMPS)/place.sha $(BUILD)/2_2_pdn.odb | $(LOGS)
	$(call run,$(OPENROAD) flow/place.tcl,place)
	$(call run,env CHECK_STAGE=3_place CHECK_MODE=shift $(OPENROAD) flow/check_mode.tcl,place_shift,$(call set_aside,$@))

$(BUILD)/4_cts.odb: $(STAMPS)/cts.sha $(BUILD)/3_place.odb | $(LOGS)
	$(call run,$(OPENROAD) flow/cts.tcl,cts)
	$(call run,env CHECK_STAGE=4_cts CHECK_MODE=shift $(OPENROAD) flow/check_mode.tcl,cts_shift,$(call set_aside,$@))

$(BUILD)/5_route.odb: $(STAMPS)/route.sha $(BUILD)/4_cts.odb | $(LOGS)
	$(call run,$(OPENROAD) flow/route.tcl,route)

# Repair on the routed database with extracted parasitics, in two rounds
# that keep every wire they leave alone: the first repairs slew, setup and
# hold on the route's extraction, the second (eco4) swaps and repairs on
# the first round's extraction and fails on any routing violation left.
$(BUILD)/5_eco.odb: $(STAMPS)/eco.sha $(BUILD)/5_route.odb | $(LOGS)
	$(call run,$(OPENROAD) flow/eco.tcl,eco)

$(BUILD)/5_eco4.odb: $(STAMPS)/eco4.sha $(BUILD)/5_eco.odb | $(LOGS)
	$(call run,$(OPENROAD) flow/eco4.tcl,eco4)

# The swaps of the last round again on its routed and extracted output,
# keeping every wire (no legalization or routing)
$(BUILD)/5_eco5.odb: $(STAMPS)/eco5.sha $(BUILD)/5_eco4.odb | $(LOGS)
	$(call run,env ECO4_IN_STAGE=5_eco4 ECO4_OUT_STAGE=5_eco5 ECO4_VT_ONLY=1 ECO4_PORT_GUARD=1 $(OPENROAD) flow/eco4.tcl,eco5)

# Drivers of signal pins over the slew limit swapped to SLVT, keeping every
# wire, on the swaps-only round's extraction
$(BUILD)/5_slew.odb: $(STAMPS)/slew.sha $(BUILD)/5_eco5.odb | $(LOGS)
	$(call run,$(OPENROAD) flow/slew.tcl,slew)

$(BUILD)/6_final.odb: $(STAMPS)/finish.sha $(BUILD)/5_slew.odb | $(LOGS)
	$(call run,env FINISH_IN_STAGE=5_slew $(OPENROAD) flow/finish.tcl,finish)

# HAND-OFF VIEWS
# Built from a final database in sessions of their own: the layout step
# writes the SPEF, the abstract LEF and both netlists, then one session per
# mode writes its SDC and one per corner its Liberty model. The GDS view is
# a link to the finish stage's GDS. $(1) is the build folder, $(2) the stamp
# of the views' inputs, $(3) the log folder.
VIEW_MODES := func shift
VIEW_CORNERS := SS TT FF
view_files = $(addprefix $(1)/views/$(DESIGN),.gds .lef .v _physical.v .spef \
  $(VIEW_MODES:%=_%.sdc) $(VIEW_CORNERS:%=_%.lib))

view_run = start=$$(date +%s); env BUILD_DIR=$(abspath $(1)) $(3) $(OPENROAD) flow/views.tcl > $(2)/$(4).log 2>&1 \
  || { tail -40 $(2)/$(4).log; echo "$(4) failed, see $(2)/$(4).log"; exit 1; }; \
  echo "$(4) $$(( $$(date +%s) - start )) s $$(date -u +%FT%TZ)" >> $(2)/stage_times.txt

define view_rules
$(1)/views/$(DESIGN).gds: $(1)/6_final.odb
	mkdir -p $$(@D)
	ln -sfn ../6_final.gds $$@

$(1)/views/$(DESIGN).lef $(1)/views/$(DESIGN).spef $(1)/views/$(DESIGN).v $(1)/views/$(DESIGN)_physical.v &: $(2) $(1)/6_final.odb | $(3)
	$$(call view_run,$(1),$(3),VIEW_STEP=layout,views_layout)

$(1)/views/$(DESIGN)_%.sdc: $(2) $(1)/views/$(DESIGN).spef | $(3)
	$$(call view_run,$(1),$(3),VIEW_STEP=sdc VIEW_MODE=$$*,views_sdc_$$*)

$(1)/views/$(DESIGN)_%.lib: $(2) $(1)/views/$(DESIGN).spef | $(3)
	$$(call view_run,$(1),$(3),VIEW_STEP=model VIEW_CORNER=$$*,views_model_$$*)
endef

# Load check of the views in a fresh session per corner
views_check = for corner in $(VIEW_CORNERS); do \
  BUILD_DIR=$(abspath $(1)) VIEWS_CORNER=$$corner openroad -no_splash -exit scripts/views_check.tcl || exit 1; done

$(eval $(call view_rules,$(BUILD),$(STAMPS)/views.sha,$(LOGS)))

.PHONY: views-check views-check-bad

views: $(call view_files,$(BUILD))

views-check: views
	$(call views_check,$(BUILD))

# The check must fail on every bad input of the case
views-check-bad: views
	BUILD_DIR=$(abspath $(BUILD)) tests/cases/views_bad_lef.sh

check-floorplan: $(BUILD)/3_place.odb | $(LOGS)
	$(call run,$(OPENROAD) scripts/check_floorplan.tcl,check_floorplan)
	@cat $(BUILD)/reports/check_floorplan.rpt

signoff-early: $(BUILD)/3_place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_place.odb

flow-clean:
	rm -rf $(BUILD)
