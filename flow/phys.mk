# Floorplan and placement of lse

LSE_BUILD ?= $(or $(BUILD),build/lse)
CORE_HEIGHT ?= 137
OPENROAD ?= openroad -threads 4 -no_splash -exit
PHYS_ENV = BUILD_DIR=$(LSE_BUILD) NETLIST=$(LSE_BUILD)/synth.v SDC=constraints/func.sdc CORE_HEIGHT=$(CORE_HEIGHT)

FLOORPLAN_INPUTS = flow/floorplan.tcl flow/pdn.tcl flow/libraries.tcl $(LSE_BUILD)/synth.v \
  $(wildcard flow/scan_swap.tcl)
PLACE_INPUTS = $(LSE_BUILD)/1_floorplan.odb flow/place.tcl flow/slices.py flow/picture.py \
  flow/libraries.tcl $(wildcard flow/scan_swap.tcl) $(wildcard constraints/*.sdc)

# Stage stamps
# A stamp holds the hash of the stage's inputs and settings and is rewritten
# only when that hash changes, so a touched but unchanged input reruns nothing.
define stage_stamp
	@mkdir -p $(@D)
	@{ cat $(filter-out FORCE,$^); echo "$(1)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(LSE_BUILD)/stamps/floorplan: $(FLOORPLAN_INPUTS) FORCE
	$(call stage_stamp,CORE_HEIGHT=$(CORE_HEIGHT))

$(LSE_BUILD)/stamps/place: $(PLACE_INPUTS) FORCE
	$(call stage_stamp,)

$(LSE_BUILD)/1_floorplan.odb: $(LSE_BUILD)/stamps/floorplan
	@mkdir -p $(LSE_BUILD)/logs
	$(PHYS_ENV) $(OPENROAD) flow/floorplan.tcl > $(LSE_BUILD)/logs/floorplan.log 2>&1 \
	  || { tail -20 $(LSE_BUILD)/logs/floorplan.log; exit 1; }

# The place stage also writes the slice record that release 1.2's spare
# placement reads
$(LSE_BUILD)/2_place.odb $(LSE_BUILD)/slices.json &: $(LSE_BUILD)/stamps/place
	@mkdir -p $(LSE_BUILD)/logs
	$(PHYS_ENV) $(OPENROAD) flow/place.tcl > $(LSE_BUILD)/logs/place.log 2>&1 \
	  || { tail -20 $(LSE_BUILD)/logs/place.log; exit 1; }

.PHONY: floorplan place check-floorplan FORCE
floorplan: $(LSE_BUILD)/1_floorplan.odb
place: $(LSE_BUILD)/2_place.odb

check-floorplan: $(LSE_BUILD)/2_place.odb
	openroad -python -no_splash -exit flow/check_floorplan.py $(LSE_BUILD)/2_place.odb \
	  --utilization-band $(PLACE_UTILIZATION_BAND)

FORCE:
